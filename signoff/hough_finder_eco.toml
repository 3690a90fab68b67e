include = ["signoff/hough_finder_eco.limits.toml", "signoff/hough_finder.sources.toml"]
design = "design.json"
patience = 4

[vars]
frozen = "build/flow"
eco = "build/eco"
kit_update = "build/kit_update"
handoff = "build/handoff"

[files]
synth = "build/flow/results/1_synth.v"
odb = "$eco/6_final.odb"
gds = "$eco/6_final.gds"

# the updated kit: Liberty without the banned cells, and extraction rules
# with 10% more capacitance on met1 to met4
[[corner]]
name = "ss_100C_1v60"
lib = "$kit_update/sky130_fd_sc_hd__ss_100C_1v60.lib"
rcx = "$kit_update/rules.openrcx.sky130A.max.calibre"

[[corner]]
name = "tt_025C_1v80"
lib = "$kit_update/sky130_fd_sc_hd__tt_025C_1v80.lib"
rcx = "$kit_update/rules.openrcx.sky130A.nom.calibre"

[[corner]]
name = "ff_n40C_1v95"
lib = "$kit_update/sky130_fd_sc_hd__ff_n40C_1v95.lib"
rcx = "$kit_update/rules.openrcx.sky130A.min.calibre"

[frozen]
start = "$frozen/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "logic"]
reason = "the kit update is applied to the signed-off block by resizing, buffering and rerouting only"

# an ECO that changes more than 5% of the planned 37,000 cells is a new
# implementation rather than a patch
[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_removed + cells_resized"
max = 1850

# hand-off views kept in the repository
[[rebuilt]]
committed = "handoff/hough_finder.lef"
built = "$handoff/hough_finder.lef"

[[rebuilt]]
committed = "handoff/hough_finder_*.lib"
built = "$handoff/hough_finder_*.lib"

[[mode]]
name = "func"
sdc = ["constraints/hough_finder_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hough_finder_shift.sdc"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

# the kit's 0.04 ns limit on these inputs is met by no cell; the SDC holds
# them to its own 0.5 ns limit, and their setup tables do not depend on slew
[[timing.macro_pin]]
name = ["bank*/ram/sram/addr0*", "bank*/ram/sram/addr1*", "bank*/ram/sram/wmask0*"]
reason = "the SRAM Liberty's 0.04 ns address and mask slew limit is met by no kit cell; the SDC's 0.5 ns limit applies"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched by location after global placement"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port/request_level", "u_register_file/acknowledge_level"]
reason = "four-phase request and acknowledge levels between reg_clk and clk"

[[crossing]]
scheme = "qualified"
from = ["u_register_port/held_write", "u_register_port/held_address", "u_register_port/held_data", "u_register_file/read_data"]
reason = "held by the handshake from before the request rises until the acknowledge has crossed back"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "with scan_mode high the reset ports bypass their synchronizers, so shifting never resets a flop"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "outside pins, asserted and released through three-stage synchronizers on their own clocks"

[[allow]]
what = "constant_output"
names = ["cand_data[19]", "cand_data[20]"]
reason = "bits 20:19 of the candidate word are zero by its format"

# the kit's density deck as well: it bounds each metal's share of the die from
# above; the block carries no metal fill of its own
[decks]
density = true

# the block's share of the specification's 2% static drop on each rail;
# the chip's mesh takes the remaining 1.5% (integration notes, Supply).
# The included limits file sets the ir check's bar to the specification's
# 2%, and a configuration cannot set that bar again, so the share is held
# as a goal on the check's figure
[[goal]]
figure = "ir_drop_pct"
max = 0.5
