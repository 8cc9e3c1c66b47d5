# SCAN SHIFT
# The final netlist shifts a random stream through all 24 chains at once.
# checks/scan_shift.py traces the chains, writes the bench and judges the log.
# The cell models are those of the four-state check.
ifndef XCHECK_CELL_FILES
include $(TOOLS_DIR)/xcheck.mk
endif

SCAN_SHIFT_DIR ?= build/checks/scan_shift
SCAN_SHIFT_THREADS ?= 4
SCAN_SHIFT_SEED ?= 1
SCAN_SHIFT_TIMEOUT_S ?= 900
SCAN_SHIFT_NETLIST ?= $(FLOW_BUILD)/final.v
SCAN_SHIFT_ORDER ?= $(FLOW_BUILD)/scan_chains.txt
SCAN_SHIFT_CHAIN_TABLE ?= constraints/scan_chains.tcl
SCAN_SHIFT_FAULTS ?= tests/cases/scan_faults.txt
SCAN_SHIFT_SCRIPT = checks/scan_shift.py
PYTHON ?= python3
SCAN_SHIFT_LEFS = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

# The netlist is taken as the flow left it. Set SCAN_SHIFT_INPUTS empty to
# check the files as they stand without bringing the flow up to date.
SCAN_SHIFT_INPUTS ?= $(FILL_DB)

# Lines of the simulator's own that a clean run may print. A clean run
# prints none, so every line that is not the bench's fails the check.
SCAN_SHIFT_TOOL_LINES = '^\s*$$'

SCAN_SHIFT_SIM = $(SIM_RUN) --top scan_shift_tb --seed $(SCAN_SHIFT_SEED) --timescale 1ns/1ps \
  --threads $(SCAN_SHIFT_THREADS) --build-threads $(SCAN_SHIFT_THREADS) -nospecify \
  $(XCHECK_CELL_FILES) $(XCHECK_MACRO_MODELS)

# scan_shift_run: work folder, netlist, chain order, time limit in seconds
# One shell command, so that the selftest can run it and expect a failure.
scan_shift_run = rm -rf $(1) && mkdir -p $(1) && \
  for file in $(2) $(3) $(SCAN_SHIFT_CHAIN_TABLE) $(XCHECK_CELL_FILES) $(XCHECK_MACRO_MODELS); do \
    test -s $$file || { echo "SCAN FAIL input $$file is missing or empty"; exit 1; }; done && \
  cp $(2) $(1)/netlist.v && cp $(3) $(1)/scan_chains.txt && \
  printf '%s\n' $(SCAN_SHIFT_TOOL_LINES) > $(1)/tool_lines.txt && \
  { $(PYTHON) $(SCAN_SHIFT_SCRIPT) prepare --netlist $(1)/netlist.v --order $(1)/scan_chains.txt \
      --chain-table $(SCAN_SHIFT_CHAIN_TABLE) --lef $(SCAN_SHIFT_LEFS) \
      --bench $(1)/scan_shift_tb.sv --expect $(1)/expect.json > $(1)/prepare.log; \
    status=$$?; head -n 40 $(1)/prepare.log; test $$status -eq 0; } && \
  echo "Scan shift simulation: $(1)/sim.log" && \
  { start=$$(date +%s); \
    timeout $(4) $(SCAN_SHIFT_SIM) $(1)/netlist.v $(1)/scan_shift_tb.sv > $(1)/sim.log 2>&1; \
    status=$$?; echo "Scan shift simulation took $$(( $$(date +%s) - start )) s, exit $$status"; \
    $(PYTHON) $(SCAN_SHIFT_SCRIPT) verdict --expect $(1)/expect.json --log $(1)/sim.log --status $$status \
      --tool-lines $(1)/tool_lines.txt > $(1)/verdict.log; \
    status=$$?; cat $(1)/verdict.log; test $$status -eq 0; }

.PHONY: scan-shift scan-shift-selftest

scan-shift: $(XCHECK_CELL_FILES) $(SCAN_SHIFT_INPUTS)
	@$(call scan_shift_run,$(SCAN_SHIFT_DIR)/final,$(SCAN_SHIFT_NETLIST),$(SCAN_SHIFT_ORDER),$(SCAN_SHIFT_TIMEOUT_S))

# The check must fail on the faults of the case file, each seen in the
# simulation as well as in the trace, on a missing netlist and on a run
# stopped at its time limit.
scan-shift-selftest: $(XCHECK_CELL_FILES) $(SCAN_SHIFT_INPUTS)
	@mkdir -p $(SCAN_SHIFT_DIR)
	@$(PYTHON) $(SCAN_SHIFT_SCRIPT) corrupt --netlist $(SCAN_SHIFT_NETLIST) --order $(SCAN_SHIFT_ORDER) \
	  --case $(SCAN_SHIFT_FAULTS) --output $(SCAN_SHIFT_DIR)/faulty.v
	@if ( $(call scan_shift_run,$(SCAN_SHIFT_DIR)/faulty,$(SCAN_SHIFT_DIR)/faulty.v,$(SCAN_SHIFT_ORDER),$(SCAN_SHIFT_TIMEOUT_S)) ) \
	    > $(SCAN_SHIFT_DIR)/selftest.log 2>&1; then \
	  echo "scan shift check passed a faulty netlist"; tail -n 20 $(SCAN_SHIFT_DIR)/selftest.log; exit 1; fi
	@$(PYTHON) $(SCAN_SHIFT_SCRIPT) expect-faults --case $(SCAN_SHIFT_FAULTS) --order $(SCAN_SHIFT_ORDER) \
	  --log $(SCAN_SHIFT_DIR)/selftest.log || { tail -n 20 $(SCAN_SHIFT_DIR)/selftest.log; exit 1; }
	@if ( $(call scan_shift_run,$(SCAN_SHIFT_DIR)/missing,$(SCAN_SHIFT_DIR)/none.v,$(SCAN_SHIFT_ORDER),$(SCAN_SHIFT_TIMEOUT_S)) ) \
	    > $(SCAN_SHIFT_DIR)/selftest_missing.log 2>&1 \
	  || ! grep -q "^SCAN FAIL input .*none.v is missing" $(SCAN_SHIFT_DIR)/selftest_missing.log; then \
	  echo "scan shift check did not fail on a missing netlist"; tail -n 20 $(SCAN_SHIFT_DIR)/selftest_missing.log; exit 1; fi
	@if ( $(call scan_shift_run,$(SCAN_SHIFT_DIR)/stopped,$(SCAN_SHIFT_NETLIST),$(SCAN_SHIFT_ORDER),0.2) ) \
	    > $(SCAN_SHIFT_DIR)/selftest_stopped.log 2>&1 \
	  || ! grep -q "^SCAN FAIL the simulation was stopped at its time limit" $(SCAN_SHIFT_DIR)/selftest_stopped.log; then \
	  echo "scan shift check did not fail on a stopped simulation"; tail -n 20 $(SCAN_SHIFT_DIR)/selftest_stopped.log; exit 1; fi
	@echo "scan shift check fails on the faulty netlist, a missing one and a stopped run, as it must"
