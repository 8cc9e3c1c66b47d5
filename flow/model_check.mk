# TIMING MODELS AGAINST FLAT TIMING
# The Liberty model of each corner and the routed netlist with its wires are
# timed under one set of comparison constraints, and every port slack of the
# two must agree within 5 ps or be explained in the integration notes.
# MODEL_CHECK_SPEF names the wires of the flat side, % standing for the
# corner: the views' own extraction by default, or the sign-off run's, as
# MODEL_CHECK_SPEF=$(SIGNOFF_OUT)/parasitics/%.spef.
MODEL_CHECK_DIR ?= build/model_check
MODEL_CHECK_CORNERS ?= SS FF
MODEL_CHECK_SPEF ?= $(HANDOFF_DIR)/$(DESIGN_TOP)_%.spef
MODEL_CHECK_NOTES = doc/integration.rst
MODEL_CHECK_WRAPPER = $(DESIGN_TOP)_model

MODEL_CHECK_SDC = $(MODEL_CHECK_DIR)/compare.sdc
MODEL_CHECK_FLAT_DERATES = $(MODEL_CHECK_DIR)/flat_derates.sdc
MODEL_CHECK_MODEL_DERATES = $(MODEL_CHECK_DIR)/model_derates.sdc
MODEL_CHECK_NETLIST = $(HANDOFF_DIR)/$(DESIGN_TOP).v
MODEL_CHECK_WRAPPER_NETLIST = $(MODEL_CHECK_DIR)/wrapper.v

MODEL_CHECK_TARGETS = $(addprefix model-check-,$(HANDOFF_CORNERS))

.PHONY: model-check model-check-selftest $(MODEL_CHECK_TARGETS)
.PRECIOUS: $(MODEL_CHECK_DIR)/flat_%.stamp $(MODEL_CHECK_DIR)/flat_%.txt $(MODEL_CHECK_DIR)/model_%.txt

model-check:
	@status=0; for corner in $(MODEL_CHECK_CORNERS); do \
	  $(MAKE) --no-print-directory model-check-$$corner || status=1; \
	done; exit $$status

# COMPARISON CONSTRAINTS AND WRAPPER
$(MODEL_CHECK_SDC) $(MODEL_CHECK_FLAT_DERATES) $(MODEL_CHECK_MODEL_DERATES) &: \
    $(HANDOFF_DIR)/$(DESIGN_TOP)_func.sdc checks/model_compare.py
	@mkdir -p $(MODEL_CHECK_DIR)
	$(PYTHON) checks/model_compare.py constraints --sdc $< --output $(MODEL_CHECK_SDC) \
	  --derates $(MODEL_CHECK_FLAT_DERATES) --model-derates $(MODEL_CHECK_MODEL_DERATES)

$(MODEL_CHECK_WRAPPER_NETLIST): $(MODEL_CHECK_NETLIST) checks/model_compare.py
	@mkdir -p $(@D)
	$(PYTHON) checks/model_compare.py wrapper --netlist $< --top $(DESIGN_TOP) --wrapper $(MODEL_CHECK_WRAPPER) --output $@

# FLAT SIDE
# The stamp follows the wires that are named, so that other wires retime it.
$(MODEL_CHECK_DIR)/flat_%.stamp: FORCE
	$(call write_stamp,$(subst %,$*,$(MODEL_CHECK_SPEF)),$(subst %,$*,$(MODEL_CHECK_SPEF)))

$(MODEL_CHECK_DIR)/flat_%.txt: $(MODEL_CHECK_DIR)/flat_%.stamp $(MODEL_CHECK_NETLIST) $(MODEL_CHECK_SDC) \
    $(MODEL_CHECK_FLAT_DERATES) checks/model_compare.tcl
	@echo "Flat timing at $*: $(MODEL_CHECK_DIR)/flat_$*.log"
	@MODEL_SIDE=flat MODEL_SLACKS=$@.new MODEL_LIBS="$(call corner_libs,$*) $(MACRO_LIBS)" \
	MODEL_LEFS="$(PLATFORM_LEFS)" MODEL_NETLIST=$(MODEL_CHECK_NETLIST) MODEL_TOP=$(DESIGN_TOP) \
	MODEL_SDC=$(MODEL_CHECK_SDC) MODEL_DERATES=$(MODEL_CHECK_FLAT_DERATES) MODEL_SPEF=$(subst %,$*,$(MODEL_CHECK_SPEF)) \
	$(call run_logged,$(CHECK_RUN) checks/model_compare.tcl,$(MODEL_CHECK_DIR)/flat_$*.log)
	@grep -E '^(Slacks|Path searches)' $(MODEL_CHECK_DIR)/flat_$*.log
	@mv -f $@.new $@

# MODEL SIDE
model_side = MODEL_SIDE=model MODEL_SLACKS=$(2) MODEL_LIBS=$(1) MODEL_LEFS="$(TECH_LEF) $(HANDOFF_DIR)/$(DESIGN_TOP).lef" \
  MODEL_NETLIST=$(MODEL_CHECK_WRAPPER_NETLIST) MODEL_TOP=$(MODEL_CHECK_WRAPPER) MODEL_SDC=$(MODEL_CHECK_SDC) \
  MODEL_DERATES=$(MODEL_CHECK_MODEL_DERATES) $(call run_logged,$(CHECK_RUN) checks/model_compare.tcl,$(3))

$(MODEL_CHECK_DIR)/model_%.txt: $(HANDOFF_DIR)/$(DESIGN_TOP)_%.lib $(HANDOFF_DIR)/$(DESIGN_TOP).lef \
    $(MODEL_CHECK_WRAPPER_NETLIST) $(MODEL_CHECK_SDC) $(MODEL_CHECK_MODEL_DERATES) checks/model_compare.tcl
	@echo "Model timing at $*: $(MODEL_CHECK_DIR)/model_$*.log"
	@$(call model_side,$<,$@.new,$(MODEL_CHECK_DIR)/model_$*.log)
	@grep -E '^(Slacks|Path searches)' $(MODEL_CHECK_DIR)/model_$*.log
	@mv -f $@.new $@

# COMPARISON
$(MODEL_CHECK_TARGETS): model-check-%: $(MODEL_CHECK_DIR)/flat_%.txt $(MODEL_CHECK_DIR)/model_%.txt $(MODEL_CHECK_NOTES) checks/model_compare.py
	$(PYTHON) checks/model_compare.py compare --flat $< --model $(MODEL_CHECK_DIR)/model_$*.txt \
	  --notes $(MODEL_CHECK_NOTES) --netlist $(MODEL_CHECK_NETLIST) --top $(DESIGN_TOP) --corner $* \
	  | tee $(MODEL_CHECK_DIR)/compare_$*.txt; exit $${PIPESTATUS[0]}

# SELF-TEST
# A model with one setup arc 20 ps longer, and one with a hold arc left out,
# must each fail the slow-corner comparison at the damaged port. Notes
# without the section, with a row that matches nothing or with a row that
# does not parse must fail it too.
MODEL_CHECK_SELFTEST = $(MODEL_CHECK_DIR)/selftest

model-check-selftest: $(MODEL_CHECK_DIR)/flat_SS.txt $(MODEL_CHECK_DIR)/model_SS.txt $(HANDOFF_DIR)/$(DESIGN_TOP)_SS.lib \
    $(MODEL_CHECK_WRAPPER_NETLIST) $(MODEL_CHECK_SDC) $(MODEL_CHECK_MODEL_DERATES)
	@mkdir -p $(MODEL_CHECK_SELFTEST)
	@status=0; for damage in "shift-setup fab_wdata_valid" "drop-hold rx_a_valid"; do \
	  set -- $$damage; \
	  $(PYTHON) tests/cases/model_damage.py --$$1 $$2 $(HANDOFF_DIR)/$(DESIGN_TOP)_SS.lib $(MODEL_CHECK_SELFTEST)/$$1.lib || exit 1; \
	  $(call model_side,$(MODEL_CHECK_SELFTEST)/$$1.lib,$(MODEL_CHECK_SELFTEST)/$$1.txt,$(MODEL_CHECK_SELFTEST)/$$1.log); \
	  if $(PYTHON) checks/model_compare.py compare --flat $(MODEL_CHECK_DIR)/flat_SS.txt --model $(MODEL_CHECK_SELFTEST)/$$1.txt \
	      --notes $(MODEL_CHECK_NOTES) --netlist $(MODEL_CHECK_NETLIST) --top $(DESIGN_TOP) --corner SS \
	      > $(MODEL_CHECK_SELFTEST)/$$1_compare.txt 2>&1; then \
	    echo "model check passed a model with $$damage"; status=1; \
	  elif ! grep -E "^(Unexplained|Untimed): $$2 " $(MODEL_CHECK_SELFTEST)/$$1_compare.txt; then \
	    echo "model check failed a model with $$damage, but not at $$2"; tail -n 5 $(MODEL_CHECK_SELFTEST)/$$1_compare.txt; status=1; \
	  else echo "model check fails on a model with $$damage, as it must"; fi; \
	done; \
	for damage in no-section:"no section" unmatched-row:"matches nothing" unparsed-row:"unparsed row"; do \
	  $(PYTHON) tests/cases/model_notes_damage.py $${damage%%:*} $(MODEL_CHECK_NOTES) $(MODEL_CHECK_SELFTEST)/notes.rst || exit 1; \
	  if $(PYTHON) checks/model_compare.py compare --flat $(MODEL_CHECK_DIR)/flat_SS.txt --model $(MODEL_CHECK_DIR)/model_SS.txt \
	      --notes $(MODEL_CHECK_SELFTEST)/notes.rst --netlist $(MODEL_CHECK_NETLIST) --top $(DESIGN_TOP) --corner SS \
	      > $(MODEL_CHECK_SELFTEST)/notes_compare.txt 2>&1; then \
	    echo "model check passed notes with $${damage%%:*}"; status=1; \
	  elif ! grep -q "$${damage#*:}" $(MODEL_CHECK_SELFTEST)/notes_compare.txt; then \
	    echo "model check failed notes with $${damage%%:*} for another reason"; tail -n 3 $(MODEL_CHECK_SELFTEST)/notes_compare.txt; status=1; \
	  else echo "model check fails on notes with $${damage%%:*}, as it must"; fi; \
	done; exit $$status
