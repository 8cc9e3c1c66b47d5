# EQUIVALENCE
# eqcheck proves the last netlist of the flow equal to the RTL. The netlist is
# written from the stage database named by EQUIV_STAGE (synth takes the
# synthesized netlist as it is).
EQUIV_STAGE ?= place
EQUIV_DIR ?= build/checks/equiv
EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 1200
EQUIV_CLOCKS ?= core_clk cfg_clk rx_clk_a rx_clk_b
EQUIV_SCAN_OUTPUTS ?= scan_out
EQUIV_BOXES ?= fakeregfile_64x64

ifeq ($(EQUIV_STAGE),synth)
EQUIV_SOURCE ?= $(SYNTH_NETLIST)
else
EQUIV_SOURCE ?= $(FLOW_BUILD)/$(EQUIV_STAGE).odb
endif

EQUIV_LIBS = $(SLOW_LIBS) $(MACRO_LIBS)
EQUIV_PHYSICAL_CELLS = TAPCELL_* FILLER* DECAP*  # left out of the candidate

equiv_empty :=
equiv_separator := , $(equiv_empty)
equiv_list = [$(subst $(equiv_empty) ,$(equiv_separator),$(strip $(1)))]
equiv_quoted_list = $(call equiv_list,$(foreach item,$(1),'$(item)'))

.PHONY: equiv

equiv: $(EQUIV_SOURCE)
	@test -n "$(RTL_FILES)" || { echo "EQUIV FAIL: no RTL files in $(DESIGN_JSON)"; exit 1; }
	@for file in $(RTL_FILES); do test -f $$file || { echo "EQUIV FAIL: $$file is missing"; exit 1; }; done
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	@echo "Equivalence: $(EQUIV_SOURCE) against the RTL in $(EQUIV_DIR)"

# REFERENCE
	@$(GATESYN) ref --top $(DESIGN_TOP) $(addprefix --lib ,$(EQUIV_LIBS)) \
	  $(addprefix --remove-port ,$(EQUIV_SCAN_OUTPUTS)) --threads $(EQUIV_THREADS) \
	  --findings $(EQUIV_DIR)/in/reference.findings -o $(EQUIV_DIR)/in/reference.v $(RTL_FILES) \
	  > $(EQUIV_DIR)/reference.log 2>&1 || { tail -n 20 $(EQUIV_DIR)/reference.log; echo "EQUIV FAIL: no reference"; exit 1; }
	@for box in $(EQUIV_BOXES); do grep -q "^ *$$box " $(EQUIV_DIR)/in/reference.v || \
	  { echo "EQUIV FAIL: $$box is not a box of the reference"; exit 1; }; done

# SYNTHESIS STAGES
# The flow's synthesis keeps no stages, so the same script runs again here
# with -stages added. Synthesis is deterministic, so an identical netlist
# shows that the stages are those of the flow's run. The stages only guide
# the search and are not believed, so a difference costs time, not soundness.
	@SYNTH_TOP=$(DESIGN_TOP) SYNTH_SOURCES="$(RTL_FILES)" SYNTH_INCLUDE_DIRS="$(RTL_INCLUDE_DIRS)" \
	SYNTH_SDC=$(FLOW_SDC) SYNTH_SDC_DIR=$(SDC_HELPER_DIR) SYNTH_NETLIST=$(EQUIV_DIR)/synth.v \
	SYNTH_REPORT_DIR=$(EQUIV_DIR)/synth_reports SYNTH_THREADS=$(EQUIV_THREADS) \
	SYNTH_CELL_LIBS="$(SLOW_LIBS)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" \
	SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_CELL_LEFS="$(CELL_LEFS)" SYNTH_MACRO_LEFS="$(MACRO_LEFS)" \
	SYNTH_DONT_USE="$(DONT_USE_CELLS)" \
	$(GATESYN) -e "rename synthesize flow_synthesize; \
	  proc synthesize {args} {flow_synthesize -stages $(EQUIV_DIR)/in/stages {*}\$$args}; \
	  source $(SYNTH_TOOL_SCRIPT)" > $(EQUIV_DIR)/synth.log 2>&1 || \
	  { tail -n 20 $(EQUIV_DIR)/synth.log; echo "EQUIV FAIL: synthesis for the stages failed"; exit 1; }
	@if cmp -s $(EQUIV_DIR)/synth.v $(SYNTH_NETLIST); then \
	  echo "Stages: synthesis gives the flow's netlist byte for byte"; \
	else echo "Stages: synthesis differs from $(SYNTH_NETLIST), so the stages guide less"; fi

# CANDIDATE
# The scan outputs are taken off a copy of the netlist, as they are off the
# reference, because the chains drive them only in shift mode.
ifeq ($(EQUIV_STAGE),synth)
	@cp $(EQUIV_SOURCE) $(EQUIV_DIR)/candidate_full.v
else
	@echo 'read_db $(EQUIV_SOURCE)' > $(EQUIV_DIR)/write_netlist.tcl
	@echo 'set physical {}' >> $(EQUIV_DIR)/write_netlist.tcl
	@echo 'foreach master [[ord::get_db] getLibs] { foreach cell [$$master getMasters] { foreach pattern {$(EQUIV_PHYSICAL_CELLS)} { if {[string match $$pattern [$$cell getName]]} { lappend physical [$$cell getName] } } } }' >> $(EQUIV_DIR)/write_netlist.tcl
	@echo 'write_verilog -remove_cells $$physical $(EQUIV_DIR)/candidate_full.v' >> $(EQUIV_DIR)/write_netlist.tcl
	@$(LAYPNR) -no_init -no_splash -threads $(EQUIV_THREADS) -exit $(EQUIV_DIR)/write_netlist.tcl \
	  > $(EQUIV_DIR)/write_netlist.log 2>&1 || { tail -n 20 $(EQUIV_DIR)/write_netlist.log; echo "EQUIV FAIL: no netlist from $(EQUIV_SOURCE)"; exit 1; }
endif
	@perl -0777 -pe '$(foreach port,$(EQUIV_SCAN_OUTPUTS),s{^(module\s+$(DESIGN_TOP)\s*\()(.*?)(\)\s*;)}{my ($$head, $$ports, $$tail) = ($$1, $$2, $$3); $$ports =~ s/\s*,\s*$(port)\b|\b$(port)\s*,\s*//; "$$head$$ports$$tail"}ems; s{^(\s*)output(\s+\[\d+:\d+\])?\s+$(port)\s*;}{$$1wire$$2 $(port);}m;)' \
	  $(EQUIV_DIR)/candidate_full.v > $(EQUIV_DIR)/in/candidate.v
	@for port in $(EQUIV_SCAN_OUTPUTS); do grep -Eq "^\s*wire(\s+\[[0-9]+:[0-9]+\])?\s+$$port\s*;" $(EQUIV_DIR)/in/candidate.v || \
	  { echo "EQUIV FAIL: could not take $$port off the candidate"; exit 1; }; done

# JOB
# With several clocks the control rule is off, so glitches and clock domain
# crossings go unchecked here. The crossings check of sign-off covers them.
	@{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/candidate.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN_TOP)'"; \
	  echo "verilog_design2_top: '$(DESIGN_TOP)'"; \
	  echo "liberty_files: $(call equiv_quoted_list,$(abspath $(EQUIV_LIBS)))"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: $(call equiv_list,$(EQUIV_CLOCKS))"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $(EQUIV_DIR)/job.yaml

# PROOF
# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so it runs in the real folder with the inputs one folder below.
# Only exit 0 passes, and 2 (no answer) fails like a difference.
	@cd "$$(realpath $(EQUIV_DIR))" && \
	  /usr/bin/time -f "Equivalence run time %e s, peak memory %M kB" \
	  $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  grep -h "Verdict" eqcheck.out | sed 's/^.*Verdict/Verdict/'; tail -n 1 eqcheck.out; \
	  if [ $$status -eq 0 ]; then echo "EQUIV PASS: $(EQUIV_SOURCE)"; \
	  else echo "EQUIV FAIL: eqcheck exit $$status, see $(EQUIV_DIR)/eqcheck.out"; exit 1; fi
