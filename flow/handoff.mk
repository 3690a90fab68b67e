HANDOFF_SOURCE ?= build/eco
HANDOFF ?= build/handoff
HANDOFF_COMMITTED := handoff
HANDOFF_CORNERS := ss_100C_1v60 ff_n40C_1v95
HANDOFF_MODES := func shift

# extraction rules of the kit update, max at the slow corner and min at the
# fast one, as in sign-off
HANDOFF_RULES_DIR ?= build/kit_update
HANDOFF_RULES_ss_100C_1v60 ?= $(HANDOFF_RULES_DIR)/rules.openrcx.sky130A.max.calibre
HANDOFF_RULES_ff_n40C_1v95 ?= $(HANDOFF_RULES_DIR)/rules.openrcx.sky130A.min.calibre
HANDOFF_LIBS_ss_100C_1v60 := $(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
HANDOFF_LIBS_ff_n40C_1v95 := $(CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

HANDOFF_ENV = HANDOFF_SOURCE=$(HANDOFF_SOURCE) HANDOFF_DIR=$(HANDOFF) HANDOFF_CORNERS="$(HANDOFF_CORNERS)" \
	HANDOFF_CLOCK_HELPER=/opt/signoff/sdc.tcl \
	$(foreach corner,$(HANDOFF_CORNERS),HANDOFF_LIBS_$(corner)="$(HANDOFF_LIBS_$(corner))")
HANDOFF_OPENROAD = $(HANDOFF_ENV) $(OPENROAD) -no_splash

HANDOFF_SDC := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/hough_finder_$(mode).sdc)
HANDOFF_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/hough_finder_$(corner).spef)
HANDOFF_LIBERTY := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/hough_finder_$(corner).lib)
HANDOFF_VIEWS := $(HANDOFF)/hough_finder.gds $(HANDOFF)/hough_finder.v $(HANDOFF)/hough_finder.lef \
	$(HANDOFF)/hough_finder.pins $(HANDOFF_SPEF) $(HANDOFF_LIBERTY) $(HANDOFF_SDC)

.PHONY: handoff handoff-update check-views

handoff: $(HANDOFF_VIEWS)

$(HANDOFF)/hough_finder.gds: $(HANDOFF_SOURCE)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/hough_finder.v: $(HANDOFF_SOURCE)/6_final.v
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/hough_finder.pins: $(HANDOFF_COMMITTED)/hough_finder.pins
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/hough_finder.lef: $(HANDOFF_SOURCE)/6_final.odb scripts/handoff_views.tcl scripts/lef_antenna.tcl
	mkdir -p $(@D)/logs
	HANDOFF_VIEW=lef HANDOFF_OBS_LAYERS="li1 met1 met2 met3 met4" \
	  HANDOFF_TECH_LEF=$(TECH_LEF) HANDOFF_CELL_LEFS="$(SC_LEF) $(ADDITIONAL_LEFS)" \
	  $(HANDOFF_OPENROAD) -log $(@D)/logs/lef.log scripts/handoff_views.tcl

$(HANDOFF)/hough_finder_%.spef: $(HANDOFF_SOURCE)/6_final.odb scripts/handoff_views.tcl
	mkdir -p $(@D)/logs
	test -f "$(HANDOFF_RULES_$*)"
	HANDOFF_VIEW=spef HANDOFF_CORNER=$* HANDOFF_RULES=$(HANDOFF_RULES_$*) \
	  $(HANDOFF_OPENROAD) -log $(@D)/logs/spef_$*.log scripts/handoff_views.tcl

# the views' SDC comes with the func one
$(HANDOFF)/hough_finder_func.sdc $(HANDOFF)/hough_finder_views.sdc &: $(HANDOFF_SOURCE)/6_final.odb $(HANDOFF_SPEF) \
		scripts/handoff_views.tcl $(wildcard constraints/hough_finder_*.sdc)
	HANDOFF_VIEW=sdc HANDOFF_MODE=func $(HANDOFF_OPENROAD) -log $(HANDOFF)/logs/sdc_func.log scripts/handoff_views.tcl

$(HANDOFF)/hough_finder_shift.sdc: $(HANDOFF_SOURCE)/6_final.odb $(HANDOFF_SPEF) \
		scripts/handoff_views.tcl $(wildcard constraints/hough_finder_*.sdc)
	HANDOFF_VIEW=sdc HANDOFF_MODE=shift $(HANDOFF_OPENROAD) -log $(HANDOFF)/logs/sdc_shift.log scripts/handoff_views.tcl

$(HANDOFF)/hough_finder_%.lib: $(HANDOFF_SOURCE)/6_final.odb $(HANDOFF)/hough_finder_%.spef \
		$(HANDOFF)/hough_finder_views.sdc scripts/handoff_views.tcl
	HANDOFF_VIEW=liberty HANDOFF_CORNER=$* $(HANDOFF_OPENROAD) -log $(@D)/logs/liberty_$*.log scripts/handoff_views.tcl
	HANDOFF_VIEW=tables HANDOFF_CORNER=$* $(HANDOFF_OPENROAD) -log $(@D)/logs/tables_$*.log scripts/handoff_views.tcl
	rm $(@D)/hough_finder_$*.raw

# the committed views, which sign-off compares with a fresh build
handoff-update: $(HANDOFF)/hough_finder.lef $(HANDOFF_LIBERTY)
	cp $^ $(HANDOFF_COMMITTED)/

# checks of the committed views against the layout
CHECK_VIEWS_LEF ?= $(HANDOFF_COMMITTED)/hough_finder.lef
CHECK_VIEWS_DEF ?= $(HANDOFF_SOURCE)/6_final.def
CHECK_VIEWS_LIBERTY_ss_100C_1v60 ?= $(HANDOFF_COMMITTED)/hough_finder_ss_100C_1v60.lib
CHECK_VIEWS_LIBERTY_ff_n40C_1v95 ?= $(HANDOFF_COMMITTED)/hough_finder_ff_n40C_1v95.lib
CHECK_VIEWS_DIR := $(HANDOFF)/check
CHECK_VIEWS_TOLERANCE ?= 0.005
CHECK_VIEWS_ENV = PLATFORM_DIR=$(PLATFORM_DIR) CHECK_DIR=$(CHECK_VIEWS_DIR) CHECK_LEF=$(CHECK_VIEWS_LEF) \
	CHECK_DEF=$(CHECK_VIEWS_DEF) CHECK_ODB=$(HANDOFF_SOURCE)/6_final.odb CHECK_SDC=$(HANDOFF)/hough_finder_views.sdc \
	CHECK_CORNERS="$(HANDOFF_CORNERS)" CHECK_OBS_LAYERS="met1 met2 met3 met4" CHECK_SUPPLY_LAYER=met5 CHECK_TOLERANCE=$(CHECK_VIEWS_TOLERANCE) \
	$(foreach corner,$(HANDOFF_CORNERS),CHECK_LIBS_$(corner)="$(HANDOFF_LIBS_$(corner))" \
	  CHECK_LIBERTY_$(corner)=$(CHECK_VIEWS_LIBERTY_$(corner)))
CHECK_VIEWS_OPENROAD = $(CHECK_VIEWS_ENV) $(OPENROAD) -no_splash

check-views: $(HANDOFF_SPEF) $(HANDOFF)/hough_finder_views.sdc
	@mkdir -p $(CHECK_VIEWS_DIR)
	@status=0; \
	CHECK_VIEW=pins $(CHECK_VIEWS_OPENROAD) scripts/check_views.tcl > $(CHECK_VIEWS_DIR)/pins.log 2>&1 || status=1; \
	grep '^FAIL\|^edge\|^obstruction\|^check_views' $(CHECK_VIEWS_DIR)/pins.log; \
	$(foreach corner,$(HANDOFF_CORNERS), \
	CHECK_VIEW=arcs CHECK_CORNER=$(corner) CHECK_LIBERTY=$(CHECK_VIEWS_LIBERTY_$(corner)) \
	  CHECK_SPEF=$(HANDOFF)/hough_finder_$(corner).spef \
	  $(CHECK_VIEWS_OPENROAD) scripts/check_views.tcl > $(CHECK_VIEWS_DIR)/arcs_$(corner).log 2>&1 || status=1; \
	grep '^FAIL\|^arcs\|^check_views' $(CHECK_VIEWS_DIR)/arcs_$(corner).log;) \
	CHECK_VIEW=top $(CHECK_VIEWS_OPENROAD) scripts/check_views.tcl > $(CHECK_VIEWS_DIR)/top.log 2>&1 || status=1; \
	grep '^FAIL\|^top\|^check_views' $(CHECK_VIEWS_DIR)/top.log; \
	for view in antenna antenna_top; do \
	  CHECK_VIEW=$$view $(CHECK_VIEWS_OPENROAD) scripts/check_views.tcl > $(CHECK_VIEWS_DIR)/$$view.log 2>&1 || status=1; \
	  grep '^FAIL\|^antenna\|^check_views\|^Error' $(CHECK_VIEWS_DIR)/$$view.log; \
	done; \
	if [ $$status -ne 0 ]; then echo "check-views: FAIL"; exit 1; fi; \
	echo "check-views: PASS"
