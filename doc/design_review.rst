=============
Design review
=============

The plan of ``hough_finder`` was reviewed before design work by reviewers who
had no part in it and worked concrete cases through the requirements and the
plan. Findings R1 to R8 come from that review. S1 to S5 come from a second
review of the plan after those fixes. Each fix below is part of the *Hough
track finder specification* and the *hough_finder interface*, as built.
Testbench runs are named by their ``+test`` argument.

The status is what ran in the sign-off from a clean checkout of commit 130c730
(``make signoff``), on the frozen block unless a row names the ECO level, and
for R4 in the run record that the row names. Every one of the 12 testbench
runs passes sign-off's bench check on the RTL and its gatesim check on the
synthesized and final netlists. On the default draw 30 of 30 mutants are
caught, 20 of 20 in the control logic, and coverage reaches 99.6% of lines and
98.3% of branches.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 28 15 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - Segments offered back to back fill the input register and both buffer
       entries. Two or three segments are then ahead of the window's last one,
       and its last candidate leaves 307 to 317 cycles after its acceptance,
       against a 300-cycle limit.
     - high
     - The input buffer is one register, and a segment holds ``seg_ready``
       low until the front end takes it, so at most one segment is ahead.
       The built pipeline takes at most 288 cycles, 12 under the limit.
     - ``+test=latency`` (bursts of 2 to 4 at a window's end),
       ``+test=workload`` (``window_latency_cycles``)
     - both pass, 288 cycles measured
   * - R2
     - Window B (start, one segment, end) follows window A. B's segment is
       accepted in A's first scan cycle and waits for A's scan and words, so
       B's last candidate leaves about 540 cycles after it.
     - high
     - From acceptance of an end marker until that window's fourth candidate
       word has left, no word is accepted.
     - ``+test=latency`` (windows of 1 to 3 segments back to back, each
       against 300 cycles)
     - passes
   * - R3
     - With a trunk of about 0.45 ns/mm from the southwest pin, the front-end
       tap arrives near 0.5 ns and the east column and sorter near 2.0 ns. The
       vote bus and the peak-to-sorter paths see about 1.3 ns of skew (limit
       0.6 ns), and the port registers lie about 0.75 ns from the mean arrival
       (limit 0.5 ns).
     - high
     - Every tap is padded with clock buffer stages to the latest tap's
       latency, the port registers hang on taps of equal latency, and all
       leaf trees are built to one target. The plan is 3.0 ns insertion delay
       and 0.4 ns skew at ss.
     - the clock-tree stage's insertion delay and skew script on the routed
       block
     - met: 2.962 ns insertion and 0.334 ns skew at ss; port registers lie
       at most 0.145 ns from the mean arrival (sign-off's clocks check)
   * - R4
     - By the unit estimates, ``EVENT_TIMES`` = 4 gives about 33,400 cells and
       5 about 40,000, so the rule of the count nearest 37,000 may pick 5. Ten
       macros in five columns take 2,400 um of a 2,860 um core, and the west
       strip can no longer hold the front end.
     - medium
     - The front end moves to the west end of the central channel, the west
       strip carries only the inputs and the clock trunk, and the floorplan
       script places columns from ``EVENT_TIMES``. The trial synthesis fixed
       ``EVENT_TIMES`` at 4.
     - run record *Trial synthesis and the choice of EVENT_TIMES*, and a
       floorplan run at the chosen value
     - synthesis run, 4 chosen. A floorplan run at 5 stopped at the column
       gap check (51.7 um) before placing a macro.
   * - R5
     - ``reg_rst_n`` falls 0.2 ns before the capturing edge of an offset row
       being written. The address and data clear asynchronously while the
       row's clock-gate enable falls inside its setup window, so the row takes
       a runt clock and a mix of old bits and zeros, or another row opens.
       Tables have no reset and the host has lost the write. ``rst_n`` can do
       the same.
     - high
     - On acceptance the core copies address and data into ``clk`` registers
       without reset and writes from them. The core half of the handshake and
       the write strobe take a reset asserted synchronously to ``clk``.
     - ``+test=reset_write``
     - passes
   * - R6
     - In shift mode with both reset ports high, the ``rst_n`` synchronizer
       flops sit in a chain. A 0 shifted into the second stage resets every
       resettable core flop for a shift cycle, and the chain loses its data.
     - medium
     - With ``scan_mode`` high every internal reset comes from its port
       through a multiplexer after the synchronizer.
     - the scan shift simulation of the final netlist
     - run with SDF delays at ff on both levels: every chain shifts exactly
       its traced length with no mismatch, so no reset acted while shifting
   * - R7
     - ``rst_n`` is asserted while the east neighbor takes candidate word 1 of
       4. The asynchronous clear reaches ``cand_valid`` 0.1 ns before the
       neighbor's edge, outside the 6.4 ns output budget, so the word is
       counted but not stored, or stored twice. ``seg_ready`` fails the same
       way, and ``reg_ack`` under ``reg_rst_n``.
     - medium
     - The handshake output flops take a copy of their reset asserted
       synchronously to their own clock.
     - ``+test=reset_phase`` (random reset phases mid-traffic, handshake
       outputs change only at edges)
     - passes
   * - R8
     - At full throughput the next window's start marker is waiting when a
       scan ends, so idle never holds. A write clearing ``enable`` is refused
       as not idle, and so is every table write after it.
     - medium
     - Writes to ``enable`` always apply. Clearing it lets the open window
       finish and then refuses input. Only table and threshold writes outside
       idle are refused and counted.
     - ``+test=registers`` (disable under traffic, wait for idle, reload,
       re-enable, writes refused while busy)
     - passes
   * - S1
     - The logic was reset asynchronously while the handshake outputs cleared
       only at a later edge. In between, a port could take a segment into an
       input buffer already in reset, or hand over a candidate word whose data
       registers were already cleared.
     - high
     - Both steps are synchronous through three stages. The handshake outputs
       clear at the second edge, the logic behind them at the third, and the
       minimum reset lengths cover both steps.
     - ``+test=resets`` (each reset alone, mid-traffic, at minimum length,
       together, random start state, access in the first cycle after each
       reset)
     - passes
   * - S2
     - ``reg_rst_n`` cleared the held address and write data while the core
       was about to copy them, so the core could apply a write with a cleared
       address or data. It also cleared read data whose acknowledge was
       crossing.
     - high
     - The held address, write data and read data registers have no reset and
       change only when a new transfer starts, so neither reset alone can
       corrupt a row or lose read data.
     - ``+test=reset_write`` (each reset in every cycle of a write, every
       table read back)
     - passes
   * - S3
     - Refusing segments but admitting markers after an end marker made
       ``seg_ready`` depend on the kind in ``seg_data``. With 5.1 ns of input
       delay and 7.7 ns of output budget, that path has no time in the
       12.8 ns cycle.
     - medium
     - ``seg_ready`` never depends on the offered word. Every accepted word
       holds it low for one cycle, a segment until the front end takes it,
       and an end marker until the edge after the transfer of its window's
       fourth word. The end marker still arrives before the last vote slot,
       so latency is unchanged.
     - ``+test=latency``, ``+test=workload``
     - both pass
   * - S4
     - With all taps padded to the latest, insertion delay is set by the
       longest route, about 3.4 mm from the southwest pin to the east column's
       write side. The kit update bans drive-16 buffers and adds 10% wire
       capacitance, and the plan gave no budget that shows 3.0 ns can be met.
     - high
     - The trunk is budgeted at no more than 0.6 ns/mm at ss. 3.36 mm at
       0.6 ns/mm is 2.0 ns, leaving 1.0 ns for the leaf tree within the plan
       and 1.5 ns within the 3.5 ns limit. The trunk, spine, feeds and taps
       are ``clkinv_16`` on wide, spaced wires in the frozen block, and the
       ECO replaces each of them with ``inv_12``.
     - the clock-tree stage's insertion delay and skew script on the routed
       block
     - met: trunk 0.512 ns/mm and insertion 2.962 ns at ss on the frozen
       block, and 0.504 ns/mm and 3.001 ns on the ECO level, with the
       updated extraction rules' 10% wire capacitance
   * - S5
     - Idle, defined as disabled with the open work done, did not say whether
       an accepted start marker or a word in the input buffer was open work.
       A table write could be applied while a just-accepted window started,
       so one window would vote with two tables.
     - medium
     - A window is open from acceptance of its start marker. The finder is
       idle only when ``enable`` is 0, every accepted window has sent its four
       words, and the input buffer and pipeline are empty.
     - ``+test=registers``
     - passes
