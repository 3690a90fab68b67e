=================================
Hough track finder specification
=================================

Design
======

``hough_finder`` is the Level-1 track and event-time finder of one
drift-chamber quadrant. The trigger chip carries four of them. Segments from
the superlayer segment finders enter on the west edge, framed by event-window
markers. For a segment the block corrects the wire phi for each candidate
event time and adds one vote per curvature bin into a Hough plane held in SRAM.
When the window closes, the planes are scanned and cleared, 3x3 local maxima
above threshold are kept, and the four best candidates leave on the east edge.
Tables and thresholds are loaded over a request/acknowledge register port on
the south edge. Ports, word formats and registers are specified in
*hough_finder interface*.

The block is flat, runs on a 12.8 ns core clock (``clk``, 78.125 MHz) and a
50 ns register clock (``reg_clk``, asynchronous), and is built in sky130A with
``sky130_fd_sc_hd`` cells and ``sky130_sram_1kbyte_1rw1r_32x256_8`` macros.

The number of candidate event times is the parameter ``EVENT_TIMES``, allowed
from 3 to 5 and fixed at 4. It is set once in ``hough_pkg`` and passed down
from the top. Each event time ``k`` has one plane of 16 curvature bins by 256
phi bins of 4-bit saturating counters. The plane is split over two banks of one
macro each, so the block has ``2 * EVENT_TIMES`` macros. Bank ``2k + h`` holds
curvature bins ``8h`` to ``8h + 7`` of plane ``k``. Counter ``c[2:0]`` of a
bank word occupies bits ``4c+3:4c``. The trial synthesis chose 4 (eight
macros) as the value whose logic-cell count lies nearest 37,000 (run record
*Trial synthesis and the choice of EVENT_TIMES*). Throughput and latency do not
depend on it.

Computation
===========

For event time ``k`` with loaded time ``t[k]``, and a segment with superlayer
``s``, wire phi ``w``, drift time ``d`` and side ``lr``, the block computes:

1. ``drift = d - t[k]`` as a 9-bit signed value. A negative drift gives no vote
   for ``k``.
2. ``distance = drift_table[drift >> 2]``. The table has 64 entries of 8 bits,
   and ``drift`` is at most 255.
3. ``shift = (distance * scale[s]) >> 8``, an 8-bit value.
4. ``phi = lr ? w + shift : w - shift``. A value outside 0 to 1023 gives no
   vote for ``k``.
5. For each curvature bin ``c`` from 0 to 15,
   ``bin = (phi >> 2) - offset[s][c]`` with a signed 8-bit offset. When ``bin``
   lies in 0 to 255, counter ``c[2:0]`` of word ``bin`` in bank ``2k + c[3]``
   is incremented, saturating at 15.

A segment with superlayer above 8 gives no votes. A segment thus adds at most
one vote to each counter, and at most 16 votes per plane.

A counter at ``(k, c, p)`` is a peak when its count exceeds ``threshold[k]``,
is greater than each neighbor earlier in scan order (lower ``p``, or the same
``p`` and lower ``c``) and is not less than each later neighbor. The
neighborhood is the 3x3 square around ``(c, p)``, and neighbors outside the
plane count as zero. Two counters that are adjacent in ``c`` at the same ``p``
cannot both be peaks, and a column holds at most 8 peaks. Peaks rank by
higher count, then lower ``k``, lower ``p`` and lower ``c``. The four best
peaks over all planes are sent, and ranks without a peak are sent as words
with ``found = 0``.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Module
     - Function
     - Estimate (cells)
   * - ``segment_input``
     - one-word input register, window state, drops and error counters
     - 700
   * - ``register_port``
     - ``reg_clk`` side of the register crossing, held registers
     - 400
   * - ``register_file``
     - control, status, tables, read multiplexer, refusal of table writes
       unless idle
     - 5,500
   * - ``event_time``
     - drift subtraction, drift-table lookup, 8x8 scale multiply and phi
       correction for each event time
     - 3,000
   * - ``vote_generator``
     - 16 x ``EVENT_TIMES`` offset subtractors fed by the offset row of ``s``,
       range checks, coalescing into 8 word slots per bank
     - 8,000
   * - ``vote_bank`` (x 2 ``EVENT_TIMES``)
     - command register, read-increment-write loop with forwarding, scan and
       clear, ``vote_ram`` inside
     - 8 x 600
   * - ``peak_finder`` (x ``EVENT_TIMES``)
     - two-column buffer with registered partial compare results, 3x3
       compare on 16 counters, threshold
     - 4 x 1,500
   * - ``candidate_sorter``
     - top four per plane, merge tree across planes, running top four,
       output register
     - 4,500
   * - ``finder_control``
     - vote, drain, scan and clear and output sequencing, initial clear
       after reset
     - 500
   * - ``vote_ram``, ``clock_gate``, ``synchronizer``, ``reset_synchronizer``
     - wrappers of the SRAM macro, ``sky130_fd_sc_hd__sdlclkp_4``, two-flop
       and three-flop synchronizer chains
     -

The estimates sum to about 33,400 cells at ``EVENT_TIMES`` = 4, about 28,000
at 3 and about 40,000 at 5. The trial synthesis of the full RTL gave 41,390
cells at 4 (39,619 without buffers and ties), 33,532 at 3 and 49,787 at 5.

Pipeline and throughput
=======================

The front end (input register, ``event_time``, ``vote_generator``) computes one
segment while the banks issue the votes of the one before. It has 8 register
stages from the input register to the bank command registers (limit 10), the
last being the bank's own command register.

A segment takes 8 issue cycles. A bank holds 8 curvature bins, so
a segment sends it at most 8 distinct words, and slot ``i`` (0 to 7) carries
curvature ``c[2:0] = i``. Votes of one segment that land in the same word of a
bank are merged into the earliest slot of that word, with one mask bit per
counter, and the later slots of that word are left empty. An empty slot makes
no SRAM access. All banks issue in step, one command per bank per cycle. The
front end takes the next segment 8 cycles after the previous one, so a window
accepts one segment every 8 cycles whatever the coalescing, and 32 segments
take 256 issue cycles. The testbench figure ``segment_interval_cycles`` is the
mean interval between accepted segments of one window with segments offered
continuously, and must not exceed 8.

The scan and clear of a window starts in the cycle right after the window's
last vote slot. ``finder_control`` sends the scan address to all banks, reads
word ``p`` in scan cycle ``p`` and writes it back as zero in cycle ``p + 1``,
for ``p`` from 0 to 255. Each bank returns the post-forward word of each
reported scan read on its column output 3 cycles after the scan command
(command register, read, output register), in address order. Each
``peak_finder`` buffers two columns and registers the partial compare results
of the newer one (threshold, its own neighbors, the earlier column). It
completes the decision of a column against the next one to arrive, one column
per cycle from ``p`` = 0 to 255, and decides column 255 against a zero column.
The peak mask and counts of column ``p`` reach the sorter 2 cycles after the
banks deliver column ``p``.

The sorter ranks the peaks of each plane's column into a top four (count, then
lower ``c``), merges the planes' lists in a tree (count, then lower ``k``) and
merges the result into the running top four in a loop of one cycle. That loop
compares only count and plane, because columns arrive in phi order and the
running entry, with the lower ``p``, wins a tie. The first word is offered
6 cycles after the banks' last column, the four words follow in rank order,
and ``words_done`` is registered at the transfer of the fourth.

A new scan waits until the previous window's fourth word has left. The input
rules below guarantee this, because no new window is accepted before then.

Latency
=======

The latency limit is 300 cycles from acceptance of the window's last segment
(the last segment word accepted before the end marker, whether it votes or is
dropped) to the transfer of its fourth candidate word. It holds when the end
marker is offered right after the last segment and ``cand_ready`` stays high.
The testbench figure ``window_latency_cycles`` is the largest such interval
from a last segment that votes. The 300 cycles were first budgeted as 8 behind
the segment ahead, 10 front-end stages, 8 vote slots, 256 scan cycles, 10 for
the last column and the sorter, 4 words and 4 of margin. The worst case of the
built pipeline is a last segment accepted at edge A right behind a segment
taken at A-1:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Edge
     - Step
   * - A
     - the last segment is loaded into the input register
   * - A+7
     - taken by the front end: drift subtraction, scale and offset row of
       ``s`` selected and registered
   * - A+8
     - drift-table lookup
   * - A+9
     - scale multiply
   * - A+10
     - phi correction and range check
   * - A+11
     - curvature bins, held for 8 cycles
   * - A+12 to A+19
     - vote command register, slots 0 to 7
   * - A+20 to A+275
     - ``scan_valid`` for ``p`` = 0 to 255
   * - A+278
     - ``column_valid`` for ``p`` = 255 (3 cycles in the bank)
   * - A+280
     - ``peak_last`` (2 cycles in the peak finder)
   * - A+284 to A+287
     - the four words are offered (4 cycles in the sorter)
   * - A+288
     - the fourth word is transferred

The worst case is 288 cycles, which leaves 12 cycles of margin. At most one
segment can be ahead of the last one, because a segment waits in the input
register until the front end takes it and ``seg_ready`` stays low meanwhile.
The end marker can be accepted from A+8, after the last segment has been taken,
and is decoded well before the last vote slot, so it does not delay the scan.
The workload and latency runs of the testbench measure 288 cycles.

The scan starts at the later of two edges: 13 edges after the front end takes
its last segment (A+20 in the table), and 2 edges after the end marker's
acceptance. The first word is offered 264 cycles after the scan starts, and
with ``cand_ready`` high the fourth is transferred 268 cycles after it. A
window without segments therefore sends its fourth word 270 cycles after its
end marker. A dropped word never reaches the front end and is accepted at
least one edge after the front end's last take. With the end marker offered
right behind a dropped last segment word, the fourth word is therefore
transferred at most 280 cycles after that word's acceptance.

Input buffer depth
------------------

The input FIFO ahead of window control is the input register, a FIFO of depth
one. Its depth follows from the latency limit. Every segment that is ahead of
the last one when that one is accepted holds the front end for its 8 issue
cycles, so each entry beyond the first adds 8 cycles to the worst case:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Depth
     - Segments ahead of the last
     - Worst case (cycles)
     - Margin to 300 (cycles)
   * - 1
     - 1
     - 288
     - 12
   * - 2
     - 2
     - 296
     - 4
   * - 3
     - 3
     - 304
     - over by 4

The front end takes a segment every 8 cycles, and the register takes the next
word one edge after the front end empties it, 7 cycles before the front end is
ready for it. One entry therefore sustains one segment per 8 cycles as long as
the sender offers continuously (``segment_interval_cycles`` is 7.81). A
deeper FIFO raises no throughput, because the 8 issue cycles per segment are
the limit. It only lets the sender hand over a burst earlier, while each entry
costs 8 cycles of latency. Depth two would leave 4 cycles of margin, and depth
three would exceed the limit. Depth one keeps 12 cycles of margin, and the
segment port's backpressure holds a burst at the sender instead.

Bank loop
=========

Each bank updates one word per cycle by read, increment and write-back. The
macro's port 1 reads and port 0 writes (``web0`` tied low, ``csb0`` active
only for a write). Both ports register their inputs at the rising edge, and
read and write take place after the falling edge. The loop for a command
loaded into the command register at edge E0 is:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - Action
   * - 0
     - The command register drives ``addr1`` and ``csb1``. The macro captures
       them at E1.
   * - 1
     - ``dout1`` is valid after the falling edge. When the word written in this
       cycle (the previous command) has the same address, the forwarding
       register replaces ``dout1``. Each counter whose mask bit is set is
       incremented, saturating at 15, or the whole word is zeroed for a scan.
       The result drives ``din0`` with ``addr0`` equal to the read address and
       ``wmask0`` set for each byte that holds a voted counter (all bytes for
       a scan). At E2 the macro captures the write and the forwarding register
       captures the result and its address.
   * - 2
     - Port 0 writes the word while port 1 reads the next command's word.

A read and a write of the same word meet only for commands in consecutive
cycles, which the forwarding register covers. A command two cycles later reads
the written word from the macro. The address compare uses registered addresses
and settles before the read data arrive. The byte mask rewrites the unvoted
counter of a voted byte with its own post-forward value. Scan and clear use the
same loop. The last vote of a window, written in the first scan cycle, is
forwarded to the scan read of the same word.

Input acceptance and windows
============================

The input buffer is one register. ``seg_ready`` is a register as well and
does not depend on the word offered in the same cycle, because the segment
port's budgets leave no time for a path from ``seg_data`` to ``seg_ready``.
The kind of a word is therefore unknown at the edge where it is accepted, and
every accepted word counts as a waiting segment for one cycle, so ``seg_ready``
falls at that edge. A marker or a dropped word leaves the register in the next
cycle and ``seg_ready`` rises again, so such words are accepted at most every
second cycle. A segment keeps ``seg_ready`` low until the front end takes it,
at most once every 8 cycles. Segments offered back to back see ``seg_ready``
high one cycle in eight. The first two segments into an idle front end are
accepted 2 cycles apart, because the first one is taken in the cycle after its
acceptance.

``seg_ready`` is also low from acceptance of an end marker until that window's
fourth candidate word has been transferred. It rises at the next edge, where
``words_done`` has been registered, so a new word can be transferred 2 edges
after the fourth candidate word. A new window thus cannot meet a running scan.
The full condition is given in *hough_finder interface*, Segment input.

A window is open from acceptance of its start marker until acceptance of its
end marker. The window state is updated when the word is decoded in the input
register, one cycle after acceptance and before the next word can arrive. A
start marker that has been accepted always opens a window, which runs to its
four words. The rules
for each word kind, the drops and the error counters are given in
*hough_finder interface*, Window rules.

Enable and idle
===============

Writes to ``enable`` always apply. Clearing it lets an open window finish its
segments, end marker, votes, scan and four words, and then refuses new input.
The finder is idle when ``enable`` is 0, no window is open, every accepted
window has sent its four words, the input buffer, front end and bank pipeline
are empty, and the initial clear is done. Table and threshold writes are
applied only when the finder was idle before the edge at which the write is
applied (*hough_finder interface*, Register map, gives the edges of idle). A
write that clears ``enable`` drops ``seg_ready`` at the edge where it is
applied, unless a window is open. A word accepted at that edge is handled as
usual, and a start marker accepted there opens a window. While the finder is
idle, ``seg_ready`` is low, and idle ends only by a write that sets
``enable``.

Register crossing
=================

The register port uses a four-phase handshake between ``reg_clk`` and ``clk``.
Only two levels cross through two-flop synchronizers: the request level from
``register_port`` to ``register_file`` and the acknowledge level back. The
write flag, address and write data are held in ``reg_clk`` registers, and the
read data in a ``clk`` register. These held registers have no reset and are
loaded only when a transfer starts (write flag, address and data) or when the
core applies an access (read data). They cross as qualified data, and no reset
can disturb a row being written or read data whose acknowledge is crossing.

On the ``reg_clk`` side, a transfer starts when ``reg_req`` is high and
``reg_ack``, the request level and the synchronized acknowledge are all low.
The port thus waits for the core's acknowledge of the previous transfer to
fall, also after a ``reg_rst_n`` that cleared ``reg_ack`` early. The held
registers are loaded and the request level rises. When the synchronized acknowledge rises, ``reg_rdata`` is loaded
from the core's read-data register, ``reg_ack`` rises and the request level
falls. ``reg_ack`` falls once ``reg_req`` is low and the synchronized
acknowledge has fallen.

On the ``clk`` side, a transfer starts when the synchronized request is high,
the acknowledge level and the write strobe are low, and the core is out of
reset with its initial clear done. At that edge the write flag, address and
data are copied into ``clk`` registers without reset, and the strobe rises. At
the next edge the access is applied and the acknowledge level rises. Every
access, a write included, loads the read-data register with the addressed
register as it was before the access. The acknowledge level falls when the
synchronized request is low. Each table row is clocked through its own clock
gate, enabled by the strobe, the row's address decode and idle, and loads from
the ``clk`` copy. A row is therefore written
completely in one edge or not at all.

Resets
======

Each reset port goes through a ``reset_synchronizer`` of three plain flops
without reset of their own. The second stage drives the port reset and the
third the logic reset. Assertion and release are both synchronous. Three
synchronizers are used: ``rst_n`` on ``clk``, ``reg_rst_n`` on ``reg_clk``,
and ``reg_rst_n`` on ``clk`` for the core half of the register handshake.

Counting edge 1 as the first rising edge that samples the port low, the port
reset clears ``seg_ready``, ``cand_valid``, ``reg_ack``, the acknowledge level
and the table write strobe at edge 2. The logic and data behind them are reset
at edge 3. A port therefore does not accept a transfer while the logic behind
it is in reset, and a word transferred at edge 2 is discarded by the logic
reset. On release the handshake outputs stay low until the logic, out of
reset at the third edge that samples the port high, raises them.

``rst_n`` resets the core: the window state, input buffer, front end, bank
pipelines, peak finders, sorter, error counters and ``CONTROL`` (``enable``
= 0). Tables and thresholds have no reset and keep their contents. It also
resets the acknowledge level and write strobe of the core half of the register
handshake. After release the logic leaves reset 3 cycles later, and
``finder_control`` then runs one initial clear, a scan of all banks without
peak reporting (256 cycles). The register port is acknowledged and
``seg_ready`` may rise only after that. A request held through the reset is
copied at the 260th ``clk`` edge after the first edge that samples ``rst_n``
high, and applied at the next. Because ``enable`` is then 0, segments are
accepted only after a write sets it.

``reg_rst_n`` resets ``register_port`` on ``reg_clk`` and, through its
``clk`` copy, the core half of the handshake. Nothing else is reset by it. The
register side takes a new request from the fourth ``reg_clk`` edge that samples
the port high, and a request held high through the reset is taken as a new
transfer then.

The minimum reset length covers the fall, which the first stage can miss by
one edge, and the three stages. Each reset must be held low for 4 cycles
of its clock:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Reset
     - Minimum low
     - Reason
   * - ``rst_n``
     - 4 ``clk`` cycles (51.2 ns)
     - one cycle for a fall that the first stage misses, then one per stage
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles (200 ns)
     - as for ``rst_n``, and the core half must stay in reset until the
       cleared request level has crossed (below)

For ``reg_rst_n`` the register side clears its request level at most 150 ns
after the fall. The core sees it low about 3 ``clk`` cycles (38 ns) later, by
188 ns, while the ``clk`` copy keeps the core half in reset until at least
2 ``clk`` cycles after the port rises, which is 226 ns at the minimum length.
The cleared acknowledge level reaches the register side at most about 140 ns
after the fall, before its logic leaves reset. Both clocks must run while a
reset is asserted. With ``scan_mode`` high, each internal reset comes from its
port through a multiplexer after the synchronizer, and shifting cannot reset a
flop.

Clock gating and scan
=====================

``clock_gate`` wraps ``sky130_fd_sc_hd__sdlclkp_4`` with ``scan_en`` as its
test enable. Gated clocks drive the table rows (one gate per row), idle
pipeline stages, and the peak-finder buffers outside scans. The row gates are
enabled by the registered write strobe, and no reset changes their enable
between edges. The peak finder's phi counter stays on the free clock. A reset
held low from power-up has no falling edge, and in simulation an asynchronous
reset acts only on one, so a flop behind a gate that is closed during reset
would keep an unknown value.

Full scan is inserted by the flow after synthesis, and all flops are scan
flops. Chains 0 to 6 are on ``clk`` and chain 7 is on ``reg_clk``. No chain
crosses a clock or ends on a synchronizer's first stage. The RTL leaves
``scan_in`` unconnected and ties ``scan_out`` low, and the synthesized netlist
keeps them so. The ports reach the chains only in the netlists after scan
insertion.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` 12.8 ns, ``reg_clk`` 50 ns
   * - ``shift``
     - 1
     - 1
     - both 50 ns

While ``scan_en`` is high, ``vote_ram`` holds both chip selects inactive, and
shifting cannot write a macro.

The scan ports carry the 22.5 ns budgets of the 20 MHz tester in every mode.
In ``func`` the paths from ``scan_in[6:0]`` and to ``scan_out[6:0]`` on
``clk`` are given four cycles (51.2 ns, one shift period) for setup, with hold
at the launch edge. Chain 7 needs no exception, because its budgets fit the
50 ns period of ``reg_clk``. The exception changes no function:

* ``scan_in[i]`` reaches, through buffers only, the scan data input (``SCD``)
  of the first flop of chain ``i``. With ``scan_en`` at 0 every scan flop's
  next state is its ``D`` input, so no value on ``scan_in`` is captured.
* ``scan_out[i]`` is a buffered copy of the last flop of chain ``i``, a
  functional register whose timing to its own loads is checked in full. The
  tester samples ``scan_out`` only in ``shift``, where the same path is timed
  against the 50 ns period.

``scripts/scan_func_paths.py`` proves both points on the final netlist, and on
the synthesized netlist, which has no chains, shows that ``scan_in`` has no
load and ``scan_out`` is constant. It takes the case values of ``func`` from
the mode's SDC, propagates them through the Liberty functions of the cells,
follows every load of ``scan_in`` to a flop and every driver of ``scan_out``
back to one, and fails on any flop input that can capture ``scan_in``, on any
cell without a function, and on a flop of the wrong clock.

The testbench also drives ``scan_in`` with a new random value in every
``clk`` cycle of every run, with ``scan_mode`` and ``scan_en`` at 0, and checks
that ``scan_out`` changes only at edges of its chain's clock. In the sign-off
function group the runs go on the final netlist as well, where ``scan_in``
reaches the chains, so every check of the workload and of the other runs
holds with the scan inputs toggling.

Memories
========

Each bank holds one ``sky130_sram_1kbyte_1rw1r_32x256_8`` (479.78 x 397.5 um)
behind ``vote_ram``. Its read data appear 0.34 to 0.48 ns after the falling
edge in the typical Liberty, which is the only one available. Timing through
the macro is therefore derated by 10% at all corners, and each figure that
rests on it is an estimate.

The Liberty gives the address and mask pins (``addr0``, ``addr1``,
``wmask0``) a maximum transition of 0.04 ns, which no cell of the library
drives. These pins are listed by name in the constraints, where the block's
own slew limit is applied to them with that reason. The macro's LEF has no
antenna values, and the flow makes a run-time copy that adds an
``ANTENNAGATEAREA`` to each input pin.

That gate area (0.06 um2) is far below a cell's, so a long route into a macro
input breaks the antenna ratio unless dozens of diodes are added, and those
diodes load the net beyond the slew limit. Every data, mask, address and
select input of a macro is therefore driven by its own ``buf_2``, placed just
outside the halo on the side of the pin. The long route then ends on the
buffer's gate, and the stub into the macro is about 15 um long.

Pins are placed as follows: ``din0``, ``wmask0``, ``addr0[0]``, ``clk0`` and
``addr1[7:4]`` on the bottom edge, ``addr0[7:1]``, ``csb0`` and ``web0`` on the
left, ``dout1``, ``clk1`` and ``addr1[0]`` on the top, ``addr1[3:1]`` and
``csb1`` on the right, and power on met4 at left and right. met1 to met4 are
blocked over the macro.

Floorplan
=========

The core is a rectangle of about 1.5:1. Segments enter on the west edge,
candidates leave on the east edge, and the register and scan ports are on the
south edge. The clock pin ``clk`` lies within 20 um of the southwest corner,
where the chip's cleaned clock lands.

::

   +-------------------------------------------------------------------------+
   |:   north channel (write side of half 1)                                 |
   |:     +----------+     +----------+     +----------+     +----------+    |
   |:     |  bank 1  | gap |  bank 3  | gap |  bank 5  | gap |  bank 7  |    |
   |:     |    MX    |     |    MX    |     |    MX    |     |    MX    |    |
   |:     +----------+     +----------+     +----------+     +----------+    |
   |:  front end    read side and peak finder of each plane        sorter    |
   |:===T=======T================T================T================T======T  |
   |:     +----------+     +----------+     +----------+     +----------+    |
   |:     |  bank 0  | gap |  bank 2  | gap |  bank 4  | gap |  bank 6  |    |
   |:     |    R0    |     |    R0    |     |    R0    |     |    R0    |    |
   |:     +----------+     +----------+     +----------+     +----------+    |
   |:  register port    south channel (write side of half 0)                 |
   +clk----------------------------------------------------------------------+

``:`` clock trunk, ``=`` clock spine, ``T`` tap.

Plane ``k`` is column ``k`` from west to east. Half 0 sits in the south row in
R0 with its read edge facing north, and half 1 in the north row mirrored (MX)
with its read edge facing south. Both read edges face the central channel,
which holds each plane's bank read side and peak finder, the vote bus, the
front end at its west end and the sorter at its east end. The write pins face
the outer channels. Each loop reaches the port-0 pins through the gap west of
its macro and the port-1 side pins through the gap east of it. The register
port sits at the west end of the south channel. The west strip carries the
segment inputs and the clock trunk only.

The floorplan script places the columns by query from ``EVENT_TIMES``. Macros
lie on the placement grid with halos, the channels keep soft blockages at their
mouths, and no row beside a macro is narrower than 14 um. Signals use met1 to
met4, and met5 carries only the chip's power mesh.

Clocking
========

``clk`` enters at the southwest corner. A placed trunk of ``clkinv_16``
repeaters runs north in the west strip to the central channel and east along
it to the middle of the macro columns. There it forks into a west and an east
half, and each half again until every branch holds one column, so every column
is reached through the same stages from the pin. The columns are found by
query, so the tree follows ``EVENT_TIMES``. The trunk has three repeaters when
the number of fork levels is even and four when it is odd, which keeps the
count of inverting stages from the pin to every leaf even.

Each column has a feed (``clkinv_16``) at the spine, taps (``clkinv_16``) in the
channel and at the mouths of the gaps and strips, and subtaps (``clkinv_8``) of
at most eight leaves within 120 um. The leaves are ``clkbuf_8`` drivers of at
most eight registers within 60 um, a ``clkbuf_8`` beside each macro clock pin
just outside the halo, and the clock gates. Each gate is cloned, with the same
enable and test enable, for every group of at most five registers within
60 um, so that the gate drives its registers directly. Branches that see the
clock early are padded with ``clkbuf_8`` stages ahead of feeds, taps and
subtaps and with ``clkbuf_2`` stages ahead of single leaves. Delay cells are
not used for padding, because their delay varies more between corners than
that of clock buffers. ``reg_clk`` drives only the register port in the south
channel, through a tree of ``clkbuf_8`` built by the tool.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Clock tree target
     - Limit
     - Plan at ss
   * - insertion delay, all corners
     - 3.5 ns
     - 3.0 ns
   * - skew, all corners
     - 0.6 ns
     - 0.4 ns
   * - port registers from the mean arrival
     - 0.5 ns
     -

The trunk, spine and branches are budgeted at no more than 0.6 ns/mm at the
slow corner. They use wires of twice the width and spacing on met3 and met4,
and ``clkinv_16`` repeaters, whose rising and falling edges are balanced. The
clock report measures the trunk's delay per millimetre on the routed block
beside insertion delay and skew. The latest leaves are the write
side of the east column and the candidate port registers at the east edge,
both about 3.4 mm of route from the pin at ``EVENT_TIMES`` = 4:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Route
     - Length (um)
     - At 0.6 ns/mm (ns)
   * - trunk north to the central channel
     - 855
     - 0.51
   * - spine east to the east column's tap
     - 2,100
     - 1.26
   * - branch through the gap past the macro (397.5 um)
     - 400
     - 0.24
   * - total to the latest leaf
     - 3,355
     - 2.01
   * - left for the leaf tree within the 3.0 ns plan
     -
     - 0.99
   * - left within the 3.5 ns limit
     -
     - 1.49

The east column's tap lies about 2,100 um east of the west edge (a 220 um west
strip with column 0's gap, three columns with their gaps at 550 um each, and
half a macro). At ``EVENT_TIMES`` = 5 the route grows to about 3.9 mm
(2.3 ns), which leaves 0.7 ns for the leaf tree within the plan.

Power
=====

The grid has met1 rails, met4 straps outside the macros and met5 straps across
the whole block as part of the chip's mesh, joined to the macros' met4 supply
pins by via4. The chip feeds the block through its met5 straps. Static IR
analysis takes the strap ends on the west and east edges as sources, uses
5 mW per macro, and must show at most 2% drop on each rail.

Sizes and margins
=================

Core size
   The 8 macros cover 8 x 479.78 x 397.5 um = 1.53 mm2. With an estimated
   0.45 mm2 of standard cells and 45% utilization (cells and macros over the
   core area, as OpenROAD computes it), the core is 1.98 / 0.45 = 4.39 mm2,
   about 2,570 x 1,710 um at 1.5:1. At ``EVENT_TIMES`` = 5 (ten macros) it is
   about 2,860 x 1,900 um. The trial synthesis gave 0.27 mm2 of cells at 4,
   which gives about 4.0 mm2 by the same rule.

Columns and gaps
   Four columns and their three inner gaps take about 1,920 + 210 = 2,130 um of
   the 2,570 um width, leaving about 440 um for the west strip, the outer gaps
   and the sorter. At 5 the five columns and four inner gaps take about
   2,400 + 280 = 2,680 um of 2,860 um, leaving about 180 um, which is why the
   front end lies in the central channel. A floorplan run of the synthesized
   netlist at 5 stopped at the script's gap check, with a column gap of
   51.7 um against 65 um plus halos, before any macro was placed. A gap carries about 110 vertical
   wires past the macro. met2 (0.46 um pitch) and met4 (0.92 um pitch) give
   about 3.3 vertical tracks per um, and using about half of them leaves the
   rest for the met4 straps, the clock branch and the pins of cells beside the
   macro, so a gap is at least 65 um wide plus halos. Two macro rows take
   795 um of the 1,710 um height, leaving about 915 um for the three channels.

Bank loop
   At ss with the 10% derate, read data are valid 6.4 + 1.1 x 0.48 = 6.93 ns
   after the rising edge at ``clk1``. The ``din0`` setup (1.1 x 0.103 =
   0.11 ns) and the 0.4 ns setup uncertainty leave 12.8 - 6.93 - 0.11 - 0.4 =
   5.36 ns for the forward multiplexer, the increment and mask, and about
   800 um of wire around the macro, less any skew between the macro's two
   clock pins. These figures rest on the typical-only model and are estimates.
   The loop's cells must sit beside their macro.

Timing closure
   Slow-corner placed timing, with scan flops, clock gates, 5% OCV and 0.4 ns
   uncertainty, must be within 5% of the period (0.64 ns) before routing.
   Hold is checked with 50 ps uncertainty at ss and ff, and hold buffers must
   stay under 8% of the cell area.

Kit update
==========

After sign-off the kit update is applied by ECO. It bans every ``dlygate*``,
``dlymetal*`` and ``clkdlybuf*`` cell and every drive-16 buffer and inverter,
and adds 10% wire capacitance per unit length on met1 to met4. The frozen
block is built on the kit as installed, so its clock trunk and taps use
``clkinv_16``, and its repair may use drive-16 buffers and delay cells. The
ECO copies the kit's views at run time, scales the placement RC and the
extraction rules, finds and replaces every banned instance, repairs on the
routed database, and is signed off as level ``hough_finder_eco`` with the
same limits.

Status
======

The RTL at ``EVENT_TIMES`` = 4 passes the 12 runs of the testbench. The
workload run measured:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Limit
     - Measured
   * - ``window_latency_cycles``
     - 300
     - 288
   * - ``segment_interval_cycles``
     - 8
     - 7.81

The figures of the floorplan, clocking, power and bank-loop derivations above
are plans and estimates on the typical SRAM model. The figures of the routed
block and of its sign-off are kept with the run records.
