Area from synthesis to the routed block
=======================================

The routed block of commit ``cc712e8`` held 56,703 cells and 463,223 um2 of
cell area, against 41,382 cells and 274,651 um2 in its synthesized netlist.
Cell area here counts standard cells and antenna diodes, without well taps
and fill, as in the run table. The growth of 188,572 um2 (69%) was read out
with ``scripts/area_readout.tcl``, which matches every routed cell by
instance name against the synthesized netlist, finds the clock network by
tracing back from every clock pin, and classes each added buffer by the tree
it belongs to. Earlier databases of the same run give the stage that added
each cell:

.. code-block:: text

   AREA_ODB=build/flow/6_final.odb AREA_NETLIST=build/flow/results/1_synth.v \
   AREA_STAGES="build/flow/2_floorplan.odb build/flow/3_1_global_place.odb build/flow/3_place.odb
     build/flow/4_cts.odb build/flow/5_route.odb" \
   openroad -exit -no_init -threads 2 scripts/area_readout.tcl

The script fails when an input is missing or when the netlist is not the
block's own. Given the synthesized netlist at ``EVENT_TIMES`` = 3 with the
same routed block, it stopped with 12,967 cells whose function had changed.

Read-out
--------

.. list-table::
   :header-rows: 1

   * - class
     - cells
     - area (um2)
     - share of growth
   * - synthesized netlist
     - 41,382
     - 274,650.9
     -
   * - synthesized buffers and ties removed
     - -1,753
     - -9,278.9
     - -4.9%
   * - scan swap (5,039 flops)
     -
     - 31,564.0
     - 16.7%
   * - upsized cells (7,059)
     -
     - 41,702.5
     - 22.1%
   * - clock tree
     - 1,955
     - 15,264.6
     - 8.1%
   * - clock gate clones
     - 837
     - 18,850.6
     - 10.0%
   * - tie cells
     - 18
     - 67.6
     - 0.0%
   * - antenna diodes
     - 3,108
     - 7,777.5
     - 4.1%
   * - port buffers
     - 161
     - 1,273.7
     - 0.7%
   * - hold buffers
     - 23
     - 115.1
     - 0.1%
   * - repair buffers
     - 10,972
     - 81,235.4
     - 43.1%
   * - routed block
     - 56,703
     - 463,223.0
     -

Scan swap is the area of each flop's scan twin at its synthesized drive less
the flop itself, and the upsizing beyond that twin is counted as resizing.
No cell was downsized. Outside the cell area the block holds 30,993 well
taps (38,778 um2) and 250,636 fill cells. Of the clock tree, 1,316 cells
(7,016 um2) are balance pads, 301 are leaf drivers and 222 subtaps, and 16
cells are the register port's own tree with its dummy loads.

The repair buffers by the tree they sit in:

.. list-table::
   :header-rows: 1

   * - net class
     - cells
     - area (um2)
   * - scan enable (one tree from ``scan_en``, 6,020 loads)
     - 513
     - 7,942.6
   * - resets
     - 77
     - 645.6
   * - offset table (offset rows and the vote generator's row register)
     - 346
     - 2,498.6
   * - vote banks (bank loops, vote bus and memory pins)
     - 1,754
     - 18,247.5
   * - others
     - 8,282
     - 51,901.0

Trees of 1 to 3 loads hold 4,554 of the repair buffers (27,898 um2) and
trees of 64 or more loads 1,886 (19,834 um2). Besides ``scan_en`` and the
core reset, the largest trees are the select lines of the drift-table lookup
(``u_event_time/drift_index``, up to 55 buffers and 516 loads each) and of
the register file's read multiplexer (``copy_address``). Of the added
cells, 14,330 (108,868 um2) are placed in the central channel.

Run 7
-----

Run 7 of *Closure of the frozen block* (commit ``6ee3f90``) bounds the
placement repair's wire length at 400 um and repairs after routing. Its
routed block holds 57,243 cells and 472,429 um2, read out the same way with
``make area-readout``:

.. code-block:: text

   class                                 cells     area um2
   synthesized netlist                   41382     274650.9
   synthesized cells removed             -1753      -9278.9
   scan swap                              5039      31564.0
   upsized                                6588      39559.2
   clock tree                             2231      18729.2
   clock gate clones                       997      22454.0
   tie cells added                          18         67.6
   antenna diodes                         1699       4251.6
   port buffers                            160       1267.5
   hold buffers                             42        420.4
   repair buffers                        12467      88743.9
   routed block                          57243     472429.3

The repeaters (``wire`` buffers) number 1,693 cells and 17,966 um2.
Against ``cc712e8``, the upsizing fell from 41,703 to 39,560 um2 and the
antenna diodes from 3,108 to 1,699. The memory input buffers add 432 cells and 2,162 um2, and the
post-route stage 5 cells. The scan enable tree holds 582 repair buffers
(5,808 um2) and the resets 89 (818 um2).

Where the cells are added
-------------------------

The scan swap is made in the floorplan stage. Every later stage adds cells
and resizes others:

.. list-table::
   :header-rows: 1

   * - stage
     - cells added
     - area added (um2)
     - resizing (um2)
   * - global placement
     - 9,400
     - 62,789.0
     - 23,707.7
   * - placement (port buffers, repair)
     - 403
     - 4,196.5
     - 1,152.4
   * - clock tree, with its repair
     - 3,101
     - 37,101.8
     - 518.0
   * - routing, with its repair and antenna diodes
     - 4,170
     - 20,497.2
     - 16,324.4

Timing-driven global placement keeps the design repair that it runs at two
overflow points, and every buffer named ``place`` (8,937 cells, 55,816 um2)
comes from there:

.. code-block:: text

   [INFO GPL-0101]    Iter: 273, overflow: 0.633, keep resizer changes at: 1, HPWL: 1659800417
   [INFO RSZ-0034] Found 4353 slew violations.
   [INFO RSZ-0038] Inserted 2824 buffers in 3733 nets.
   [INFO GPL-0107] Timing-driven: repair_design delta area: 53374.902 um^2 (+15.46%)
   [INFO GPL-0101]    Iter: 1048, overflow: 0.194, keep resizer changes at: 1, HPWL: 1846334037
   [INFO RSZ-0038] Inserted 1571 buffers in 1916 nets.

Those buffers are not the cost of repairing on an early placement. On the
global placement of this run, with the 9,400 buffers removed and every cell
returned to its synthesized size, one ``repair_design`` found 4,669 slew
violations, inserted 4,651 buffers and resized 4,346 cells. It left
377,892 um2 against the 379,679 um2 that the flow had at that point, 0.5%
less. The repair follows from the 0.5 ns slew limit at ss on a netlist that
was mapped for area, mostly with drive-1 cells. In routing, the second
``repair_design`` with its 30% slew margin found 5,380 slew violations and
resized 4,969 cells, which is most of that stage's 16,324 um2.

What planning would change
--------------------------

Planned buffering would replace the scan enable and reset trees and the hold
buffers, 613 cells and 8,703 um2 in all (1.9% of the cell area). On the placed database
of this run, the 442 repair buffers then on ``scan_en`` (6,236 um2) were
removed and replaced by a ``buf_4`` for every 16 loads within 80 um and a
``buf_8`` for every 12 of those, after which ``repair_design`` added 36
buffers. The planned tree took 575 buffers and 4,959 um2, which saves about
1,300 um2. The reset tree and the hold buffers are too small to matter.

The planned structures of the clock tree cost more than these trees. The clock gate
clones (837 ``sdlclkp_4``, 18,851 um2) come from the rows of six registers
that the clock-tree stage gives every gate, and the balance pads from the
latency differences between columns. The drift-table and read-multiplexer
selects would need duplicated registers, which the frozen RTL does not have.

Not checked
-----------

Both trials used placement parasitics and were neither routed nor timed, and
the global placement itself was not run again without its repair. Stage
attribution goes by instance name, so a cell removed and added again under
the same name counts at its first stage.
