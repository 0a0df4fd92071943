# ============================================================================
# handoff.mk
# Hand-off views of fme and their read-back
# ============================================================================

HANDOFF_DIR      ?= $(SIGNED_BUILD)/handoff
HANDOFF_WORK     ?= $(SIGNED_BUILD)/handoff_work
HANDOFF_CHECKS   ?= $(SIGNED_BUILD)/handoff_check

# Final layout, that of the sign-off. A copy elsewhere can be named here, so
# that it is read without being rebuilt.
HANDOFF_ODB      ?= $(SIGNED_BUILD)/final/fme_final.odb
HANDOFF_DEF      ?= $(SIGNED_BUILD)/final/fme_final.def
HANDOFF_GDS      ?= $(SIGNED_BUILD)/final/fme_final.gds

HANDOFF_CORNERS  := slow typ fast
HANDOFF_MODES    := func shift capture
RCX_RULES        ?= $(PLATFORM_DIR)/rcx_patterns.rules
# Whole sign-off run of the same layout, whose slacks the SDC must give
SIGNOFF_REPORT   ?= $(SIGNOFF_DIR)/report.json

HANDOFF_SPEFS    := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/fme_$(corner).spef)
# The functional models keep their names without the mode
model_name        = fme_$(if $(filter func,$(1)),,$(1)_)$(2)
HANDOFF_MODELS   := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
                      $(HANDOFF_DIR)/$(call model_name,$(mode),$(corner)).lib))
HANDOFF_SDCS     := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/fme_$(mode).sdc)
HANDOFF_FILES    := $(HANDOFF_DIR)/fme.gds $(HANDOFF_DIR)/fme.lef $(HANDOFF_MODELS) \
                    $(HANDOFF_DIR)/fme.v $(HANDOFF_DIR)/fme_logic.v $(HANDOFF_SPEFS) $(HANDOFF_SDCS)

# The views and their read-back use the libraries that the sign-off reads
TIMING_LIBS_slow  = $(TIMING_SLOW_LIBS)
TIMING_LIBS_typ   = $(TIMING_TYP_LIBS)
TIMING_LIBS_fast  = $(TIMING_FAST_LIBS)

HANDOFF_ENV       = $(BACKEND_ENV) SLOW_LIBS="$(TIMING_LIBS_slow)" TYP_LIBS="$(TIMING_LIBS_typ)" \
                    FAST_LIBS="$(TIMING_LIBS_fast)"

.PHONY: handoff
handoff: $(HANDOFF_FILES)

# ----------------------------------------------------------------------------
# Layout and netlists
# ----------------------------------------------------------------------------

$(HANDOFF_DIR)/fme.gds: $(HANDOFF_GDS)
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/fme.v $(HANDOFF_DIR)/fme_logic.v &: $(HANDOFF_DEF) flow/handoff_netlist.tcl
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	$(HANDOFF_ENV) IN_DB=$(HANDOFF_ODB) OUT_DIR=$(HANDOFF_DIR) \
	  $(call run_layout,flow/handoff_netlist.tcl,$(HANDOFF_WORK)/netlist.log)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Extracted from the DEF with the sign-off's rules and corner factors
$(HANDOFF_SPEFS) &: $(HANDOFF_DEF) flow/handoff_spef.tcl
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	$(HANDOFF_ENV) IN_DEF=$(HANDOFF_DEF) RCX_RULES=$(RCX_RULES) OUT_DIR=$(HANDOFF_DIR) \
	  $(call run_extract,flow/handoff_spef.tcl,$(HANDOFF_WORK)/spef.log)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

$(HANDOFF_WORK)/arrival_%.txt: constraints/fme_%.sdc constraints/fme_ports.sdc $(HANDOFF_SPEFS) \
                               $(HANDOFF_DEF) flow/handoff_arrival.tcl flow/handoff.mk
	mkdir -p $(HANDOFF_WORK)
	$(HANDOFF_ENV) IN_DB=$(HANDOFF_ODB) SPEF_DIR=$(HANDOFF_DIR) MODE_SDC=$< OUT_FILE=$@ \
	  $(call run_layout,flow/handoff_arrival.tcl,$(HANDOFF_WORK)/arrival_$*.log)

.SECONDARY: $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/arrival_$(mode).txt)

# The functional SDC writes out the core period, 6.25 ns unless
# FME_CLK_PERIOD is given. The period in use is kept in a file that changes
# only with it, so that another period writes the SDC and models again.
HANDOFF_PERIOD := $(HANDOFF_WORK)/clk_period.txt

.PHONY: handoff-period
$(HANDOFF_PERIOD): handoff-period
	@mkdir -p $(@D)
	@echo "$(if $(FME_CLK_PERIOD),$(FME_CLK_PERIOD),default)" | cmp -s - $@ || \
	  echo "$(if $(FME_CLK_PERIOD),$(FME_CLK_PERIOD),default)" > $@

$(HANDOFF_DIR)/fme_%.sdc: $(HANDOFF_WORK)/arrival_%.txt constraints/fme_%.sdc constraints/fme_ports.sdc \
                          scripts/handoff_sdc.py $(HANDOFF_PERIOD)
	python3 scripts/handoff_sdc.py --sdc constraints/fme_$*.sdc --mode $* --arrivals $< --out $@

# ----------------------------------------------------------------------------
# Timing models and abstract
# ----------------------------------------------------------------------------

# One session for each mode and corner, from the mode's hand-off SDC and the
# corner's own parasitics
define handoff_model
$(HANDOFF_DIR)/$(call model_name,$(1),$(2)).lib: $(HANDOFF_DIR)/fme_$(1).sdc $(HANDOFF_DIR)/fme_$(2).spef \
    $(HANDOFF_DEF) flow/views.tcl $(VIEWS_HOOK_FILE) $(BACKEND_TCL) flow/handoff.mk
	$$(HANDOFF_ENV) IN_DB=$$(HANDOFF_ODB) VIEW_SPEF=$(HANDOFF_DIR)/fme_$(2).spef VIEW_SDC=$(HANDOFF_DIR)/fme_$(1).sdc \
	  VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_LIBS="$$(TIMING_LIBS_$(2))" OUT_DIR=$$(HANDOFF_DIR) VIEW_WORK=$$(HANDOFF_WORK) \
	  $$(call run_layout,flow/views.tcl,$$(HANDOFF_WORK)/views_$(1)_$(2).log)
endef

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_model,$(mode),$(corner)))))

$(HANDOFF_DIR)/fme.lef: $(HANDOFF_DIR)/fme_slow.lib
	@test -f $@ || { echo "$@ is written by the functional slow session, which left none"; exit 1; }

# ----------------------------------------------------------------------------
# Read-back
# ----------------------------------------------------------------------------

HANDOFF_CHECK_STEPS := handoff-check-liberty handoff-check-layout handoff-check-sdc
HANDOFF_MAKEFILE    := $(firstword $(MAKEFILE_LIST))

# Every read-back runs, whatever came before it, and the target fails at the
# end if any of them did.
.PHONY: handoff-check $(HANDOFF_CHECK_STEPS)
handoff-check:
	@failed=""; \
	for step in $(HANDOFF_CHECK_STEPS); do \
	  $(MAKE) --no-print-directory -f $(HANDOFF_MAKEFILE) $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "hand-off read-back failed:$$failed"; exit 1; fi; \
	echo "hand-off read-back passed"

# Timing model of each mode against the flat block in the same mode, port
# by port
HANDOFF_PORT_TOLERANCE ?= 0.010

# Ports whose model may be pessimistic beyond the tolerance, as
# mode:port:side:bound in ns, each with its traced cause. None is needed
# since the models are written with every gate input timed alone, as the
# sign-off times them (VIEWS_HOOK). Before that, the layout tool counted
# inputs of one gate that carry one signal as switching together, and
# release 3.0's models put cmd_valid's hold up to 24.2 ps and the shift
# models' res_ready setup up to 37.9 ps above the flat timing. A model that
# asks more of the top than the block needs may be allowed here, while an
# optimistic difference always fails.
HANDOFF_PORT_ALLOWANCES ?=

handoff-check-liberty:
	mkdir -p $(HANDOFF_CHECKS)
	rm -f $(HANDOFF_CHECKS)/ports_*
	@failed=0; \
	for mode in $(HANDOFF_MODES); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    case $$corner in slow) libs="$(TIMING_LIBS_slow)";; typ) libs="$(TIMING_LIBS_typ)";; fast) libs="$(TIMING_LIBS_fast)";; esac; \
	    if [ $$mode = func ]; then model=fme_$$corner; else model=fme_$${mode}_$$corner; fi; \
	    for view in flat model; do \
	      CHECK_VIEW=$$view CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_LIBS="$$libs" \
	        CHECK_NETLIST=$(HANDOFF_DIR)/fme.v CHECK_SPEF=$(HANDOFF_DIR)/fme_$$corner.spef \
	        CHECK_MODEL=$(HANDOFF_DIR)/$$model.lib CHECK_SDC=$(HANDOFF_DIR)/fme_$$mode.sdc CHECK_WORK=$(HANDOFF_CHECKS) \
	        CHECK_OUT=$(HANDOFF_CHECKS)/ports_$${view}_$${mode}_$$corner.tsv \
	        $(call run_timing,scripts/handoff_ports.tcl,$(HANDOFF_CHECKS)/ports_$${view}_$${mode}_$$corner.log) \
	        || failed=1; \
	    done; \
	  done; \
	done; \
	[ $$failed -eq 0 ] || { echo "a port timing session failed, see $(HANDOFF_CHECKS)/ports_*.log"; exit 1; }; \
	python3 scripts/handoff_compare.py ports --folder $(HANDOFF_CHECKS) --handoff-dir $(HANDOFF_DIR) \
	  --netlist $(HANDOFF_DIR)/fme.v --modes $(HANDOFF_MODES) --corners $(HANDOFF_CORNERS) \
	  --tolerance $(HANDOFF_PORT_TOLERANCE) $(foreach allowance,$(HANDOFF_PORT_ALLOWANCES),--allow "$(subst :, ,$(allowance))")

# Abstract against the DEF and the GDS, and the GDS's cell and layers
handoff-check-layout:
	mkdir -p $(HANDOFF_CHECKS)
	rm -f $(HANDOFF_CHECKS)/layout.txt
	python3 scripts/handoff_layout.py --lef $(HANDOFF_DIR)/fme.lef --def $(HANDOFF_DEF) \
	  --gds $(HANDOFF_DIR)/fme.gds --tech-lef $(TECH_LEF) --layer-map $(LAYER_MAP) --top $(DESIGN_TOP) \
	  --liberty $(HANDOFF_MODELS) --out $(HANDOFF_CHECKS)/layout.txt

# Hand-off SDC with the netlist and the SPEF against the sign-off's slacks
HANDOFF_SLACK_TOLERANCE ?= 0.002

handoff-check-sdc:
	mkdir -p $(HANDOFF_CHECKS)
	rm -f $(HANDOFF_CHECKS)/slack_*
	@failed=0; \
	for mode in $(HANDOFF_MODES); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    case $$corner in slow) libs="$(TIMING_LIBS_slow)";; typ) libs="$(TIMING_LIBS_typ)";; fast) libs="$(TIMING_LIBS_fast)";; esac; \
	    CHECK_LIBS="$$libs" CHECK_NETLIST=$(HANDOFF_DIR)/fme.v CHECK_SPEF=$(HANDOFF_DIR)/fme_$$corner.spef \
	      CHECK_SDC=$(HANDOFF_DIR)/fme_$$mode.sdc CHECK_OUT=$(HANDOFF_CHECKS)/slack_$${mode}_$$corner.txt \
	      $(call run_timing,scripts/handoff_slack.tcl,$(HANDOFF_CHECKS)/slack_$${mode}_$$corner.log) \
	      || failed=1; \
	  done; \
	done; \
	[ $$failed -eq 0 ] || { echo "a timing session failed, see $(HANDOFF_CHECKS)/slack_*.log"; exit 1; }; \
	python3 scripts/handoff_compare.py slacks --folder $(HANDOFF_CHECKS) --corners $(HANDOFF_CORNERS) \
	  --modes $(HANDOFF_MODES) --report $(SIGNOFF_REPORT) --tolerance $(HANDOFF_SLACK_TOLERANCE)
