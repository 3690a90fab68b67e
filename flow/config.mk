PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

export DESIGN_NAME = hough_finder
export PLATFORM = sky130hd
export PDK_ROOT ?= /opt/pdk

# design
RTL_FILES = $(shell python3 -c 'import json; print(*json.load(open("$(PROJECT)/design.json"))["files"])')
export VERILOG_FILES ?= $(addprefix $(PROJECT)/,$(RTL_FILES))
export SDC_FILE = $(PROJECT)/constraints/hough_finder_flow.sdc
export VERILOG_TOP_PARAMS = $(if $(EVENT_TIMES),EVENT_TIMES $(EVENT_TIMES))

# kit
SRAM = sky130_sram_1kbyte_1rw1r_32x256_8
CELL_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export ADDITIONAL_LEFS = $(PROJECT)/build/kit/$(SRAM).lef
export ADDITIONAL_LIBS = $(PROJECT)/build/kit/$(SRAM).lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# synthesis
# mapped against the slow corner, where the core clock is signed off
export SYNTH_LIB_FILES = $(SLOW_LIB_FILES)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 12800
export DONT_USE_CELLS += sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1

# floorplan
export CORE_UTILIZATION = 45
export CORE_ASPECT_RATIO = 0.667
export CORE_MARGIN = 2
export MACRO_HALO = 10
export MACRO_COLUMN_GAP = 110
export MACRO_OUTER_CHANNEL = 140
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export TAP_CELL_NAME = sky130_fd_sc_hd__tapvpwrvgnd_1

# scan
export SCAN_CORE_CHAINS = 7

# placement
export PLACE_DENSITY = 0.50
export TIE_CELL = sky130_fd_sc_hd__conb_1
