SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/tools.mk
include flow/flow.mk
# The hand-off views are those of the current release, the second metal-only
# change.
HANDOFF_FLOW_BUILD ?= build/egress/layout
include flow/handoff.mk
include flow/model_check.mk
include eco/eco.mk
include eco/spares.mk
include eco/metal.mk
include eco/egress.mk
-include model/murphi/model.mk
-include tools/equiv.mk
-include tools/xcheck.mk
-include tools/scan_shift.mk
-include tools/bench_sim.mk

SIGNOFF ?= signoff
SIGNOFF_CONFIG = signoff/kirkwall_egress.toml
SIGNOFF_JOBS ?= 6
PYTHON ?= python3
PLATFORM_LEFS = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

.PHONY: help ci selftests function early floorplan-check floorplan-check-selftest spare-field spare-field-selftest \
  flow-gate flow-gate-selftest \
  slvt-share slvt-share-selftest clock-report lane-summary port-insertion port-insertion-selftest \
  path-classes scan-enable metal-spare-field egress-spare-field signoff signoff-1.3 signoff-1.2 signoff-1.1 signoff-1.0

help:
	@echo "make ci          what CI runs: function checks, the flow, the early check, the floorplan check, equivalence"
	@echo "make function    sign-off lock, design, bench, coverage and mutants on the RTL"
	@echo "make place       synthesis, floorplan, scan swap and placement (build/flow)"
	@echo "make early       sign-off early check on the placed DEF"
	@echo "make model       the protocol models (outside CI)"
	@echo "make scan-shift  shift a random stream through every chain of the final netlist"
	@echo "make handoff     GDS, LEF, Liberty, netlists, SPEF and standalone SDC of the routed layout (build/handoff)"
	@echo "make model-check the Liberty models against flat timing at SS and FF (build/model_check)"
	@echo "make eco-layout  the release 1.1 ECO on the routed 1.0 layout (build/eco/layout); eco-gds adds its GDS"
	@echo "make eco-source  the patched copy of the sources (build/eco/source) and its description"
	@echo "make spare-layout the release 1.2 spare field on the 1.1 layout (build/spares/layout); spare-gds adds its GDS"
	@echo "make spare-field the spare field's own check: groups, area, distance, keep-outs, ties and chains"
	@echo "make metal-layout the release 1.3 metal-only change on the spare layout (build/metal/layout); metal-gds adds its GDS"
	@echo "make metal-spare-field the spare field check on the 1.3 layout, with the spares that the change takes"
	@echo "make egress-layout the release 1.4 metal-only change on the 1.3 layout (build/egress/layout); egress-gds adds its GDS"
	@echo "make egress-spare-field the spare field check on the 1.4 layout, with the spares that 1.3 and 1.4 take"
	@echo "make signoff     the 1.0 layout, the 1.1 ECO, the spare field and the 1.3 and 1.4 changes, then the whole sign-off run of release 1.4"
	@echo "make signoff-1.3 the whole sign-off run of the 1.3 layout with its own configuration"
	@echo "make signoff-1.2 the whole sign-off run of the 1.2 spare layout with its own configuration"
	@echo "make signoff-1.1 the whole sign-off run of the 1.1 layout with its own configuration"
	@echo "make signoff-1.0 the whole sign-off run of the 1.0 layout with its own configuration"

# FUNCTION
function: egress-source
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/function

# EARLY
# The placement is that of the 1.0 flow, which the ECO starts from.
early: $(PLACE_DB)
	$(SIGNOFF) run $(SIGNOFF_CONFIG_1_0) -j $(SIGNOFF_JOBS) --early $(FLOW_BUILD)/place.def --out build/signoff/early

# FLOORPLAN AND SCAN TARGETS
# Utilization is the area of the logic cells and macros over the core, on the
# routed layout, so that taps, fill and decap count as free area.
floorplan-check: $(FINAL_GDS)
	$(PYTHON) checks/floorplan_check.py --def $(FLOW_BUILD)/final.def --lef $(PLATFORM_LEFS) --chains \
	  --settings $(FLOW_SCRIPTS)/setup.tcl $(FLOW_SCRIPTS)/place.tcl $(if $(wildcard signoff/pending),--pending signoff/pending)

# The check must fail on a floorplan that breaks the targets.
floorplan-check-selftest:
	@if $(PYTHON) checks/floorplan_check.py --def tests/cases/floorplan_bad.def --lef $(PLATFORM_LEFS) > build/floorplan_selftest.log 2>&1; then \
	  echo "floorplan check passed a bad floorplan"; cat build/floorplan_selftest.log; exit 1; \
	else echo "floorplan check fails on tests/cases/floorplan_bad.def, as it must"; fi

# SPARE FIELD
# The spare groups on their routed layout, against the plan and the scan
# order of the layout that they were added to.
spare-field: $(SPARE_FINAL_DEF)
	$(PYTHON) checks/spare_field.py --def $(SPARE_LAYOUT)/final.def --lef $(PLATFORM_LEFS) --plan $(SPARE_PLAN) \
	  --chains-before $(ECO_LAYOUT)/scan_chains.txt --chains-after $(SPARE_LAYOUT)/scan_chains.txt

# The 1.3 layout, whose change takes the spares that eco/metal_spares.txt
# lists. Those must be in use, and every other spare still free.
metal-spare-field: $(METAL_FINAL_DEF)
	$(PYTHON) checks/spare_field.py --def $(METAL_FINAL_DEF) --lef $(PLATFORM_LEFS) --plan $(SPARE_PLAN) \
	  --chains-before $(ECO_LAYOUT)/scan_chains.txt --chains-after $(METAL_LAYOUT)/scan_chains.txt --taken eco/metal_spares.txt

# The 1.4 layout, whose changes take the spares that eco/egress_spares.txt
# lists.
egress-spare-field: $(EGRESS_FINAL_DEF)
	$(PYTHON) checks/spare_field.py --def $(EGRESS_FINAL_DEF) --lef $(PLATFORM_LEFS) --plan $(SPARE_PLAN) \
	  --chains-before $(ECO_LAYOUT)/scan_chains.txt --chains-after $(EGRESS_LAYOUT)/scan_chains.txt --taken eco/egress_spares.txt

# The check must fail on a group with a missing cell, a spare in an SRAM
# halo and a cell far from every group, and not because it cannot read them,
# and on spares listed as taken that are still free.
spare-field-selftest: | build
	@if $(PYTHON) checks/spare_field.py --def tests/cases/spare_field_bad.def --lef $(PLATFORM_LEFS) \
	  --taken tests/cases/spare_taken_bad.txt > build/spare_field_selftest.log 2>&1; then \
	  echo "spare field check passed a bad field"; cat build/spare_field_selftest.log; exit 1; \
	elif grep -q "missing group cells: 1" build/spare_field_selftest.log && \
	  grep -q "spares in an SRAM halo: 1" build/spare_field_selftest.log && \
	  grep -q "from the nearest group, above" build/spare_field_selftest.log && \
	  grep -q "taken spares not in use: 2" build/spare_field_selftest.log; then \
	  echo "spare field check fails on tests/cases/spare_field_bad.def, as it must"; \
	else echo "spare field check failed for another reason"; cat build/spare_field_selftest.log; exit 1; fi

# FLOW GATE
# Misses may stand only in signoff/pending, and every unconstrained endpoint
# must be explained.
FLOW_GATE = $(PYTHON) checks/flow_gate.py --explained constraints/unconstrained_endpoints.txt \
  $(if $(wildcard signoff/pending),--pending signoff/pending)

flow-gate: $(PLACE_DB)
	$(FLOW_GATE) --metrics $(FLOW_BUILD)/place.metrics --unconstrained $(FLOW_BUILD)/place.unconstrained

flow-gate-routed: $(FINAL_GDS)
	$(FLOW_GATE) --routed --metrics $(FLOW_BUILD)/fill.metrics --unconstrained $(FLOW_BUILD)/fill.unconstrained

# The gate must fail on unlisted negative slack and on an unexplained
# unconstrained endpoint.
FLOW_GATE_BAD = flow_gate_bad flow_gate_unexplained
flow-gate-selftest:
	@for case in $(FLOW_GATE_BAD); do \
	  if $(PYTHON) checks/flow_gate.py --explained constraints/unconstrained_endpoints.txt \
	      --metrics tests/cases/$$case.metrics --unconstrained tests/cases/$$case.unconstrained \
	      > build/flow_gate_selftest.log 2>&1; then \
	    echo "flow gate passed tests/cases/$$case"; cat build/flow_gate_selftest.log; exit 1; \
	  else echo "flow gate fails on tests/cases/$$case, as it must"; grep FAIL build/flow_gate_selftest.log; fi; \
	done

# SLVT SHARE
slvt-share: $(FINAL_GDS)
	$(PYTHON) checks/slvt_share.py $(FLOW_BUILD)/final.def

slvt-share-selftest:
	@if $(PYTHON) checks/slvt_share.py tests/cases/slvt_bad.def > build/slvt_selftest.log 2>&1; then \
	  echo "SLVT check passed a bad netlist"; cat build/slvt_selftest.log; exit 1; \
	else echo "SLVT check fails on tests/cases/slvt_bad.def, as it must"; fi

# CLOCK TREES AND LANE WINDOWS
# Each runs at the slow and the fast corner on the routed layout. With
# CHECK_SPEF set they read the sign-off run's extracted wires, else they
# estimate the wires from placement.
CHECK_SPEF ?=
CHECK_ENV = CHECK_DEF=$(FLOW_BUILD)/final.def CHECK_LEFS="$(PLATFORM_LEFS)" CHECK_SDC=$(FLOW_SDC) \
  CHECK_PLATFORM_DIR=$(PLATFORM_DIR) CHECK_SPEF=$(CHECK_SPEF)
CHECK_RUN = $(OPENROAD) -no_init -no_splash -threads 4 -exit

clock-report: $(FINAL_GDS)
	$(CHECK_ENV) CHECK_CORNER=slow CHECK_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" $(CHECK_RUN) checks/clock_report.tcl
	$(CHECK_ENV) CHECK_CORNER=fast CHECK_LIBS="$(FAST_LIBS) $(MACRO_LIBS)" $(CHECK_RUN) checks/clock_report.tcl

lane-summary: $(FINAL_GDS)
	$(CHECK_ENV) CHECK_CORNER=slow CHECK_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" $(CHECK_RUN) checks/lane_summary.tcl
	$(CHECK_ENV) CHECK_CORNER=fast CHECK_LIBS="$(FAST_LIBS) $(MACRO_LIBS)" $(CHECK_RUN) checks/lane_summary.tcl

# PORT REGISTER INSERTION
# Clock arrival at the registers behind each port group and each lane, for
# the chip's tree balancing. It needs the sign-off extraction, and the fast
# corner reads FF.spef from the folder of CHECK_SPEF.
port-insertion: $(FINAL_GDS)
	$(CHECK_ENV) CHECK_CORNER=slow CHECK_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" $(CHECK_RUN) checks/port_insertion.tcl
	$(CHECK_ENV) CHECK_SPEF=$(if $(CHECK_SPEF),$(dir $(CHECK_SPEF))FF.spef) CHECK_CORNER=fast \
	  CHECK_LIBS="$(FAST_LIBS) $(MACRO_LIBS)" $(CHECK_RUN) checks/port_insertion.tcl

# The check must fail on a group that matches no port, and on one whose ports
# reach no register of its clock.
PORT_INSERTION_BAD_GROUPS = fabric core_clk fabric_* rx_a core_clk rx_a_*
port-insertion-selftest: $(FINAL_GDS) | build
	@if $(CHECK_ENV) CHECK_CORNER=slow CHECK_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" CHECK_PORT_GROUPS="$(PORT_INSERTION_BAD_GROUPS)" \
	  $(CHECK_RUN) checks/port_insertion.tcl > build/port_insertion_selftest.log 2>&1; then \
	  echo "port insertion check passed groups without registers"; tail -n 20 build/port_insertion_selftest.log; exit 1; \
	elif grep -q "group fabric, pattern fabric_\* matches no port" build/port_insertion_selftest.log && \
	  grep -q "group rx_a finds no register on core_clk" build/port_insertion_selftest.log; then \
	  echo "port insertion check fails on $(PORT_INSERTION_BAD_GROUPS), as it must"; \
	else echo "port insertion check failed for another reason"; tail -n 20 build/port_insertion_selftest.log; exit 1; fi

# SCAN ENABLE
# The latest scan enable in the shift mode at the slow corner.
SCAN_ENABLE_SDC ?= constraints/kirkwall_shift.sdc
scan-enable: $(FINAL_GDS)
	$(CHECK_ENV) CHECK_SDC=$(SCAN_ENABLE_SDC) CHECK_CORNER=slow \
	  CHECK_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" $(CHECK_RUN) checks/scan_enable.tcl

# WORST PATHS BY CLASS
# Setup at the slow corner and hold at the fast one. The fast corner reads
# FF.spef from the folder of CHECK_SPEF, so each corner has its own extraction.
path-classes: $(FINAL_GDS)
	$(CHECK_ENV) CHECK_CORNER=slow CHECK_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" $(CHECK_RUN) checks/path_classes.tcl
	$(CHECK_ENV) CHECK_SPEF=$(if $(CHECK_SPEF),$(dir $(CHECK_SPEF))FF.spef) CHECK_CORNER=fast \
	  CHECK_LIBS="$(FAST_LIBS) $(MACRO_LIBS)" $(CHECK_RUN) checks/path_classes.tcl

# CI
selftests: | build
	$(MAKE) floorplan-check-selftest
	$(MAKE) spare-field-selftest
	$(MAKE) flow-gate-selftest
	$(MAKE) slvt-share-selftest
	$(MAKE) xcheck-selftest

# The function checks, the early check and the 1.0 flow share no files, so
# they run side by side, each with its own pinned thread count.
ci: | build
	$(MAKE) egress-source
	$(MAKE) selftests
	$(MAKE) -j 3 --output-sync=target function early gds
	$(MAKE) bench-sim DESIGN_JSON=$(EGRESS_DESIGN_JSON)
	$(BENCH_START_STATE)
	$(MAKE) floorplan-check
	$(MAKE) flow-gate-routed
	$(MAKE) -j 2 --output-sync=target eco-gds egress-synth
	$(ECO_LAYOUT_CHECK) floorplan-check
	$(ECO_LAYOUT_CHECK) flow-gate-routed
	$(MAKE) spare-gds
	$(MAKE) metal-gds
	$(MAKE) egress-gds
	$(EGRESS_SYNTH_CHECK) xcheck
	$(MAKE) egress-spare-field
	$(EGRESS_LAYOUT_CHECK) floorplan-check
	$(EGRESS_LAYOUT_CHECK) scan-shift
	$(EGRESS_LAYOUT_CHECK) scan-shift-selftest
	$(EGRESS_LAYOUT_CHECK) flow-gate-routed
	$(EGRESS_LAYOUT_CHECK) slvt-share
	$(EGRESS_LAYOUT_CHECK) equiv EQUIV_STAGE=fill

build:
	mkdir -p build

# SIGN-OFF
# Release 1.4 is the second metal-only change, on the 1.3 layout, so make
# signoff builds the 1.0 layout, the 1.1 ECO on it, the spare field on that,
# the 1.3 change on the field and the 1.4 change on that, and judges the 1.4
# layout with its own configuration. The project's checks of a routed layout
# read the 1.4 folder, and the -o options keep make from rebuilding that
# folder as a flow folder. The clock and lane reports read the wires that
# the sign-off run extracted. Every step runs, and the target fails if any
# of them failed.
SIGNOFF_OUT = build/signoff/kirkwall
SIGNOFF_FLAGS ?=
ECO_LAYOUT_CHECK = $(MAKE) FLOW_BUILD=$(ECO_LAYOUT) DESIGN_JSON=$(ECO_DESIGN_JSON) SYNTH_NETLIST=$(ECO_SYNTH_NETLIST) \
  -o $(ECO_LAYOUT)/final.gds -o $(ECO_LAYOUT)/fill.odb -o $(ECO_SYNTH_NETLIST)
SPARE_LAYOUT_CHECK = $(MAKE) FLOW_BUILD=$(SPARE_LAYOUT) DESIGN_JSON=$(ECO_DESIGN_JSON) SYNTH_NETLIST=$(ECO_SYNTH_NETLIST) \
  -o $(SPARE_LAYOUT)/final.gds -o $(SPARE_LAYOUT)/fill.odb -o $(ECO_SYNTH_NETLIST) -o $(SPARE_FINAL_DEF) \
  -o $(SPARE_LAYOUT)/final.v
METAL_LAYOUT_CHECK = $(MAKE) FLOW_BUILD=$(METAL_LAYOUT) DESIGN_JSON=$(METAL_DESIGN_JSON) SYNTH_NETLIST=$(METAL_SYNTH_NETLIST) \
  -o $(METAL_LAYOUT)/final.gds -o $(METAL_LAYOUT)/fill.odb -o $(METAL_SYNTH_NETLIST) -o $(METAL_FINAL_DEF) \
  -o $(METAL_LAYOUT)/final.v
# The spares are not in the synthesized netlist, so the four-state check
# also runs on the routed netlist, where scan_out is left out, and must
# still fail there without the core reset.
SPARE_XCHECK = $(SPARE_LAYOUT_CHECK) xcheck-netlist xcheck-selftest SYNTH_NETLIST=$(SPARE_LAYOUT)/final.v \
  XCHECK_DIR=build/checks/xcheck_spares XCHECK_NETLIST_PLUSARGS=+routed
METAL_XCHECK = $(METAL_LAYOUT_CHECK) xcheck-netlist xcheck-selftest SYNTH_NETLIST=$(METAL_LAYOUT)/final.v \
  XCHECK_DIR=build/checks/xcheck_metal XCHECK_NETLIST_PLUSARGS=+routed
EGRESS_LAYOUT_CHECK = $(MAKE) FLOW_BUILD=$(EGRESS_LAYOUT) DESIGN_JSON=$(EGRESS_DESIGN_JSON) SYNTH_NETLIST=$(EGRESS_SYNTH_NETLIST) \
  -o $(EGRESS_LAYOUT)/final.gds -o $(EGRESS_LAYOUT)/fill.odb -o $(EGRESS_SYNTH_NETLIST) -o $(EGRESS_FINAL_DEF) \
  -o $(EGRESS_LAYOUT)/final.v
EGRESS_XCHECK = $(EGRESS_LAYOUT_CHECK) xcheck-netlist xcheck-selftest SYNTH_NETLIST=$(EGRESS_LAYOUT)/final.v \
  XCHECK_DIR=build/checks/xcheck_egress XCHECK_NETLIST_PLUSARGS=+routed
# The bench's runs on the patched RTL, with the power-up state that the
# design review's ECO-4 row describes set inside the RTL before the first
# edge. The sign-off bench keeps to the ports, so only this build sets it.
BENCH_START_STATE = $(MAKE) bench-sim DESIGN_JSON=$(EGRESS_DESIGN_JSON) BENCH_SIM_DEFINES=RTL_START_STATE \
  BENCH_SIM_DIR=build/checks/bench_start_state
ECO_SYNTH_CHECK = $(MAKE) FLOW_BUILD=$(ECO_SYNTH_BUILD) DESIGN_JSON=$(ECO_DESIGN_JSON) -o $(ECO_SYNTH_NETLIST)
METAL_SYNTH_CHECK = $(MAKE) FLOW_BUILD=$(METAL_SYNTH_BUILD) DESIGN_JSON=$(METAL_DESIGN_JSON) -o $(METAL_SYNTH_NETLIST)
EGRESS_SYNTH_CHECK = $(MAKE) FLOW_BUILD=$(EGRESS_SYNTH_BUILD) DESIGN_JSON=$(EGRESS_DESIGN_JSON) -o $(EGRESS_SYNTH_NETLIST)

signoff:
	$(MAKE) gds
	$(MAKE) eco-gds eco-synth
	$(MAKE) spare-gds
	$(MAKE) metal-gds
	$(MAKE) egress-gds egress-synth
	$(MAKE) handoff HANDOFF_FLOW_BUILD=$(EGRESS_LAYOUT)
	status=0; \
	$(BENCH_START_STATE) || status=1; \
	$(EGRESS_SYNTH_CHECK) xcheck || status=1; \
	$(EGRESS_XCHECK) || status=1; \
	$(MAKE) egress-spare-field || status=1; \
	$(EGRESS_LAYOUT_CHECK) slvt-share scan-shift bench-sim-netlist flow-gate-routed floorplan-check || status=1; \
	$(EGRESS_LAYOUT_CHECK) equiv EQUIV_STAGE=fill || status=1; \
	$(MAKE) handoff-sdc-check-selftest HANDOFF_FLOW_BUILD=$(EGRESS_LAYOUT) || status=1; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) || status=1; \
	$(EGRESS_LAYOUT_CHECK) clock-report lane-summary port-insertion port-insertion-selftest path-classes scan-enable \
	  CHECK_SPEF=$(SIGNOFF_OUT)/parasitics/SS.spef || status=1; \
	$(MAKE) model-check model-check-selftest HANDOFF_FLOW_BUILD=$(EGRESS_LAYOUT) \
	  MODEL_CHECK_SPEF=$(SIGNOFF_OUT)/parasitics/%.spef || status=1; \
	exit $$status

# RELEASE 1.3
# The first metal-only change keeps its own configuration. Its views go to
# the same hand-off folder and are compared with those of views/1.3, so run
# it apart from make signoff. Its bench runs from the power-up state on the
# 1.3 sources.
SIGNOFF_CONFIG_1_3 = signoff/kirkwall_metal.toml
SIGNOFF_OUT_1_3 = build/signoff/kirkwall_1_3
BENCH_START_STATE_1_3 = $(MAKE) bench-sim DESIGN_JSON=$(METAL_DESIGN_JSON) BENCH_SIM_DEFINES=RTL_START_STATE \
  BENCH_SIM_DIR=build/checks/bench_start_state_1_3

signoff-1.3:
	$(MAKE) gds
	$(MAKE) eco-gds eco-synth
	$(MAKE) spare-gds
	$(MAKE) metal-gds metal-synth
	$(MAKE) handoff HANDOFF_FLOW_BUILD=$(METAL_LAYOUT)
	status=0; \
	$(BENCH_START_STATE_1_3) || status=1; \
	$(METAL_SYNTH_CHECK) xcheck || status=1; \
	$(METAL_XCHECK) || status=1; \
	$(MAKE) metal-spare-field || status=1; \
	$(METAL_LAYOUT_CHECK) slvt-share scan-shift bench-sim-netlist flow-gate-routed floorplan-check || status=1; \
	$(METAL_LAYOUT_CHECK) equiv EQUIV_STAGE=fill || status=1; \
	$(MAKE) handoff-sdc-check-selftest HANDOFF_FLOW_BUILD=$(METAL_LAYOUT) || status=1; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG_1_3) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT_1_3) || status=1; \
	$(METAL_LAYOUT_CHECK) clock-report lane-summary port-insertion port-insertion-selftest path-classes scan-enable \
	  CHECK_SPEF=$(SIGNOFF_OUT_1_3)/parasitics/SS.spef || status=1; \
	$(MAKE) model-check model-check-selftest HANDOFF_FLOW_BUILD=$(METAL_LAYOUT) \
	  MODEL_CHECK_SPEF=$(SIGNOFF_OUT_1_3)/parasitics/%.spef || status=1; \
	exit $$status

# RELEASE 1.2
# The spare layout keeps its own configuration. Its views go to the same
# hand-off folder and are compared with those of views/1.2, so run it apart
# from make signoff.
SIGNOFF_CONFIG_1_2 = signoff/kirkwall_spares.toml
SIGNOFF_OUT_1_2 = build/signoff/kirkwall_1_2

signoff-1.2:
	$(MAKE) gds
	$(MAKE) eco-gds eco-synth
	$(MAKE) spare-gds
	$(MAKE) handoff HANDOFF_FLOW_BUILD=$(SPARE_LAYOUT)
	status=0; \
	$(ECO_SYNTH_CHECK) xcheck || status=1; \
	$(SPARE_XCHECK) || status=1; \
	$(SPARE_LAYOUT_CHECK) spare-field slvt-share scan-shift bench-sim-netlist flow-gate-routed floorplan-check || status=1; \
	$(SPARE_LAYOUT_CHECK) equiv EQUIV_STAGE=fill || status=1; \
	$(MAKE) handoff-sdc-check-selftest HANDOFF_FLOW_BUILD=$(SPARE_LAYOUT) || status=1; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG_1_2) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT_1_2) || status=1; \
	$(SPARE_LAYOUT_CHECK) clock-report lane-summary port-insertion port-insertion-selftest path-classes scan-enable \
	  CHECK_SPEF=$(SIGNOFF_OUT_1_2)/parasitics/SS.spef || status=1; \
	$(MAKE) model-check model-check-selftest HANDOFF_FLOW_BUILD=$(SPARE_LAYOUT) \
	  MODEL_CHECK_SPEF=$(SIGNOFF_OUT_1_2)/parasitics/%.spef || status=1; \
	exit $$status

# RELEASE 1.1
# The 1.1 ECO layout keeps its own configuration. Its views go to the same
# hand-off folder and are compared with those of views/1.1, so run it apart
# from make signoff.
SIGNOFF_CONFIG_1_1 = signoff/kirkwall_eco.toml
SIGNOFF_OUT_1_1 = build/signoff/kirkwall_1_1

signoff-1.1:
	$(MAKE) gds
	$(MAKE) eco-gds eco-synth
	$(MAKE) handoff HANDOFF_FLOW_BUILD=$(ECO_LAYOUT)
	status=0; \
	$(ECO_SYNTH_CHECK) xcheck || status=1; \
	$(ECO_LAYOUT_CHECK) slvt-share scan-shift bench-sim-netlist flow-gate-routed floorplan-check || status=1; \
	$(ECO_LAYOUT_CHECK) equiv EQUIV_STAGE=fill || status=1; \
	$(MAKE) handoff-sdc-check-selftest HANDOFF_FLOW_BUILD=$(ECO_LAYOUT) || status=1; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG_1_1) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT_1_1) || status=1; \
	$(ECO_LAYOUT_CHECK) clock-report lane-summary port-insertion port-insertion-selftest path-classes scan-enable \
	  CHECK_SPEF=$(SIGNOFF_OUT_1_1)/parasitics/SS.spef || status=1; \
	$(MAKE) model-check model-check-selftest HANDOFF_FLOW_BUILD=$(ECO_LAYOUT) \
	  MODEL_CHECK_SPEF=$(SIGNOFF_OUT_1_1)/parasitics/%.spef || status=1; \
	exit $$status

# RELEASE 1.0
# The released 1.0 layout keeps its own configuration and target. Its views
# go to the same hand-off folder and are compared with those of views/1.0,
# so run it apart from make signoff.
SIGNOFF_CONFIG_1_0 = signoff/kirkwall.toml
SIGNOFF_OUT_1_0 = build/signoff/kirkwall_1_0

signoff-1.0:
	$(MAKE) gds
	$(MAKE) handoff HANDOFF_FLOW_BUILD=$(FLOW_BUILD)
	status=0; \
	$(MAKE) xcheck slvt-share scan-shift bench-sim-netlist flow-gate-routed floorplan-check || status=1; \
	$(MAKE) equiv EQUIV_STAGE=fill || status=1; \
	$(MAKE) handoff-sdc-check-selftest HANDOFF_FLOW_BUILD=$(FLOW_BUILD) || status=1; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG_1_0) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT_1_0) || status=1; \
	$(MAKE) clock-report lane-summary port-insertion port-insertion-selftest path-classes scan-enable \
	  CHECK_SPEF=$(SIGNOFF_OUT_1_0)/parasitics/SS.spef || status=1; \
	$(MAKE) model-check model-check-selftest HANDOFF_FLOW_BUILD=$(FLOW_BUILD) \
	  MODEL_CHECK_SPEF=$(SIGNOFF_OUT_1_0)/parasitics/%.spef || status=1; \
	exit $$status
