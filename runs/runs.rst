Runs
====

One row per run that decided something. Slack is setup slack in ``func`` at
the slow corner (ss, 1.60 V, 100 C) with 5% OCV, the 10% SRAM derate and
0.4 ns uncertainty; before the clock tree, clocks are ideal and parasitics
are placement estimates. Figures resting on the SRAM's typical-only Liberty
are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - trial synthesis, unfinished RTL
     - before RTL ``ef7c424``
     - synthesis at 3, 4, 5
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 254,548 / 310,828 / 369,676
     - superseded by the next row
   * - trial synthesis
     - RTL ``ef7c424``
     - synthesis at 3, 4, 5
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 228,313 / 274,651 / 323,249
     - *Trial synthesis and the choice of EVENT_TIMES*
   * - floorplan at EVENT_TIMES 5
     - RTL ``ef7c424``
     - floorplan, stopped
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 323,249
     - *Placement of the full block*
   * - placement at EVENT_TIMES 4
     - RTL ``ef7c424``
     - detailed placement
     - +2.808
     - 0.000
     - not timed
     - not run
     - not run
     - 413,191 after repair
     - *Placement of the full block*
   * - clock tree and routing
     - ``79d7545``
     - GDS
     - +0.008 (flow SDC)
     - 0.000
     - +0.041 (fast)
     - 0
     - 0 (router), 0 antennas
     - 426,553
     - *Clock tree and routing of the full block*
   * - repair after routing (failed)
     - ``3e9d401``
     - detailed route, stopped
     - +0.079 before reroute
     - 0.000
     - +0.051 (fast)
     - not read
     - 56,501 at stop
     - not read
     - *Repair after routing (failed)*
   * - sign-off from a clean checkout
     - ``19c1596``
     - GDS and whole sign-off
     - +1.514 (sign-off)
     - 0.000
     - +0.058 (ff)
     - 0
     - 0
     - 426,553
     - *Sign-off from a clean checkout*
   * - clock tree rework and detour repair
     - ``cc712e8``
     - GDS and whole sign-off
     - +1.949 (sign-off)
     - 0.000
     - +0.028 (ff)
     - 0
     - 0, 1 antenna net
     - 463,223
     - *Clock tree rework and detour repair*
   * - frozen block on the installed kit, memory input buffers
     - ``7babbf0``
     - GDS and whole sign-off
     - +1.860 (sign-off)
     - 0.000
     - +0.091 (ff)
     - 0
     - 1 (``m4.2``), 0 antenna nets
     - 471,323
     - *Closure of the frozen block* (run 3)
   * - larger slew margin at the detour repair (stopped)
     - flow of ``7babbf0`` with 50% and 40%
     - global route, stopped in repair
     - +1.499 before the repair
     - 0.000
     - +0.106 (fast, flow)
     - 0
     - not run
     - not read
     - *Closure of the frozen block* (run 4)
   * - clock feeds on clkinv_16, routing stage stops on faults
     - ``0415555``
     - GDS from the routing stage's last database, whole sign-off
     - +1.972 (sign-off)
     - 0.000
     - +0.092 (ff)
     - 0
     - 1 (``m4.2``), 0 antenna nets
     - 472,542
     - *Closure of the frozen block* (run 5)
   * - memory input buffers under their pins, post-route repair (stopped)
     - flow of ``7625d0c`` without the wire length bound
     - post-route repair, round 4, stopped
     - +1.715 (flow extraction)
     - 0.000
     - +0.075 (fast, flow extraction)
     - 0
     - 0 router faults, 36 slew pins
     - not read
     - *Closure of the frozen block* (run 6)
   * - repeaters every 400 um, post-route repair with guided splits
     - ``6ee3f90``
     - GDS and whole sign-off
     - +1.450 (sign-off)
     - 0.000
     - +0.090 (ff)
     - 0
     - 0, 0 antenna nets
     - 472,429
     - *Closure of the frozen block* (run 7)
   * - sign-off from a clean checkout
     - ``6ee3f90``
     - GDS, whole sign-off and own checks of the frozen level
     - +1.450 (sign-off)
     - 0.000
     - +0.090 (ff)
     - 0
     - 0, 0 antenna nets
     - 472,429
     - *Sign-off from a clean checkout*
   * - ECO on the run 7 block, 20% repair margin
     - ``c67d61a``
     - ECO round 1 detailed route, stopped
     - +1.157 (stage)
     - 0.000
     - -0.019 (ff, stage)
     - 0
     - not run
     - not read
     - *Kit update by ECO*
   * - ECO, 10% repair margin, new nets without estimates
     - ``0616700`` less the estimate
     - ECO round 4, stopped
     - +1.161 (stage)
     - 0.000
     - +0.056 (ff, stage)
     - 0
     - not run
     - not read
     - *Kit update by ECO*
   * - ECO with Steiner estimates for new nets
     - ``0616700``
     - ECO database, whole sign-off of the ECO level, hand-off views
     - +1.157 (sign-off)
     - 0.000
     - +0.075 (ff)
     - 0
     - 0, 0 antenna nets
     - 470,364
     - *Kit update by ECO*
   * - sign-off from a clean checkout, both levels
     - ``26233ab``
     - GDS of both levels, whole sign-off, hand-off views and own checks
     - +1.450 / +1.157 (sign-off)
     - 0.000
     - +0.090 / +0.075 (ff)
     - 0
     - 0, 0 antenna nets
     - 472,429 / 470,364
     - *Sign-off from a clean checkout*
   * - run 8: trunk and spine wires held in the post-route stage
     - ``8f0d0d1``
     - GDS from run 7's routed database, whole sign-off and own checks
     - +1.447 (sign-off)
     - 0.000
     - +0.097 (ff)
     - 0
     - 0, 0 antenna nets
     - 472,438
     - *Closure of the frozen block* (run 8)
   * - ECO on the run 8 block
     - ``8f0d0d1``
     - ECO database, whole sign-off of the ECO level, hand-off views, own checks
     - +1.161 (sign-off)
     - 0.000
     - +0.076 (ff)
     - 0
     - 0, 0 antenna nets
     - 470,391
     - *Kit update by ECO* (ECO on the run 8 block)
   * - sign-off from a clean checkout, both levels
     - ``99ef595``
     - GDS of both levels, whole sign-off, hand-off views and own checks
     - +1.447 / +1.161 (sign-off)
     - 0.000
     - +0.097 / +0.076 (ff)
     - 0
     - 0, 0 antenna nets
     - 472,438 / 470,391
     - *Sign-off from a clean checkout*
   * - sign-off from a clean checkout, both levels, antenna figures in the LEF
     - ``699aa99``
     - GDS of both levels, whole sign-off, hand-off views and own checks
     - +1.447 / +1.161 (sign-off)
     - 0.000
     - +0.097 / +0.076 (ff)
     - 0
     - 0, 0 antenna nets
     - 472,438 / 470,391
     - *Sign-off from a clean checkout*
   * - sign-off from a clean checkout, both levels, with the kit's density deck
     - ``9ce37f6``
     - GDS of both levels, whole sign-off with density, hand-off views and own checks
     - +1.447 / +1.161 (sign-off)
     - 0.000
     - +0.097 / +0.076 (ff)
     - 0
     - 0, 0 antenna nets
     - 472,438 / 470,391
     - *Sign-off from a clean checkout*
   * - trial: both levels streamed with the kit's reference cell GDS
     - ``e2b5083``
     - GDS of both levels from run 8's DEFs, whole sign-off of each
     - +1.447 / +1.161 (sign-off)
     - 0.000
     - +0.097 / +0.076 (ff)
     - 0
     - 1 (npc.2 at an ``and2_0``) on each level; the platform's copy is kept
     - 472,438 / 470,391
     - *Cell layouts in the GDS*
   * - sign-off from a clean checkout, both levels
     - ``a524a6f``
     - GDS of both levels, whole sign-off, hand-off views and own checks
     - +1.447 / +1.161 (sign-off)
     - 0.000
     - +0.097 / +0.076 (ff)
     - 0
     - 0, 0 antenna nets
     - 472,438 / 470,391
     - *Sign-off from a clean checkout*
   * - sign-off from a clean checkout, both levels, on a replaced machine
     - ``e57a885``
     - GDS of both levels, whole sign-off, hand-off views and own checks
     - +1.447 / +1.161 (sign-off)
     - 0.000
     - +0.097 / +0.076 (ff)
     - 0
     - 0, 0 antenna nets
     - 472,438 / 470,391
     - *Sign-off from a clean checkout*
   * - sign-off from a clean checkout, both levels, with the block's IR-drop share as a goal, on a replaced machine
     - ``130c730``
     - GDS of both levels, whole sign-off, hand-off views and own checks
     - +1.447 / +1.161 (sign-off)
     - 0.000
     - +0.097 / +0.076 (ff)
     - 0
     - 0, 0 antenna nets
     - 472,438 / 470,391
     - *Sign-off from a clean checkout*
