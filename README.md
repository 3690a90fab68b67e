# hough_finder

`hough_finder` is the Level-1 Hough track and event-time finder of one drift-chamber quadrant, built on sky130 with sky130_fd_sc_hd cells and `sky130_sram_1kbyte_1rw1r_32x256_8` macros at 78.125 MHz. Segments enter on the west edge, each corrected for four candidate event times and voted into Hough planes held in eight SRAMs. After each window the planes are scanned and cleared, and the four best 3x3 local maxima leave on the east edge. Tables are loaded over a register port on the south edge, clocked at 20 MHz.

![routed block](runs/routed.png)

The picture shows the routed frozen block at `EVENT_TIMES = 4` (run 7 of *Closure of the frozen block*, commit `6ee3f90`). It is 2,453 x 1,638 um, with four columns of two macros and the logic in the central channel.

## Targets and results

The figures come from one `make signoff NUM_CORES=8` on a clean checkout of commit `6ee3f90` (empty build folder and home folder), which rebuilt the frozen block from the RTL of commit `ef7c424` to GDS and gave `SIGNOFF PASS hough_finder` (*Sign-off from a clean checkout*). Its figures equal those of run 7 of *Closure of the frozen block*, built stage by stage at the same thread count, from which `runs/signoff.csv` is recorded. Setup is timed at ss, 1.60 V, 100 C and hold at ss and ff, with 5% OCV and the specification's uncertainties. Timing through the SRAMs carries a 10% derate on their typical-only view, and every figure that rests on that view is an estimate. The ECO level `hough_finder_eco` has no signed-off figures yet (see State).

| target | limit | measured (frozen block) | run |
|---|---|---|---|
| segment throughput | one per 8 cycles | 7.81 cycles mean interval | bench `+test=workload` |
| window latency | 300 cycles | 288 cycles | bench `+test=workload` |
| bench and gate-level bench | all pass | 16 of 16 items; 24 of 24 on the synthesized and final netlists | sign-off function group |
| coverage | 90% of lines and branches | 99.6% of lines, 98.3% of branches | sign-off coverage |
| mutants | 85% of 30, 70% of 20 in control | 30 of 30, 20 of 20 (default draw) | sign-off mutants, *Bench and mutants* |
| equivalence, RTL match, crossings, structure | pass | pass | sign-off logic group |
| outline | 3,980,000 to 4,060,000 um2 | 4,017,123 um2 | sign-off goals |
| starting utilization | 45% | 45.1% (51.0% after routing) | `make check-floorplan`, sign-off |
| setup slack, func | 0 ns | +1.45 ns (estimate) | sign-off slack |
| hold slack, func and shift | 0 ns | +0.090 ns at ff | sign-off slack |
| clock insertion delay | 3.5 ns | 3.167 ns at ss | `make clock-report` on sign-off's SPEF |
| clock skew | 0.6 ns | 0.438 ns at ss | `make clock-report` |
| clock trunk | 0.6 ns/mm at ss | 0.573 ns/mm | `make clock-report` |
| clock-pin slew at tt | 150 ps | 123.9 ps | sign-off clocks |
| maximum slew | 0.5 ns | no pin over at any corner | sign-off electrical |
| hold buffers | under 8% of cell area | 0.08% | `make hold-share` |
| static IR drop | 2% per rail | 0.28% | sign-off ir |
| antennas | clean | clean | sign-off antenna |
| DRC, LVS, routing | clean | clean | sign-off drc, lvs, routing |
| four-state reset simulation | no control output unknown | pass on the RTL and the routed netlist | `make reset-sim` |
| scan ports in func | `scan_in` captured by no register | pass on the synthesized and routed netlists | `make scan-func-paths` |
| scan shift through every chain | each chain shifts its traced length | all 8 chains at their traced length, with SDF delays at ff | `make scan-shift` |

## State

Release 1.0 is not declared, because the ECO level is not signed off. The frozen level `hough_finder` is signed off: it passes every check of its sign-off, and every own script passes on it: utilization, insertion delay, skew and trunk delay, hold-buffer share, the four-state reset simulation on the RTL and the routed netlist, the scan-port check, and scan shift through all eight chains. `signoff/pending` holds no row of that level. One `make signoff` from a clean checkout of `6ee3f90` repeated every figure and gave `SIGNOFF PASS hough_finder` with every own script passing on the frozen level; the same call then went on to the ECO level, which does not close, and was stopped there.

Closed in this round: the met4 spacing fault at bank 6's `din0[29]` is gone, because each memory input buffer now sits on the site that puts its output under its pin. The placement repair bounds wire length at 400 um, and a new stage after detailed routing (`make route-repair`, `flow/route_repair.tcl`) extracts the routed block with the kit's rules, repairs slew on those parasitics, and reroutes only the nets it changed and any net that the extraction shows in pieces; it fails unless the extraction is clean. The slew misses at ss went from 92 pins to none (*Closure of the frozen block*, runs 6 and 7). The frozen flow carries no knowledge of the kit update. The area read-out of run 7 is in *Area from synthesis to the routed block*.

Margins that the kit update will use up: clock-pin slew 26 ps at tt, hold 0.090 ns at ff, trunk 0.027 ns/mm and insertion delay 0.333 ns at ss. The trunk is slower than in run 5 (0.573 against 0.518 ns/mm), and the cause was not traced. After each detailed route of the post-route stage, two or three clock trunk and spine nets showed in pieces in the extraction, and they are routed again in the next round. Mutant 16 of the seed-2 draw survives with its argument in the record.

Open on the ECO level: the ECO stage replaces every banned instance, keeps the clock inverters' wires where their access points still land on the new cells, routes the rest of the clock nets in their frozen guides, holds the trunk and spine wires FIXED around each detailed route (the router had left them with missing met4 segments), and reads the SDC again after the swap. On run 7's block its first detailed route gave setup +1.157 ns, insertion 2.997 ns and skew 0.337 ns at ss, with 22 slew pins and one hold endpoint at -0.019 ns at ff; after the first repair round's own timing, hold at ff was +0.056 ns, but that round's detailed route did not finish in this round of work, so the stage has no final check (*Kit update by ECO*). No ECO database has been signed off, so the hand-off views under `handoff/` are not yet built from it, and `doc/integration.rst` keeps figures of an earlier block, marked as such.

RTL freeze is declared at commit `ef7c424`. The changes since then are in the testbench, the SRAM model and the flow.

## Use

The project needs the `signoff` command (the project's sign-off), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, OpenROAD-flow-scripts at `$FLOW_HOME` and the sky130A kit at `$PDK_ROOT`.

The test command, which CI runs from a clean checkout:

    bash .ci/run

It runs `signoff run signoff/hough_finder.toml --only lock,design,bench,coverage,mutants`, the four-state reset simulation, the flow through global placement with its constraint, macro and supply checks, the structural check of the scan ports on the synthesized netlist, `signoff run --early` on the placed database and the floorplan check, and ends with a line of passed and failed steps. It took 29 minutes on 8 threads on commit `0bca9e1`.

Main targets: `make synth`, `make trial`, `make floorplan`, `make place`, `make cts`, `make route`, `make route-repair`, `make finish`, `make ci-flow`, `make early`, `make check-floorplan`, `make reset-sim`, `make scan-shift`, `make clock-report`, `make hold-share`, `make scan-func-paths`, `make area-readout`, `make sources`, `make kit-update`, `make eco`, `make banned-cells`, `make handoff`, `make check-views`, and `make signoff`, which rebuilds both levels from a clean checkout to GDS and runs the whole sign-off of each, the hand-off views and the project's own checks (several hours).

Documents: `doc/specification.rst`, `doc/interface.rst`, `doc/integration.rst`, `doc/design_review.rst`. Run records: `runs/`.
