======================
hough_finder interface
======================

``hough_finder`` takes segment words on the west edge, sends four candidate
words per event window on the east edge, and is configured through a
request/acknowledge register port on the south edge. The segment and candidate
ports are valid/ready interfaces on ``clk``. The register port is a four-phase
handshake on ``reg_clk``, which is asynchronous to ``clk``. The computation
behind the words, the pipeline and the timing derivations are given in *Hough
track finder specification*.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 12 56

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 12.8 ns (78.125 MHz)
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``reg_clk``
     - in
     - 1
     -
     - register clock, 50 ns (20 MHz), asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register-side reset, active low
   * - ``seg_valid``
     - in
     - 1
     - ``clk``
     - a segment word is offered
   * - ``seg_data``
     - in
     - 32
     - ``clk``
     - segment word
   * - ``seg_ready``
     - out
     - 1
     - ``clk``
     - the block can take a word at the next edge, register output
   * - ``cand_valid``
     - out
     - 1
     - ``clk``
     - a candidate word is offered, register output
   * - ``cand_data``
     - out
     - 32
     - ``clk``
     - candidate word, register output
   * - ``cand_ready``
     - in
     - 1
     - ``clk``
     - the receiver takes the offered word at the next edge
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - four-phase request level
   * - ``reg_write``
     - in
     - 1
     - ``reg_clk``
     - 1 write, 0 read
   * - ``reg_addr``
     - in
     - 8
     - ``reg_clk``
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - four-phase acknowledge level, register output
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - read data, register output without reset
   * - ``scan_mode``
     - in
     - 1
     - static
     - 1 in test, 0 in functional operation
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in``
     - in
     - 8
     - see Scan ports
     - scan chain inputs, chains 0 to 6 on ``clk``, chain 7 on ``reg_clk``,
       ignored in ``func``
   * - ``scan_out``
     - out
     - 8
     - see Scan ports
     - scan chain outputs, without a defined value in ``func``

The parameter ``EVENT_TIMES`` (3 to 5) sets the number of event times ``k``.
The block is built with 4, and the value is readable in ``STATUS``.

Port timing
===========

Budgets are external delays in the ``func`` mode against the 12.8 ns or 50 ns
period. A ready input or output gets the other side's share of the cycle.
Register and scan budgets count against the mean clock arrival at the
registers. In the ``shift`` mode each port has 22.5 ns each way at 50 ns.

.. list-table::
   :header-rows: 1
   :widths: 30 10 15 15 18 12

   * - Ports
     - Edge
     - Input delay
     - Output delay
     - Driver
     - Load
   * - ``seg_valid``, ``seg_data``, ``seg_ready``
     - west
     - 5.1 ns
     - 7.7 ns
     - ``buf_4``
     - 10 fF
   * - ``cand_valid``, ``cand_data``, ``cand_ready``
     - east
     - 6.4 ns
     - 6.4 ns
     - ``buf_4``
     - 10 fF
   * - ``reg_*``
     - south
     - 22.5 ns
     - 22.5 ns
     - ``buf_4``
     - 20 fF
   * - ``scan_*``
     - south
     - 22.5 ns
     - 22.5 ns
     - ``buf_4``
     - 20 fF
   * - ``clk``, ``reg_clk``
     - south
     -
     -
     - ``clkbuf_8``
     -
   * - ``rst_n``, ``reg_rst_n``
     - south
     - asynchronous
     -
     - ``buf_4``
     -

Drivers are ``sky130_fd_sc_hd`` cells. ``clk`` lies within 20 um of the
southwest corner.

Segment input
=============

A word is transferred at every rising edge of ``clk`` at which ``seg_valid``
and ``seg_ready`` are both high. The block sets no other rule on
``seg_valid`` or ``seg_data``.

.. list-table:: Segment word
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Values
   * - 31:30
     - kind
     - 0 segment, 1 window start, 2 window end, 3 reserved
   * - 29:26
     - superlayer ``s``
     - 0 to 8, higher values are format errors
   * - 25:16
     - wire phi ``w``
     - 0 to 1023, in quarter phi bins
   * - 15:8
     - drift time ``d``
     - TDC counts
   * - 7
     - ``lr``
     - 1 right, 0 left
   * - 6:0
     - unused
     - ignored

A window start marker carries the window tag in bits 7:0. All other bits of a
marker are ignored.

``seg_ready`` is the output of a register and does not depend on the word
offered in the same cycle. The input buffer is one register. After an edge,
``seg_ready`` is high exactly when all of these hold:

* the core is out of reset and its initial clear is done,
* no word was transferred at the edge,
* no segment is left waiting in the input register,
* the window of every accepted end marker had its fourth candidate word
  transferred at an earlier edge,
* ``CONTROL.enable`` is 1 or a window is open, both as updated at the edge.

A segment waits in the input register until the front end takes it, which
happens at most once every 8 cycles. A marker, and a word that is dropped,
leaves the register in the next cycle. Any word therefore keeps ``seg_ready``
low for at least one cycle after its transfer, and markers are accepted at
most every second cycle. Segments offered continuously are accepted one per 8
cycles, except that the first two into an idle front end are 2 cycles apart.
From acceptance of an end marker no word of any kind is accepted until 2 edges
after the transfer of that window's fourth candidate word.

Window rules
============

A window is open from acceptance of its start marker until acceptance of its
end marker. An accepted word is handled by the rule of its kind and the
window state at its acceptance. A dropped word gives no votes and increments
exactly one error counter, at the edge after its acceptance, where it is
decoded.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Word
     - No window open
     - Window open
   * - segment, superlayer 0 to 8
     - dropped, ``MARKER_ERRORS``
     - votes if it is among the window's first 32 such segments, otherwise
       dropped, ``OVERFLOW_SEGMENTS``
   * - segment, superlayer 9 to 15
     - dropped, ``MARKER_ERRORS``
     - dropped, ``FORMAT_ERRORS``
   * - window start
     - opens a window with the tag in bits 7:0
     - dropped, ``MARKER_ERRORS``, the window goes on
   * - window end
     - dropped, ``MARKER_ERRORS``
     - closes the window, which is then scanned and sends four words
   * - reserved (kind 3)
     - dropped, ``FORMAT_ERRORS``
     - dropped, ``FORMAT_ERRORS``

A window with no segment is still scanned and sends four words with
``found = 0``. A window without an end marker stays open, and only the end
marker or ``rst_n`` ends it.

Candidate output
================

A word is transferred at every rising edge of ``clk`` at which ``cand_valid``
and ``cand_ready`` are both high. While ``cand_valid`` is high and the word has
not been taken, ``cand_valid`` and ``cand_data`` hold. ``cand_valid`` does not
wait for ``cand_ready``. It stays high from the first word until the fourth is
transferred, and each following word is offered from the edge at which the one
before it is transferred.

.. list-table:: Candidate word
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Values
   * - 31:24
     - tag
     - the window's tag
   * - 23
     - found
     - 1 for a peak, 0 when the window has no peak of this rank
   * - 22:21
     - rank
     - 0 (best) to 3
   * - 20:19
     - zero
     - 0
   * - 18:16
     - ``k``
     - event-time index
   * - 15:12
     - ``c``
     - curvature bin
   * - 11:4
     - ``p``
     - phi bin
   * - 3:0
     - count
     - the peak's counter value

A closed window sends four words, ranks 0 to 3 in order.
A word with ``found = 0`` has only the tag and rank set, and all other bits
zero. The votes, peak rule and ranking are given in *Hough track finder
specification*, Computation, and the latency bound in its Latency section.

Register port
=============

The host and the block follow a four-phase handshake on ``reg_clk``:

1. With ``reg_ack`` low, the host drives ``reg_write``, ``reg_addr`` and (for a
   write) ``reg_wdata`` and raises ``reg_req``. These must be stable from the
   edge at which ``reg_req`` is first high until ``reg_ack`` rises or until
   ``reg_rst_n`` falls. While ``reg_rst_n`` is low they may change, and a
   request held high through the reset is copied with their values at the
   fourth ``reg_clk`` edge that samples ``reg_rst_n`` high.
2. The block copies them into held registers at the first edge at which it
   sees ``reg_req`` high while ``reg_ack`` is low, no request of its own is
   pending and the acknowledge of the previous transfer has fallen on its
   ``reg_clk`` side. It carries out the access in the ``clk`` domain, loads
   ``reg_rdata`` and raises ``reg_ack``.
3. The host drops ``reg_req`` after it sees ``reg_ack`` high.
4. The block drops ``reg_ack`` after the core has dropped its acknowledge, and
   the host may then start the next transfer.

The held write flag, address and write data on ``reg_clk``, their copy on
``clk`` and the read data on both sides have no reset. They change only when a
new transfer starts or an access is applied. Every access, a write included,
loads ``reg_rdata`` with the addressed register as it was before the access,
and ``reg_rdata`` holds that value from the rise of ``reg_ack`` until the next
acknowledge. The core gives no acknowledge while it is in reset or in its
initial clear, and holds the request until then.

Outside resets and the initial clear, the latency of a transfer is bounded.
Counting the ``reg_clk`` edge at which the block copies the request as edge 0,
``reg_ack`` rises at edge 3 or edge 4. The request and acknowledge each cross a
two-flop synchronizer, and the core applies the access 2 ``clk`` cycles after
it sees the request, whatever the state of the windows. Which of the two edges
it is depends on the phase between the clocks. The bound holds for every
request copied after the initial clear has ended, the first one after a release
of ``reg_rst_n`` included.

Register map
============

Addresses are word addresses on ``reg_addr``. Unused bits read 0 and are
ignored on write. Unlisted addresses, including event-time and threshold
addresses at ``k >= EVENT_TIMES``, read 0. Writes to them and to ``STATUS``
are acknowledged and ignored without being counted.

.. list-table::
   :header-rows: 1
   :widths: 14 24 20 42

   * - Address
     - Name
     - Access
     - Contents
   * - 0x00
     - ``CONTROL``
     - read/write
     - enable
   * - 0x01
     - ``STATUS``
     - read only
     - idle, window, clear and scan state, ``EVENT_TIMES``
   * - 0x02
     - ``FORMAT_ERRORS``
     - read, write clears
     - reserved words and superlayers above 8
   * - 0x03
     - ``MARKER_ERRORS``
     - read, write clears
     - words out of window order
   * - 0x04
     - ``OVERFLOW_SEGMENTS``
     - read, write clears
     - segments after the 32nd of a window
   * - 0x05
     - ``REFUSED_WRITES``
     - read, write clears
     - table writes refused while not idle
   * - 0x08 + ``k``
     - ``EVENT_TIME[k]``
     - read/write, table
     - ``t[k]``, ``k < EVENT_TIMES``
   * - 0x10 + ``k``
     - ``THRESHOLD[k]``
     - read/write, table
     - ``threshold[k]``, ``k < EVENT_TIMES``
   * - 0x20 + ``s``
     - ``SCALE[s]``
     - read/write, table
     - ``scale[s]``, ``s`` = 0 to 8
   * - 0x40 + ``i``
     - ``DRIFT[i]``
     - read/write, table
     - drift-table entries ``4i`` to ``4i + 3``, ``i`` = 0 to 15
   * - 0x80 + 4 ``s`` + ``j``
     - ``OFFSET[s][j]``
     - read/write, table
     - offsets ``4j`` to ``4j + 3`` of superlayer ``s``, ``s`` = 0 to 8,
       ``j`` = 0 to 3

Reads always apply. Writes to ``CONTROL`` and to the counters always apply. A
write to a table register is applied when ``STATUS.idle`` was 1 before the
edge at which the write is applied. Otherwise it is acknowledged, not applied,
and counted in ``REFUSED_WRITES``. ``STATUS.scan`` rises at the edge where the
scan starts (A+20 in the table of *Hough track finder specification*, Latency)
and falls at the edge after the transfer of the window's fourth word. At that
edge ``seg_ready`` may rise again if ``enable`` is 1, and ``idle`` rises if
``enable`` is 0. With the fourth word transferred at edge T and ``enable`` at
0, a table write applied at T+1 is refused and counted, and one applied at T+2
or later is applied. Tables have no reset, and their contents are
unknown after power-up until written. ``reg_rst_n`` resets no register of the
map.

.. list-table:: CONTROL (0x00)
   :header-rows: 1
   :widths: 12 18 14 56

   * - Bits
     - Field
     - Reset
     - Function
   * - 0
     - ``enable``
     - 0 by ``rst_n``
     - 1 lets new windows start. Clearing it lets an open window finish, then
       refuses new input.

.. list-table:: STATUS (0x01)
   :header-rows: 1
   :widths: 12 18 14 56

   * - Bits
     - Field
     - Reset
     - Function
   * - 0
     - ``idle``
     - 1 after the initial clear
     - ``enable`` is 0, no window is open, every accepted window has sent its
       four words, and the input buffer and pipeline are empty
   * - 1
     - ``window``
     - 0
     - a window is open
   * - 2
     - ``clear``
     - 1 during the initial clear
     - the initial clear is running (never read as 1, because no access is
       acknowledged until the clear is done)
   * - 3
     - ``scan``
     - 0
     - the scan of a closed window or the output of its words is running.
       It is 0 while the last votes drain before the scan.
   * - 18:16
     - ``event_times``
     - ``EVENT_TIMES``
     - the value of ``EVENT_TIMES``

.. list-table:: FORMAT_ERRORS (0x02)
   :header-rows: 1
   :widths: 12 18 14 56

   * - Bits
     - Field
     - Reset
     - Function
   * - 15:0
     - ``count``
     - 0 by ``rst_n``
     - reserved words and segments with superlayer above 8 in an open window,
       saturating at 65535. Any write clears it.

.. list-table:: MARKER_ERRORS (0x03)
   :header-rows: 1
   :widths: 12 18 14 56

   * - Bits
     - Field
     - Reset
     - Function
   * - 15:0
     - ``count``
     - 0 by ``rst_n``
     - segments and end markers with no window open, and start markers inside
       a window, saturating at 65535. Any write clears it.

.. list-table:: OVERFLOW_SEGMENTS (0x04)
   :header-rows: 1
   :widths: 12 18 14 56

   * - Bits
     - Field
     - Reset
     - Function
   * - 15:0
     - ``count``
     - 0 by ``rst_n``
     - segments after the 32nd valid segment of a window, saturating at
       65535. Any write clears it.

.. list-table:: REFUSED_WRITES (0x05)
   :header-rows: 1
   :widths: 12 18 14 56

   * - Bits
     - Field
     - Reset
     - Function
   * - 15:0
     - ``count``
     - 0 by ``rst_n``
     - table writes refused while not idle, counted at the edge where the
       write is applied, saturating at 65535. Any write clears it.

.. list-table:: EVENT_TIME[k] (0x08 + k)
   :header-rows: 1
   :widths: 12 18 14 56

   * - Bits
     - Field
     - Reset
     - Function
   * - 7:0
     - ``t``
     - none
     - event time ``t[k]`` in TDC counts

.. list-table:: THRESHOLD[k] (0x10 + k)
   :header-rows: 1
   :widths: 12 18 14 56

   * - Bits
     - Field
     - Reset
     - Function
   * - 3:0
     - ``threshold``
     - none
     - a peak of plane ``k`` must exceed this count

.. list-table:: SCALE[s] (0x20 + s)
   :header-rows: 1
   :widths: 12 18 14 56

   * - Bits
     - Field
     - Reset
     - Function
   * - 7:0
     - ``scale``
     - none
     - drift-distance scale of superlayer ``s``, unsigned, in units of 1/256

.. list-table:: DRIFT[i] (0x40 + i)
   :header-rows: 1
   :widths: 12 18 14 56

   * - Bits
     - Field
     - Reset
     - Function
   * - 8b+7:8b
     - ``distance``
     - none
     - drift-table entry ``4i + b`` for byte ``b`` = 0 to 3, unsigned

.. list-table:: OFFSET[s][j] (0x80 + 4s + j)
   :header-rows: 1
   :widths: 12 18 14 56

   * - Bits
     - Field
     - Reset
     - Function
   * - 8b+7:8b
     - ``offset``
     - none
     - ``offset[s][4j + b]`` for byte ``b`` = 0 to 3, signed two's complement

A counter read returns its value before any increment in the cycle the read
is applied.

Scan ports
==========

Full scan is stitched into the layout. The RTL leaves ``scan_in`` unconnected
and ties ``scan_out`` low, so the ports carry chains only in the netlists after
scan insertion. The chains and the ``shift`` mode are given in *Hough track
finder specification*, Clock gating and scan.

In ``func`` (``scan_mode`` and ``scan_en`` low) the block ignores ``scan_in``,
which may change at any time. ``scan_in[i]`` reaches only the scan data input
of the first flop of chain ``i``, and with ``scan_en`` low every scan flop
captures its functional input.

In ``func`` each ``scan_out[i]`` is a buffered copy of the last flop of chain
``i``, which is a functional register chosen by the stitching of the layout
(in the routed block, for example, a bit of a bank's forwarding register or of
the read-data registers). It changes only after rising edges of ``clk`` (bits 0
to 6) or ``reg_clk`` (bit 7), has no defined value, and must not be used
outside ``shift``, where its budget in Port timing applies.

Resets
======

Each reset is asserted and released through a three-flop synchronizer on its
clock. Edge 1 is the first rising edge that samples the port low, and a fall
inside an edge's setup window may be seen one edge later. Both clocks must
run while a reset is low. Outside a reset, ``reg_clk`` may stop at any time,
and ``clk`` while the finder is idle. A register transfer in progress
completes once both run again.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Event
     - ``rst_n`` (``clk`` edges)
     - ``reg_rst_n`` (``reg_clk`` edges)
   * - edge 2
     - ``seg_ready`` and ``cand_valid`` fall
     - ``reg_ack`` falls
   * - edge 3
     - window state, buffer, pipeline, counters and ``CONTROL`` reset
     - register side reset
   * - minimum low
     - 4 ``clk`` cycles
     - 4 ``reg_clk`` cycles (200 ns)
   * - after release
     - no access acknowledged and ``seg_ready`` low during the synchronizer
       and the initial clear. A request held through the reset is copied at
       the 260th ``clk`` edge after the first edge that samples ``rst_n``
       high, and applied at the next. ``seg_ready`` then follows its rule,
       with ``enable`` = 0
     - a new request taken from the fourth ``reg_clk`` edge that samples the
       port high
   * - not affected
     - tables, thresholds, the register side
     - everything on ``clk`` except the register handshake

A word transferred at edge 2 of ``rst_n``, on either data port, completes at
the port and is then discarded by the block. ``cand_data`` is not defined
while ``cand_valid`` is low. Resets asserted together act independently, each
with its own timing. With ``scan_mode`` high the internal resets follow the
ports directly, and both reset ports must be held high while shifting.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - table or threshold write while not idle
     - acknowledged, not applied, ``REFUSED_WRITES`` incremented
   * - table write while idle
     - applied. Idle cannot end before it, because ``seg_ready`` is low while
       ``enable`` is 0 and no window is open.
   * - counter increment and a write that clears that counter, in one cycle
     - the clear wins and the increment is lost
   * - votes to one bank word in consecutive cycles
     - all votes count (forwarding)
   * - several votes of one segment to one bank word
     - merged into one access, every voted counter incremented once,
       saturating at 15
   * - last votes of a window against its scan
     - the scan starts after the last vote slot and sees all votes
   * - ``enable`` cleared while a window is open
     - the window accepts its segments and end marker and sends its four
       words, then ``seg_ready`` stays low and ``idle`` rises
   * - ``enable`` cleared in or just after the cycle a start marker is
       accepted
     - order free. Any start marker that is accepted opens a window, which
       completes as above. ``seg_ready`` falls at the edge where the write is
       applied, so a start marker can still be accepted at that edge.
   * - ``cand_ready`` held low
     - the word is held, no new window is accepted until the fourth word is
       taken, and the 300-cycle bound does not apply
   * - more than 32 segments in a window
     - the 33rd and later are dropped and counted in ``OVERFLOW_SEGMENTS``
   * - markers out of order
     - as in Window rules
   * - register access and ``rst_n``, before ``reg_ack`` rises
     - the register side keeps its request. ``reg_ack`` rises either from an
       acknowledge that crossed before the reset or after the initial clear,
       when the core serves the request again. A write is applied before the
       reset, after the clear, or both, and a read may be repeated. A write
       applied only before is undone for ``CONTROL`` and the counters by the
       reset.
   * - register access and ``rst_n``, after ``reg_ack`` has risen
     - the transfer finishes normally, and the reset then returns ``CONTROL``
       and the counters to their reset values
   * - register access and ``reg_rst_n``, in any phase
     - ``reg_ack`` falls or never rises. A write is applied completely or not
       at all. The host must start a new transfer, and a request held high
       through the reset is taken as one. A read may be repeated.
   * - register access and both resets
     - as for ``reg_rst_n``, with the access served after the initial clear

After any reset that hits a register transfer, the host reads back what it
wrote where the value matters.
