KIT_UPDATE ?= build/kit_update
ECO ?= build/eco
ECO_START ?= $(FLOW)/6_final.odb
BANNED_ODB ?= $(ECO)/6_final.odb

# pinned, so that a rerun of the stage gives the same database
ECO_THREADS := 8
ECO_REPAIR_ROUNDS := 4
ECO_OPENROAD := openroad -exit -no_init -threads $(ECO_THREADS)

CELL_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
RULES_KIT := $(PDK_ROOT)/sky130A/libs.tech/openlane
KIT_UPDATE_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
KIT_UPDATE_INPUTS := $(foreach corner,$(KIT_UPDATE_CORNERS),$(CELL_KIT)/sky130_fd_sc_hd__$(corner).lib) \
	$(foreach rc,min nom max,$(RULES_KIT)/rules.openrcx.sky130A.$(rc).calibre) \
	$(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
KIT_UPDATE_FILES := $(KIT_UPDATE)/banned.txt $(KIT_UPDATE)/replacements.txt $(KIT_UPDATE)/setRC.tcl \
	$(foreach corner,$(KIT_UPDATE_CORNERS),$(KIT_UPDATE)/sky130_fd_sc_hd__$(corner).lib) \
	$(foreach rc,min nom max,$(KIT_UPDATE)/rules.openrcx.sky130A.$(rc).calibre)

.PHONY: kit-update eco banned-cells eco-record

# kit update
kit-update: $(KIT_UPDATE)/banned.txt

$(KIT_UPDATE)/kit_update.sum: FORCE
	@$(STAMP) $@ "" scripts/kit_update.py $(KIT_UPDATE_INPUTS)

$(KIT_UPDATE_FILES) &: $(KIT_UPDATE)/kit_update.sum
	python3 scripts/kit_update.py $(KIT_UPDATE)

# ECO on the frozen block
eco: $(ECO)/6_final.gds

$(ECO)/eco.sum: $(ECO_START) $(KIT_UPDATE)/banned.txt FORCE
	@$(STAMP) $@ "$(ECO_THREADS) $(ECO_REPAIR_ROUNDS) $(FILL_CELLS)" $(ECO_START) $(KIT_UPDATE_FILES) $(FLOW_SCRIPTS) flow/incremental.tcl flow/eco.tcl

$(ECO)/6_final.odb $(ECO)/6_final.def $(ECO)/6_final.v $(ECO)/6_final.spef &: $(ECO)/eco.sum
	mkdir -p $(ECO)/logs
	ECO_START=$(ECO_START) ECO_DIR=$(ECO) KIT_UPDATE=$(KIT_UPDATE) \
	  ECO_THREADS=$(ECO_THREADS) ECO_REPAIR_ROUNDS=$(ECO_REPAIR_ROUNDS) \
	  SLOW_LIB_FILES="$(KIT_UPDATE)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)" \
	  FAST_LIB_FILES="$(KIT_UPDATE)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)" \
	  KIT_UPDATE_BANNED="$$(cat $(KIT_UPDATE)/banned.txt)" \
	  $(ECO_OPENROAD) -log $(ECO)/logs/eco.log flow/eco.tcl

# the layout view reads its LEFs relative to the DEF's folder, so the tech
# file is generated there
$(ECO)/klayout.lyt: $(PLATFORM_DIR)/sky130hd.lyt $(KIT)/$(SRAM).lef
	mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) --reference-dir $(ECO)

# the cells' layouts are the flow platform's copy (GDS_FILES): with the
# kit's reference GDS, and2_0 breaks npc.2 once beside a buf_1 (the record
# Cell layouts in the GDS)
$(ECO)/6_final.gds: $(ECO)/6_final.def $(ECO)/klayout.lyt flow/gds_pins.py
	klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(ECO)/6_final.def \
	  -rd in_files="$(GDS_FILES) $(SRAM_VIEWS)/gds/$(SRAM).gds" -rd seal_file="" -rd out_file=$(ECO)/6_1_merged.gds \
	  -rd tech_file=$(ECO)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO)/logs/6_gds.log 2>&1
	klayout -zz -rd in_gds=$(ECO)/6_1_merged.gds -rd out_gds=$@ -rd design_name=$(DESIGN_NAME) \
	  -r flow/gds_pins.py >> $(ECO)/logs/6_gds.log 2>&1

# no instance of a banned cell
banned-cells: $(KIT_UPDATE)/banned.txt
	BANNED_ODB=$(BANNED_ODB) BANNED_LIST=$(KIT_UPDATE)/banned.txt \
	  openroad -exit -no_init -threads 1 scripts/banned_cells.tcl > $(KIT_UPDATE)/banned_cells.log 2>&1; \
	  status=$$?; grep '^banned_cells' $(KIT_UPDATE)/banned_cells.log; exit $$status

# cells and nets that the ECO changed, for the run record, and a check that
# every changed cell keeps its function or is a buffer or diode
RECORD_FROZEN ?= $(ECO_START)
RECORD_ECO ?= $(ECO)/6_final.odb
eco-record: $(KIT_UPDATE)/banned.txt
	RECORD_FROZEN=$(RECORD_FROZEN) RECORD_ECO=$(RECORD_ECO) RECORD_BANNED=$(KIT_UPDATE)/banned.txt \
	  RECORD_LIBERTY=$(CELL_KIT)/sky130_fd_sc_hd__ss_100C_1v60.lib \
	  openroad -exit -no_init -threads 1 scripts/eco_record.tcl > $(ECO)/eco_record.log 2>&1; \
	  status=$$?; grep '^eco_record' $(ECO)/eco_record.log; exit $$status
