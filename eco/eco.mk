# RELEASE 1.1 ECO
# The released RTL, testbench and layout scripts stay as they are, so make
# still rebuilds the 1.0 layout exactly. The ECO patches a copy of the
# sources, synthesizes that copy for the equivalence check, and changes the
# routed 1.0 layout by script.
ECO_BUILD ?= build/eco
ECO_SOURCE = $(ECO_BUILD)/source
ECO_DESIGN_JSON = $(ECO_BUILD)/design.json
ECO_SYNTH_BUILD = $(ECO_BUILD)/synth
ECO_LAYOUT = $(ECO_BUILD)/layout
ECO_PATCHES = eco/rtl.patch eco/tb.patch
ECO_COPIED = rtl tb model tests design.json

ECO_SYNTH_NETLIST = $(ECO_SYNTH_BUILD)/synth.v
ECO_FINAL_DEF = $(ECO_LAYOUT)/final.def
ECO_FILL_DB = $(ECO_LAYOUT)/fill.odb
ECO_FINAL_GDS = $(ECO_LAYOUT)/final.gds
ECO_FINAL_PICTURE = $(ECO_LAYOUT)/final.png

.PHONY: eco-source eco-synth eco-layout eco-gds eco-picture

eco-source: $(ECO_DESIGN_JSON)
eco-layout: $(ECO_FINAL_DEF)
eco-gds: $(ECO_FINAL_GDS)
eco-picture: $(ECO_FINAL_PICTURE)

# PATCHED SOURCES
$(ECO_BUILD)/source.stamp: FORCE
	$(call write_stamp,eco source,$(ECO_PATCHES) eco/eco_design.py \
	  $(shell find $(ECO_COPIED) -type f | sort))

$(ECO_DESIGN_JSON): $(ECO_BUILD)/source.stamp
	@rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	@cp -a $(ECO_COPIED) $(ECO_SOURCE)/
	@for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch -s < $$patch || { echo "ECO FAIL: $$patch does not apply"; exit 1; }; done
	@$(PYTHON) eco/eco_design.py $(ECO_SOURCE)/design.json $(ECO_SOURCE) -o $@
	@echo "Patched sources: $(ECO_SOURCE), description $@"

# SYNTHESIS OF THE PATCHED RTL
# The same synthesis as the flow's, into a folder of its own. The layout is
# not rebuilt from it: it is the reference of the equivalence check.
eco-synth: $(ECO_DESIGN_JSON)
	@$(MAKE) --no-print-directory synth FLOW_BUILD=$(ECO_SYNTH_BUILD) DESIGN_JSON=$(ECO_DESIGN_JSON)

# ECO ON THE RELEASED LAYOUT
$(ECO_LAYOUT)/eco.stamp: FORCE
	$(call write_stamp,$(FLOW_SETTINGS) $(FLOW_ECO_HOLD_MARGIN),\
	  $(FLOW_COMMON) $(FLOW_SCRIPTS)/eco_lane_valid.tcl $(FLOW_SCRIPTS)/clock_reports.tcl $(RCX_RULES))

$(ECO_FINAL_DEF): $(FILL_DB) $(ECO_LAYOUT)/eco.stamp
	@echo "ECO: $(ECO_LAYOUT)/eco.log"
	@$(FLOW_ENV) FLOW_BUILD=$(ECO_LAYOUT) ECO_START_DB=$(FILL_DB) ECO_START_SCAN_ORDER=$(FLOW_BUILD)/scan_chains.txt \
	$(call run_logged,$(PNR_RUN) $(FLOW_SCRIPTS)/eco_lane_valid.tcl,$(ECO_LAYOUT)/eco.log)

# The stage writes its database with the DEF.
$(ECO_FILL_DB): $(ECO_FINAL_DEF) ;

$(ECO_FINAL_GDS): $(ECO_FINAL_DEF) $(FLOW_BUILD)/gds.stamp
	@echo "GDS: $(ECO_LAYOUT)/gds.log"
	@GDS_DEF=$(ECO_FINAL_DEF) GDS_OUTPUT=$@ GDS_TECH=$(GDS_TECH) GDS_CELLS="$(CELL_GDS)" \
	GDS_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' \
	$(call run_logged,$(GDS_MERGE_RUN) $(FLOW_SCRIPTS)/gds_merge.py,$(ECO_LAYOUT)/gds.log)

$(ECO_FINAL_PICTURE): $(ECO_FINAL_DEF) $(FLOW_BUILD)/picture.stamp
	@echo "Picture: $(ECO_LAYOUT)/final_picture.log"
	@FLOW_DEF=$(ECO_FINAL_DEF) FLOW_PICTURE=$@ FLOW_PICTURE_RESOLUTION=0.5 FLOW_TECH_LEF=$(TECH_LEF) \
	FLOW_CELL_LEFS="$(CELL_LEFS)" FLOW_MACRO_LEFS="$(MACRO_LEFS)" \
	$(call run_logged,$(PICTURE_RUN) $(FLOW_SCRIPTS)/picture.tcl,$(ECO_LAYOUT)/final_picture.log)

# The added cells are marked on the die over the start cells.
ECO_CELL_PICTURE = $(ECO_LAYOUT)/eco_cells.png

.PHONY: eco-cell-picture
eco-cell-picture: $(ECO_CELL_PICTURE)

$(ECO_CELL_PICTURE): $(ECO_FINAL_DEF) $(FLOW_SCRIPTS)/eco_picture.py $(FLOW_SCRIPTS)/picture_view.py
	@echo "Picture: $(ECO_LAYOUT)/eco_picture.log"
	@ECO_START_DEF=$(FLOW_BUILD)/final.def FLOW_DEF=$(ECO_FINAL_DEF) FLOW_PICTURE=$@ FLOW_PICTURE_RESOLUTION=0.27 \
	FLOW_TECH_LEF=$(TECH_LEF) FLOW_CELL_LEFS="$(CELL_LEFS)" FLOW_MACRO_LEFS="$(MACRO_LEFS)" \
	$(call run_logged,$(GDS_MERGE_RUN) $(FLOW_SCRIPTS)/eco_picture.py,$(ECO_LAYOUT)/eco_picture.log)
