# RELEASE 1.2 SPARE FIELD
# Spare-cell groups added to the routed 1.1 layout by script, with no change
# of function. The 1.0 and 1.1 layouts are rebuilt as they were, and the
# field starts from the 1.1 database. The sources, their description and
# the reference netlist of the equivalence check are those of 1.1.
SPARE_BUILD ?= build/spares
SPARE_LAYOUT = $(SPARE_BUILD)/layout
SPARE_PLAN = $(SPARE_BUILD)/spare_plan.txt
SPARE_FINAL_DEF = $(SPARE_LAYOUT)/final.def
SPARE_FILL_DB = $(SPARE_LAYOUT)/fill.odb
SPARE_FINAL_GDS = $(SPARE_LAYOUT)/final.gds
SPARE_FINAL_PICTURE = $(SPARE_LAYOUT)/final.png
SPARE_FIELD_PICTURE = $(SPARE_LAYOUT)/spare_field.png
CONGESTION_MAP = $(CONGESTION_PICTURE:.png=.csv)
# West edge of the lane strips, in um, as the plan gives it. A spare flop
# joins only a clock leaf whose flops keep this much setup and hold slack,
# in ps, on the start layout.
SPARE_LANE_STRIP_WEST = 149.5
SPARE_LEAF_SETUP_SLACK = 30
SPARE_LEAF_HOLD_SLACK = 10
# A spare flop farther than this from its chain link, in um, stands beside
# the link instead of in its group.
SPARE_FLOP_REACH = 8
SPARE_LEAF_SHARE = 3

.PHONY: spare-plan spare-layout spare-gds spare-picture spare-field-picture

spare-plan: $(SPARE_PLAN)
spare-layout: $(SPARE_FINAL_DEF)
spare-gds: $(SPARE_FINAL_GDS)
spare-picture: $(SPARE_FINAL_PICTURE)
spare-field-picture: $(SPARE_FIELD_PICTURE)

# GROUP PLAN
# The group centres follow from the routed 1.1 layout and the congestion
# map of the 1.0 global route, which the picture target writes.
$(CONGESTION_MAP): $(CONGESTION_PICTURE) ;

$(SPARE_PLAN): $(ECO_FINAL_DEF) $(CONGESTION_MAP) flow/spare_plan.py
	@mkdir -p $(@D)
	$(PYTHON) flow/spare_plan.py --def $(ECO_FINAL_DEF) --lef $(CELL_LEFS) $(MACRO_LEFS) --congestion $(CONGESTION_MAP) -o $@

# SPARE STAGE
$(SPARE_LAYOUT)/spares.stamp: FORCE
	$(call write_stamp,$(FLOW_SETTINGS) $(FLOW_ECO_HOLD_MARGIN) $(SPARE_LANE_STRIP_WEST) $(SPARE_LEAF_SETUP_SLACK) $(SPARE_LEAF_HOLD_SLACK) $(SPARE_FLOP_REACH) $(SPARE_LEAF_SHARE),\
	  $(FLOW_COMMON) $(FLOW_SCRIPTS)/eco_spares.tcl $(FLOW_SCRIPTS)/clock_reports.tcl $(RCX_RULES))

$(SPARE_FINAL_DEF): $(ECO_FILL_DB) $(SPARE_PLAN) $(SPARE_LAYOUT)/spares.stamp
	@echo "Spares: $(SPARE_LAYOUT)/spares.log"
	@$(FLOW_ENV) FLOW_BUILD=$(SPARE_LAYOUT) ECO_START_DB=$(ECO_FILL_DB) ECO_START_SCAN_ORDER=$(ECO_LAYOUT)/scan_chains.txt \
	SPARE_PLAN=$(SPARE_PLAN) SPARE_LANE_STRIP_WEST=$(SPARE_LANE_STRIP_WEST) \
	SPARE_LEAF_SETUP_SLACK=$(SPARE_LEAF_SETUP_SLACK) SPARE_LEAF_HOLD_SLACK=$(SPARE_LEAF_HOLD_SLACK) SPARE_FLOP_REACH=$(SPARE_FLOP_REACH) SPARE_LEAF_SHARE=$(SPARE_LEAF_SHARE) $(call run_logged,$(PNR_RUN) $(FLOW_SCRIPTS)/eco_spares.tcl,$(SPARE_LAYOUT)/spares.log)

# The stage writes its database with the DEF.
$(SPARE_FILL_DB): $(SPARE_FINAL_DEF) ;

$(SPARE_FINAL_GDS): $(SPARE_FINAL_DEF) $(FLOW_BUILD)/gds.stamp
	@echo "GDS: $(SPARE_LAYOUT)/gds.log"
	@GDS_DEF=$(SPARE_FINAL_DEF) GDS_OUTPUT=$@ GDS_TECH=$(GDS_TECH) GDS_CELLS="$(CELL_GDS)" \
	GDS_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' \
	$(call run_logged,$(GDS_MERGE_RUN) $(FLOW_SCRIPTS)/gds_merge.py,$(SPARE_LAYOUT)/gds.log)

$(SPARE_FINAL_PICTURE): $(SPARE_FINAL_DEF) $(FLOW_BUILD)/picture.stamp
	@echo "Picture: $(SPARE_LAYOUT)/final_picture.log"
	@FLOW_DEF=$(SPARE_FINAL_DEF) FLOW_PICTURE=$@ FLOW_PICTURE_RESOLUTION=0.5 FLOW_TECH_LEF=$(TECH_LEF) \
	FLOW_CELL_LEFS="$(CELL_LEFS)" FLOW_MACRO_LEFS="$(MACRO_LEFS)" \
	$(call run_logged,$(PICTURE_RUN) $(FLOW_SCRIPTS)/picture.tcl,$(SPARE_LAYOUT)/final_picture.log)

# The spares are marked on the die over the cells of the 1.1 layout.
$(SPARE_FIELD_PICTURE): $(SPARE_FINAL_DEF) $(FLOW_SCRIPTS)/spare_picture.py $(FLOW_SCRIPTS)/picture_view.py
	@echo "Picture: $(SPARE_LAYOUT)/spare_picture.log"
	@ECO_START_DEF=$(ECO_FINAL_DEF) FLOW_DEF=$(SPARE_FINAL_DEF) FLOW_PICTURE=$@ FLOW_PICTURE_RESOLUTION=0.27 \
	SPARE_FLOP_REACH=$(SPARE_FLOP_REACH) \
	FLOW_TECH_LEF=$(TECH_LEF) FLOW_CELL_LEFS="$(CELL_LEFS)" FLOW_MACRO_LEFS="$(MACRO_LEFS)" \
	$(call run_logged,$(GDS_MERGE_RUN) $(FLOW_SCRIPTS)/spare_picture.py,$(SPARE_LAYOUT)/spare_picture.log)
