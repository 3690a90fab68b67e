==============================
hough_finder integration notes
==============================

``hough_finder`` is hardened as one flat block of 2,453.115 x 1,637.56 um,
and the trigger chip places four copies, one per chamber quadrant. Each copy
has neighbors on three sides: the segment finders on the west edge, the
candidate collector on the east edge and the register bus on the south edge.
The views describe the block in R0, and a mirrored placement swaps the edges
that the neighbors abut. Ports and word formats are specified in *hough_finder
interface*, and the design itself in *Hough track finder specification*.

Hand-off views
==============

``make handoff`` builds every view from the post-ECO routed database into
``build/handoff``. The LEF, the two Liberty files and the pin order file are
kept in the repository under ``handoff/`` (``make handoff-update`` copies
the first three there), and sign-off compares the kept LEF and Liberty files
with a fresh build. The views are used unchanged.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - File
     - Contents
   * - ``hough_finder.gds``
     - the layout, with the SRAM layouts and the flow platform's copy of
       the cell layouts merged in
   * - ``hough_finder.lef``
     - abstract with pins and their antenna figures, supply pins and
       obstructions
   * - ``hough_finder_ss_100C_1v60.lib``
     - timing model at ss, 1.60 V, 100 C
   * - ``hough_finder_ff_n40C_1v95.lib``
     - timing model at ff, 1.95 V, -40 C
   * - ``hough_finder.v``
     - gate-level netlist without fill and tap cells
   * - ``hough_finder_ss_100C_1v60.spef``, ``hough_finder_ff_n40C_1v95.spef``
     - parasitics, extracted with the kit update's maximum and minimum rules
   * - ``hough_finder_func.sdc``, ``hough_finder_shift.sdc``
     - block constraints of each mode, in one file each
   * - ``hough_finder.pins``
     - pin order

The Liberty files are written by ``write_timing_model`` in one OpenROAD
session per corner, with the installed cell Liberty (the post-ECO block uses
no banned cell, and the update leaves the other cells' tables as they are),
from the functional constraints without the driving cell on ``clk`` and
``reg_clk``, with the corner's SPEF and without derates. Each
input carries setup and hold checks against its clock pin, each output a
clock-to-output table over load, and ``clk`` and ``reg_clk`` carry the
block's own insertion delay as minimum and maximum clock tree path arcs. The
output tables are measured on the block at every load of their index, because
the tool's own tables were up to 15 ps early at ss and 5 ps at ff for loads
up to 100 fF. The supplies are ``pg_pin`` entries and the cell area is the
outline. ``scan_mode`` and ``scan_en`` carry no arcs, because the functional
mode holds them at 0, and the resets carry only their bounded setup check.
Shift-mode timing at the chip uses the netlist, the SPEF and
``hough_finder_shift.sdc``.

The SDC files are the block's constraints with every sourced file written in
line. The budgets in them count from the register nearest the block's mean
clock arrival at both corners, which is named as a ``-reference_pin``, so
they are read with the block's netlist, not with the Liberty model.

Each signal pin of the LEF carries the antenna figures of its net inside the
block. Every port net runs between the pin and one port buffer, with no
diode. An input gives the gate area of that buffer (``ANTENNAGATEAREA``) and
an output the diffusion area of its driver (``ANTENNADIFFAREA``). Every pin
also gives the metal area, side-wall area and cut area of the net's own
routing on each layer (``ANTENNAPARTIALMETALAREA``,
``ANTENNAPARTIALMETALSIDEAREA`` and ``ANTENNAPARTIALCUTAREA``). These sum the
whole port net on each layer, which bounds the part joined to the pin when
that layer is etched.

The installed OpenROAD antenna checker reads a block pin's gate and
diffusion areas but not its partial figures. A trial with 100 um2 of met2
side-wall area added to one pin left that pin's ratio unchanged. The block's
own wire takes up to 45.2% of the side-area ratio of ``reg_clk`` (on met3)
and up to 21.9% on every other input, so the chip's antenna repair must keep
that margin on nets into the block (``repair_antennas -ratio_margin 50``), or
the chip places a diode next to each input pin.

``make check-views`` compares the kept views with the layout:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Check
     - Rule
   * - pins
     - every DEF port is a LEF pin of the same direction and use, on the same
       layer and rectangle, and lies on one edge inside the outline. The LEF
       size is the die. met1 to met4 are obstructed over at least 99% of the
       outline, no obstruction covers a pin on its layer, and met5 has none.
   * - arcs
     - at each corner, every setup, hold and clock-to-output figure of the
       Liberty file agrees within 5 ps with the block timed alone (its SPEF,
       the same constraints, each output at the index load nearest its
       budget load).
   * - top
     - the LEF and both Liberty files have the same pins, and a scratch top
       that instantiates the block between two flip-flops links and times a
       path into ``seg_valid`` and out of ``cand_valid`` at both corners,
       with the Liberty setup value as the required time.
   * - antenna
     - every antenna figure of every LEF pin agrees within 0.0001 um2 with
       the cell pins and routing of its net in the DEF, every input has a
       gate area and every output a driver diffusion area. The check also
       prints the largest share of an input's side-area ratio that the
       block's own wire takes.
   * - antenna_top
     - a scratch top that places the block reaches each input by a straight
       wire on the pin's layer. ``check_antennas`` finds no violation at half
       the length that the pin's gate area allows, and flags every input net
       at twice that length.

Floorplan and pins
==================

Signal pins are on met3 on the west and east edges (0.3 x 0.8 um) and on
met2 on the south edge (0.14 x 0.485 um). The north edge has no pin. Each
group is placed in order, and ``hough_finder.pins`` gives the exact order.

.. list-table::
   :header-rows: 1
   :widths: 18 14 10 58

   * - Group
     - Edge
     - Pins
     - Span (um)
   * - segment input
     - west, met3
     - 34
     - y 829.79 to 874.97, ``seg_valid`` lowest, then ``seg_data[0]`` to
       ``seg_data[31]`` and ``seg_ready``
   * - candidate output
     - east, met3
     - 34
     - y 744.11 to 789.29, ``cand_ready`` lowest, then ``cand_data[0]`` to
       ``cand_data[31]`` and ``cand_valid``
   * - test and reset
     - south, met2
     - 19
     - x 266.96 to 283.66, ``rst_n``, ``scan_mode``, ``scan_en``,
       ``scan_in[7:0]``, ``scan_out[7:0]``
   * - register port
     - south, met2
     - 77
     - x 668.08 to 738.14, ``reg_clk`` westmost, then ``reg_rst_n``,
       ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``, ``reg_ack``,
       ``reg_rdata``
   * - clock
     - south, met2
     - 1
     - ``clk`` at x 9.75 to 10.03 (0.28 x 2.0 um), at the southwest corner

The segment and candidate pins face the central channel, so the two groups
are 85 um apart in height. A neighbor that abuts on the west or east must
route its bus to these spans.

Clock
=====

``clk`` enters at the southwest corner and reaches 4,959 flip-flops and
the eight SRAMs through a trunk, a spine and column taps. The insertion delay
is given by the Liberty clock tree path arcs, from the clock pin to the
registers' clock pins, for a rising edge:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Clock
     - ss (ns)
     - ff (ns)
   * - ``clk``
     - 2.396 to 2.721
     - 0.878 to 0.998
   * - ``reg_clk``
     - 0.622 to 0.652
     - 0.234 to 0.248

The block was signed off with a ``sky130_fd_sc_hd__clkbuf_8`` driving each
clock pin, so the chip's clock driver at the pin must be at least that
strong. The port budgets count from the mean arrival at the block's
registers, so the chip's registers that launch into the block or capture
from it must be clocked as late as the clock pin's arrival plus the block's
insertion delay (about 2.6 ns at ss). The chip's clock must meet the
specification's 12.8 ns period with 0.4 ns setup and 50 ps hold uncertainty,
and ``reg_clk`` is asynchronous to it.

Port budgets
============

The block meets these budgets at both corners. Inputs are driven by a
``sky130_fd_sc_hd__buf_4`` and outputs see the load in the table.

.. list-table::
   :header-rows: 1
   :widths: 24 12 16 16 16 16

   * - Ports
     - Clock
     - Input delay max (ns)
     - Output delay max (ns)
     - Minimum (ns)
     - Load (fF)
   * - ``seg_valid``, ``seg_data``, ``seg_ready``
     - ``clk``
     - 5.1
     - 7.7
     - 0
     - 10
   * - ``cand_ready``, ``cand_valid``, ``cand_data``
     - ``clk``
     - 6.4
     - 6.4
     - 0
     - 10
   * - register port
     - ``reg_clk``
     - 22.5
     - 22.5
     - 0
     - 20
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - 22.5
     - 22.5
     - 0
     - 20
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``reg_clk``
     - 22.5
     - 22.5
     - 0
     - 20

In the shift mode every port has the 22.5 ns budgets and both clocks run at
50 ns. ``rst_n`` and ``reg_rst_n`` are asynchronous and must reach the block
within 12.8 ns of the pin change. Bits 19 and 20 of ``cand_data`` are zero in
every candidate word.

Supply
======

The block has two supply pins, ``VDD`` and ``VSS``, drawn as 60 horizontal
met5 straps each, 1.6 um wide at a 27.2 um pitch and offset by 13.6 um, each
running across the full width. The chip's met5 mesh must land on these
straps, and met5 carries nothing else over the block. The block's static IR
analysis took the strap ends on the west and east edges as sources (x 1.00
and 2452.11 um) and 5 mW per SRAM. Of the specification's 2% drop on each
rail, the block takes 0.5% and the chip's mesh must deliver the strap ends
within the remaining 1.5%. The sign-off of each level holds the block to that
share. The block's own drop was 0.28% in the sign-off of the post-ECO block,
and this figure rests on the SRAM power estimate.

Resets
======

The resets are independent of each other and can be asserted in any order.
Both clocks must run while a reset is low. Outside a reset, ``reg_clk`` may
stop at any time, and ``clk`` while the finder is idle. A register transfer in
progress completes once both run again.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Reset
     - Minimum low
     - After release
   * - ``rst_n``
     - 4 ``clk`` cycles (51.2 ns)
     - a request held through the reset is copied at the 260th ``clk`` edge
       after the first edge that samples the pin high, and applied at the
       next. Segments are accepted only once ``CONTROL.enable`` is written.
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles (200 ns)
     - a request is taken from the fourth ``reg_clk`` edge that samples the
       pin high

Scan
====

Full scan has eight chains, shifted at 20 MHz on both clocks with
``scan_mode`` and ``scan_en`` high. ``scan_in[k]`` feeds chain ``k`` and
``scan_out[k]`` returns it. In the functional mode the block ignores
``scan_in``, and ``scan_out`` has no defined value (see *hough_finder
interface*, Scan ports).

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Chain
     - Clock
     - Flip-flops
   * - 0, 1, 3, 5
     - ``clk``
     - 708 each
   * - 2, 4, 6
     - ``clk``
     - 709 each
   * - 7
     - ``reg_clk``
     - 80

The lengths are those that ``make scan-shift`` traced and shifted on the
post-ECO block, 5,039 flip-flops in all.

Routing and keep-outs
=====================

The block routes signals on met1 to met4 and uses met5 only for the supply
straps. The LEF obstructs li1 and met1 to met4 over the whole outline, less a
cut-out of one minimum spacing around each pin on its own layer, so the
chip's router reaches a pin only from outside the edge. The chip may route
met5 over the block between the straps and nothing below met5. No halo is
needed beyond the layers' spacing.

The GDS holds filler cells but no metal fill. Its metal covers
15.0% of the die on li1, 20.9% on met1, 10.4% on met2, 7.7% on met3, 9.7%
on met4 and 11.7% on met5, SRAMs included, and sign-off runs the kit's
density deck, which bounds each layer's share of the whole die from above
(at 60%), on both levels. The deck has no minimum and no windows: any fill
that the chip adds for a minimum density in windows goes into the merged
GDS, since the LEF obstructs met1 to met4 over the whole outline, and must
keep the layers' spacing to the block's shapes.

The cell layouts in the GDS are the flow platform's copy of the
sky130_fd_sc_hd GDS, under the kit's cell names. That copy differs from the
kit's reference GDS in six cells, and the block uses one of them:
``and2_0`` (8 instances), whose npc shape differs. Streamed with the kit's
reference layouts instead, the block breaks npc.2 once, at (533.68, 749.49)
in block coordinates, where an ``and2_0`` abuts a ``buf_1``; with the
platform's copy it passes the kit's deck. A chip whose GDS merge takes one
layout per cell name must therefore use the platform's copy for these
cells, or check the block again with the layouts it uses (*Cell layouts in
the GDS*).

Figures and estimates
=====================

The SRAMs have a typical view only. Every figure that rests on it is an
estimate, which includes the block's internal setup slack, its IR drop and
any port arc whose path passes through a memory. Timing through a memory
carries a 10% derate at both corners.

The figures in these notes come from ``make handoff`` and ``make
check-views`` on the post-ECO block of run 8 (the ECO stage on the frozen
block of commit ``8f0d0d1``), built stage by stage, and from the sign-off
of that block. The ``make signoff`` of clean checkouts of commits
``699aa99``, ``9ce37f6`` and ``a524a6f``, and that of ``e57a885`` on a
replaced machine, rebuilt the same block and views with the same figures, and the density figures come from the sign-off of
``9ce37f6``.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - ss
     - ff
   * - ``clk`` insertion delay, rising (ns)
     - 2.396 to 2.721
     - 0.878 to 0.998
   * - arcs compared with the block timed alone
     - 488, largest difference 0.0 ps
     - 488, largest difference 0.0 ps
   * - ``seg_valid`` setup in the view (ns)
     - 0.189
     - -0.062
   * - ``cand_valid`` arrival at the scratch top's capture flip-flop (ns)
     - 5.120
     - 1.772
