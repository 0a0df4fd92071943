# ============================================================================
# eco2.mk
# ECO 2 on the routed release 2.0 database: the temporal layer and residual
# prediction flag in the result header, on spare cells and metal only
# ============================================================================

ECO2_PATCH_DIR := eco/temporal_layer
ECO2_PATCHES   := $(sort $(wildcard $(ECO2_PATCH_DIR)/*.patch))
ECO2_BUILD     ?= build/eco2
ECO2_SRC       := $(ECO2_BUILD)/src
ECO2_RTL       := $(addprefix $(ECO2_SRC)/,$(RTL_FILES))
ECO2_SOURCES   := $(RTL_FILES) design.json $(wildcard model/*.py) $(wildcard tb/*.sv tb/*/*.sv) \
                  $(shell find tests/cases -type f 2>/dev/null)

ECO2_SYNTH_DIR := $(ECO2_BUILD)/synth

.PHONY: eco2-src eco2-synth
eco2-src:   $(ECO2_SRC)/design.json
eco2-synth: $(ECO2_SYNTH_DIR)/$(DESIGN_TOP)_synth.v

# ----------------------------------------------------------------------------
# Patched sources and their synthesis
# ----------------------------------------------------------------------------

$(ECO2_SRC)/design.json: $(ECO2_PATCHES) $(ECO2_SOURCES) scripts/eco_tree.py
	python3 scripts/eco_tree.py --patches $(ECO2_PATCH_DIR) --out $(ECO2_SRC)

# The release's synthesis script and libraries, on the patched RTL
$(ECO2_SYNTH_DIR)/$(DESIGN_TOP)_synth.v: RTL_FILES := $(ECO2_RTL)
$(ECO2_RTL): $(ECO2_SRC)/design.json ;

$(ECO2_SYNTH_DIR)/$(DESIGN_TOP)_synth.v: $(ECO2_RTL) $(FUNC_SDC) constraints/fme_ports.sdc tools/synth.tcl $(SLOW_LIBS)
	mkdir -p $(ECO2_SYNTH_DIR)
	$(call run_synth,$(ECO2_SYNTH_DIR))

# ----------------------------------------------------------------------------
# Mapping onto the release's free spares
# ----------------------------------------------------------------------------

# The release's final database, which the unchanged sources build in the same
# checkout
ECO2_RELEASE   ?= $(FINAL_DIR)
ECO2_MAP_DIR   := $(ECO2_BUILD)/map
ECO2_EDIT_DIR  := $(ECO2_BUILD)/edit
ECO2_ROUTE_DIR := $(ECO2_BUILD)/route
ECO2_FINAL_DIR := $(ECO2_BUILD)/final
ECO2_LIBS      := $(TIMING_SLOW_LIBS)

.PHONY: eco2-route eco2-final eco2-gds
eco2-route: $(ECO2_ROUTE_DIR)/fme_eco_route.def
eco2-final: $(ECO2_FINAL_DIR)/fme_final.def
eco2-gds:   $(ECO2_FINAL_DIR)/fme_final.gds

# Mapping, edit and route run in rounds. A round whose route leaves router
# violations on used spares maps again without those spares; a violation
# anywhere else stops the stage.
ECO2_ROUNDS     ?= 8
ECO2_ITERATIONS ?= 16
ECO2_AVOID      := $(ECO2_MAP_DIR)/avoid.txt

ECO2_MAP_COMMAND = python3 scripts/eco_spares.py --release $(ECO2_RELEASE)/fme_final.v \
  --release-def $(ECO2_RELEASE)/fme_final.def --changed $(ECO2_SYNTH_DIR)/$(DESIGN_TOP)_synth.v \
  --liberty $(ECO2_LIBS) --lef $(CELL_LEF) --avoid $(ECO2_AVOID) \
  --source-note "from $(ECO2_SYNTH_DIR)/$(DESIGN_TOP)_synth.v and $(ECO2_RELEASE)/fme_final.def" \
  --out $(ECO2_MAP_DIR) > $(ECO2_MAP_DIR)/map.log 2>&1

ECO2_EDIT_COMMAND = $(LAYOUT_ENV) IN_DB=$(ECO2_RELEASE)/fme_final.odb ECO_EDITS=$(ECO2_MAP_DIR)/edits.tcl \
  ECO_NETS=$(ECO2_MAP_DIR)/touched.txt ECO_BRANCHES=$(ECO2_MAP_DIR)/branch.txt OUT_DIR=$(ECO2_EDIT_DIR) \
  $(call run_layout,flow/eco2_edit.tcl,$(ECO2_EDIT_DIR)/edit.log)

ECO2_ROUTE_COMMAND = $(LAYOUT_ENV) IN_DEF=$(ECO2_EDIT_DIR)/fme_edit.def ECO_NETS=$(ECO2_MAP_DIR)/touched.txt \
  ECO_BRANCHES=$(ECO2_MAP_DIR)/branch.txt ECO_ROUTE_ITERATIONS=$(ECO2_ITERATIONS) OUT_DIR=$(ECO2_ROUTE_DIR) \
  $(call run_layout,flow/eco2_route.tcl,$(ECO2_ROUTE_DIR)/route.log)

ECO2_CHECK_COMMAND = $(LAYOUT_ENV) IN_DEF=$(ECO2_ROUTE_DIR)/fme_spliced.def OUT_DIR=$(ECO2_ROUTE_DIR) \
  $(call run_layout,flow/eco2_check.tcl,$(ECO2_ROUTE_DIR)/check.log)

$(ECO2_ROUTE_DIR)/fme_eco_route.def: $(ECO2_RELEASE)/fme_final.def $(ECO2_SYNTH_DIR)/$(DESIGN_TOP)_synth.v \
    scripts/eco_spares.py scripts/eco_route_check.py scripts/eco_splice.py flow/eco2_edit.tcl flow/eco2_route.tcl \
    flow/eco2_check.tcl flow/settings.tcl
	mkdir -p $(ECO2_MAP_DIR) $(ECO2_EDIT_DIR) $(ECO2_ROUTE_DIR)
	rm -f $(ECO2_AVOID) $@ $(ECO2_ROUTE_DIR)/round*_drc.rpt; touch $(ECO2_AVOID)
	@round=1; \
	while :; do \
	  echo "eco2 round $$round: mapping, edit and route"; \
	  $(ECO2_MAP_COMMAND) || { tail -n 5 $(ECO2_MAP_DIR)/map.log; exit 1; }; \
	  grep -E '^(spares used|nets to route|nets that keep)' $(ECO2_MAP_DIR)/map.log; \
	  $(ECO2_EDIT_COMMAND) || { tail -n 5 $(ECO2_EDIT_DIR)/edit.log; exit 1; }; \
	  $(ECO2_ROUTE_COMMAND) || { tail -n 5 $(ECO2_ROUTE_DIR)/route.log; exit 1; }; \
	  grep -E '^eco route: (router|[0-9])' $(ECO2_ROUTE_DIR)/route.log; \
	  python3 scripts/eco_splice.py --edited $(ECO2_EDIT_DIR)/fme_edit.def --routed $(ECO2_ROUTE_DIR)/fme_eco_route.def \
	    --nets $(ECO2_MAP_DIR)/touched.txt --branches $(ECO2_MAP_DIR)/branch.txt \
	    --out $(ECO2_ROUTE_DIR)/fme_spliced.def || exit 1; \
	  $(ECO2_CHECK_COMMAND) || { tail -n 5 $(ECO2_ROUTE_DIR)/check.log; exit 1; }; \
	  cp $(ECO2_ROUTE_DIR)/fme_spliced_drc.rpt $(ECO2_ROUTE_DIR)/round$${round}_drc.rpt; \
	  python3 scripts/eco_route_check.py --report $(ECO2_ROUTE_DIR)/fme_spliced_drc.rpt \
	    --map $(ECO2_MAP_DIR)/spare_map.csv --def $(ECO2_EDIT_DIR)/fme_edit.def --lef $(CELL_LEF) \
	    --avoid $(ECO2_AVOID); status=$$?; \
	  [ $$status -eq 0 ] && break; \
	  if [ $$status -ne 3 ] || [ $$round -ge $(ECO2_ROUNDS) ]; then rm -f $@; exit 1; fi; \
	  round=$$((round + 1)); \
	done

$(ECO2_MAP_DIR)/spare_map.csv $(ECO2_MAP_DIR)/touched.txt $(ECO2_MAP_DIR)/branch.txt \
$(ECO2_EDIT_DIR)/fme_edit.def $(ECO2_EDIT_DIR)/dont_touch.txt: $(ECO2_ROUTE_DIR)/fme_eco_route.def ;

$(ECO2_FINAL_DIR)/fme_spliced.def: $(ECO2_ROUTE_DIR)/fme_eco_route.def
	mkdir -p $(ECO2_FINAL_DIR)
	cp $(ECO2_ROUTE_DIR)/fme_spliced.def $@

$(ECO2_FINAL_DIR)/fme_final.def: $(ECO2_FINAL_DIR)/fme_spliced.def flow/eco2_finish.tcl $(BACKEND_TCL)
	$(BACKEND_ENV) IN_DEF=$< DONT_TOUCH=$(ECO2_EDIT_DIR)/dont_touch.txt OUT_DIR=$(ECO2_FINAL_DIR) \
	  $(call run_layout,flow/eco2_finish.tcl,$(ECO2_FINAL_DIR)/finish.log)

$(ECO2_FINAL_DIR)/fme_final.v $(ECO2_FINAL_DIR)/fme_final.spef: $(ECO2_FINAL_DIR)/fme_final.def ;

$(ECO2_FINAL_DIR)/fme_pins.csv: $(ECO2_FINAL_DIR)/fme_final.def scripts/pin_outline.py
	python3 scripts/pin_outline.py $< -o $@

$(ECO2_FINAL_DIR)/fme_final.gds: $(ECO2_FINAL_DIR)/fme_final.def flow/picture.tcl
	$(call stream_gds,$<,$@,$(ECO2_FINAL_DIR)/gds.log)
	$(LAYOUT_ENV) IN_DEF=$< IMAGE=$(ECO2_FINAL_DIR)/fme_final.png \
	  $(call run_picture,flow/picture.tcl,$(ECO2_FINAL_DIR)/picture.log)

# ----------------------------------------------------------------------------
# Proof against the release, with the used spares kept under the names of the
# registers that they stand for
# ----------------------------------------------------------------------------

ECO2_CHANGED := $(foreach bit,24 25 26 27,u_result.res_data[$(bit)] u_result.out_entry1[$(bit)])
ECO2_PORTS   := $(foreach bit,24 25 26 27,res_data[$(bit)])

.PHONY: eco2-equiv
eco2-equiv: $(ECO2_FINAL_DIR)/fme_final.def
	$(MAKE) --no-print-directory eco-equiv eco-equiv-fault ECO_RELEASE=$(BUILD) ECO_BUILD=$(ECO2_BUILD)/proof \
	  ECO_FINAL=$(ECO2_FINAL_DIR)/fme_final.v ECO_MAP=$(ECO2_MAP_DIR)/spare_map.csv \
	  ECO_REGISTERS='$(ECO2_CHANGED)' ECO_REMOVED_PORTS='$(ECO2_PORTS)'

# ----------------------------------------------------------------------------
# Picture of the change
# ----------------------------------------------------------------------------

ECO2_PICTURE := doc/images/eco2_change.png

.PHONY: eco2-picture
eco2-picture: $(ECO2_FINAL_DIR)/fme_final.def scripts/eco_picture.py
	PYTHONPATH=scripts $(PYTHON_EXE) scripts/eco_picture.py $< --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) \
	  --map $(ECO2_MAP_DIR)/spare_map.csv --nets $(ECO2_MAP_DIR)/touched.txt --out $(ECO2_PICTURE) \
	  --caption "ECO 2 on release 2.0: used spares and the wires of the nets routed again, final DEF of $(ECO2_BUILD)"

# The map of used spares, committed for the integration notes and the spare
# table's readers
.PHONY: eco2-map-doc
eco2-map-doc: $(ECO2_MAP_DIR)/spare_map.csv
	cp $< doc/eco2_spares.csv

# Worst paths through the used spares, on the sign-off's parasitics, in the
# functional mode at each corner: a session each
ECO2_PATHS_DIR := $(ECO2_BUILD)/checks/eco_paths
ECO2_SPEF_slow := $(ECO2_BUILD)/signoff/parasitics/slow_1p08V_125C.spef
ECO2_SPEF_typ  := $(ECO2_BUILD)/signoff/parasitics/typ_1p20V_25C.spef
ECO2_SPEF_fast := $(ECO2_BUILD)/signoff/parasitics/fast_1p32V_m40C.spef

.PHONY: eco2-paths
eco2-paths:
	mkdir -p $(ECO2_PATHS_DIR)
	@failed=0; for corner in slow typ fast; do \
	  case $$corner in slow) libs="$(TIMING_SLOW_LIBS)"; spef=$(ECO2_SPEF_slow);; \
	    typ) libs="$(TIMING_TYP_LIBS)"; spef=$(ECO2_SPEF_typ);; fast) libs="$(TIMING_FAST_LIBS)"; spef=$(ECO2_SPEF_fast);; esac; \
	  $(LAYOUT_ENV) IN_DEF=$(ECO2_FINAL_DIR)/fme_final.def IN_SPEF=$$spef CHECK_LIBS="$$libs" CHECK_MODE=func \
	    CHECK_CORNER=$$corner CHECK_SDC=$(FUNC_SDC) SPARE_MAP=$(ECO2_MAP_DIR)/spare_map.csv \
	    $(call run_layout,scripts/eco_paths.tcl,$(ECO2_PATHS_DIR)/func_$$corner.log) || failed=1; \
	  grep '^eco paths' $(ECO2_PATHS_DIR)/func_$$corner.log | head -1; \
	done; exit $$failed
