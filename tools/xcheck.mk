# FOUR-STATE CHECK
# A run passes only on the bench's PASS line together with exit 0, so a bench
# that stops early fails.
XCHECK_DIR ?= build/checks/xcheck
XCHECK_THREADS ?= 4
XCHECK_SEED ?= 1
XCHECK_BENCH ?= tests/xcheck_tb.sv
XCHECK_MACRO_MODELS ?= model/fakeregfile_64x64.v
XCHECK_SELFTEST_RESET ?= rst_core_n

XCHECK_CELL_SOURCE = $(PLATFORM_DIR)/verilog/stdcell
XCHECK_CELL_GROUPS = AO INVBUF OA SEQ SIMPLE
XCHECK_CELLS = $(XCHECK_DIR)/cells
# The primitives are defined in the RVT INVBUF models, which must come first.
XCHECK_CELL_FILES = $(XCHECK_CELLS)/INVBUF_R.v $(filter-out $(XCHECK_CELLS)/INVBUF_R.v,\
  $(foreach vt,R L SL,$(foreach group,$(XCHECK_CELL_GROUPS),$(XCHECK_CELLS)/$(group)_$(vt).v)))

XCHECK_SIM = $(SIM_RUN) --top xcheck_tb --seed $(XCHECK_SEED) --timescale 1ns/1ps \
  --threads $(XCHECK_THREADS) -nospecify $(XCHECK_CELL_FILES) $(XCHECK_MACRO_MODELS)

# run_xcheck: name, design files, plusargs
define run_xcheck
	@mkdir -p $(XCHECK_DIR)
	@echo "Four-state check ($(1)): $(XCHECK_DIR)/$(1).log"
	@$(XCHECK_SIM) $(2) $(XCHECK_BENCH) $(3) > $(XCHECK_DIR)/$(1).log 2>&1; status=$$?; \
	  grep -h "^XCHECK" $(XCHECK_DIR)/$(1).log | grep -v "is unknown at" | head -n 30; \
	  grep -q "^XCHECK PASS" $(XCHECK_DIR)/$(1).log && [ $$status -eq 0 ] || \
	  { grep -q "^XCHECK" $(XCHECK_DIR)/$(1).log || tail -n 20 $(XCHECK_DIR)/$(1).log; \
	    echo "XCHECK FAIL ($(1)): exit $$status"; exit 1; }
endef

.PHONY: xcheck xcheck-rtl xcheck-netlist xcheck-selftest xcheck-cells

# CELL MODELS
# The kit ships RVT models only. The LVT and SLVT cells behave alike, so
# run-time copies take their names, without the shared primitives.
xcheck-cells: $(XCHECK_CELL_FILES)

$(XCHECK_CELLS)/%_R.v:
	@mkdir -p $(@D)
	@cp $(wildcard $(XCHECK_CELL_SOURCE)/asap7sc7p5t_$*_RVT_*.v) $@

$(XCHECK_CELLS)/%_L.v:
	@mkdir -p $(@D)
	@perl -0777 -pe 's/^primitive\b.*?^endprimitive\s*$$//gms; s/_ASAP7_75t_R\b/_ASAP7_75t_L/g' \
	  $(wildcard $(XCHECK_CELL_SOURCE)/asap7sc7p5t_$*_RVT_*.v) > $@

$(XCHECK_CELLS)/%_SL.v:
	@mkdir -p $(@D)
	@perl -0777 -pe 's/^primitive\b.*?^endprimitive\s*$$//gms; s/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' \
	  $(wildcard $(XCHECK_CELL_SOURCE)/asap7sc7p5t_$*_RVT_*.v) > $@

# RUNS
xcheck: xcheck-rtl xcheck-netlist

xcheck-rtl: $(XCHECK_CELL_FILES)
	@test -n "$(RTL_FILES)" || { echo "XCHECK FAIL (rtl): no RTL files in $(DESIGN_JSON)"; exit 1; }
	$(call run_xcheck,rtl,$(RTL_FILES),)

XCHECK_NETLIST_PLUSARGS ?=
xcheck-netlist: $(XCHECK_CELL_FILES) $(SYNTH_NETLIST)
	$(call run_xcheck,netlist,$(SYNTH_NETLIST),$(XCHECK_NETLIST_PLUSARGS))

# The check must fail on the netlist when one reset is never asserted.
xcheck-selftest: $(XCHECK_CELL_FILES) $(SYNTH_NETLIST)
	@mkdir -p $(XCHECK_DIR)
	@if $(XCHECK_SIM) $(SYNTH_NETLIST) $(XCHECK_BENCH) +skip_reset=$(XCHECK_SELFTEST_RESET) $(XCHECK_NETLIST_PLUSARGS) \
	    > $(XCHECK_DIR)/selftest.log 2>&1; then \
	  echo "four-state check passed a run without $(XCHECK_SELFTEST_RESET)"; tail -n 20 $(XCHECK_DIR)/selftest.log; exit 1; \
	elif grep -q "^XCHECK FAIL: a control output is unknown" $(XCHECK_DIR)/selftest.log; then \
	  echo "four-state check fails without $(XCHECK_SELFTEST_RESET), as it must"; \
	else echo "four-state selftest did not reach its check"; tail -n 20 $(XCHECK_DIR)/selftest.log; exit 1; fi
