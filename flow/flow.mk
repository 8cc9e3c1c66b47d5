# PATHS
FLOW_SCRIPTS ?= flow
TOOLS_DIR ?= tools
FLOW_BUILD ?= build/flow

ifndef SYNTH_RUN
include $(TOOLS_DIR)/tools.mk
endif

# DESIGN
DESIGN_TOP ?= kirkwall
DESIGN_JSON ?= design.json
RTL_FILES ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null)
RTL_INCLUDE_DIRS ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get("inc", [])))' $(DESIGN_JSON) 2>/dev/null)
FLOW_SDC ?= constraints/kirkwall_func.sdc
# The layout stages add the shift mode's hold budget of scan_en to it.
FLOW_LAYOUT_SDC ?= constraints/kirkwall_layout.sdc
FLOW_SDC_FILES = $(FLOW_SDC) constraints/kirkwall_common.sdc constraints/scan_chains.tcl $(SDC_HELPER_DIR)/sdc.tcl
# The constraints source the port-budget helpers of the sign-off installation.
SDC_HELPER_DIR ?= /opt/signoff

# PLATFORM
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
FLOW_VTS ?= LVT RVT SLVT

corner_libs = $(foreach vt,$(FLOW_VTS),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

SLOW_LIBS = $(call corner_libs,SS)
FAST_LIBS = $(call corner_libs,FF)
# The SRAM has a typical view only, which serves at every corner.
MACRO_LIBS = $(LIB_DIR)/fakeregfile_64x64.lib
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS = $(foreach vt,$(patsubst %VT,%,$(FLOW_VTS)),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules

# DFFHQx4 has no scan twin, and scan flops come only from the scan swap.
DONT_USE_CELLS ?= DFFHQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7* SDF*

# FLOORPLAN SETTINGS
# An empty core size is derived from the synthesized area.
FLOW_CORE_SIZE ?=
FLOW_PLACE_DENSITY ?= 0.66

# CLOCK TREE AND REPAIR SETTINGS
# Times in ps. The slew aim at the slow corner keeps the clock pins well
# under 60 ps at the typical one.
FLOW_CTS_MAX_SKEW ?= 30
FLOW_CTS_MAX_SLEW ?= 70
FLOW_HOLD_MARGIN ?= 10
# The ECO on the routed database repairs hold to a smaller margin, because
# the extracted wires are then known.
FLOW_ECO_HOLD_MARGIN ?= 3
FLOW_SRAM_CLOCK_GATE ?= ICGx4_ASAP7_75t_R

# STAGE FILES
SYNTH_NETLIST = $(FLOW_BUILD)/synth.v
FLOORPLAN_DB = $(FLOW_BUILD)/floorplan.odb
SCAN_DB = $(FLOW_BUILD)/scan.odb
PLACE_DB = $(FLOW_BUILD)/place.odb
PLACE_PICTURE = $(FLOW_BUILD)/place.png
CTS_DB = $(FLOW_BUILD)/cts.odb
GLOBAL_ROUTE_DB = $(FLOW_BUILD)/global_route.odb
ROUTE_DB = $(FLOW_BUILD)/route.odb
FILL_DB = $(FLOW_BUILD)/fill.odb
FINAL_GDS = $(FLOW_BUILD)/final.gds
FINAL_PICTURE = $(FLOW_BUILD)/final.png
UNIT_PICTURE = $(FLOW_BUILD)/units.png
CONGESTION_PICTURE = $(FLOW_BUILD)/congestion.png
ECO_DB = $(FLOW_BUILD)/eco.odb

FLOW_ENV = FLOW_BUILD=$(FLOW_BUILD) FLOW_SCRIPTS=$(FLOW_SCRIPTS) FLOW_THREADS=$(TOOL_THREADS) \
  FLOW_TOP=$(DESIGN_TOP) FLOW_SDC=$(FLOW_LAYOUT_SDC) FLOW_NETLIST=$(SYNTH_NETLIST) \
  FLOW_TECH_LEF="$(TECH_LEF)" FLOW_CELL_LEFS="$(CELL_LEFS)" FLOW_MACRO_LEFS="$(MACRO_LEFS)" \
  FLOW_SLOW_LIBS="$(SLOW_LIBS)" FLOW_FAST_LIBS="$(FAST_LIBS)" FLOW_MACRO_LIBS="$(MACRO_LIBS)" \
  FLOW_DONT_USE="$(DONT_USE_CELLS)" FLOW_TOOL_HOOKS=$(PNR_HOOKS) \
  FLOW_CORE_SIZE="$(FLOW_CORE_SIZE)" FLOW_PLACE_DENSITY=$(FLOW_PLACE_DENSITY) \
  FLOW_CTS_MAX_SKEW=$(FLOW_CTS_MAX_SKEW) FLOW_CTS_MAX_SLEW=$(FLOW_CTS_MAX_SLEW) \
  FLOW_HOLD_MARGIN=$(FLOW_HOLD_MARGIN) FLOW_ECO_HOLD_MARGIN=$(FLOW_ECO_HOLD_MARGIN) FLOW_SRAM_CLOCK_GATE=$(FLOW_SRAM_CLOCK_GATE) \
  FLOW_RCX_RULES=$(RCX_RULES)

# INPUT STAMPS
# A stamp holds the hashes of a stage's inputs and is rewritten only when
# they change, so stages follow content rather than file dates.
define write_stamp
	@mkdir -p $(@D)
	@( echo '$(strip $(1))' && sha256sum $(2) ) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "Inputs changed: $@"; fi
endef

FLOW_COMMON = $(FLOW_SCRIPTS)/setup.tcl $(TOOLS_DIR)/tools.mk $(PNR_HOOKS) $(FLOW_LAYOUT_SDC) $(FLOW_SDC_FILES)
FLOW_SETTINGS = $(PNR_VERSION) $(PLATFORM_DIR) $(FLOW_VTS) $(DONT_USE_CELLS) $(TOOL_THREADS)

$(FLOW_BUILD)/synth.stamp: FORCE
	$(call write_stamp,$(SYNTH_VERSION) $(DESIGN_TOP) $(DONT_USE_CELLS) $(FLOW_VTS),\
	  $(RTL_FILES) $(SYNTH_TOOL_SCRIPT) $(TOOLS_DIR)/tools.mk $(FLOW_SDC_FILES) $(SLOW_LIBS) $(MACRO_LIBS))

$(FLOW_BUILD)/floorplan.stamp: FORCE
	$(call write_stamp,$(FLOW_SETTINGS) $(FLOW_CORE_SIZE),\
	  $(FLOW_COMMON) $(addprefix $(FLOW_SCRIPTS)/,floorplan.tcl macros.tcl pins.tcl pdn.tcl))

$(FLOW_BUILD)/scan.stamp: FORCE
	$(call write_stamp,$(FLOW_SETTINGS),$(FLOW_COMMON) $(FLOW_SCRIPTS)/scan_swap.tcl)

$(FLOW_BUILD)/place.stamp: FORCE
	$(call write_stamp,$(FLOW_SETTINGS) $(FLOW_PLACE_DENSITY),$(FLOW_COMMON) $(addprefix $(FLOW_SCRIPTS)/,place.tcl scan_stitch.tcl) constraints/scan_chains.tcl)

$(FLOW_BUILD)/cts.stamp: FORCE
	$(call write_stamp,$(FLOW_SETTINGS) $(FLOW_CTS_MAX_SKEW) $(FLOW_CTS_MAX_SLEW) $(FLOW_HOLD_MARGIN) $(FLOW_SRAM_CLOCK_GATE),\
	  $(FLOW_COMMON) $(addprefix $(FLOW_SCRIPTS)/,cts.tcl clock_reports.tcl))

$(FLOW_BUILD)/global_route.stamp: FORCE
	$(call write_stamp,$(FLOW_SETTINGS) $(FLOW_HOLD_MARGIN),$(FLOW_COMMON) $(FLOW_SCRIPTS)/global_route.tcl)

$(FLOW_BUILD)/route.stamp: FORCE
	$(call write_stamp,$(FLOW_SETTINGS),$(FLOW_COMMON) $(addprefix $(FLOW_SCRIPTS)/,route.tcl clock_reports.tcl) $(RCX_RULES))

$(FLOW_BUILD)/eco.stamp: FORCE
	$(call write_stamp,$(FLOW_SETTINGS) $(FLOW_ECO_HOLD_MARGIN),\
	  $(FLOW_COMMON) $(addprefix $(FLOW_SCRIPTS)/,eco.tcl clock_reports.tcl) $(RCX_RULES))

$(FLOW_BUILD)/fill.stamp: FORCE
	$(call write_stamp,$(FLOW_SETTINGS),$(FLOW_COMMON) $(FLOW_SCRIPTS)/fill.tcl)

$(FLOW_BUILD)/gds.stamp: FORCE
	$(call write_stamp,$(GDS_MERGE_VERSION) $(GDS_ALLOW_EMPTY),\
	  $(FLOW_SCRIPTS)/gds_merge.py $(GDS_TECH) $(CELL_GDS))

$(FLOW_BUILD)/picture.stamp: FORCE
	$(call write_stamp,$(PICTURE_VERSION),$(FLOW_SCRIPTS)/picture.tcl)

$(FLOW_BUILD)/unit_picture.stamp: FORCE
	$(call write_stamp,$(GDS_MERGE_VERSION),$(addprefix $(FLOW_SCRIPTS)/,unit_picture.py picture_view.py))

$(FLOW_BUILD)/congestion_picture.stamp: FORCE
	$(call write_stamp,$(PICTURE_VERSION) $(GDS_MERGE_VERSION),\
	  $(addprefix $(FLOW_SCRIPTS)/,congestion_picture.tcl congestion_picture.py picture_view.py))

# STAGES
run_logged = /usr/bin/time -a -o $(2) -f "Stage run time %e s, peak memory %M kB" \
  $(1) > $(2) 2>&1 || { tail -n 40 $(2); echo "Failed, see $(2)"; exit 1; }

.PHONY: synth floorplan scan place picture cts global_route route eco fill gds final_picture \
  unit_picture congestion_picture FORCE
FORCE:

synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DB)
scan: $(SCAN_DB)
place: $(PLACE_DB)
picture: $(PLACE_PICTURE)
cts: $(CTS_DB)
global_route: $(GLOBAL_ROUTE_DB)
route: $(ROUTE_DB)
eco: $(ECO_DB)
fill: $(FILL_DB)
gds: $(FINAL_GDS)
final_picture: $(FINAL_PICTURE)
unit_picture: $(UNIT_PICTURE)
congestion_picture: $(CONGESTION_PICTURE)

$(SYNTH_NETLIST): $(FLOW_BUILD)/synth.stamp
	@test -n "$(RTL_FILES)" || { echo "No RTL files in $(DESIGN_JSON)"; exit 1; }
	@echo "Synthesis: $(FLOW_BUILD)/synth.log"
	@SYNTH_TOP=$(DESIGN_TOP) SYNTH_SOURCES="$(RTL_FILES)" SYNTH_INCLUDE_DIRS="$(RTL_INCLUDE_DIRS)" \
	SYNTH_SDC=$(FLOW_SDC) SYNTH_SDC_DIR=$(SDC_HELPER_DIR) SYNTH_NETLIST=$@ SYNTH_REPORT_DIR=$(FLOW_BUILD)/synth_reports \
	SYNTH_THREADS=$(TOOL_THREADS) SYNTH_CELL_LIBS="$(SLOW_LIBS)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" \
	SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_CELL_LEFS="$(CELL_LEFS)" SYNTH_MACRO_LEFS="$(MACRO_LEFS)" \
	SYNTH_DONT_USE="$(DONT_USE_CELLS)" \
	$(call run_logged,$(SYNTH_RUN),$(FLOW_BUILD)/synth.log)

$(FLOORPLAN_DB): $(SYNTH_NETLIST) $(FLOW_BUILD)/floorplan.stamp
	@echo "Floorplan: $(FLOW_BUILD)/floorplan.log"
	@$(FLOW_ENV) $(call run_logged,$(PNR_RUN) $(FLOW_SCRIPTS)/floorplan.tcl,$(FLOW_BUILD)/floorplan.log)

$(SCAN_DB): $(FLOORPLAN_DB) $(FLOW_BUILD)/scan.stamp
	@echo "Scan swap: $(FLOW_BUILD)/scan.log"
	@$(FLOW_ENV) $(call run_logged,$(PNR_RUN) $(FLOW_SCRIPTS)/scan_swap.tcl,$(FLOW_BUILD)/scan.log)

$(PLACE_DB): $(SCAN_DB) $(FLOW_BUILD)/place.stamp
	@echo "Placement: $(FLOW_BUILD)/place.log"
	@$(FLOW_ENV) $(call run_logged,$(PNR_RUN) $(FLOW_SCRIPTS)/place.tcl,$(FLOW_BUILD)/place.log)

$(PLACE_PICTURE): $(PLACE_DB) $(FLOW_BUILD)/picture.stamp
	@echo "Picture: $(FLOW_BUILD)/picture.log"
	@FLOW_DEF=$(PLACE_DB:.odb=.def) FLOW_PICTURE=$@ FLOW_PICTURE_RESOLUTION=0.25 FLOW_TECH_LEF=$(TECH_LEF) \
	FLOW_CELL_LEFS="$(CELL_LEFS)" FLOW_MACRO_LEFS="$(MACRO_LEFS)" \
	$(call run_logged,$(PICTURE_RUN) $(FLOW_SCRIPTS)/picture.tcl,$(FLOW_BUILD)/picture.log)

$(CTS_DB): $(PLACE_DB) $(FLOW_BUILD)/cts.stamp
	@echo "Clock tree: $(FLOW_BUILD)/cts.log"
	@$(FLOW_ENV) $(call run_logged,$(PNR_RUN) $(FLOW_SCRIPTS)/cts.tcl,$(FLOW_BUILD)/cts.log)

$(GLOBAL_ROUTE_DB): $(CTS_DB) $(FLOW_BUILD)/global_route.stamp
	@echo "Global route: $(FLOW_BUILD)/global_route.log"
	@$(FLOW_ENV) $(call run_logged,$(PNR_RUN) $(FLOW_SCRIPTS)/global_route.tcl,$(FLOW_BUILD)/global_route.log)

$(ROUTE_DB): $(GLOBAL_ROUTE_DB) $(FLOW_BUILD)/route.stamp
	@echo "Detailed route: $(FLOW_BUILD)/route.log"
	@$(FLOW_ENV) $(call run_logged,$(PNR_RUN) $(FLOW_SCRIPTS)/route.tcl,$(FLOW_BUILD)/route.log)

$(ECO_DB): $(ROUTE_DB) $(FLOW_BUILD)/eco.stamp
	@echo "ECO: $(FLOW_BUILD)/eco.log"
	@$(FLOW_ENV) $(call run_logged,$(PNR_RUN) $(FLOW_SCRIPTS)/eco.tcl,$(FLOW_BUILD)/eco.log)

# The fill stage also writes the final DEF and netlist.
$(FILL_DB): $(ECO_DB) $(FLOW_BUILD)/fill.stamp
	@echo "Fill: $(FLOW_BUILD)/fill.log"
	@$(FLOW_ENV) $(call run_logged,$(PNR_RUN) $(FLOW_SCRIPTS)/fill.tcl,$(FLOW_BUILD)/fill.log)

# GDS
# The SRAM view has no layout, so its cell may stay empty. The final picture
# is drawn at 0.5 um a pixel to keep it small.
GDS_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS = $(foreach vt,$(patsubst %VT,%,$(FLOW_VTS)),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY ?= fakeregfile.*

$(FINAL_GDS): $(FILL_DB) $(FLOW_BUILD)/gds.stamp
	@echo "GDS: $(FLOW_BUILD)/gds.log"
	@GDS_DEF=$(FLOW_BUILD)/final.def GDS_OUTPUT=$@ GDS_TECH=$(GDS_TECH) GDS_CELLS="$(CELL_GDS)" \
	GDS_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' \
	$(call run_logged,$(GDS_MERGE_RUN) $(FLOW_SCRIPTS)/gds_merge.py,$(FLOW_BUILD)/gds.log)

$(FINAL_PICTURE): $(FILL_DB) $(FLOW_BUILD)/picture.stamp
	@echo "Picture: $(FLOW_BUILD)/final_picture.log"
	@FLOW_DEF=$(FLOW_BUILD)/final.def FLOW_PICTURE=$@ FLOW_PICTURE_RESOLUTION=0.5 FLOW_TECH_LEF=$(TECH_LEF) \
	FLOW_CELL_LEFS="$(CELL_LEFS)" FLOW_MACRO_LEFS="$(MACRO_LEFS)" \
	$(call run_logged,$(PICTURE_RUN) $(FLOW_SCRIPTS)/picture.tcl,$(FLOW_BUILD)/final_picture.log)

# FLOORPLAN PICTURES
# KLayout's Python module draws the units of the placed design, and the
# congestion map of an OpenROAD global route on the global-route DEF. The
# scale is 0.27 um a pixel, one cell row, because rows that straddle pixels
# blend into a noisier and larger picture.
$(UNIT_PICTURE): $(PLACE_DB) $(FLOW_BUILD)/unit_picture.stamp
	@echo "Picture: $(FLOW_BUILD)/unit_picture.log"
	@FLOW_DEF=$(PLACE_DB:.odb=.def) FLOW_PICTURE=$@ FLOW_PICTURE_RESOLUTION=0.27 FLOW_TECH_LEF=$(TECH_LEF) \
	FLOW_CELL_LEFS="$(CELL_LEFS)" FLOW_MACRO_LEFS="$(MACRO_LEFS)" \
	$(call run_logged,$(GDS_MERGE_RUN) $(FLOW_SCRIPTS)/unit_picture.py,$(FLOW_BUILD)/unit_picture.log)

$(CONGESTION_PICTURE): $(GLOBAL_ROUTE_DB) $(FLOW_BUILD)/congestion_picture.stamp
	@echo "Picture: $(FLOW_BUILD)/congestion_route.log, $(FLOW_BUILD)/congestion_picture.log"
	@FLOW_DEF=$(GLOBAL_ROUTE_DB:.odb=.def) FLOW_HEATMAP=$(@:.png=.csv) FLOW_TECH_LEF=$(TECH_LEF) \
	FLOW_CELL_LEFS="$(CELL_LEFS)" FLOW_MACRO_LEFS="$(MACRO_LEFS)" \
	$(call run_logged,$(PICTURE_RUN) $(FLOW_SCRIPTS)/congestion_picture.tcl,$(FLOW_BUILD)/congestion_route.log)
	@FLOW_DEF=$(GLOBAL_ROUTE_DB:.odb=.def) FLOW_HEATMAP=$(@:.png=.csv) FLOW_PICTURE=$@ FLOW_PICTURE_RESOLUTION=0.27 \
	FLOW_TECH_LEF=$(TECH_LEF) FLOW_CELL_LEFS="$(CELL_LEFS)" FLOW_MACRO_LEFS="$(MACRO_LEFS)" \
	$(call run_logged,$(GDS_MERGE_RUN) $(FLOW_SCRIPTS)/congestion_picture.py,$(FLOW_BUILD)/congestion_picture.log)
