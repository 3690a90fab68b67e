# hough_finder: limits from the specification
kind = "block"
kit = "sky130hd"

# planned size about 37,000 cells; ceiling at twice that
cells = 74000

[limits]
ir_drop_pct = 2.0

# signals on met1 to met4; met5 carries only the chip's power mesh
[routing]
top_layer = "met4"
top_supply_layer = "met5"

# typical-only SRAM models: 5 mW per macro for IR analysis
[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0

# functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 12.8
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.4]

# scan shift at 20 MHz on every clock
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.4]

# segment interface, west; the neighbor abuts
[[timing.port]]
name = ["seg_valid", "seg_data", "seg_ready"]
modes = ["func"]
input_ns = [0.0, 5.1]
output_ns = [0.0, 7.7]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

# candidate interface, east
[[timing.port]]
name = ["cand_valid", "cand_data", "cand_ready"]
modes = ["func"]
input_ns = [0.0, 6.4]
output_ns = [0.0, 6.4]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

# register port, south, on reg_clk
[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata"]
modes = ["func"]
input_ns = [0.0, 22.5]
output_ns = [0.0, 22.5]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

# clock inputs
[[timing.port]]
name = ["clk", "reg_clk"]
driver = "sky130_fd_sc_hd__clkbuf_8"

# scan ports, and every port in shift: the 20 MHz test interface
[[timing.port]]
name = ["*"]
input_ns = [0.0, 22.5]
output_ns = [0.0, 22.5]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

# one segment per 8 cycles sustained, up to 32 segments per window
[[goal]]
figure = "bench_segment_interval_cycles"
max = 8.0

# last candidate at most 300 cycles after the window's last segment is accepted
[[goal]]
figure = "bench_window_latency_cycles"
max = 300

# outline of the frozen floorplan: the 45% starting utilization, 1.5:1
[[goal]]
figure = "die_area_um2"
min = 3980000
max = 4060000
