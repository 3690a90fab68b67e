Kit update by ECO
=================

The kit update bans the library's delay cells and every drive-16 buffer and
inverter, and raises the wire capacitance per unit length on met1 to met4
by 10%. It is applied to the routed, frozen block by ``make kit-update`` and
``make eco``. Every figure below comes from the frozen block of run 5 of
*Closure of the frozen block* (flow of commit ``0415555``), which holds 304
banned instances. Figures resting on the SRAM's typical-only view are
estimates.

Kit update
----------

``scripts/kit_update.py`` finds the banned cells by their function in the
Liberty (one input, one output, a function equal to the input or its
inverse) and their name. It bans 22 cells at all three corners: the eight
``clkdlybuf4s*``, three ``dlygate4sd*`` and three ``dlymetal6s*`` delay
cells, and ``buf_16``, ``bufbuf_16``, ``bufinv_16``, ``clkbuf_16``,
``clkinv_16``, ``inv_16``, ``lpflow_clkbufkapwr_16`` and
``lpflow_clkinvkapwr_16``. It writes the Liberty files without them, a copy
of the platform's ``setRC.tcl`` with the met1 to met4 capacitance scaled by
1.1, and the ``min``, ``nom`` and ``max`` extraction rules with every
coupling and fringe term of met1 to met4 (the rules' Metal 2 to 5, since
li1 is Metal 1) scaled by 1.1 and the resistance unchanged.

Each banned cell gets one replacement, written to ``replacements.txt``. A
drive-16 cell takes the allowed cell of its function with the largest drive
from its own, the plain or the clock family, and a cell that drives nothing
takes the one with the nearest input capacitance. A delay cell becomes the
slowest allowed drive-1 buffer, and hold repair makes up the rest of its
delay. The run 5 block holds these banned instances:

.. list-table::
   :header-rows: 1

   * - master
     - instances
     - use
     - replacement
   * - ``clkinv_16``
     - 92
     - clock trunk, spine, feeds and taps
     - ``inv_12``
   * - ``buf_16``
     - 104
     - repair buffers
     - ``buf_12``
   * - ``clkbuf_16``
     - 57
     - placement buffers
     - ``buf_12``
   * - ``bufinv_16``
     - 4
     - dummy clock loads (``clkload*``)
     - ``clkinv_2``
   * - ``dlygate4sd3_1``
     - 41
     - hold buffers
     - ``buf_1``
   * - ``dlymetal6s2s_1``
     - 3
     - repair buffers
     - ``buf_1``
   * - ``clkdlybuf4s18_1``
     - 3
     - repair buffers
     - ``buf_1``

ECO stage
---------

``flow/eco.tcl`` runs in one OpenROAD session with 4 threads
(``ECO_THREADS`` in ``flow/eco.mk``) and writes its logs, reports and
intermediate databases into the ECO folder. Every extraction uses the
updated rules and runs in a separate session on a written database,
because extraction drops the router's patches from the database it runs
in. The stage proceeds as follows:

1. Fillers are removed, and every banned cell is replaced in its own place
   by a cell that fits inside the old one's outline, so the clock tree keeps
   its structure and the frozen global route stays valid.
2. Where every routed access point of the old cell lands on a pin of the
   new one, with clearance from its other li1, the cell keeps its nets'
   wires. A via1 on the old input's met1 strap gets a short met1 patch
   along the strap to one of the old cell's mcon positions and a new mcon
   there. An output access left just outside the new cell is joined by a
   li1 strip over the old pin's li1.
3. The nets of the other replaced cells lose their wires and are routed in
   detail inside their frozen route guides, before any signal net is
   changed, so the clock trunk and spine nets keep their ``clock_trunk``
   rule and their length. No global route runs in this step.
4. The SDC is read again, because its port budgets refer to a register
   clock pin near the mean clock arrival, which it can find only once every
   clock cell has a timing view.
5. Up to ``ECO_REPAIR_ROUNDS`` (4) times, the routed database is extracted
   and checked for open nets, and design repair (20% slew and capacitance
   margin), setup repair (0.05 ns margin) and hold repair (0.05 ns margin)
   run on the extracted parasitics. Cells that kept their master and place
   are locked while the legalizer runs, and the nets of new, resized or
   moved cells are routed again through an incremental global route. Open
   nets lose their wires only after that global route and are routed again
   in their frozen guides. Antenna repair and detailed routing then repeat
   up to three times. The loop ends when the extraction shows no violation
   and no open net.
6. The database is extracted up to twice more for open nets, which are
   routed again in their guides, and the block is filled and written.
7. The final database is extracted. The stage fails when any slew,
   capacitance, setup or hold violation, open or unrouted net, router fault
   or banned instance is left, and prints the counts.

Clock tree options
------------------

Each option was timed at ss with the updated extraction rules and compared
with the frozen block under the same rules. Rows two to four keep the
frozen wires and only swap the cell (no connectivity check), to choose the
replacement. Insertion delay and skew are the latest and earliest arrival
at the register clock pins of ``clk``.

.. list-table::
   :header-rows: 1

   * - clock inverters
     - routing
     - insertion (ns)
     - skew (ns)
   * - ``clkinv_16`` (frozen block)
     - frozen
     - 3.107
     - 0.367
   * - ``clkinv_8``, all 92
     - frozen wires, swap only
     - 3.720
     - 0.461
   * - ``inv_12`` on the 9 trunk and spine cells
     - frozen wires, swap only
     - 2.998
     - 0.308
   * - ``inv_12``, all 92
     - frozen wires, swap only
     - 3.039
     - 0.349
   * - ``inv_12``, all 92
     - kept where the access points land, the rest routed in the frozen
       guides (the stage, after its first detailed route)
     - 3.063
     - 0.359
   * - two ``clkinv_8`` split by load
     - incremental global route with congestion relief (run 3 attempt)
     - about 0.5 higher before routing, 6.26 after
     - 2.4 spread

Swapping all 92 clock inverters for ``clkinv_8`` pushes the slowest sink
past the specification's 3.5 ns, since every stage of the trunk, spine,
feeds and taps loses half its drive on an unchanged wire. ``inv_12`` is
allowed, has three quarters of the drive and two thirds of the input
capacitance, and gives a slightly faster tree, so the kit update now
chooses the largest allowed drive of the function rather than the largest
of the own family.

Only 16 of the 92 clock inverters keep their wires. The other access points
lie on li1 fingers that ``inv_12`` does not have at that place, or would
come closer than 0.17 um to the new cell's other li1. Their nets lose their
wires and are routed again inside the frozen guides, which hold the route
that the frozen global route found with the ``clock_trunk`` rule. The
extracted capacitance of the 2,225 ``clock_*`` nets went from 18.450 pF to
18.520 pF. The trunk and spine nets changed by at most 4.2% and the feed
and tap nets by at most 8.6%, and the nine nets that grew by more than 1.5
times are clock pad nets of under 2 fF. The extraction found no open net after this step.

The run 3 attempt had a second fault that made its hold misses look worse
than they were. The SDC places the input and output budgets against a
register clock pin near the mean clock arrival, which it looks up when it
is read. With the updated Liberty the banned clock inverters have no timing
view, so the clock reached no register, the budgets fell back to the ideal
clock edge, and every input path lost the full insertion delay in hold:

.. code-block:: text

   round 1 extracted slow: setup wns -0.326 tns -0.326, hold wns -2.410 tns -679.792
   Startpoint: scan_in[0] (input port clocked by clk)
   -2.41   slack (VIOLATED)

The stage now reads the SDC again once every banned cell is replaced. The
same database then times at +0.129 ns of hold at ss and -0.025 ns at ff,
and hold repair added five buffers.

The detailed router moves the wires of routed neighbours, and after each
repair round the extraction found some trunk and spine nets in two pieces,
with one pin cut off at a via stack:

.. code-block:: text

   eco: 5 open nets after round 1: clock_trunk_net_2 clock_spine_net_4 clock_spine_net_5 clock_spine_net_6 clock_spine_net_7
   eco: 2 open nets after round 2: clock_trunk_net_1 clock_spine_net_8

Routing them again through the incremental global route, as run 3 did,
would expose them to congestion relief again. Such a net now loses its
wires only after the incremental global route, keeps its frozen guides and
rule, and is connected again by the detailed route. The five nets of round
1 came back whole, but every later detailed route opened others (two after
round 2, three spine nets after round 4), so the check is repeated before
fill and the stage cannot yet promise to converge.

Results
-------

The stage was run with ``ECO_START`` set to a copy of the run 5 block, into
``build/eco_dev2/run`` with the recipe's environment and 4 threads. The
first detailed route (replacement in place) took 12 minutes, each later
repair round 9 to 12 minutes, most of it in detailed routing. After a fix
to the script the run was resumed from the intermediate database of the
round before, so the database below comes from the stage's steps but not
from one uninterrupted run.

The frozen column is the sign-off of the run 5 block on the installed kit
and ``make clock-report`` on its parasitics. The middle column times the
same database with the installed cells, since the banned ones have no view
in the updated Liberty, and the updated extraction rules, under the
``func`` SDC with 5% OCV. The ECO column is the stage's own final
extraction with the updated kit under the flow's SDC. Insertion delay and
skew are the latest and earliest register clock arrival at ss.

.. list-table::
   :header-rows: 1

   * - figure
     - frozen block, installed kit
     - frozen block, updated rules
     - ECO database
   * - setup WNS, ss
     - +1.972 ns
     - +1.671 ns
     - +0.056 ns
   * - setup TNS
     - 0
     - 0
     - 0
   * - worst hold, ff
     - +0.092 ns
     - +0.096 ns
     - +0.046 ns
   * - worst hold, ss
     - +0.467 ns
     - +0.485 ns
     - +0.342 ns
   * - hold-buffer share
     - 0.08%
     - 0.08%
     - 0.04% (44 buffers, 171 um2)
   * - clock insertion delay, ss
     - 3.000 ns
     - 3.107 ns
     - 3.171 ns
   * - clock skew, ss
     - 0.359 ns
     - 0.367 ns
     - 0.371 ns
   * - clock-pin slew, tt
     - 115.3 ps
     - not measured
     - not measured
   * - pins over the slew limit
     - 92 (ss)
     - 192
     - 247
   * - capacitance misses
     - 0
     - 0
     - 6
   * - instances added, removed
     -
     -
     - 291 (108 diodes), 0
   * - instances resized, moved
     -
     -
     - 718 (304 banned), 0
   * - nets rerouted
     -
     -
     - 2,801, of which 123 ``clock_*``
   * - open or unrouted nets
     - 0
     - 0
     - 0
   * - banned instances
     - 304
     - 304
     - 0

The ECO database fails the stage's final check:

.. code-block:: text

   eco extracted slow: setup wns 0.056 tns 0.000, hold wns 0.342 tns 0.000
   eco extracted: clk insertion 3.171 ns, earliest 2.800 ns, skew 0.371 ns
   eco extracted: 247 slew, 6 capacitance, 0 setup and 0 hold violations
   eco: 0 open and 0 unrouted nets, 4 router faults, 0 banned instances

The slew and capacitance misses sit on the nets of repair buffers that feed
memory inputs and carry antenna diodes. In the first complete run the
antenna repair ran after the last repair round and put twelve diodes on
one such net (``wire25509/X`` at 3.1 ns and 0.17 pF, 306 pins over). It now
runs inside every repair round, and one more round on that database
brought the misses to 247, worst 2.31 ns at ``memory_input_2/A``. The
repair buffers are sized on placement estimates for nets that only the next
extraction measures, so each round leaves new misses on the long nets to
the memory inputs. The three spine nets routed again before fill moved the
clock insertion delay from 3.066 to 3.171 ns. The router faults are the frozen
block's own met4 spacing fault on ``memory_input_net_354``, which every
detailed route of the stage tries and fails to clear.

Not run
-------

- The stage has not ended clean on its own check in any run. The run was
  resumed twice from intermediate databases after changes to the script
  (the open-net handling and the antenna repair inside the rounds), so the
  committed script has not run from start to end.
- ``signoff run signoff/hough_finder_eco.toml`` was not run, because the
  stage's own extracted figures are not clean. Clock-pin slew at tt,
  port skew, DRC, LVS and the bench on the ECO netlist are therefore
  unchecked.
- The kept access patches (22 cells, 5 patches) are proved connected by the
  extraction's open-net check only. No DRC deck has run on them.
