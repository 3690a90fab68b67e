Closure of the frozen block
===========================

The block of commit ``cc712e8`` missed two sign-off checks: 119 pins over the
0.5 ns slew limit at ss and one antenna net. It was also built with the kit
update's banned cells kept out from the floorplan on, which a block signed
off before the update could not have known. This record covers the rebuilds
of commit ``7babbf0`` (run 3 below) and of its successors (runs 4 and 5),
at 8 threads, stage by stage. Runs 4 and 5 start from run 4's clock tree.

Slew and antennas at the memory inputs
--------------------------------------

The 119 slew pins of ``cc712e8`` sat on 26 nets. Eight of them were nets into
SRAM data inputs, each driven by a ``buf_12`` that repair had put in the
channel, with 35 to 66 antenna diodes on a single macro pin:

.. code-block:: text

   bank[6].u_vote_bank/ram/net22563   slew 0.660  drv wire22609 buf_12  fo 56  diodes 55  hpwl 643.8
   bank[2].u_vote_bank/ram/net22676   slew 0.650  drv wire22722 buf_12  fo 67  diodes 66  hpwl 671.6

The macro's run-time LEF gives each input a gate area of 0.06 um2. A route of
about 390 um of met4 into such a pin has a side-area ratio near 11,000, the
figure that sign-off reported on ``din0[3]`` of bank 3, and each ``diode_2``
raises the allowed ratio by only about 400. The repair therefore stacked
dozens of diodes on the pin, and their load broke the slew limit, while the
routing stage ended on a repair round without checking again.

The placement stage now drives every data, mask, address and select input of
a macro from its own ``buf_2``, placed just outside the halo on the side of
the pin (432 buffers, stubs of 15.5 um mean and 20.5 um at most). The long
route then ends on a cell gate. The routing stage checks antennas after each
repair round, repeats up to four rounds, and fails with the count if any net
is left. In run 3 the detailed route left 59 antenna nets, the first round 5
and the second none; sign-off's antenna check passed.

Remaining slew misses
---------------------

Run 3 still had 92 pins over the limit at ss (worst 0.710 ns), on 14 nets and
none at tt or ff:

.. code-block:: text

   bank[2].u_vote_bank/ram/net21625  slew 0.710  drv place21626 clkbuf_8  fo  5  diodes  4  hpwl 441.0
   u_register_file/net17060          slew 0.620  drv place17061 buf_6     fo 11  diodes 10  hpwl 533.4
   clock_feed_net_566                slew 0.580  drv clock_feed_566 clkinv_8  fo 5  diodes 0  hpwl 542.5

Five were the column feeds of the clock tree, a ``clkinv_8`` driving five
``clkinv_16`` taps over about 600 um. The feeds are now ``clkinv_16`` as well.
The other nine are long channel nets that took diodes after detailed routing;
with the 30% slew margin of the repair on global-route parasitics, their
routed slew at ss reached up to 0.71 ns.

Run 4 raised the slew margin of the detour repair on global-route parasitics
from 30% to 50%, and a side run to 40%. On a routed database each buffer that
the repair adds makes the global router update its dirty nets, so the repair
slowed to a crawl: after 33 minutes (50%) and 20 minutes (40%) neither had
left the repair, where 30% had taken a few minutes. Both were stopped, and
the margin stays at 30%. Run 5 is run 3's flow with ``clkinv_16`` feeds and
the routing cleanup below.

Routing fault
-------------

Run 3 ended its last antenna round with 6 router violations on one stub,
``memory_input_net_354`` into ``din0[29]`` of bank 6, and sign-off's DRC
reported one ``m4.2`` spacing fault there (at 2147.80, 141.34 um). The
routing stage now runs further detailed-routing passes while the router's
report holds a fault, and fails if one is left.

Stub alignment
--------------

Run 5's DEF shows the faulty stub:

.. code-block:: text

   - memory_input_net_354 ( memory_input_354 X ) ( bank\[6\].u_vote_bank/ram/sram din0[29] )
     + ROUTED met4 ( 2147550 141100 ) ( * 141970 0 )
       NEW met4 ( 2147550 141100 ) ( 2147740 * )
       NEW met4 ( 2147740 140420 ) ( * 141100 )
       NEW met3 ( 2147740 140420 ) ( 2147970 * )

The buffer was centred under the pin, which put its output at x = 2147.97 um,
0.42 um right of the pin's centre (2147.55 um). The router dropped the via
to met4 between the two and jogged on met4 0.34 um below the macro's edge,
and the jog's step against the pin broke the met4 spacing. The buffers of
``din0[28]`` and ``din0[30]`` had their outputs 0.10 and 0.06 um from their
pins, and those stubs ran straight up. The placement stage now puts each
buffer on the site that brings its output nearest to the pin's centre
(within half a site). Runs 6 and 7 routed with no router fault.

Repair after detailed routing
-----------------------------

The slew misses sit on nets whose detailed route is much longer than the
global route promised, and no margin of the repair on global-route
parasitics that finished could cover them. The new stage
``flow/route_repair.tcl`` (``make route-repair``) works on the routed
database. It extracts with the kit's ``max`` and ``min`` rules in a session
of its own, repairs slew and capacitance with a 10% margin on those
parasitics, legalizes only new and resized cells, removes the wires of every
changed net and of every net that the extraction shows in more than one
piece, and routes them again incrementally. It repeats this up to four
times and fails unless the extraction is clean and the router has no fault.
On run 5's routed database its extraction gave 91 slew pins against
sign-off's 92, setup +1.970 ns against +1.972 ns and hold +0.093 ns against
+0.092 ns, so it judges the block much as sign-off does.

Run 6 (run 5's flow with the aligned buffers) left 56 pins after routing,
and the stage's rounds gave 48, 36 and 36. The repair builds its buffering
on the placement's Steiner estimate, while the routes were up to three times
longer. For example ``u_register_file/net13914``, a ``buf_4`` with two
loads at 328 um half-perimeter, extracted at 205 fF and 1.54 kohm and
reached 0.91 ns. New buffers were also displaced by up to 150 um in the
crowded channel. Run 6 was stopped.

Long nets
---------

The placement repair had driven channel nets of up to 1 mm from single
``buf_12`` and drive-16 cells. In run 6's routed block 647 signal nets were
longer than 400 um in half-perimeter and 198 longer than 600 um, and 716
nets carried antenna diodes, for example:

.. code-block:: text

   net23066  clkbuf_16  2 loads  11 diodes  hpwl 979 um  0.54 ns at ss
   bank[2].u_vote_bank/ram/net21593  clkbuf_16  27 diodes  hpwl 831 um

Run 7 runs the placement repair with ``-max_wire_length 400`` (591 long
wires, 795 buffers in 933 nets where run 6 had 220 in 404). Its routed block
had 30 pins over the limit, and the stage's rounds brought them to 10, 4 and
1. The last, ``net15302``, is a ``buf_12`` in the channel driving a
repeater below bank 2 round the macro (438 um in a straight line), at
0.50 ns. The repair saw nothing to fix on its Steiner estimate, and a
buffer at the straight midpoint fell on the macro, so the legalizer put it
back beside the driver. The stage now gives such a net one buffer on its
route guides, at the point off the macros about as far from the driver as
from the loads over the limit.

After the first round's detailed route, the extraction showed three clock
trunk and spine nets (``clock_trunk_net_2``, ``clock_spine_net_6``,
``clock_spine_net_7``) in more than one piece, though the stage had not
changed them. The break is in the database: the router rewrote those nets
while it cleared the spacing of nearby nets, and left paths of a single
point where a met4 segment had been (found by a scan of that round's
database for such paths, which flagged exactly these nets). The next round
routes them again, and the stage ends only when none is open; in run 7 the
rerouted nets kept their capacitance within 3%. The ECO stage, which meets
the same break, now holds the trunk and spine wires FIXED around each
detailed route (*Kit update by ECO*), and so does the frozen flow from
run 8 on (below).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure (sign-off unless named)
     - ``cc712e8``
     - run 3 (``7babbf0``)
     - run 5 (``0415555``)
     - run 7 (``6ee3f90``)
   * - setup slack, func, ss
     - +1.949 ns
     - +1.860 ns
     - +1.972 ns
     - +1.450 ns
   * - hold slack, ff
     - +0.028 ns
     - +0.091 ns
     - +0.092 ns
     - +0.090 ns
   * - clock-pin slew at tt (limit 150 ps)
     - 141.2 ps
     - 114.9 ps
     - 115.3 ps
     - 123.9 ps
   * - clock skew / latency at ss
     - 0.435 / 2.794 ns (clock report)
     - 0.327 / 2.817 ns
     - 0.342 / 2.700 ns (clock report 0.359 / 3.000 ns)
     - 0.417 / 2.833 ns (clock report 0.438 / 3.167 ns)
   * - pins over the slew limit at ss
     - 119 (worst 0.767 ns)
     - 92 (worst 0.710 ns)
     - 92 on 12 nets (worst 0.788 ns)
     - none
   * - antenna nets
     - 1
     - 0
     - 0
     - 0
   * - DRC
     - 0
     - 1 (``m4.2``)
     - 1 (``m4.2``, same stub)
     - 0
   * - cell area
     - 463,223 um2
     - 471,323 um2
     - 472,542 um2
     - 472,429 um2
   * - hold buffers
     - 0.02%
     - 0.08%
     - 0.08%
     - 0.08%
   * - IR drop
     - 0.27%
     - 0.28%
     - 0.28%
     - 0.28%

Run 7 passes every check of ``signoff run signoff/hough_finder.toml``
(``-j 10``, with ``--record``) once the four rows of the frozen level are
taken off the pending list: no slew pin over the limit at any corner, no
router fault, DRC and LVS clean. Its clock report on sign-off's SPEF gives
an insertion delay of 3.167 ns and a skew of 0.438 ns at ss, and the trunk
0.573 ns/mm against 0.6. The trunk is slower than run 5's 0.518 ns/mm
(1.674 ns against 1.514 ns to the farthest feed). The trunk and spine nets'
wire capacitance is within 10% of run 5's, and the reopened nets that the
post-route stage routed again kept theirs within 3%. The cause lies in
their resistance. In the first round of the post-route stage the detailed
router, while it routed neighbours, rewrote ``clock_trunk_net_1`` and
``clock_spine_net_4``, which lie on the path to the farthest feed, largely
on met1:

.. list-table::
   :header-rows: 1

   * - net
     - after the routing stage
     - after the post-route stage
   * - ``clock_trunk_net_1``
     - met3 542 um, met4 134 um, 9 vias
     - met1 369 um, met3 152 um, met4 97 um, 59 vias
   * - ``clock_spine_net_4``
     - met3 613 um, 10 vias
     - met1 328 um, met3 263 um, 59 vias

The sum of their extracted resistances rose from 280 to 1,045 ohm and from
219 to 956 ohm at ss, with about the same capacitance. The ECO stage holds
the trunk and spine nets ``FIXED`` around each detailed route, and its
replacement of the trunk inverters routes them again inside the frozen
guides, which gave them back their met3 and met4 routes (0.504 ns/mm on the
ECO database). Run 8 (below) brings the same hold into the frozen flow's
post-route stage. The worst setup path of run 7 is
now a bank loop through four repeaters of the new wire length bound into
``din0[13]`` of bank 2 (+1.450 ns). Scan shift passed on all eight chains,
and the reset simulation and the scan-port check on the routed netlist
passed. The margins left for the kit update are 26 ps of clock-pin slew at
tt, 0.090 ns of hold at ff, 0.027 ns/mm on the trunk and 0.333 ns of
insertion delay.

Run 5 removed the five clock feed nets from the slew misses, but the routes
of other channel nets detoured further, so the count stayed at 92 pins on
12 nets (worst ``u_vote_generator/_01485_``, an ``inv_2`` net of 163 um
half-perimeter at 0.79 ns). The stub fault came back at the same place on
every detailed-routing pass. Two cleanup passes raised the router's count
from 6 to 8 and 10, so the routing stage now stops on a fault without them,
and run 5 was finished and signed off from the stage's last database.
Clock report on sign-off's SPEF in run 5: insertion 3.000 ns and skew
0.359 ns at ss, trunk 0.518 ns/mm (limit 0.6). Scan shift passed on all
eight chains with SDF delays at ff.

The figures come from ``signoff run signoff/hough_finder.toml`` (``-j 10``
and ``-j 12``) on the stage-by-stage builds, not from a clean checkout, and
rest on the SRAM's typical-only model where timing passes through a macro.

Run 8: trunk and spine wires held in the post-route stage
---------------------------------------------------------

Run 7 left two faults in the post-route stage that the ECO stage had
since fixed. Its detailed router rewrote two trunk and spine nets on met1
(above), and its repair sized the buffers that it added on a wire load
model, since the stage read extracted parasitics for routed nets and had no
estimate for new ones (EST-0027); its rounds left 30, 9 and 3 slew pins
before the fourth extraction was clean. Commit ``8f0d0d1`` gives the stage
the ECO's remedies, with the procedures now shared in
``flow/incremental.tcl``: the trunk and spine nets (the ten nets with the
clock's non-default rule) are ``FIXED`` from the start and after every
detailed route, set ``ROUTED`` only while the antenna repair runs and before
the database is written; a net that loses a segment is routed again and a
fixed net in a router fault is set free; and ``estimate_parasitics
-placement`` gives each net that the repair makes its Steiner estimate.

Run 8 starts from run 7's routed database (``5_route.odb``, same RTL,
synthesis, floorplan, tree and routing stage) at 8 threads. The stage's
lines::

    route_repair: 10 trunk and spine nets fixed
    routed, extracted, round 1: 30 slew, 0 capacitance, 0 setup and 0 hold violations
    route_repair: net15302 split at 1176.5 351.8 um for 1 loads
    route_repair: 29 cells new, resized or moved, 61 nets to route, 0 of them with a non-default rule
    route_repair: 0 nets with a lost segment and 0 fixed nets in router faults:
    routed, extracted, round 2: 0 slew, 0 capacitance, 0 setup and 0 hold violations
    route_repair: 10 trunk and spine nets set back to ROUTED

One repair round now clears the extraction, against three in run 7, with
no EST-0027 warning in the log, and the stage with the final views took
12.5 minutes. ``clock_trunk_net_1`` and
``clock_spine_net_4`` keep the routes of the routing stage (met3 542 um,
met4 134 um, 9 vias; met3 613 um, 10 vias, read from the final DEF).

.. list-table::
   :header-rows: 1

   * - figure
     - run 7 (``6ee3f90``)
     - run 8 (``8f0d0d1``)
   * - setup slack, func, ss (sign-off)
     - +1.450 ns
     - +1.447 ns
   * - hold slack, ff (sign-off)
     - +0.090 ns
     - +0.097 ns
   * - clock-pin slew at tt (sign-off)
     - 123.9 ps
     - 123.9 ps
   * - clk insertion delay at ss (clock report)
     - 3.167 ns
     - 2.962 ns
   * - clk skew at ss (clock report)
     - 0.438 ns
     - 0.334 ns
   * - trunk at ss (clock report, limit 0.6 ns/mm)
     - 0.573 ns/mm (1.674 ns to the farthest feed)
     - 0.512 ns/mm (1.496 ns over 2.922 mm)
   * - post-route repair rounds
     - 3
     - 1
   * - cell area (sign-off)
     - 472,429 um2
     - 472,438 um2
   * - hold buffers
     - 0.08%
     - 0.08%
   * - IR drop
     - 0.28%
     - 0.28%

``signoff run signoff/hough_finder.toml -j 6`` on run 8 gave ``SIGNOFF
PASS hough_finder: 30 passed``, with no slew pin over the limit at any
corner, no antenna, DRC and LVS clean. The own checks passed on it: reset
simulation, scan shift on all eight chains (708 to 709 flops each and 80)
with SDF delays at ff, clock report, hold-buffer share and the scan-port
check. The margins left for the kit update are now 26 ps of clock-pin slew
at tt, 0.097 ns of hold at ff, 0.088 ns/mm on the trunk and 0.538 ns of
insertion delay. These are stage-by-stage figures; the clean-checkout run
that the README cites is recorded in *Sign-off from a clean checkout*.
