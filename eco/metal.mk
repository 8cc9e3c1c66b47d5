# RELEASE 1.3 METAL-ONLY CHANGE
# The command stage cleared by the core refuse (the ECO-4 fix), made on the
# routed 1.2 layout by rewiring spares on the metal layers only. The patches
# of 1.3 apply on top of those of 1.1 to a copy of the sources, so the
# sources, the 1.1 patches and the 1.0, 1.1 and 1.2 layouts stay as they are.
METAL_BUILD ?= build/metal
METAL_SOURCE = $(METAL_BUILD)/source
METAL_DESIGN_JSON = $(METAL_BUILD)/design.json
METAL_SYNTH_BUILD = $(METAL_BUILD)/synth
METAL_LAYOUT = $(METAL_BUILD)/layout
METAL_PATCHES = $(ECO_PATCHES) eco/rtl_1_3.patch eco/tb_1_3.patch

METAL_SYNTH_NETLIST = $(METAL_SYNTH_BUILD)/synth.v
METAL_FINAL_DEF = $(METAL_LAYOUT)/final.def
METAL_FILL_DB = $(METAL_LAYOUT)/fill.odb
METAL_FINAL_GDS = $(METAL_LAYOUT)/final.gds
METAL_FINAL_PICTURE = $(METAL_LAYOUT)/final.png
METAL_NETS_PICTURE = $(METAL_LAYOUT)/metal_nets.png

.PHONY: metal-source metal-synth metal-layout metal-gds metal-picture metal-nets-picture

metal-source: $(METAL_DESIGN_JSON)
metal-layout: $(METAL_FINAL_DEF)
metal-gds: $(METAL_FINAL_GDS)
metal-picture: $(METAL_FINAL_PICTURE)
metal-nets-picture: $(METAL_NETS_PICTURE)

# PATCHED SOURCES
$(METAL_BUILD)/source.stamp: FORCE
	$(call write_stamp,metal source,$(METAL_PATCHES) eco/eco_design.py \
	  $(shell find $(ECO_COPIED) -type f | sort))

$(METAL_DESIGN_JSON): $(METAL_BUILD)/source.stamp
	@rm -rf $(METAL_SOURCE) && mkdir -p $(METAL_SOURCE)
	@cp -a $(ECO_COPIED) $(METAL_SOURCE)/
	@for patch in $(METAL_PATCHES); do \
	  patch -d $(METAL_SOURCE) -p1 --no-backup-if-mismatch -s < $$patch || { echo "METAL FAIL: $$patch does not apply"; exit 1; }; done
	@$(PYTHON) eco/eco_design.py $(METAL_SOURCE)/design.json $(METAL_SOURCE) -o $@
	@echo "Patched sources: $(METAL_SOURCE), description $@"

# SYNTHESIS OF THE PATCHED RTL
# The reference of the equivalence check, as for 1.1. The layout is not
# rebuilt from it.
metal-synth: $(METAL_DESIGN_JSON)
	@$(MAKE) --no-print-directory synth FLOW_BUILD=$(METAL_SYNTH_BUILD) DESIGN_JSON=$(METAL_DESIGN_JSON)

# METAL-ONLY CHANGE ON THE SPARE LAYOUT
$(METAL_LAYOUT)/metal.stamp: FORCE
	$(call write_stamp,$(FLOW_SETTINGS) $(FLOW_ECO_HOLD_MARGIN),\
	  $(FLOW_COMMON) $(FLOW_SCRIPTS)/eco_cmd_clear.tcl $(FLOW_SCRIPTS)/clock_reports.tcl $(RCX_RULES))

$(METAL_FINAL_DEF): $(SPARE_FILL_DB) $(METAL_LAYOUT)/metal.stamp
	@echo "Metal-only change: $(METAL_LAYOUT)/metal.log"
	@$(FLOW_ENV) FLOW_BUILD=$(METAL_LAYOUT) ECO_START_DB=$(SPARE_FILL_DB) ECO_START_SCAN_ORDER=$(SPARE_LAYOUT)/scan_chains.txt \
	$(call run_logged,$(PNR_RUN) $(FLOW_SCRIPTS)/eco_cmd_clear.tcl,$(METAL_LAYOUT)/metal.log)

# The stage writes its database with the DEF.
$(METAL_FILL_DB): $(METAL_FINAL_DEF) ;

$(METAL_FINAL_GDS): $(METAL_FINAL_DEF) $(FLOW_BUILD)/gds.stamp
	@echo "GDS: $(METAL_LAYOUT)/gds.log"
	@GDS_DEF=$(METAL_FINAL_DEF) GDS_OUTPUT=$@ GDS_TECH=$(GDS_TECH) GDS_CELLS="$(CELL_GDS)" \
	GDS_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' \
	$(call run_logged,$(GDS_MERGE_RUN) $(FLOW_SCRIPTS)/gds_merge.py,$(METAL_LAYOUT)/gds.log)

$(METAL_FINAL_PICTURE): $(METAL_FINAL_DEF) $(FLOW_BUILD)/picture.stamp
	@echo "Picture: $(METAL_LAYOUT)/final_picture.log"
	@FLOW_DEF=$(METAL_FINAL_DEF) FLOW_PICTURE=$@ FLOW_PICTURE_RESOLUTION=0.5 FLOW_TECH_LEF=$(TECH_LEF) \
	FLOW_CELL_LEFS="$(CELL_LEFS)" FLOW_MACRO_LEFS="$(MACRO_LEFS)" \
	$(call run_logged,$(PICTURE_RUN) $(FLOW_SCRIPTS)/picture.tcl,$(METAL_LAYOUT)/final_picture.log)

# The changed nets' routes over the cells of the 1.2 layout.
$(METAL_NETS_PICTURE): $(METAL_FINAL_DEF) $(FLOW_SCRIPTS)/metal_picture.py $(FLOW_SCRIPTS)/picture_view.py eco/metal_spares.txt
	@echo "Picture: $(METAL_LAYOUT)/metal_picture.log"
	@FLOW_DEF=$(METAL_FINAL_DEF) FLOW_PICTURE=$@ FLOW_PICTURE_RESOLUTION=0.27 \
	METAL_CHANGED_NETS=$(METAL_LAYOUT)/changed_nets.txt METAL_TAKEN_SPARES=eco/metal_spares.txt \
	FLOW_TECH_LEF=$(TECH_LEF) FLOW_CELL_LEFS="$(CELL_LEFS)" FLOW_MACRO_LEFS="$(MACRO_LEFS)" \
	$(call run_logged,$(GDS_MERGE_RUN) $(FLOW_SCRIPTS)/metal_picture.py,$(METAL_LAYOUT)/metal_picture.log)

# MASKS
# The layers on which the 1.3 GDS differs from the 1.2 GDS.
.PHONY: metal-gds-diff
metal-gds-diff: $(METAL_FINAL_GDS) $(SPARE_FINAL_GDS)
	DIFF_BEFORE=$(SPARE_FINAL_GDS) DIFF_AFTER=$(METAL_FINAL_GDS) DIFF_LAYER_PROPERTIES=$(PLATFORM_DIR)/KLayout/asap7.lyp \
	$(GDS_MERGE_RUN) $(FLOW_SCRIPTS)/gds_layer_diff.py
