# HAND-OFF VIEWS
# Every view is written from the signed-off routed database. Point
# HANDOFF_FLOW_BUILD at another flow folder to take its layout as it stands,
# because no rule here can rebuild a folder other than FLOW_BUILD.
HANDOFF_FLOW_BUILD ?= $(FLOW_BUILD)
HANDOFF_DIR ?= build/handoff
HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES = func shift
HANDOFF_LOGS = $(HANDOFF_DIR)/logs

HANDOFF_GDS = $(HANDOFF_DIR)/$(DESIGN_TOP).gds
HANDOFF_LAYOUT_VIEWS = $(addprefix $(HANDOFF_DIR)/$(DESIGN_TOP),.lef .v _physical.v)
HANDOFF_SDCS = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(DESIGN_TOP)_$(mode).sdc)
HANDOFF_TIMING_VIEWS = $(foreach corner,$(HANDOFF_CORNERS),$(addprefix $(HANDOFF_DIR)/$(DESIGN_TOP)_$(corner),.lib .spef))
HANDOFF_VIEWS = $(HANDOFF_GDS) $(HANDOFF_LAYOUT_VIEWS) $(HANDOFF_SDCS) $(HANDOFF_TIMING_VIEWS)

HANDOFF_ROUTED = $(HANDOFF_FLOW_BUILD)/fill.odb
HANDOFF_ENV = FLOW_BUILD=$(HANDOFF_FLOW_BUILD) FLOW_THREADS=$(TOOL_THREADS) FLOW_TOP=$(DESIGN_TOP) \
  FLOW_MACRO_LIBS="$(MACRO_LIBS)" FLOW_RCX_RULES=$(RCX_RULES) HANDOFF_DIR=$(HANDOFF_DIR)

.PHONY: handoff handoff-sdc-check-selftest

handoff: $(HANDOFF_VIEWS)
	@status=0; for view in $(HANDOFF_VIEWS); do \
	  if [ -s $$view ]; then ls -l $$view; else echo "Missing or empty: $$view"; status=1; fi; \
	done; exit $$status

# GDS
$(HANDOFF_GDS): $(HANDOFF_FLOW_BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@

# ABSTRACT AND NETLISTS
$(HANDOFF_LAYOUT_VIEWS) &: $(HANDOFF_ROUTED) $(FLOW_SCRIPTS)/handoff_layout.tcl
	@mkdir -p $(HANDOFF_LOGS)
	@echo "Abstract and netlists: $(HANDOFF_LOGS)/layout.log"
	@rm -f $(HANDOFF_LAYOUT_VIEWS)
	@$(HANDOFF_ENV) $(call run_logged,$(PNR_RUN) $(FLOW_SCRIPTS)/handoff_layout.tcl,$(HANDOFF_LOGS)/layout.log)

# STANDALONE CONSTRAINTS
# Each mode is read with the tree built, so the port budgets come out as
# plain delays against a register clock pin. The driving cells lose their
# library name, which is that of the slow corner, so the file reads at any
# corner. The file must source nothing and must read back on the netlist.
HANDOFF_CHECK_ENV = CHECK_NETLIST=$(HANDOFF_DIR)/$(DESIGN_TOP).v CHECK_TOP=$(DESIGN_TOP) \
  CHECK_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" CHECK_LEFS="$(PLATFORM_LEFS)"

define check_standalone_sdc
	@if grep -v '^#' $(1) | grep -Eq '(^|[[;[:space:]])source[[:space:]]' || grep -q '/opt/signoff' $(1); then \
	  echo "$(1) sources a file or names the sign-off installation"; exit 1; fi
	@CHECK_SDC=$(1) $(HANDOFF_CHECK_ENV) $(CHECK_RUN) $(FLOW_SCRIPTS)/handoff_sdc_check.tcl > $(2) 2>&1 \
	  || { tail -n 20 $(2); echo "$(1) does not read back, see $(2)"; exit 1; }
endef

$(HANDOFF_DIR)/$(DESIGN_TOP)_%.sdc: constraints/kirkwall_%.sdc $(HANDOFF_ROUTED) $(FLOW_SDC_FILES) \
    $(FLOW_SCRIPTS)/handoff_sdc.tcl $(FLOW_SCRIPTS)/handoff_sdc_check.tcl $(HANDOFF_DIR)/$(DESIGN_TOP).v
	@mkdir -p $(HANDOFF_LOGS)
	@echo "Constraints of the $* mode: $(HANDOFF_LOGS)/sdc_$*.log"
	@$(HANDOFF_ENV) FLOW_SLOW_LIBS="$(SLOW_LIBS)" FLOW_FAST_LIBS="$(FAST_LIBS)" HANDOFF_MODE_SDC=$< \
	HANDOFF_OUTPUT=$@.new $(call run_logged,$(PNR_RUN) $(FLOW_SCRIPTS)/handoff_sdc.tcl,$(HANDOFF_LOGS)/sdc_$*.log)
	@sed -E '/^set_driving_cell/s/-library [^ ]+ //' $@.new > $@.tmp && rm -f $@.new
	$(call check_standalone_sdc,$@.tmp,$(HANDOFF_LOGS)/sdc_$*_check.log)
	@mv -f $@.tmp $@

# The check must fail on constraints that source a file or name no object
# of the netlist.
handoff-sdc-check-selftest: $(HANDOFF_DIR)/$(DESIGN_TOP).v
	@mkdir -p $(HANDOFF_LOGS)
	@for bad in tests/cases/handoff_sources.sdc tests/cases/handoff_unknown_pin.sdc tests/cases/handoff_unknown_port.sdc; do \
	  if $(MAKE) --no-print-directory handoff-sdc-check HANDOFF_CHECK_SDC=$$bad > $(HANDOFF_LOGS)/selftest.log 2>&1; then \
	    echo "standalone SDC check passed $$bad"; cat $(HANDOFF_LOGS)/selftest.log; exit 1; \
	  else echo "standalone SDC check fails on $$bad, as it must"; fi; \
	done

.PHONY: handoff-sdc-check
handoff-sdc-check:
	$(call check_standalone_sdc,$(HANDOFF_CHECK_SDC),$(HANDOFF_LOGS)/sdc_check.log)

# TIMING VIEWS
# One corner a session. The Liberty model is written from the functional
# constraints without their driving cells, so no port arc carries a driver.
HANDOFF_MODEL_SDC = $(HANDOFF_LOGS)/$(DESIGN_TOP)_func_model.sdc

$(HANDOFF_MODEL_SDC): $(HANDOFF_DIR)/$(DESIGN_TOP)_func.sdc
	grep -v '^set_driving_cell' $< > $@

$(HANDOFF_DIR)/$(DESIGN_TOP)_%.lib $(HANDOFF_DIR)/$(DESIGN_TOP)_%.spef: $(HANDOFF_ROUTED) $(HANDOFF_MODEL_SDC) \
    $(FLOW_SCRIPTS)/handoff_timing.tcl
	@echo "Timing views at $*: $(HANDOFF_LOGS)/timing_$*.log"
	@rm -f $(HANDOFF_DIR)/$(DESIGN_TOP)_$*.lib $(HANDOFF_DIR)/$(DESIGN_TOP)_$*.spef
	@$(HANDOFF_ENV) HANDOFF_CORNER=$* HANDOFF_LIBS="$(call corner_libs,$*)" HANDOFF_MODEL_SDC=$(HANDOFF_MODEL_SDC) \
	$(call run_logged,$(PNR_RUN) $(FLOW_SCRIPTS)/handoff_timing.tcl,$(HANDOFF_LOGS)/timing_$*.log)
