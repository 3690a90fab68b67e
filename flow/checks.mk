CHECK_DIR := build/checks
CHECK_OPENROAD := openroad -exit -no_init -threads 2
CHECK_RESULTS ?= build/flow

# empty for the RTL
RESET_NETLIST ?=
SCAN_NETLIST ?= $(CHECK_RESULTS)/6_final.v

# a database after clock-tree synthesis, or the routed one with its SPEF
CLOCK_ODB ?= $(CHECK_RESULTS)/6_final.odb
CLOCK_SPEF ?= $(CHECK_RESULTS)/6_final.spef
CLOCK_MODES ?= func shift
CLOCK_CORNERS ?= slow fast
CLOCK_LIBS_slow ?= $(SLOW_LIB_FILES)
CLOCK_LIBS_fast ?= $(FAST_LIB_FILES)
HOLD_ODB ?= $(CLOCK_ODB)

.PHONY: reset-sim scan-shift clock-report hold-share scan-func-paths

reset-sim:
	scripts/reset_sim.sh $(RESET_NETLIST)

scan-shift:
	scripts/scan_shift.sh $(SCAN_NETLIST)

clock-report:
	@mkdir -p $(CHECK_DIR)
	@status=0; \
	$(foreach mode,$(CLOCK_MODES),$(foreach corner,$(CLOCK_CORNERS), \
	CLOCK_ODB=$(CLOCK_ODB) CLOCK_SPEF=$(or $(CLOCK_SPEF_$(corner)),$(CLOCK_SPEF)) CLOCK_LIBS="$(CLOCK_LIBS_$(corner))" \
	CLOCK_SDC=constraints/hough_finder_$(mode).sdc CLOCK_CORNER=$(corner) CLOCK_MODE=$(mode) \
	$(CHECK_OPENROAD) scripts/clock_report.tcl > $(CHECK_DIR)/clock_$(mode)_$(corner).log 2>&1 || status=1; \
	grep '^clock_report' $(CHECK_DIR)/clock_$(mode)_$(corner).log;)) \
	if [ $$status -ne 0 ]; then echo "clock-report: FAIL"; exit 1; fi; \
	echo "clock-report: PASS"

hold-share:
	HOLD_ODB=$(HOLD_ODB) $(CHECK_OPENROAD) scripts/hold_share.tcl

# scan ports in func: scan_in captured by no register, scan_out a register's copy
SCAN_FUNC_NETLISTS ?= $(CHECK_RESULTS)/results/1_synth.v $(CHECK_RESULTS)/6_final.v
scan-func-paths:
	TMPDIR=/tmp python3 scripts/scan_func_paths.py $(SCAN_FUNC_NETLISTS)
