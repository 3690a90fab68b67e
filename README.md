# hough_finder

`hough_finder` is the Level-1 Hough track and event-time finder of one drift-chamber quadrant, built on sky130 with sky130_fd_sc_hd cells and `sky130_sram_1kbyte_1rw1r_32x256_8` macros at 78.125 MHz. Segments enter on the west edge, each corrected for four candidate event times and voted into Hough planes held in eight SRAMs. After each window the planes are scanned and cleared, and the four best 3x3 local maxima leave on the east edge. Tables are loaded over a register port on the south edge, clocked at 20 MHz.

![routed block](runs/routed.png)

The picture shows the routed frozen block at `EVENT_TIMES = 4` (run 5 of *Closure of the frozen block*). It is 2,453 x 1,638 um, with four columns of two macros and the logic in the central channel.

## Targets and results

The figures come from the RTL of commit `ef7c424` and the flow of commit `0415555` (run 5 of *Closure of the frozen block*), built stage by stage at 8 threads from the clock tree of the same flow and signed off with `signoff run -j 12` (run 5 used the routing stage's last database, which holds the fault below), not from a clean checkout. Setup is timed at ss, 1.60 V, 100 C and hold at ss and ff, with 5% OCV and the specification's uncertainties. Timing through the SRAMs carries a 10% derate on their typical-only view, and every figure that rests on that view is an estimate. The ECO level `hough_finder_eco` has no figures yet (see State).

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
| setup slack, func | 0 ns | +1.97 ns (estimate) | sign-off slack |
| hold slack, func and shift | 0 ns | +0.092 ns at ff | sign-off slack |
| clock insertion delay | 3.5 ns | 3.000 ns at ss | `make clock-report` on sign-off's SPEF |
| clock skew | 0.6 ns | 0.359 ns at ss | `make clock-report` |
| clock trunk | 0.6 ns/mm at ss | 0.518 ns/mm | `make clock-report` |
| clock-pin slew at tt | 150 ps | 115.3 ps | sign-off clocks |
| maximum slew | 0.5 ns | 92 pins over at ss on 12 nets (worst 0.788 ns), none at tt and ff, missed | sign-off electrical |
| hold buffers | under 8% of cell area | 0.08% | `make hold-share` |
| static IR drop | 2% per rail | 0.28% | sign-off ir |
| antennas | clean | clean | sign-off antenna |
| DRC, LVS, routing | clean | one met4 spacing fault on a memory input stub, missed | routing stage, sign-off |
| four-state reset simulation | no control output unknown | pass on the RTL and the routed netlist | `make reset-sim` |
| scan ports in func | `scan_in` captured by no register | pass on the synthesized and routed netlists | `make scan-func-paths` |
| scan shift through every chain | each chain shifts its traced length | all 8 chains at their traced length, with SDF delays at ff | `make scan-shift` |

## State

The design is not signed off, and release 1.0 is not declared. On the frozen block, the last sign-off run passes every check but `electrical` (92 pins over the slew limit at ss) and the routing and DRC checks (one met4 spacing fault where a memory input buffer's stub meets `din0[29]` of bank 6). The routing stage now fails on that fault, so `make` stops there until it is fixed. Both stand in `signoff/pending` with their figures and causes.

Closed in this round: the frozen flow carries no knowledge of the kit update, and the clock tree, repair and hold cells are chosen from the whole installed library. Every macro input has its own buffer beside the pin, which removed the antenna fault and the diode stacks that broke the slew limit. The routing stage checks antennas after each repair round. The ports are placed from the committed pin order file `handoff/hough_finder.pins`. The clock forks follow the macro columns found by query, and the clock report measures the trunk's delay per millimetre. The scan-port multicycles in `func` rest on a structural check of the netlists (`scripts/scan_func_paths.py`) and on every bench run toggling `scan_in`. The SRAM model checks the banks' command stream, which catches mutants 11, 18 and 103. The specification derives the input FIFO's depth of one from the latency budget. The area read-out is in *Area from synthesis to the routed block*.

Open on the frozen block: the 92 slew pins at ss sit on 12 long channel nets whose detailed routes detoured (an `inv_2` net of 163 um half-perimeter reached 0.79 ns). A detour repair with a slew margin above 30% did not finish (*Closure of the frozen block*, run 4). The met4 spacing fault at one memory pin comes back on every detailed-routing pass. `runs/signoff.csv` still holds the figures of `cc712e8`, so sign-off's `record` check fails until the next whole run is recorded. `make signoff` has not been run from a clean checkout since `19c1596`, and mutant 16 of the seed-2 draw survives with its argument in the record.

Open on the ECO level: the kit update script, the banned-cell check, the ECO stage and `signoff/hough_finder_eco.toml` are written. The ECO replaced all 276 banned instances of the run-3 block but did not close: splitting the drive-16 clock inverters and rerouting the clock nets added about 0.5 ns of insertion delay and broke hold (*Kit update by ECO*). No ECO database has been signed off, so the hand-off views under `handoff/` are not yet built from it, and `doc/integration.rst` keeps figures of an earlier block, marked as such.

RTL freeze is declared at commit `ef7c424`. The changes since then are in the testbench, the SRAM model and the flow.

## Use

The project needs the `signoff` command (the project's sign-off), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, OpenROAD-flow-scripts at `$FLOW_HOME` and the sky130A kit at `$PDK_ROOT`.

The test command, which CI runs from a clean checkout:

    bash .ci/run

It runs `signoff run signoff/hough_finder.toml --only lock,design,bench,coverage,mutants`, the four-state reset simulation, the flow through global placement with its constraint, macro and supply checks, the structural check of the scan ports on the synthesized netlist, `signoff run --early` on the placed database and the floorplan check, and ends with a line of passed and failed steps. It took 29 minutes on 8 threads on commit `0bca9e1`.

Main targets: `make synth`, `make trial`, `make floorplan`, `make place`, `make cts`, `make route`, `make route-repair`, `make finish`, `make ci-flow`, `make early`, `make check-floorplan`, `make reset-sim`, `make scan-shift`, `make clock-report`, `make hold-share`, `make scan-func-paths`, `make area-readout`, `make sources`, `make kit-update`, `make eco`, `make banned-cells`, `make handoff`, `make check-views`, and `make signoff`, which rebuilds both levels from a clean checkout to GDS and runs the whole sign-off of each, the hand-off views and the project's own checks (several hours).

Documents: `doc/specification.rst`, `doc/interface.rst`, `doc/integration.rst`, `doc/design_review.rst`. Run records: `runs/`.
