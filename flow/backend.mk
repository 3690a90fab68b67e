BACKEND ?= $(FLOW)
SRAM_GDS := $(SRAM_VIEWS)/gds/$(SRAM).gds

.PHONY: cts route route-repair finish backend-report

# clock tree
cts: $(BACKEND)/4_cts.odb

$(BACKEND)/cts.sum: $(BACKEND)/3_place.odb FORCE
	@$(STAMP) $@ "" $(BACKEND)/3_place.odb $(FLOW_SCRIPTS) flow/cts.tcl

$(BACKEND)/4_cts.odb: $(BACKEND)/cts.sum
	mkdir -p $(BACKEND)/logs
	FLOW_DIR=$(BACKEND) $(OPENROAD) -log $(BACKEND)/logs/4_cts.log flow/cts.tcl

# global and detailed routing
route: $(BACKEND)/5_route.odb

$(BACKEND)/route.sum: $(BACKEND)/4_cts.odb FORCE
	@$(STAMP) $@ "" $(BACKEND)/4_cts.odb $(FLOW_SCRIPTS) flow/route.tcl

$(BACKEND)/5_route.odb: $(BACKEND)/route.sum
	mkdir -p $(BACKEND)/logs
	FLOW_DIR=$(BACKEND) $(OPENROAD) -log $(BACKEND)/logs/5_route.log flow/route.tcl

# repair on the routed block's extraction, rerouting only changed nets
RULES_DIR := $(PDK_ROOT)/sky130A/libs.tech/openlane
ROUTE_REPAIR_ROUNDS := 4
ROUTE_REPAIR_RULES := $(foreach rc,min max,$(RULES_DIR)/rules.openrcx.sky130A.$(rc).calibre)
route-repair: $(BACKEND)/5_2_repair.odb

$(BACKEND)/route_repair.sum: $(BACKEND)/5_route.odb FORCE
	@$(STAMP) $@ "$(ROUTE_REPAIR_ROUNDS) $(FILL_CELLS)" $(BACKEND)/5_route.odb $(ROUTE_REPAIR_RULES) \
	  $(FLOW_SCRIPTS) flow/incremental.tcl flow/route_repair.tcl

$(BACKEND)/5_2_repair.odb: $(BACKEND)/route_repair.sum
	mkdir -p $(BACKEND)/logs
	FLOW_DIR=$(BACKEND) RULES_DIR=$(RULES_DIR) ROUTE_REPAIR_ROUNDS=$(ROUTE_REPAIR_ROUNDS) \
	  $(OPENROAD) -log $(BACKEND)/logs/5_2_repair.log flow/route_repair.tcl

# fill, final views and stream
finish: $(BACKEND)/6_final.gds

$(BACKEND)/finish.sum: $(BACKEND)/5_2_repair.odb FORCE
	@$(STAMP) $@ "$(FILL_CELLS)" $(BACKEND)/5_2_repair.odb $(FLOW_SCRIPTS) flow/finish.tcl

$(BACKEND)/6_final.odb $(BACKEND)/6_final.def $(BACKEND)/6_final.v $(BACKEND)/6_final.spef &: $(BACKEND)/finish.sum
	mkdir -p $(BACKEND)/logs
	FLOW_DIR=$(BACKEND) $(OPENROAD) -log $(BACKEND)/logs/6_final.log flow/finish.tcl

# the layout view reads its LEFs relative to the DEF's folder, so the tech
# file is generated there
$(BACKEND)/klayout.lyt: $(PLATFORM_DIR)/sky130hd.lyt $(KIT)/$(SRAM).lef
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) --reference-dir $(BACKEND)

# the cells' layouts are the flow platform's copy (GDS_FILES): with the
# kit's reference GDS, and2_0 breaks npc.2 once beside a buf_1 (the record
# Cell layouts in the GDS)
$(BACKEND)/6_final.gds: $(BACKEND)/6_final.def $(BACKEND)/klayout.lyt flow/gds_pins.py
	klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(BACKEND)/6_final.def \
	  -rd in_files="$(GDS_FILES) $(SRAM_GDS)" -rd seal_file="" -rd out_file=$(BACKEND)/6_1_merged.gds \
	  -rd tech_file=$(BACKEND)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(BACKEND)/logs/6_gds.log 2>&1
	klayout -zz -rd in_gds=$(BACKEND)/6_1_merged.gds -rd out_gds=$@ -rd design_name=$(DESIGN_NAME) \
	  -r flow/gds_pins.py >> $(BACKEND)/logs/6_gds.log 2>&1

# picture and report excerpts of the routed block
backend-report: $(BACKEND)/reports/routed.png

$(BACKEND)/reports/routed.png: $(BACKEND)/6_final.odb
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen DATABASE=$(CURDIR)/$< IMAGE=$(CURDIR)/$@ \
	  openroad -gui -no_splash -threads $(NUM_CORES) scripts/layout_image.tcl > $(BACKEND)/logs/routed_image.log 2>&1
	test -s $@
