export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
export NUM_CORES ?= 8
export PLATFORM_DIR = $(FLOW_HOME)/platforms/sky130hd

.DELETE_ON_ERROR:

include flow/config.mk
include $(PLATFORM_DIR)/config.mk
.DEFAULT_GOAL := all
include flow/checks.mk

FLOW := build/flow
KIT := build/kit
SIGNOFF_OUT := build/signoff
OPENROAD := openroad -exit -no_init -threads $(NUM_CORES)
SRAM_VIEWS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
STAMP := scripts/stamp
ORFS_WORK := $(CURDIR)/$(FLOW)/orfs
ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	PLATFORM=$(PLATFORM) LIB_FILES="$(SYNTH_LIB_FILES)"
ORFS_NETLIST = $(ORFS_WORK)/results/$(PLATFORM)/$(DESIGN_NAME)/$(1)/1_2_yosys.v

.PHONY: all signoff sources kit synth trial floorplan global-place place report ci-flow early check-floorplan clean area-readout signoff-eco FORCE
all: place

# kit copies
kit: $(KIT)/$(SRAM).lef $(KIT)/$(SRAM).lib

$(KIT)/kit.sum: FORCE
	@$(STAMP) $@ "" scripts/kit_views.sh $(SRAM_VIEWS)/lef/$(SRAM).lef $(SRAM_VIEWS)/lib/$(SRAM)_TT_1p8V_25C.lib

$(KIT)/$(SRAM).lef $(KIT)/$(SRAM).lib &: $(KIT)/kit.sum
	scripts/kit_views.sh $(SRAM_VIEWS)/lef/$(SRAM).lef $(SRAM_VIEWS)/lib/$(SRAM)_TT_1p8V_25C.lib $(KIT)

# synthesis
synth: $(FLOW)/results/1_synth.v

# the stamp takes the sorted set of DONT_USE_CELLS, because the platform
# appends to the exported list and a sub-make sees it twice, which ran
# synthesis again after every sub-make
$(FLOW)/synth.sum: $(KIT)/$(SRAM).lib FORCE
	@$(STAMP) $@ "$(EVENT_TIMES) $(SYNTH_LIB_FILES) $(sort $(DONT_USE_CELLS))" flow/config.mk $(VERILOG_FILES) $(SYNTH_LIB_FILES)

$(FLOW)/results/1_synth.v: $(FLOW)/synth.sum
	rm -rf $(ORFS_WORK)/*/$(PLATFORM)/$(DESIGN_NAME)/base
	$(ORFS) WORK_HOME=$(ORFS_WORK) NUM_CORES=$(NUM_CORES) $(call ORFS_NETLIST,base)
	mkdir -p $(@D) $(FLOW)/reports
	cp $(call ORFS_NETLIST,base) $@
	cp $(ORFS_WORK)/reports/$(PLATFORM)/$(DESIGN_NAME)/base/synth_stat.txt $(FLOW)/reports/synth_stat.txt

# trial syntheses at each event-time count, side by side
TRIAL_COUNTS := 3 4 5
TRIAL_CORES := 2
trial: kit
	$(MAKE) -j$(words $(TRIAL_COUNTS)) $(foreach count,$(TRIAL_COUNTS),$(FLOW)/trial/et$(count).cells)
	@cat $(foreach count,$(TRIAL_COUNTS),$(FLOW)/trial/et$(count).cells)

$(FLOW)/trial/et%.cells: $(KIT)/$(SRAM).lib
	rm -rf $(ORFS_WORK)/*/$(PLATFORM)/$(DESIGN_NAME)/et$*
	mkdir -p $(@D)
	/usr/bin/time -f '%e' -o $(FLOW)/trial/et$*.seconds \
	  $(ORFS) WORK_HOME=$(ORFS_WORK) FLOW_VARIANT=et$* EVENT_TIMES=$* NUM_CORES=$(TRIAL_CORES) $(call ORFS_NETLIST,et$*)
	NETLIST=$(call ORFS_NETLIST,et$*) $(OPENROAD) scripts/cell_count.tcl | grep '^cells' | sed 's/^/EVENT_TIMES $* /' > $@

# own stages
FLOW_SCRIPTS := flow/load.tcl flow/config.mk constraints/hough_finder_flow.sdc constraints/hough_finder_clocks.sdc \
	constraints/hough_finder_interfaces.sdc $(KIT)/$(SRAM).lef $(KIT)/$(SRAM).lib
export FLOW_DIR = $(FLOW)

floorplan: $(FLOW)/2_floorplan.odb

$(FLOW)/floorplan.sum: $(FLOW)/results/1_synth.v FORCE
	@$(STAMP) $@ "" $(FLOW)/results/1_synth.v $(FLOW_SCRIPTS) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl handoff/hough_finder.pins flow/pdn.tcl flow/scan.tcl

$(FLOW)/2_floorplan.odb: $(FLOW)/floorplan.sum
	mkdir -p $(FLOW)/logs
	$(OPENROAD) -log $(FLOW)/logs/2_floorplan.log flow/floorplan.tcl

global-place: $(FLOW)/3_1_global_place.odb

$(FLOW)/global_place.sum: $(FLOW)/2_floorplan.odb FORCE
	@$(STAMP) $@ "" $(FLOW)/2_floorplan.odb $(FLOW_SCRIPTS) flow/global_place.tcl flow/scan.tcl

$(FLOW)/3_1_global_place.odb: $(FLOW)/global_place.sum
	mkdir -p $(FLOW)/logs
	$(OPENROAD) -log $(FLOW)/logs/3_1_global_place.log flow/global_place.tcl

place: $(FLOW)/3_place.odb

$(FLOW)/place.sum: $(FLOW)/3_1_global_place.odb FORCE
	@$(STAMP) $@ "" $(FLOW)/3_1_global_place.odb $(FLOW_SCRIPTS) flow/place.tcl

$(FLOW)/3_place.odb: $(FLOW)/place.sum
	mkdir -p $(FLOW)/logs $(FLOW)/reports
	$(OPENROAD) -log $(FLOW)/logs/3_place.log flow/place.tcl

# timing and picture of the placed block
report: $(FLOW)/reports/func.setup.txt $(FLOW)/reports/placed.png $(FLOW)/reports/floorplan.txt

$(FLOW)/reports/floorplan.txt: $(FLOW)/2_floorplan.odb
	mkdir -p $(@D)
	grep -h 'IFP-010[0-5]\|^bank \|^macro columns\|^scan:\|TAP-0005\|PPL-0012' $(FLOW)/logs/2_floorplan.log $(FLOW)/logs/3_1_global_place.log > $@

$(FLOW)/reports/func.setup.txt: $(FLOW)/3_place.odb constraints/hough_finder_func.sdc
	mkdir -p $(@D)
	DATABASE=$(FLOW)/3_place.odb MODE=func REPORTS=$(@D) \
	  $(OPENROAD) -log $(FLOW)/logs/report_timing.log scripts/report_timing.tcl
	cat $@

$(FLOW)/reports/placed.png: $(FLOW)/3_place.odb
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen DATABASE=$(CURDIR)/$(FLOW)/3_place.odb IMAGE=$(CURDIR)/$@ \
	  openroad -gui -no_splash -threads $(NUM_CORES) scripts/layout_image.tcl > $(FLOW)/logs/layout_image.log 2>&1
	test -s $@

# checks for CI: synthesis through global placement
PLACED ?= $(FLOW)/3_1_global_place.odb
ci-flow: $(FLOW)/3_1_global_place.odb
	CHECK_GRID=1 scripts/check_flow.sh $(FLOW)/2_floorplan.odb constraints/hough_finder_flow.sdc $(FLOW)/logs/check_grid.log
	for mode in flow func shift; do \
	  scripts/check_flow.sh $(FLOW)/3_1_global_place.odb constraints/hough_finder_$$mode.sdc $(FLOW)/logs/check_$$mode.log || exit 1; \
	done

EARLY_OUT ?= $(SIGNOFF_OUT)/early
early: $(PLACED)
	signoff run signoff/hough_finder.toml --early $(PLACED) --out $(EARLY_OUT)

check-floorplan: $(PLACED) $(FLOW)/results/1_synth.v
	DATABASE=$(PLACED) NETLIST=$(FLOW)/results/1_synth.v $(OPENROAD) -log $(FLOW)/logs/check_floorplan.log scripts/check_floorplan.tcl > /dev/null; \
	  status=$$?; grep '^pass:\|^FAIL:' $(FLOW)/logs/check_floorplan.log; exit $$status

clean:
	rm -rf $(FLOW) $(KIT)

# IR-drop sources at the met5 strap ends, from the placed grid
sources: $(FLOW)/3_place.odb
	DATABASE=$(FLOW)/3_place.odb OUTPUT=signoff/hough_finder.sources.toml $(OPENROAD) scripts/power_sources.tcl

include flow/backend.mk
include flow/eco.mk
include flow/handoff.mk

# where the cell area grew, stage by stage
area-readout: $(FLOW)/6_final.odb
	AREA_ODB=$(FLOW)/6_final.odb AREA_NETLIST=$(FLOW)/results/1_synth.v \
	  AREA_STAGES="$(FLOW)/2_floorplan.odb $(FLOW)/3_1_global_place.odb $(FLOW)/3_place.odb $(FLOW)/4_cts.odb $(FLOW)/5_route.odb $(FLOW)/5_2_repair.odb" \
	  $(OPENROAD) scripts/area_readout.tcl

# both levels from a clean checkout to GDS, their sign-off, the hand-off
# views and the project's own checks; the clock report and the scan shift
# take sign-off's parasitics
UPDATED_SLOW_LIBS = $(KIT_UPDATE)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
UPDATED_FAST_LIBS = $(KIT_UPDATE)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)
level_checks = \
	$(MAKE) reset-sim RESET_NETLIST=$(1)/6_final.v || status=1; \
	$(MAKE) scan-shift SCAN_NETLIST=$(1)/6_final.v SCAN_SHIFT_DIR=$(CURDIR)/build/checks/$(2)/scan_shift \
	  SCAN_SPEF=$(SIGNOFF_OUT)/$(2)/parasitics/ff_n40C_1v95.spef $(3) || status=1; \
	$(MAKE) clock-report CHECK_DIR=build/checks/$(2) CLOCK_ODB=$(1)/6_final.odb \
	  CLOCK_SPEF_slow=$(SIGNOFF_OUT)/$(2)/parasitics/ss_100C_1v60.spef \
	  CLOCK_SPEF_fast=$(SIGNOFF_OUT)/$(2)/parasitics/ff_n40C_1v95.spef $(4) || status=1; \
	$(MAKE) hold-share HOLD_ODB=$(1)/6_final.odb || status=1; \
	$(MAKE) scan-func-paths SCAN_FUNC_NETLISTS=$(1)/6_final.v || status=1;

signoff: $(FLOW)/6_final.gds $(FLOW)/6_final.spef
	status=0; \
	signoff run signoff/hough_finder.toml -j $(NUM_CORES) --out $(SIGNOFF_OUT)/hough_finder || status=1; \
	$(MAKE) check-floorplan || status=1; \
	$(MAKE) reset-sim || status=1; \
	$(MAKE) scan-func-paths SCAN_FUNC_NETLISTS=$(FLOW)/results/1_synth.v || status=1; \
	$(call level_checks,$(FLOW),hough_finder,,) \
	$(MAKE) signoff-eco || status=1; \
	exit $$status

signoff-eco: $(ECO)/6_final.gds $(HANDOFF_VIEWS)
	status=0; \
	signoff run signoff/hough_finder_eco.toml -j $(NUM_CORES) --out $(SIGNOFF_OUT)/hough_finder_eco || status=1; \
	$(call level_checks,$(ECO),hough_finder_eco,SLOW_LIB_FILES="$(UPDATED_SLOW_LIBS)" FAST_LIB_FILES="$(UPDATED_FAST_LIBS)",CLOCK_LIBS_slow="$(UPDATED_SLOW_LIBS)" CLOCK_LIBS_fast="$(UPDATED_FAST_LIBS)") \
	$(MAKE) banned-cells BANNED_ODB=$(ECO)/6_final.odb || status=1; \
	$(MAKE) eco-record || status=1; \
	$(MAKE) check-views || status=1; \
	exit $$status
