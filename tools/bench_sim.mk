# BENCH RUNS IN THE SIMULATOR
# The runs and their plusargs are those of design.json, with the first
# clock's period added last as the sign-off bench does. The bench ends a
# failing run with $finish as well, so a run passes only on exit 0 with a
# single BENCH PASS line and no BENCH FAIL or MISMATCH line.
# The kit cells that the RTL instantiates take the four-state check's models.
ifndef XCHECK_CELL_FILES
include $(TOOLS_DIR)/xcheck.mk
endif

BENCH_SIM_DIR ?= build/checks/bench_sim
BENCH_SIM_THREADS ?= 4
BENCH_SIM_SEED ?= 1
BENCH_SIM_TIMEOUT_S ?= 600
BENCH_SIM_NETLIST ?= $(FLOW_BUILD)/final.v
BENCH_SIM_NETLIST_TESTS ?= latency workload
PYTHON ?= python3

# The netlist is taken as the flow left it. Set BENCH_SIM_NETLIST_INPUTS
# empty to run on the file as it stands without bringing the flow up to date.
BENCH_SIM_NETLIST_INPUTS ?= $(FILL_DB)

bench_json = $(shell $(PYTHON) -c 'import json, sys; bench = json.load(open(sys.argv[1]))["bench"]; print(" ".join(bench[sys.argv[2]]))' $(DESIGN_JSON) $(1) 2>/dev/null)
BENCH_TOP = $(shell $(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' $(DESIGN_JSON) 2>/dev/null)
BENCH_FILES = $(call bench_json,files)
BENCH_PERIOD_NS = $(shell $(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(DESIGN_JSON) 2>/dev/null)

# Macros for the bench, such as RTL_START_STATE, which sets a start state
# inside the RTL and so only builds with the RTL.
BENCH_SIM_DEFINES ?=

BENCH_SIM = $(SIM_RUN) --top $(BENCH_TOP) --seed $(BENCH_SIM_SEED) --timescale 1ns/1ps \
  --threads $(BENCH_SIM_THREADS) --build-threads $(BENCH_SIM_THREADS) -nospecify $(addprefix -D,$(BENCH_SIM_DEFINES)) \
  $(XCHECK_CELL_FILES)

# bench_sim_runs: work folder, design files, file of plusargs (one run a line)
# Every run goes ahead after a failure, and the summary names each failed one.
bench_sim_runs = test -s $(3) || { echo "BENCH SIM FAIL: no runs in $(3)"; exit 1; }; \
  for file in $(2) $(BENCH_FILES) $(XCHECK_CELL_FILES); do \
    test -s $$file || { echo "BENCH SIM FAIL: input $$file is missing or empty"; exit 1; }; done; \
  failed=""; total_start=$$(date +%s); \
  while read -r plusargs; do \
    name=$$(echo $$plusargs | sed 's/+//g; s/ /,/g'); log=$(1)/$$name.log; start=$$(date +%s); \
    timeout $(BENCH_SIM_TIMEOUT_S) $(BENCH_SIM) $(2) $(BENCH_FILES) $$plusargs +period_ns=$(BENCH_PERIOD_NS) \
      < /dev/null > $$log 2>&1; status=$$?; seconds=$$(( $$(date +%s) - start )); \
    if [ $$status -eq 0 ] && [ $$(grep -c '^BENCH PASS$$' $$log) -eq 1 ] && ! grep -q '^BENCH FAIL\|^MISMATCH' $$log; \
    then verdict=PASS; else verdict=FAIL; failed="$$failed $$name"; fi; \
    echo "BENCH SIM $$verdict $$name ($$seconds s, exit $$status) $$(grep -h '^FIGURE' $$log | cut -d' ' -f2- | paste -sd' ')"; \
    [ $$verdict = PASS ] || grep -h '^MISMATCH' $$log | head -n 5; \
    [ $$verdict = PASS ] || grep -q '^MISMATCH' $$log || tail -n 10 $$log; \
  done < $(3); \
  echo "BENCH SIM took $$(( $$(date +%s) - total_start )) s"; \
  if [ -n "$$failed" ]; then echo "BENCH SIM FAIL:$$failed"; exit 1; fi

.PHONY: bench-sim bench-sim-netlist

bench-sim: $(XCHECK_CELL_FILES)
	@test -n "$(RTL_FILES)" || { echo "BENCH SIM FAIL: no RTL files in $(DESIGN_JSON)"; exit 1; }
	@rm -rf $(BENCH_SIM_DIR)/rtl && mkdir -p $(BENCH_SIM_DIR)/rtl
	@$(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
	  $(DESIGN_JSON) > $(BENCH_SIM_DIR)/rtl/runs.txt
	@echo "Bench runs on the RTL: $(BENCH_SIM_DIR)/rtl"
	@$(call bench_sim_runs,$(BENCH_SIM_DIR)/rtl,$(RTL_FILES),$(BENCH_SIM_DIR)/rtl/runs.txt)

bench-sim-netlist: $(XCHECK_CELL_FILES) $(BENCH_SIM_NETLIST_INPUTS)
	@rm -rf $(BENCH_SIM_DIR)/netlist && mkdir -p $(BENCH_SIM_DIR)/netlist
	@$(PYTHON) -c 'import json, sys; runs = {p.split()[0][len("+test="):]: p for p in json.load(open(sys.argv[1]))["bench"]["plusargs"]}; \
	  missing = [t for t in sys.argv[2:] if t not in runs]; \
	  sys.exit("BENCH SIM FAIL: no run %s in the bench" % " ".join(missing)) if missing else print("\n".join(runs[t] for t in sys.argv[2:]))' \
	  $(DESIGN_JSON) $(BENCH_SIM_NETLIST_TESTS) > $(BENCH_SIM_DIR)/netlist/runs.txt
	@echo "Bench runs on $(BENCH_SIM_NETLIST): $(BENCH_SIM_DIR)/netlist"
	@$(call bench_sim_runs,$(BENCH_SIM_DIR)/netlist,$(BENCH_SIM_NETLIST),$(BENCH_SIM_DIR)/netlist/runs.txt)
