# RELEASE 1.4 METAL-ONLY CHANGE
# The read-data egress register cleared by the core refuse, so that
# fab_rdata_valid is low from the third edge of a core reset. It is made on
# the routed 1.3 layout by rewiring spares on the metal layers only. The 1.4
# patches apply on top of those of 1.3 to a copy of the sources, so the
# sources, the earlier patches and the 1.0 to 1.3 layouts stay as they are.
EGRESS_BUILD ?= build/egress
EGRESS_SOURCE = $(EGRESS_BUILD)/source
EGRESS_DESIGN_JSON = $(EGRESS_BUILD)/design.json
EGRESS_SYNTH_BUILD = $(EGRESS_BUILD)/synth
EGRESS_LAYOUT = $(EGRESS_BUILD)/layout
EGRESS_PATCHES = $(METAL_PATCHES) eco/rtl_1_4.patch eco/tb_1_4.patch

EGRESS_SYNTH_NETLIST = $(EGRESS_SYNTH_BUILD)/synth.v
EGRESS_FINAL_DEF = $(EGRESS_LAYOUT)/final.def
EGRESS_FILL_DB = $(EGRESS_LAYOUT)/fill.odb
EGRESS_FINAL_GDS = $(EGRESS_LAYOUT)/final.gds
EGRESS_FINAL_PICTURE = $(EGRESS_LAYOUT)/final.png
EGRESS_NETS_PICTURE = $(EGRESS_LAYOUT)/egress_nets.png

.PHONY: egress-source egress-synth egress-layout egress-gds egress-picture egress-nets-picture egress-gds-diff

egress-source: $(EGRESS_DESIGN_JSON)
egress-layout: $(EGRESS_FINAL_DEF)
egress-gds: $(EGRESS_FINAL_GDS)
egress-picture: $(EGRESS_FINAL_PICTURE)
egress-nets-picture: $(EGRESS_NETS_PICTURE)

# PATCHED SOURCES
$(EGRESS_BUILD)/source.stamp: FORCE
	$(call write_stamp,egress source,$(EGRESS_PATCHES) eco/eco_design.py \
	  $(shell find $(ECO_COPIED) -type f | sort))

$(EGRESS_DESIGN_JSON): $(EGRESS_BUILD)/source.stamp
	@rm -rf $(EGRESS_SOURCE) && mkdir -p $(EGRESS_SOURCE)
	@cp -a $(ECO_COPIED) $(EGRESS_SOURCE)/
	@for patch in $(EGRESS_PATCHES); do \
	  patch -d $(EGRESS_SOURCE) -p1 --no-backup-if-mismatch -s < $$patch || { echo "EGRESS FAIL: $$patch does not apply"; exit 1; }; done
	@$(PYTHON) eco/eco_design.py $(EGRESS_SOURCE)/design.json $(EGRESS_SOURCE) -o $@
	@echo "Patched sources: $(EGRESS_SOURCE), description $@"

# SYNTHESIS OF THE PATCHED RTL
# The reference of the equivalence check. The layout is not rebuilt from it.
egress-synth: $(EGRESS_DESIGN_JSON)
	@$(MAKE) --no-print-directory synth FLOW_BUILD=$(EGRESS_SYNTH_BUILD) DESIGN_JSON=$(EGRESS_DESIGN_JSON)

# METAL-ONLY CHANGE ON THE 1.3 LAYOUT
$(EGRESS_LAYOUT)/egress.stamp: FORCE
	$(call write_stamp,$(FLOW_SETTINGS) $(FLOW_ECO_HOLD_MARGIN),\
	  $(FLOW_COMMON) $(FLOW_SCRIPTS)/eco_egress_clear.tcl $(FLOW_SCRIPTS)/clock_reports.tcl $(RCX_RULES))

$(EGRESS_FINAL_DEF): $(METAL_FILL_DB) $(EGRESS_LAYOUT)/egress.stamp
	@echo "Metal-only change: $(EGRESS_LAYOUT)/egress.log"
	@$(FLOW_ENV) FLOW_BUILD=$(EGRESS_LAYOUT) ECO_START_DB=$(METAL_FILL_DB) ECO_START_SCAN_ORDER=$(METAL_LAYOUT)/scan_chains.txt \
	$(call run_logged,$(PNR_RUN) $(FLOW_SCRIPTS)/eco_egress_clear.tcl,$(EGRESS_LAYOUT)/egress.log)

# The stage writes its database with the DEF.
$(EGRESS_FILL_DB): $(EGRESS_FINAL_DEF) ;

$(EGRESS_FINAL_GDS): $(EGRESS_FINAL_DEF) $(FLOW_BUILD)/gds.stamp
	@echo "GDS: $(EGRESS_LAYOUT)/gds.log"
	@GDS_DEF=$(EGRESS_FINAL_DEF) GDS_OUTPUT=$@ GDS_TECH=$(GDS_TECH) GDS_CELLS="$(CELL_GDS)" \
	GDS_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' \
	$(call run_logged,$(GDS_MERGE_RUN) $(FLOW_SCRIPTS)/gds_merge.py,$(EGRESS_LAYOUT)/gds.log)

$(EGRESS_FINAL_PICTURE): $(EGRESS_FINAL_DEF) $(FLOW_BUILD)/picture.stamp
	@echo "Picture: $(EGRESS_LAYOUT)/final_picture.log"
	@FLOW_DEF=$(EGRESS_FINAL_DEF) FLOW_PICTURE=$@ FLOW_PICTURE_RESOLUTION=0.5 FLOW_TECH_LEF=$(TECH_LEF) \
	FLOW_CELL_LEFS="$(CELL_LEFS)" FLOW_MACRO_LEFS="$(MACRO_LEFS)" \
	$(call run_logged,$(PICTURE_RUN) $(FLOW_SCRIPTS)/picture.tcl,$(EGRESS_LAYOUT)/final_picture.log)

# The changed nets' routes over the cells of the 1.3 layout.
$(EGRESS_NETS_PICTURE): $(EGRESS_FINAL_DEF) $(FLOW_SCRIPTS)/metal_picture.py $(FLOW_SCRIPTS)/picture_view.py eco/egress_spares.txt
	@echo "Picture: $(EGRESS_LAYOUT)/egress_picture.log"
	@FLOW_DEF=$(EGRESS_FINAL_DEF) FLOW_PICTURE=$@ FLOW_PICTURE_RESOLUTION=0.27 \
	METAL_CHANGED_NETS=$(EGRESS_LAYOUT)/changed_nets.txt METAL_TAKEN_SPARES=eco/egress_spares.txt \
	METAL_NEW_NETS=eco_rdata_ METAL_BASE_LABEL="1.3 cells" \
	FLOW_TECH_LEF=$(TECH_LEF) FLOW_CELL_LEFS="$(CELL_LEFS)" FLOW_MACRO_LEFS="$(MACRO_LEFS)" \
	$(call run_logged,$(GDS_MERGE_RUN) $(FLOW_SCRIPTS)/metal_picture.py,$(EGRESS_LAYOUT)/egress_picture.log)

# MASKS
# The layers on which the 1.4 GDS differs from the 1.3 GDS.
egress-gds-diff: $(EGRESS_FINAL_GDS) $(METAL_FINAL_GDS)
	DIFF_BEFORE=$(METAL_FINAL_GDS) DIFF_AFTER=$(EGRESS_FINAL_GDS) DIFF_LAYER_PROPERTIES=$(PLATFORM_DIR)/KLayout/asap7.lyp \
	$(GDS_MERGE_RUN) $(FLOW_SCRIPTS)/gds_layer_diff.py
