Sign-off from a clean checkout
==============================

Commit ``130c730`` on a replaced machine
----------------------------------------

The machine was replaced again between sessions, and nothing of the earlier
build folder, home folder or databases was left. Since ``e57a885`` the
commits changed records, documents and the README, and commit ``130c730``
holds both levels to the block's 0.5% share of the static IR-drop limit
(integration notes, Supply) with a goal on the ``ir`` check's
``ir_drop_pct`` figure. The included limits file sets the check's own bar to
the specification's 2%, and signoff 1.6d refuses a second value of it in a
level configuration:

.. code-block:: text

   SIGNOFF ERROR: signoff/hough_finder.toml: limits.ir_drop_pct is already set, to another value, by an included file

``make signoff NUM_CORES=8`` was run on a fresh clone of ``130c730`` with an
empty build folder and an empty home folder, with the same versions of the
tools (OpenROAD 26Q2, Yosys 0.69, signoff 1.6d). It ended with exit status 0
after 2 h 48 min, with a peak memory of 9.4 GB, and ran beside scratch RTL
simulations for its first hour. The final databases of both levels have the
md5 sums of the ``e57a885`` run, and the record check found every figure of
``runs/signoff.csv`` again (18 of 18 items on the frozen level, 19 of 19 on
the ECO level). The GDS sums differ from that run's, because each GDS carries
the time it was written in its library header, so the GDS sums kept below
cannot be compared between runs.

.. code-block:: text

   c45f6dd15665f10635a9fe7de04195a2  build/flow/6_final.odb
   07f23d382745a5591332fe454478d973  build/flow/6_final.gds
   9a25f1f26f8b9ceae154909023585677  build/eco/6_final.odb
   78812c0d59dbf7231ad542a129f367eb  build/eco/6_final.gds

.. list-table::
   :header-rows: 1

   * - step
     - finished after
   * - frozen block to GDS
     - 1 h 7 min
   * - frozen level's verdict
     - 1 h 27 min
   * - ECO database and GDS
     - 2 h 3 min
   * - ECO level's verdict (its sign-off took 19 min 36 s)
     - 2 h 28 min
   * - ECO level's own checks and view checks
     - 2 h 48 min

.. code-block:: text

   PASS  ir           2 of 2 items passed, 470 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS hough_finder: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   OPEN  frozen       4 of 5 items passed, 259 s
   PASS  ir           2 of 2 items passed, 426 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF OPEN hough_finder_eco (not signed off): 30 passed; open: frozen; not applicable: lock, levels, faults

The static drop, from the ``ir`` items and the share goal of each level. The
``ir`` items still print the specification's bar, and the goal the block's
share. The figures rest on the 5 mW power estimate of each SRAM.

.. list-table::
   :header-rows: 1

   * - level
     - ``VDD``
     - ``VSS``
     - share goal
   * - frozen
     - 0.279% (5.03 mV, at the bank 2 SRAM)
     - 0.275% (4.95 mV, at the bank 3 SRAM)
     - pass, 0.279 at most 0.5
   * - ECO
     - 0.280% (5.04 mV, at the bank 2 SRAM)
     - 0.276% (4.96 mV, at the bank 3 SRAM)
     - pass, 0.280 at most 0.5

``signoff run signoff/hough_finder.toml --only ir --record`` on the same
databases, from the project's folder, gave ``ERROR record``, "the checks that
ran gave no figure": ``--record`` writes no ``ir`` figure, so
``runs/signoff.csv`` holds none and was left as it was.

Every own check of both levels passed with the figures of the ``e57a885``
run: starting utilization (45.05%), reset simulation on the RTL and both
routed netlists, scan ports in func on the synthesized netlist (no load on
``scan_in``, ``scan_out`` constant 0) and on both routed netlists, scan shift
through all eight chains, clock report (``clk`` at ss: insertion 2.962 ns,
skew 0.334 ns, trunk 0.512 ns/mm on the frozen block, 3.001 ns, 0.342 ns and
0.504 ns/mm on the ECO level), hold-buffer share (0.08% and 0.04%), banned
cells (0 of 22 masters), the ECO record (38 cells added, 306 resized, none
removed or moved, 911 nets rerouted) and the view checks. The open item of
the ECO level is again the ``logic`` item of ``frozen``, on the same 5,309
registers, with its 'tool:' reason.

``signoff run --release`` was then run on each level from the project's
folder, with its build folder pointing at the clean run's results: the
frozen level with 7 threads beside a local CI run (22 min 48 s), then the
ECO level with 8 (23 min 50 s). Both took the share goal among their bars
(0.27928 and 0.27994, at most 0.5). A release accepts no pending row, so the
ECO level fails its ``frozen`` item as before:

.. code-block:: text

   SIGNOFF PASS hough_finder: 30 passed; not applicable: frozen, rebuilt, levels, faults
   FAIL  frozen       4 of 5 items passed, 275 s
   SIGNOFF FAIL hough_finder_eco (not signed off): 31 passed; failed: frozen; not applicable: levels, faults

Commit ``e57a885`` on a replaced machine
----------------------------------------

The machine was replaced between sessions, and nothing of the earlier build
folder, home folder or databases was left. Since ``a524a6f`` the commits
changed only records and the README. ``make signoff NUM_CORES=8`` was run
on a fresh clone of ``e57a885`` with an empty build folder and an empty home
folder, with the same versions of the tools (OpenROAD 26Q2, Yosys 0.69,
signoff 1.6d). It ended with exit status 0 after 2 h 31 min, with a peak
memory of 9.4 GB. ``rebuilt`` passed 3 of 3, so the kept hand-off LEF and
both Liberty files equal the ones built on this machine. All 16 figures of
the frozen level and all 17 of the ECO level in ``runs/signoff.csv`` equal
the run's own (within the rounding of the CSV), and the clock report, the
hold-buffer share and the ECO record print the same figures as before.
The md5 sums of the run's databases and GDS, for comparison by later runs:

.. code-block:: text

   c45f6dd15665f10635a9fe7de04195a2  build/flow/6_final.odb
   d11198e7ae1940a5c9ad67becc46a4a1  build/flow/6_final.gds
   9a25f1f26f8b9ceae154909023585677  build/eco/6_final.odb
   65cc684698ba0c19f1fe7a336232091f  build/eco/6_final.gds

The sums of the earlier runs were compared between runs on one machine and
not kept, so these cannot be set against them.

.. list-table::
   :header-rows: 1

   * - step
     - finished after
   * - frozen block to GDS
     - 1 h 4 min
   * - frozen level's verdict
     - 1 h 22 min
   * - ECO database and GDS
     - 1 h 54 min
   * - ECO level's verdict (its sign-off took 18 min 25 s)
     - 2 h 17 min
   * - ECO level's own checks and view checks
     - 2 h 31 min

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1033 s
   SIGNOFF PASS hough_finder: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  rebuilt      3 of 3 items passed, 0 s
   OPEN  frozen       4 of 5 items passed, 239 s
   PASS  drc          3 of 3 items passed, 1104 s
   SIGNOFF OPEN hough_finder_eco (not signed off): 30 passed; open: frozen; not applicable: lock, levels, faults
   banned_cells: 0 instances of 22 banned masters in 338845 cells
   eco_record: PASS
   check-views: PASS

Every own check of both levels passed: starting utilization (45.05%), reset
simulation on the RTL and both routed netlists, scan ports in func on the
synthesized and both routed netlists, scan shift through all eight chains
(lengths 708, 708, 709, 708, 709, 708, 709 and 80, no mismatch), clock
report (``clk`` at ss: insertion 2.962 ns, skew 0.334 ns, trunk 0.512 ns/mm
on the frozen block), hold-buffer share (0.08% and 0.04%), banned cells, the
ECO record (38 cells added, 306 resized, none removed or moved, 911 nets
rerouted) and the view checks. ``lock`` is not applicable in a clone outside
the project's folder, which has no locked limits beside it to compare. The
open item of the ECO level is again the ``logic`` item of ``frozen``, on the
same 5,309 registers, with its 'tool:' reason.

``signoff run --release -j 7`` was then run on both levels side by side, from
the project's folder with its build folder pointing at the clean run's
results. A first try of the pair failed ``macros`` on both levels, since the
run-time copy of the SRAM LEF (``build/kit``) had not been pointed at; with
it, the frozen level passed its release bars in 18 min 59 s, and the ECO
level failed only the ``frozen`` item in 20 min 4 s:

.. code-block:: text

   SIGNOFF PASS hough_finder: 30 passed; not applicable: frozen, rebuilt, levels, faults
   FAIL  frozen       4 of 5 items passed, 234 s
   SIGNOFF FAIL hough_finder_eco (not signed off): 31 passed; failed: frozen; not applicable: levels, faults

Commit ``a524a6f``
------------------

Since ``9ce37f6`` the commits changed records, documents and comments, and
added ``scripts/cell_gds_diff.py``, which the flow does not run (*Cell
layouts in the GDS*). ``make signoff NUM_CORES=8`` was run on a fresh clone
of ``a524a6f`` with an empty build folder and an empty home folder. It ended
with exit status 0 after 2 h 33 min, with a peak memory of 9.4 GB. The final
frozen and ECO databases have the same md5 sums as those of run 8 and of the
ECO on it, ``rebuilt`` passed 3 of 3, and every figure equals that of the
run below. Figures resting on the SRAM's typical-only view are estimates.

.. list-table::
   :header-rows: 1

   * - step
     - finished after
   * - frozen block to GDS
     - 1 h 8 min
   * - frozen level's verdict
     - 1 h 25 min
   * - ECO database and GDS
     - 1 h 56 min
   * - ECO level's verdict
     - 2 h 18 min
   * - ECO level's own checks and view checks
     - 2 h 33 min

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1011 s
   SIGNOFF PASS hough_finder: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 1025 s
   SIGNOFF OPEN hough_finder_eco (not signed off): 30 passed; open: frozen; not applicable: lock, levels, faults
   banned_cells: 0 instances of 22 banned masters in 338845 cells
   eco_record: PASS
   check-views: PASS

Every own check of both levels passed: starting utilization (45.05%), reset
simulation on the RTL and both routed netlists, scan ports in func on the
synthesized and both routed netlists, scan shift through all eight chains,
clock report (``clk`` at ss: insertion 2.962 ns, skew 0.334 ns,
trunk 0.512 ns/mm on the frozen block), hold-buffer share, banned cells, the
ECO record and the view checks. The open item of the ECO level is the
``logic`` item of ``frozen`` with its 'tool:' reason.

Commit ``9ce37f6``
------------------

Commit ``9ce37f6`` adds the kit's density deck (``[decks] density``) to the
sign-off of both levels. Before it, a drc-only run of the ECO level with the
deck on (a scratch copy of the configuration, ``--only drc -j 8``, 13 min 45
s, on the run 8 ECO block) passed 3 of 3 items. ``make signoff
NUM_CORES=8`` was then run on a fresh clone of ``9ce37f6`` with an empty
build folder and an empty home folder. It ended with exit status 0 after
2 h 27 min, with a peak memory of 9.4 GB. The final frozen and ECO databases
have the same md5 sums as those of run 8 and of the ECO on it, the kept
hand-off LEF and both Liberty files equal the rebuilt ones (``rebuilt``
passed 3 of 3), and every other figure equals that of the run below. Figures resting
on the SRAM's typical-only view are estimates.

.. list-table::
   :header-rows: 1

   * - step
     - finished after
   * - frozen block to GDS
     - 1 h 5 min
   * - frozen level's verdict
     - 1 h 22 min
   * - ECO database and GDS
     - 1 h 50 min
   * - ECO level's verdict
     - 2 h 13 min
   * - ECO level's own checks and view checks
     - 2 h 27 min

.. code-block:: text

   PASS  drc          3 of 3 items passed, 968 s
           note: the kit's density deck bounds each metal from above, over the whole die; it has no minimum and no windows
   SIGNOFF PASS hough_finder: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 1032 s
   SIGNOFF OPEN hough_finder_eco (not signed off): 30 passed; open: frozen; not applicable: lock, levels, faults
   banned_cells: 0 instances of 22 banned masters in 338845 cells
   eco_record: PASS
   check-views: PASS

The density deck's log gives each layer's clear share of the die; the deck
flags a layer whose clear share falls under 40%, that is whose metal covers
over 60% of the die. The GDS holds no fill shapes on any of the deck's fill
layers, so the figures are the routed metal, the cells' and the SRAMs':

.. list-table::
   :header-rows: 1

   * - layer
     - metal share, frozen block
     - metal share, ECO block
   * - li1
     - 15.0%
     - 15.0%
   * - met1
     - 20.8%
     - 20.9%
   * - met2
     - 10.4%
     - 10.4%
   * - met3
     - 7.7%
     - 7.7%
   * - met4
     - 9.7%
     - 9.7%
   * - met5
     - 11.7%
     - 11.7%

Every own check of both levels passed, as in the run below: starting
utilization (45.05%), reset simulation on the RTL and both routed netlists,
scan ports in func, scan shift through all eight chains, clock report,
hold-buffer share (0.08% and 0.04%), banned cells, the ECO record and the
view checks. The open item of the ECO level is the ``logic`` item of
``frozen`` with its 'tool:' reason.

``signoff run --release`` was run with the configurations of ``9ce37f6`` on
the stage-by-stage databases of run 8 and of the ECO on it, whose md5 sums
equal the clean run's (``-j 8`` and ``-j 7`` side by side, 18 min 15 s and
18 min 45 s):

.. code-block:: text

   SIGNOFF PASS hough_finder: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL hough_finder_eco (not signed off): 31 passed; failed: frozen; not applicable: levels, faults

Magic's full rules (``[decks] magic``), the other option of the drc check,
were tried in the same way on the ECO level (``--only drc -j 8``). The
KLayout items passed, and Magic was stopped after 1 h 58 min while it was
still reading the flattened layout, so the run ended with:

.. code-block:: text

   ERROR drc          2 of 3 items passed, 7070 s
           error run: magic exited with -15: Reading "flat_layout".; see .../drc/magic_drc.log

A second trial from commit ``99a3eac`` ran the same drc-only check on the
run 8 ECO block with one thread and a patience of 12 in the scratch copy.
Sign-off hands Magic a flattened GDS of 927,828,470 bytes. Read off the
file position of Magic's open GDS, Magic had read 694 MB of it 29 min after
it started, 697 MB after 34 min and 701 MB after 44 min: about 0.4 MB a
minute at the end, so reading the remaining 227 MB alone would have taken
about nine hours more, before any rule was checked. The run was stopped
there, at 1 h 4 min in all.

Magic's rules are not in the configuration, since a run of them would add
many hours to every sign-off of either level; the block has not been
checked against them.

Commit ``699aa99``
------------------

``make signoff NUM_CORES=8`` was run on a fresh clone of commit ``699aa99``
with an empty build folder and an empty home folder. It ended with exit
status 0 after 2 h 25 min, with a peak memory of 9.4 GB, and ran beside a
local CI run (``.ci/run`` at 6 threads, 6 passed, 17 min) for its first 17
minutes. Synthesis ran once. The final frozen and ECO databases have the
same md5 sums as those of run 8 and of the stage-by-stage ECO on it, the
hand-off LEF and both Liberty files equal the kept ones, and every sign-off
figure equals that of the run below. Figures resting on the SRAM's
typical-only view are estimates.

.. list-table::
   :header-rows: 1

   * - step
     - finished after
   * - frozen block to GDS
     - 1 h 2 min
   * - frozen level's verdict
     - 1 h 19 min
   * - ECO database and GDS
     - 1 h 50 min
   * - ECO level's verdict
     - 2 h 12 min
   * - ECO level's own checks and view checks
     - 2 h 25 min

.. code-block:: text

   SIGNOFF PASS hough_finder: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF OPEN hough_finder_eco (not signed off): 30 passed; open: frozen; not applicable: lock, levels, faults
   banned_cells: 0 instances of 22 banned masters in 338845 cells
   eco_record: PASS
   antenna: 1471 figures compared
   antenna: the block's own wire takes at most 45.2% of an input's side-area ratio (reg_clk on met3)
   check-views: PASS

Every own check of both levels passed: starting utilization (45.05%), reset
simulation on the RTL and both routed netlists, scan ports in func, scan
shift through all eight chains, clock report, hold-buffer share, banned
cells, the ECO record and the view checks. The open item of the ECO level
is the ``logic`` item of ``frozen`` with its 'tool:' reason, as before.

Commit ``de5ec09``, in the clone of ``99ef595``
-----------------------------------------------

The clone of the run below was moved to commit ``de5ec09``, which adds the
antenna figures to the hand-off LEF and two checks to ``make check-views``,
and ``make signoff NUM_CORES=8`` was run in it with its build folder kept.
It ended with exit status 0 after 1 h 7 min. No routed database was
rebuilt, the hand-off views were built again, and both levels were signed
off and checked as before:

.. code-block:: text

   SIGNOFF PASS hough_finder: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF OPEN hough_finder_eco (not signed off): 30 passed; open: frozen; not applicable: lock, levels, faults
   antenna: 1471 figures compared
   check_views antenna_top: PASS
   check-views: PASS

The kept LEF equalled the rebuilt one (``rebuilt`` passed 3 of 3). The run
also showed a fault of the Makefile. Synthesis ran twice, once at the start
and again inside ``make check-floorplan``, each time giving the same
netlist, so no later stage ran again. The platform's configuration appends
to the exported ``DONT_USE_CELLS``, so every sub-make saw the list twice and
rewrote the synthesis stamp. Commit ``699aa99`` stamps the sorted set
instead. In the same clone, ``make synth`` then ran synthesis once more, and
neither a second ``make synth`` nor one from a sub-make ran it again.

Commit ``99ef595``
------------------

``make signoff NUM_CORES=8`` was run on a fresh clone of commit ``99ef595``
(the frozen flow of run 8, whose post-route stage holds the trunk and spine
wires) with an empty build folder and an empty home folder. In one call it
rebuilt the frozen block from synthesis to GDS, signed it off and ran the
frozen level's own checks, wrote the updated kit, ran the ECO stage on the
rebuilt block, built the hand-off views, signed off the ECO level and ran
its own checks. It ended with exit status 0 after 3 h 14 min, with a peak memory of 9.4 GB; it ran beside a local CI run for its first hour and beside the record and release runs below for its last, which is why it took longer than the 2 h 31 min of commit ``26233ab``. Figures resting on the SRAM's typical-only
view are estimates.

.. list-table::
   :header-rows: 1

   * - step
     - finished after
   * - frozen block to GDS
     - 1 h 30 min
   * - frozen level's verdict
     - 1 h 54 min
   * - frozen level's own checks
     - 2 h 11 min
   * - ECO database and GDS
     - 2 h 33 min
   * - hand-off views
     - 2 h 39 min
   * - ECO level's verdict
     - 2 h 58 min
   * - ECO level's own checks
     - 3 h 14 min

.. code-block:: text

   SIGNOFF PASS hough_finder: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF OPEN hough_finder_eco (not signed off): 30 passed; open: frozen; not applicable: lock, levels, faults

The routed and final frozen databases are byte for byte the ones of the
stage-by-stage run 8 (the same md5 sums), and every sign-off figure of the
frozen level equals that run's, except the RTL simulation time. The ECO database is likewise the one of the stage-by-stage ECO on the run 8
block (*Kit update by ECO*), and its figures equal that run's, except the
RTL simulation time. The open item of the ECO level is the ``logic`` item
of ``frozen``, which stands in ``signoff/pending`` with a 'tool:' reason
(see *Kit update by ECO*, Frozen logic check). The lock check judged
nothing in the clone (not applicable, as in the earlier clean runs);
``signoff lock`` in the working checkout gave ``LOCK PASS``.

.. list-table::
   :header-rows: 1

   * - own check
     - frozen level
     - ECO level
   * - starting utilization
     - pass, 45.05%
     - not run (same floorplan)
   * - reset simulation
     - pass on the RTL and the routed netlist
     - pass on the routed netlist
   * - scan-port check
     - pass on the synthesized and routed netlists
     - pass on the routed netlist
   * - scan shift, all eight chains, SDF delays at ff
     - pass
     - pass
   * - clock report at ss
     - pass, insertion 2.962 ns, skew 0.334 ns, trunk 0.512 ns/mm
     - pass, insertion 3.001 ns, skew 0.342 ns, trunk 0.504 ns/mm
   * - hold-buffer share
     - pass, 0.08%
     - pass, 0.04%
   * - banned instances
     - not applicable
     - pass, 0 of 22 banned masters
   * - ECO record and cell functions
     - not applicable
     - pass, 38 cells added, 306 resized, none removed or changed in
       function
   * - hand-off views against the layout
     - not applicable
     - pass

``runs/signoff.csv`` was then written by ``signoff run --record`` on the
stage-by-stage databases of both levels, which equal the clean run's, and
``signoff run --release`` was run on them against that record. The frozen
level gave ``SIGNOFF PASS hough_finder: 30 passed; not applicable: frozen,
rebuilt, levels, faults``. The ECO level gave ``SIGNOFF FAIL
hough_finder_eco (not signed off): 31 passed; failed: frozen; not
applicable: levels, faults``, since a release accepts no pending row, so
release 1.0 was not declared on this commit either.

Commit ``26233ab``
------------------

``make signoff NUM_CORES=8`` was run on a fresh clone of commit ``26233ab``
with an empty build folder and an empty home folder. In one call it
rebuilt the frozen block from synthesis to GDS, signed it off and ran the
frozen level's own checks, wrote the updated kit, ran the ECO stage on the
rebuilt block, built the hand-off views, signed off the ECO level and ran
its own checks. It ended with exit status 0 after 2 h 31 min, with a peak
memory of 9.4 GB. Figures resting on the SRAM's typical-only view are
estimates.

.. list-table::
   :header-rows: 1

   * - step
     - finished after
   * - frozen block to GDS
     - 1 h 11 min
   * - frozen level's verdict
     - 1 h 27 min
   * - frozen level's own checks
     - 1 h 38 min
   * - ECO database and GDS
     - 1 h 54 min
   * - hand-off views
     - 1 h 59 min
   * - ECO level's verdict
     - 2 h 16 min
   * - ECO level's own checks
     - 2 h 31 min

.. code-block:: text

   SIGNOFF PASS hough_finder: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF OPEN hough_finder_eco (not signed off): 30 passed; open: frozen; not applicable: lock, levels, faults
   OPEN  frozen       4 of 5 items passed, 187 s
   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s

Every sign-off figure of the frozen level equals the run of ``6ee3f90``
below, and every figure of the ECO level equals the stage-by-stage ECO of
*Kit update by ECO*, except the RTL simulation time. The open item of the
ECO level is the ``logic`` item of ``frozen``, which stands in
``signoff/pending`` with a 'tool:' reason (see *Kit update by ECO*, Frozen
logic check).

.. list-table::
   :header-rows: 1

   * - own check
     - frozen level
     - ECO level
   * - starting utilization
     - pass, 45.05%
     - not run (same floorplan)
   * - reset simulation
     - pass on the RTL and the routed netlist
     - pass on the routed netlist
   * - scan-port check
     - pass on the synthesized and routed netlists
     - pass on the routed netlist
   * - scan shift, all eight chains, SDF delays at ff
     - pass
     - pass
   * - clock report at ss
     - pass, insertion 3.167 ns, skew 0.438 ns, trunk 0.573 ns/mm
     - pass, insertion 3.000 ns, skew 0.336 ns, trunk 0.504 ns/mm
   * - hold-buffer share
     - pass, 0.08%
     - pass, 0.04%
   * - banned instances
     - not applicable
     - pass, 0 of 22 banned masters
   * - ECO record and cell functions
     - not applicable
     - pass, 33 cells added, 303 resized, none removed or changed in
       function
   * - hand-off views against the layout
     - not applicable
     - pass

Release 1.0 was not declared on this commit: ``signoff run --release``
accepts no pending row, and on the same ECO database it failed only
``frozen``.

Commit ``6ee3f90``
------------------

``make signoff NUM_CORES=8`` was run on a fresh clone of commit ``6ee3f90``
with an empty build folder and an empty home folder. It rebuilt the frozen
block from synthesis to GDS, ran the whole of ``signoff run
signoff/hough_finder.toml`` and the project's own checks of that level.
The verdict came 1 h 43 min after the start and the last own check
14 minutes later. Every sign-off
figure equals run 7 of *Closure of the frozen block*, built stage by stage
at the same thread count, except the RTL simulation time (3.62 s against
3.79 s). Figures resting on the SRAM's typical-only view are estimates.

.. code-block:: text

   SIGNOFF PASS hough_finder: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  slack        45 of 45 items passed, 351 s
   PASS  electrical   19 of 19 items passed, 351 s
   PASS  drc          3 of 3 items passed, 1155 s
   PASS  lvs          10 of 10 items passed, 667 s
   PASS  record       18 of 18 items passed, 0 s

``lock`` reads not applicable because the clone lies outside the project's
own folder, where the locked limits are kept; the limits files themselves
are the committed ones.

.. list-table::
   :header-rows: 1

   * - own check
     - result
   * - starting utilization
     - pass, 45.05%
   * - reset simulation, RTL and routed netlist
     - pass, no control output unknown
   * - scan-port check, synthesized and routed netlists
     - pass
   * - scan shift, all eight chains, SDF delays at ff
     - pass, 4,374 cycles, no error
   * - clock report on sign-off's SPEF
     - pass, insertion 3.167 ns, skew 0.438 ns, trunk 0.573 ns/mm at ss
   * - hold-buffer share
     - pass, 0.08%

The same call then went on to the ECO level, whose stage does not yet
close, and was stopped in its first extraction, so ``make signoff`` has no
exit status from this run.

Commit ``19c1596``
------------------

``make signoff NUM_CORES=6`` was run on a fresh clone of commit ``19c1596``
with an empty build folder and an empty home folder. It synthesized,
placed, built the clock tree, routed, streamed the GDS and ran the whole of
``signoff run signoff/hough_finder.toml`` in one call, then the project's own
checks. The wall-clock time was 1 h 43 min, with a peak memory of 9.5 GB.
Every figure equals the one of *First whole sign-off of the routed block*,
which ran the same stages one at a time, so the flow repeats exactly at a
fixed thread count. Figures resting on the SRAM's typical-only view are
estimates.

.. code-block:: text

   SIGNOFF OPEN hough_finder (not signed off): 26 passed; open: clocks, electrical, record;
     not applicable: lock, frozen, rebuilt, levels, faults
   OPEN  electrical   11 of 19 items passed
   OPEN  clocks       14 of 16 items passed
   PASS  slack        45 of 45 items passed
   PASS  drc          3 of 3 items passed, 1102 s
   PASS  lvs          10 of 10 items passed, 662 s

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - sign-off, every group
     - open: electrical (2,121 slew pins at ss, one capacitance pin), clocks
       (242.56 ps at typical), record
   * - setup / hold slack, func and shift, ss / ff
     - +1.514 ns / +0.058 ns
   * - reset simulation, RTL and routed netlist
     - pass, no control output unknown
   * - scan shift simulation
     - fail, chains 0 to 6 shift in 635 to 707 cycles against 708 or 709
       traced flops; chain 7 passes
   * - clock report, slow corner
     - fail, insertion 3.896 ns, skew 0.858 ns

``make signoff`` ended with status 2, since the scan shift and clock
checks failed. The record check is open because ``runs/signoff.csv`` was
not written by this run.
