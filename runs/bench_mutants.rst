Bench, coverage and mutants
===========================

The bench's twelve runs pass on the RTL (``signoff run --only
lock,design,bench``), with ``FIGURE segment_interval_cycles 7.81`` and
``FIGURE window_latency_cycles 288`` from the workload run.

First mutant run
----------------

On the bench of commit ``b395896`` the default draw caught 24 of 30 mutants
over all modules (85% needed) and 17 of 20 in control logic:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 239 s
           fail all: 80 % (at least 85), 24 of 30 caught

The survivors sat in the sorter's ranking within one column, the peak
finder's first column after a scan, the register port's start and read-data
load, the core half of the register handshake under ``reg_rst_n``, and a
table row's clock gate. Directed cases were added for each (commit
``30c5e7a``): a ``sorter`` run with up to eight peaks in one column and
nested plane counts, a window pair with high counts at p = 255 followed by a
peak at p = 0, a host that holds ``reg_req`` after ``reg_ack``, monitors on
``reg_rdata`` and on ``reg_ack`` during reset, and a read-back of the value
that each write replaced. The default draw then caught 29 of 30 and 20 of 20.

The one survivor of the default draw, ``scan_valid`` inverted in
``scan_valid && scan_last`` in ``finder_control``, adds one scan command to
address 0 after each scan, which reads and clears a word that the same scan
has just cleared, with no column report. No port shows it, and it was later
caught in the command stream (below).

Other draws
-----------

With ``--seed 2`` and ``--seed 3`` the check first stopped, because
``+test=reset_phase`` failed with no mutant on the RTL as Yosys reads it.
The wrong candidate counts came from the SRAM model: in those netlist
builds Verilator dropped the model's read at a falling edge where a bench
process woke at the same instant, and the bank took the model's random
hold value as its read word. The reset-phase loop could wake exactly on
the falling edge (a phase of 50%), which the run's purpose, resets away
from every edge, does not need. The phase now carries an odd fraction of a
percent, and the model schedules its outputs with intra-assignment delays.
The design was not changed. With both changes:

.. list-table::
   :header-rows: 1

   * - draw
     - all modules
     - control logic
   * - default
     - 29 of 30
     - 20 of 20
   * - ``--seed 2``
     - 28 of 30
     - 19 of 20
   * - ``--seed 3``
     - passed (figures not kept)
     - passed

The survivors of ``--seed 2`` were ``column_list`` of the sorter never
reset, ``phase != CLEAR`` with a phase bit stuck in ``finder_control``'s
``clear_done``, and an empty vote slot issued as a vote with an empty mask.
They are answered below.

The gate-level bench on the synthesized netlist passed all twelve runs from
four random starts before these changes. Whether the dropped read can occur
in a gate-level run of another netlist is not known; the model change is
meant to prevent it.

Survivors answered
------------------

Four survivors were left: ``11`` of the default draw and ``16``, ``18`` and
``103`` of ``--seed 2``. Only ``18`` shows at a port. The runs below used
``signoff run signoff/hough_finder.toml --only lock,design,bench,mutants -j 3``,
once with ``--seed 2``.

``18`` (``phase[1]`` stuck at 0 in ``phase != CLEAR``) drops ``clear_done``
while the last votes of a window drain, so the core starts no register access
for up to about 11 cycles. The interface now bounds the latency of a transfer
(``reg_ack`` at edge 3 or 4 after the edge that takes the request), and every
transfer of every run that starts well clear of the resets is held to it. The
``latency`` run reads ``STATUS`` 4 to 11 cycles after each window's last
segment, which lands the requests in the drain (18 reads over 18 windows).
The mutant fails that run and ``reset_phase``, which reads tables under
traffic, with lines such as:

.. code-block:: text

   ERROR t=35206.7 ns cycle 2751: register access to 01: reg_ack rose at edge 5 after the request was taken
   ERROR t=74256.7 ns cycle 5801: register access to 01: reg_ack rose at edge 6 after the request was taken

``11`` adds a clear of word 0 right after each scan, and ``103`` issues every
empty vote slot as a read and a write with an empty mask. Neither changes a
counter, so no port shows them. The SRAM model of the bench now checks the
command stream of its bank from the end of the first whole clear: no write has
an empty mask, and a clear (all bytes written with zero) starts at word 0 and
climbs one word per cycle to word 255 at most. The rule sees ``11`` at the
first scan and ``103`` at the first empty slot:

.. code-block:: text

   %Error: ... Assertion failed in hough_finder_tb.dut.bank[7].u_vote_bank.ram.sram.command_check: ... clear of word 0 right after the clear of word 255
   %Error: ... Assertion failed in hough_finder_tb.dut.bank[6].u_vote_bank.ram.sram.command_check: ... write to word 136 with an empty mask

``16`` leaves a register of the sorter's ``column_list`` without its reset.
In the mutated netlist that sign-off builds (``--seed 2`` run of commit
``4e5a6bc``), the register's reset input is the core logic reset ORed with
the mutant's select, so while the logic reset is asserted the register goes
on loading ``column_next`` at each rising edge of ``clk``. An earlier version
of this record argued that a stale list outlives the reset and reaches
``running``; read against that netlist it does not, and the mutant changes
no output while ``scan_mode`` is 0:

- With ``scan_mode`` at 0, ``logic_reset_n`` of the core is the third flop
  of its reset synchronizer, so each assertion lasts at least one whole
  ``clk`` cycle and takes in at least one rising edge.
- While it is asserted, ``pair_list`` is held at zero by its own reset, and
  ``merge_lists`` of two lists with no valid entry returns zero, so
  ``column_next`` is zero and the register loads zero at that edge: the
  value that the reset gives it in the design. Before that edge its old
  value reaches only ``running`` and, at ``column_last``, ``cand_data``;
  the reset holds ``running`` and ``column_last`` at zero, so neither takes
  it in.
- From then on both versions load ``column_next`` at every edge, from the
  same state.

Every bench run holds ``scan_mode`` at 0, so no bench run can catch it. With
``scan_mode`` at 1 the core's resets follow ``rst_n`` and ``scan_mode``
directly, and a logic-reset pulse that takes in no rising edge clears the
register only in the design. Read against ``finder_control``, that
difference still reaches no port while ``scan_en`` is 0. The stale list passes
only into ``running``, at the first rising edge after the pulse. The same
reset puts window control in its clear phase, and the banks report columns to
the peak finders only in a peak scan, which starts with ``sort_start``: that
empties ``running`` at the end of the scan's first cycle, before the first
column report can have passed a bank, a peak finder and the sorter's three
list registers. Until then ``cand_valid`` stays
low and ``cand_data`` holds. This rests on reading the RTL of
``finder_control``, ``vote_bank`` and the sorter, not on a run. Sign-off's
proof of this mutant stopped at its frame limit, undecided, so the mutant
stays a survivor:

.. code-block:: text

   No output failed in 7 frames.  Time =     0.00 sec
   Reached limit on the number of timeframes (8).

That run (``signoff run signoff/hough_finder.toml --only
lock,design,bench,mutants --seed 2 -j 4``, 151 s for the mutants) caught 29
of 30 over all modules and 20 of 20 in control logic, with ``16`` the one
survivor.

A scratch SymbiYosys run (``abc pdr``), which is not kept in the repository,
agreed with this argument. Its harness held the core reset synchronizer with
``scan_mode`` at 0 and two copies of the sorter from a start of zeros, one of
them with any subset of ``column_list``'s bits left without reset; it proved
``cand_valid``, ``cand_data`` and ``words_done`` equal under every input and
reset sequence. The same harness failed with ``running`` left without reset
instead (at step 9), and with ``scan_mode`` free and a clock that may stand
still between steps it failed at step 13 on a logic-reset pulse between two
rising edges. Its ``sort_start`` and peak inputs are free, so it does not
keep the order of scan start and peaks that window control keeps. The mutant
stays a survivor with this argument, within the bars.

.. list-table::
   :header-rows: 1

   * - draw
     - before
     - with the latency bound
     - with the command checks as well
   * - default, all modules
     - 29 of 30 (``11``)
     - 29 of 30 (``11``)
     - 30 of 30
   * - default, control logic
     - 20 of 20
     - 20 of 20
     - 20 of 20
   * - ``--seed 2``, all modules
     - 28 of 30 (``16``, ``18``)
     - 29 of 30 (``16``)
     - 29 of 30 (``16``)
   * - ``--seed 2``, control logic
     - 19 of 20 (``103``)
     - 19 of 20 (``103``), one proved equivalent
     - 20 of 20, one proved equivalent

Each mutants run took about 3 to 4 minutes at 3 threads, and the twelve bench
runs about 50 s. ``--only design,bench,coverage,mutants -j 3`` with the
command checks took 3 min 48 s in all, and coverage stayed at the figures
below. The bench still gives ``segment_interval_cycles 7.81`` and
``window_latency_cycles 288``, and every run reports ``reg_ack`` at edge 4 at
most over 73 to 923 timed transfers.

Scan inputs in func
-------------------

Every run now drives ``scan_in`` with a new random value in each ``clk``
cycle, with ``scan_mode`` and ``scan_en`` at 0, and checks that ``scan_out``
changes only at edges of its chain's clock. On the RTL the ports are
unconnected, so the runs show something only on the final netlist, where the
sign-off function group repeats them.

``scripts/scan_func_paths.py`` was run on the synthesized netlist
and on the routed netlist of the flow at ``cc712e8``:

.. code-block:: text

   netlist 1_synth.v
     ok   scan_in[0]: no load
     ok   scan_out[0]: constant 0
   netlist 6_final.v
     ok   scan_in[0]: SCD of 1 flop on clk behind 1 buffer, not captured in this mode
     ok   scan_in[7]: SCD of 1 flop on reg_clk behind 1 buffer, not captured in this mode
     ok   scan_out[1]: Q of u_register_file/read_data[24]$_SDFFCE_PN0P_ on clk behind 2 buffers
     ok   scan_out[7]: Q of u_register_port/reg_rdata[27]$_DFFE_PP_ on reg_clk behind 2 buffers
   PASS

Every ``scan_in`` bit ends on one ``SCD`` pin behind one to three buffers, and
every ``scan_out`` bit comes from one flop behind two to seven buffers. The
script failed, as it must, on a copy of the final netlist with ``scan_in[3]``
wired to the ``D`` input of ``bank[0].u_vote_bank/access_last``, and on the
routed netlist with the case value of ``scan_en`` taken out of the SDC (all
eight bits then reach a capturing ``SCD``).

The gate-level bench was run on the same routed block with ``signoff run
signoff/hough_finder.toml --only gatesim -D layout=build/ref_cc712e8 -j 3``.
All 24 items passed, the twelve runs on the synthesized and on the final
netlist from three random starts and from all ones, with ``scan_in`` toggling.
The same check on a copy of that database with the ``D`` input of
``bank[0].u_vote_bank/access_last`` moved to ``scan_in[3]`` failed every run
on the final netlist, mostly on candidate words that differ from the model.

Coverage
--------

Coverage over all runs: 99.6% of lines (499 of 501) and 98.3% of branches
(177 of 180). The lines not reached are one state of ``finder_control``'s
phase decode and the ``scan_mode`` arm of the reset synchronizer's mux,
which the functional bench holds at 0.
