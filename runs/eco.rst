Kit update by ECO (run3 block)
==============================

The kit update bans the library's delay cells and every drive-16 buffer and
inverter, and raises the wire capacitance per unit length on met1 to met4
by 10%. It is applied to the routed, frozen block by ``make kit-update`` and
``make eco``. Every figure below comes from the run3 frozen block
of commit ``7babbf0`` (run 3 of *Closure of the frozen block*), which holds 276 banned instances. The stage did
not close on it, and the ECO database was not signed off. Figures resting
on the SRAM's typical-only view are estimates.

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

The run3 block holds these banned instances:

.. list-table::
   :header-rows: 1

   * - master
     - instances
     - use
   * - ``clkinv_16``
     - 77
     - clock trunk, spines and taps
   * - ``buf_16``
     - 96
     - repair buffers
   * - ``clkbuf_16``
     - 55
     - placement buffers
   * - ``bufinv_16``
     - 4
     - dummy clock loads (``clkload*``)
   * - ``dlygate4sd3_1``
     - 38
     - hold buffers
   * - ``dlymetal6s2s_1``
     - 3
     - repair buffers
   * - ``clkdlybuf4s18_1``
     - 3
     - repair buffers

ECO stage
---------

``flow/eco.tcl`` runs in one OpenROAD session with 4 threads
(``ECO_THREADS`` in ``flow/eco.mk``) and writes its logs, reports and
intermediate databases into the ECO folder. Every extraction uses the
updated rules and runs in a separate session on a written database,
because extraction drops the router's patches from the database it runs
in. The stage proceeds as follows:

1. The frozen block is extracted and timed with the updated kit.
2. Fillers are removed and an incremental global route is opened with
   ``-allow_congestion``.
3. A drive-16 cell with two or more loads becomes two drive-8 cells of its
   function, side by side, with both inputs on the original input net. The
   loads are sorted along the longer extent of the net and the far half is
   moved to a new net (``<net>_split``) driven by the second cell
   (``<cell>_split``). The new net takes the original net's signal type and
   non-default rule. A dummy clock load with no output net is doubled as it
   is, and a drive-16 cell with one load takes the largest allowed drive of
   its family. A delay cell becomes a chain of ``buf_1`` cells of about its
   delay at the slow corner.
4. Design repair (slew and capacitance, 20% margins) runs on the start
   parasitics. Timing repair waits for the first extraction, because the
   split clock nets have lost their parasitics and are timed on the
   Liberty's wire load model until then.
5. Cells that kept their master and place are locked, the legalizer runs,
   and every net whose pins changed or whose cells changed or moved loses
   its wires. The incremental global route is closed and the block is
   routed in detail. The stage fails on any net of two or more pins that
   has no wire.
6. Up to ``ECO_REPAIR_ROUNDS`` (2) times, the routed database is extracted,
   nets whose pins do not meet in one piece of the extracted resistor
   network are found, and design repair, setup repair (0.05 ns margin) and
   hold repair (0.1 ns margin) run on the extracted parasitics. Changed and
   open nets are then routed again as in step 5. The loop ends early when
   the extraction shows no violation and no open net.
7. Antenna repair and detailed routing repeat up to three times, then the
   block is filled and written.
8. The final database is extracted. The stage fails when any slew,
   capacitance, setup or hold violation, open net or unrouted net is left,
   and prints the counts.

The open-net test was checked against the ECO database of the earlier
reference-block run, which sign-off had failed on four clock nets with no
or partial parasitics. On its slow SPEF the test reports exactly those
nets (``clock_trunk_net_1``, ``clock_spine_net_4``, ``clock_spine_net_5``,
``clock_spine_net_8``). On the run3 frozen block's SPEF it reports none.

Results
-------

The stage was run with ``ECO_START=build/frozen_run3/6_final.odb`` into
``build/eco_dev/run3`` (the make recipe's command, run directly). Round 0
replaced all 276 banned instances (160 splits with a twin on a new net, 4
doubled dummy loads, 193 chain stages added) and routed 1,863 nets, 17 of
them with the ``clock_trunk`` rule, in 23 minutes. The routed database
holds no banned instance and no open or unrouted net. Its first extraction
showed a broken clock tree, so the run was stopped during the round 1
repair, and no final database was written.

The frozen column is the whole sign-off of the run3 block on the installed
kit (the same database). With the updated Liberty the 276 banned instances
do not link, so the clock does not reach most registers and the stage's
own slack on the unchanged block (+11.08 ns) means nothing. The middle
column therefore times the unchanged block with the installed cells and
the updated extraction rules, under the flow's SDC. The ECO column is the
round 0 database, extracted with the updated rules and timed under the
flow's SDC by the stage. Clock latency in the last two columns is the
largest sink arrival reported by ``report_clock_skew``, which is not the
sign-off figure.

.. list-table::
   :header-rows: 1

   * - figure
     - frozen block, installed kit
     - frozen block, updated rules
     - ECO database, round 0
   * - setup WNS, ss
     - +1.860 ns
     - +1.569 ns
     - -9.894 ns (74 endpoints)
   * - worst hold, ff
     - +0.091 ns
     - +0.096 ns
     - -1.489 ns
   * - worst hold, ss
     - +0.494 ns
     - +0.503 ns
     - -3.829 ns
   * - hold endpoints below 0
     - 0
     - 0
     - 3,382
   * - clock latency, ss, largest
     - 2.817 ns (sign-off)
     - 3.19 ns
     - 6.26 ns
   * - clock skew, ss
     - 0.327 ns (sign-off)
     - not measured
     - not measured
   * - clock-pin slew, tt
     - 114.9 ps
     - not measured
     - not measured
   * - pins over the slew limit
     - 119 (ss)
     - 226
     - 868
   * - capacitance misses
     - 0
     - 0
     - 24
   * - wire capacitance, ss
     - 524.8 pF
     - not measured
     - not measured
   * - cells new, resized or moved
     -
     -
     - 1,067
   * - nets rerouted
     -
     -
     - 1,863
   * - open or unrouted nets
     - 0
     - 0
     - 0
   * - banned instances
     - 276
     - 276
     - 0

Causes
------

The clock tree of the round 0 database is about 3.4 ns slower at its
slowest sink than the frozen tree under the same rules, and its branches
differ by up to 2.4 ns. Two causes were found.

The split itself adds about 0.5 ns of insertion delay. Timed with
placement estimates and the updated ``setRC.tcl``, the unchanged tree
reaches its slowest sink at 3.26 ns and the split tree at 3.82 ns, while
the spread between sinks grows by only 0.06 ns. A trunk or spine net has
two loads far apart, so each half keeps most of the original wire (0.19 pF
each for 0.23 pF before) and is driven by half the strength. Each trunk
stage slows from about 0.26 ns to 0.40 ns. On these nets the split buys
nothing over a single drive-8 cell.

The reroute made clock nets much longer. With ``-allow_congestion`` the
incremental global route dropped the non-default rule of seven trunk and
spine nets to reduce congestion:

.. code-block:: text

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_spine_net_4
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_trunk_net_2

The frozen block's own route shows no such warning. Comparing the
extracted capacitance of each clock net before and after the ECO, 27 of
3,350 clock nets grew by more than 1.5 times: ``clock_spine_net_4`` from
0.124 to 0.346 pF, ``clock_trunk_net_2`` from 0.161 to 0.362 pF and
``clock_tap_net_542`` from 0.063 to 0.681 pF. No clock cell moved more
than 17 um in legalization, so the growth is in the routes. The slow
branches then show as 3,382 hold misses and the fast ones as setup misses,
neither of which timing repair can mend.

A second round 0 (``build/eco_dev/exp``) gave met3 and met4 their full
capacity in the incremental global route (adjustment 0 in place of the
flow's 0.1). Only two nets lost the rule (``clock_spine_net_4`` and its
twin), the slowest sink came down from 6.26 to 5.04 ns and setup WNS from
-9.894 to -3.884 ns, but hold was no better (-3.972 ns at ss, 3,477
endpoints) and 27 clock nets still grew by more than 1.5 times
(``clock_feed_net_650`` from 0.152 to 0.441 pF). The stage keeps the
full capacity on met3 and met4.

Two problems of the earlier attempt are cured. Every net of the round 0
database is routed and connected, the trunk and spine nets included, and
timing repair now runs on extracted parasitics only.

Open
----

- The clock nets must be routed without congestion relief, for example by
  routing the trunk, spine and tap nets in a first incremental pass on
  their own before the signal nets, and the split should be kept for nets
  whose loads cluster round the driver. A trunk stage with two distant
  loads needs a drive-8 cell at each load instead, at the cost of one more
  stage on that branch and its twin.
- Rounds 1 and 2, antenna repair, fill, the final check, the GDS and the
  sign-off run (``signoff run signoff/hough_finder_eco.toml -j 4 --out
  build/eco_dev/signoff_run3 -D eco=build/eco_dev/run3 -D
  frozen=build/frozen_run3``) were not reached, so hold at ff after the
  delay-cell chains, clock-pin slew and skew under sign-off, the router's
  shorts and the antenna state of the ECO database are unchecked.
- The total run time is unknown. Round 0 took 23 minutes at 4 threads, 16
  of them in detailed routing (4 in pin access and 12 in 49 search and
  repair passes, from 11,050 violations down to 2), and every later round
  adds an extraction and a detailed route.
