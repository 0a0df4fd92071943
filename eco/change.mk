# ============================================================================
# change.mk
# A metal-only change on the routed release database: the changed sources
# are patches that apply to the project's, and the change is mapped onto the
# release's free spare cells and routed on Metal1 to Metal4 with every other
# wire held. Release 2.1's change (ECO 2) was made with these steps; it is
# now part of the sources, and its patches stay with release 2.1's tag.
#
#   make change-route CHANGE_PATCH_DIR=eco/NAME CHANGE_REGISTERS='...' \
#        CHANGE_PORTS='...'
# ============================================================================

# The folder of *.patch files of the change; the steps stop without one.
CHANGE_PATCH_DIR ?=
ifneq ($(filter change-%,$(MAKECMDGOALS)),)
ifeq ($(strip $(CHANGE_PATCH_DIR)),)
$(error a metal-only change needs CHANGE_PATCH_DIR, a folder of patches to the sources)
endif
endif
CHANGE_PATCHES   := $(sort $(wildcard $(CHANGE_PATCH_DIR)/*.patch))
CHANGE_BUILD     ?= build/change
CHANGE_SRC       := $(CHANGE_BUILD)/src
CHANGE_RTL       := $(addprefix $(CHANGE_SRC)/,$(RTL_FILES))
CHANGE_SOURCES   := $(RTL_FILES) design.json $(wildcard model/*.py) $(wildcard tb/*.sv tb/*/*.sv) \
                  $(shell find tests/cases -type f 2>/dev/null)

CHANGE_SYNTH_DIR := $(CHANGE_BUILD)/synth

.PHONY: change-src change-synth
change-src:   $(CHANGE_SRC)/design.json
change-synth: $(CHANGE_SYNTH_DIR)/$(DESIGN_TOP)_synth.v

# ----------------------------------------------------------------------------
# Patched sources and their synthesis
# ----------------------------------------------------------------------------

$(CHANGE_SRC)/design.json: $(CHANGE_PATCHES) $(CHANGE_SOURCES) scripts/eco_tree.py
	python3 scripts/eco_tree.py --patches $(CHANGE_PATCH_DIR) --out $(CHANGE_SRC)

# The release's synthesis script and libraries, on the patched RTL
$(CHANGE_SYNTH_DIR)/$(DESIGN_TOP)_synth.v: RTL_FILES := $(CHANGE_RTL)
$(CHANGE_RTL): $(CHANGE_SRC)/design.json ;

$(CHANGE_SYNTH_DIR)/$(DESIGN_TOP)_synth.v: export FME_CLK_PERIOD = $(SYNTH_CLK_PERIOD)
$(CHANGE_SYNTH_DIR)/$(DESIGN_TOP)_synth.v: $(CHANGE_RTL) $(FUNC_SDC) constraints/fme_ports.sdc tools/synth.tcl $(SLOW_LIBS)
	mkdir -p $(CHANGE_SYNTH_DIR)
	$(call run_synth,$(CHANGE_SYNTH_DIR))

# ----------------------------------------------------------------------------
# Mapping onto the release's free spares
# ----------------------------------------------------------------------------

# The release's final database, which the unchanged sources build in the same
# checkout
CHANGE_RELEASE   ?= $(FINAL_DIR)
CHANGE_MAP_DIR   := $(CHANGE_BUILD)/map
CHANGE_EDIT_DIR  := $(CHANGE_BUILD)/edit
CHANGE_ROUTE_DIR := $(CHANGE_BUILD)/route
CHANGE_FINAL_DIR := $(CHANGE_BUILD)/final
CHANGE_LIBS      := $(TIMING_SLOW_LIBS)

.PHONY: change-route change-final change-gds
change-route: $(CHANGE_ROUTE_DIR)/fme_eco_route.def
change-final: $(CHANGE_FINAL_DIR)/fme_final.def
change-gds:   $(CHANGE_FINAL_DIR)/fme_final.gds

# Mapping, edit and route run in rounds. A round whose route leaves router
# violations on used spares maps again without those spares; a violation
# anywhere else stops the stage.
CHANGE_ROUNDS     ?= 8
CHANGE_ITERATIONS ?= 16
CHANGE_AVOID      := $(CHANGE_MAP_DIR)/avoid.txt
# Names of the nets and terms that the change adds begin with this
CHANGE_PREFIX     ?= change_

CHANGE_MAP_COMMAND = python3 scripts/eco_spares.py --release $(CHANGE_RELEASE)/fme_final.v \
  --release-def $(CHANGE_RELEASE)/fme_final.def --changed $(CHANGE_SYNTH_DIR)/$(DESIGN_TOP)_synth.v \
  --liberty $(CHANGE_LIBS) --lef $(CELL_LEF) --avoid $(CHANGE_AVOID) \
  --source-note "from $(CHANGE_SYNTH_DIR)/$(DESIGN_TOP)_synth.v and $(CHANGE_RELEASE)/fme_final.def" \
  --prefix $(CHANGE_PREFIX) --out $(CHANGE_MAP_DIR) > $(CHANGE_MAP_DIR)/map.log 2>&1

CHANGE_EDIT_COMMAND = $(LAYOUT_ENV) IN_DB=$(CHANGE_RELEASE)/fme_final.odb ECO_EDITS=$(CHANGE_MAP_DIR)/edits.tcl \
  ECO_NETS=$(CHANGE_MAP_DIR)/touched.txt ECO_BRANCHES=$(CHANGE_MAP_DIR)/branch.txt OUT_DIR=$(CHANGE_EDIT_DIR) \
  $(call run_layout,flow/change_edit.tcl,$(CHANGE_EDIT_DIR)/edit.log)

CHANGE_ROUTE_COMMAND = $(LAYOUT_ENV) IN_DEF=$(CHANGE_EDIT_DIR)/fme_edit.def ECO_NETS=$(CHANGE_MAP_DIR)/touched.txt \
  ECO_BRANCHES=$(CHANGE_MAP_DIR)/branch.txt ECO_ROUTE_ITERATIONS=$(CHANGE_ITERATIONS) OUT_DIR=$(CHANGE_ROUTE_DIR) \
  $(call run_layout,flow/change_route.tcl,$(CHANGE_ROUTE_DIR)/route.log)

CHANGE_CHECK_COMMAND = $(LAYOUT_ENV) IN_DEF=$(CHANGE_ROUTE_DIR)/fme_spliced.def OUT_DIR=$(CHANGE_ROUTE_DIR) \
  $(call run_layout,flow/change_check.tcl,$(CHANGE_ROUTE_DIR)/check.log)

$(CHANGE_ROUTE_DIR)/fme_eco_route.def: $(CHANGE_RELEASE)/fme_final.def $(CHANGE_SYNTH_DIR)/$(DESIGN_TOP)_synth.v \
    scripts/eco_spares.py scripts/eco_route_check.py scripts/eco_splice.py flow/change_edit.tcl flow/change_route.tcl \
    flow/change_check.tcl flow/settings.tcl
	mkdir -p $(CHANGE_MAP_DIR) $(CHANGE_EDIT_DIR) $(CHANGE_ROUTE_DIR)
	rm -f $(CHANGE_AVOID) $@ $(CHANGE_ROUTE_DIR)/round*_drc.rpt; touch $(CHANGE_AVOID)
	@round=1; \
	while :; do \
	  echo "change round $$round: mapping, edit and route"; \
	  $(CHANGE_MAP_COMMAND) || { tail -n 5 $(CHANGE_MAP_DIR)/map.log; exit 1; }; \
	  grep -E '^(spares used|nets to route|nets that keep)' $(CHANGE_MAP_DIR)/map.log; \
	  $(CHANGE_EDIT_COMMAND) || { tail -n 5 $(CHANGE_EDIT_DIR)/edit.log; exit 1; }; \
	  $(CHANGE_ROUTE_COMMAND) || { tail -n 5 $(CHANGE_ROUTE_DIR)/route.log; exit 1; }; \
	  grep -E '^eco route: (router|[0-9])' $(CHANGE_ROUTE_DIR)/route.log; \
	  python3 scripts/eco_splice.py --edited $(CHANGE_EDIT_DIR)/fme_edit.def --routed $(CHANGE_ROUTE_DIR)/fme_eco_route.def \
	    --nets $(CHANGE_MAP_DIR)/touched.txt --branches $(CHANGE_MAP_DIR)/branch.txt \
	    --out $(CHANGE_ROUTE_DIR)/fme_spliced.def || exit 1; \
	  $(CHANGE_CHECK_COMMAND) || { tail -n 5 $(CHANGE_ROUTE_DIR)/check.log; exit 1; }; \
	  cp $(CHANGE_ROUTE_DIR)/fme_spliced_drc.rpt $(CHANGE_ROUTE_DIR)/round$${round}_drc.rpt; \
	  python3 scripts/eco_route_check.py --report $(CHANGE_ROUTE_DIR)/fme_spliced_drc.rpt \
	    --map $(CHANGE_MAP_DIR)/spare_map.csv --def $(CHANGE_EDIT_DIR)/fme_edit.def --lef $(CELL_LEF) \
	    --avoid $(CHANGE_AVOID); status=$$?; \
	  [ $$status -eq 0 ] && break; \
	  if [ $$status -ne 3 ] || [ $$round -ge $(CHANGE_ROUNDS) ]; then rm -f $@; exit 1; fi; \
	  round=$$((round + 1)); \
	done

$(CHANGE_MAP_DIR)/spare_map.csv $(CHANGE_MAP_DIR)/touched.txt $(CHANGE_MAP_DIR)/branch.txt \
$(CHANGE_EDIT_DIR)/fme_edit.def $(CHANGE_EDIT_DIR)/dont_touch.txt: $(CHANGE_ROUTE_DIR)/fme_eco_route.def ;

$(CHANGE_FINAL_DIR)/fme_spliced.def: $(CHANGE_ROUTE_DIR)/fme_eco_route.def
	mkdir -p $(CHANGE_FINAL_DIR)
	cp $(CHANGE_ROUTE_DIR)/fme_spliced.def $@

$(CHANGE_FINAL_DIR)/fme_final.def: $(CHANGE_FINAL_DIR)/fme_spliced.def flow/change_finish.tcl $(BACKEND_TCL)
	$(BACKEND_ENV) IN_DEF=$< DONT_TOUCH=$(CHANGE_EDIT_DIR)/dont_touch.txt OUT_DIR=$(CHANGE_FINAL_DIR) \
	  $(call run_layout,flow/change_finish.tcl,$(CHANGE_FINAL_DIR)/finish.log)

$(CHANGE_FINAL_DIR)/fme_final.v $(CHANGE_FINAL_DIR)/fme_final.spef: $(CHANGE_FINAL_DIR)/fme_final.def ;

$(CHANGE_FINAL_DIR)/fme_pins.csv: $(CHANGE_FINAL_DIR)/fme_final.def scripts/pin_outline.py
	python3 scripts/pin_outline.py $< -o $@

$(CHANGE_FINAL_DIR)/fme_final.gds: $(CHANGE_FINAL_DIR)/fme_final.def flow/picture.tcl
	$(call stream_gds,$<,$@,$(CHANGE_FINAL_DIR)/gds.log)
	$(LAYOUT_ENV) IN_DEF=$< IMAGE=$(CHANGE_FINAL_DIR)/fme_final.png \
	  $(call run_picture,flow/picture.tcl,$(CHANGE_FINAL_DIR)/picture.log)

# ----------------------------------------------------------------------------
# Proof against the release, with the used spares kept under the names of the
# registers that they stand for
# ----------------------------------------------------------------------------

# The registers and output ports whose function the change alters, which the
# proof leaves out of the comparison with the release (ECO 2's were
# u_result.res_data[27:24], u_result.out_entry1[27:24] and res_data[27:24])
CHANGE_REGISTERS ?=
CHANGE_PORTS     ?=

.PHONY: change-equiv
change-equiv: $(CHANGE_FINAL_DIR)/fme_final.def
	$(MAKE) --no-print-directory eco-equiv eco-equiv-fault ECO_RELEASE=$(BUILD) ECO_BUILD=$(CHANGE_BUILD)/proof \
	  ECO_FINAL=$(CHANGE_FINAL_DIR)/fme_final.v ECO_MAP=$(CHANGE_MAP_DIR)/spare_map.csv \
	  ECO_REGISTERS='$(CHANGE_REGISTERS)' ECO_REMOVED_PORTS='$(CHANGE_PORTS)'

# ----------------------------------------------------------------------------
# Picture of the change
# ----------------------------------------------------------------------------

CHANGE_PICTURE ?= $(CHANGE_BUILD)/change.png

.PHONY: change-picture
change-picture: $(CHANGE_FINAL_DIR)/fme_final.def scripts/eco_picture.py
	PYTHONPATH=scripts $(PYTHON_EXE) scripts/eco_picture.py $< --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) \
	  --map $(CHANGE_MAP_DIR)/spare_map.csv --nets $(CHANGE_MAP_DIR)/touched.txt --out $(CHANGE_PICTURE) \
	  --caption "Metal-only change: used spares and the wires of the nets routed again, final DEF of $(CHANGE_BUILD)"

# The map of used spares, committed for the integration notes and the spare
# table's readers
CHANGE_MAP_DOC ?= doc/change_spares.csv
.PHONY: change-map-doc
change-map-doc: $(CHANGE_MAP_DIR)/spare_map.csv
	cp $< $(CHANGE_MAP_DOC)

# Worst paths through the used spares, on the sign-off's parasitics, in the
# functional mode at each corner: a session each
CHANGE_PATHS_DIR := $(CHANGE_BUILD)/checks/eco_paths
CHANGE_SPEF_slow := $(CHANGE_BUILD)/signoff/parasitics/slow_1p08V_125C.spef
CHANGE_SPEF_typ  := $(CHANGE_BUILD)/signoff/parasitics/typ_1p20V_25C.spef
CHANGE_SPEF_fast := $(CHANGE_BUILD)/signoff/parasitics/fast_1p32V_m40C.spef

.PHONY: change-paths
change-paths:
	mkdir -p $(CHANGE_PATHS_DIR)
	@failed=0; for corner in slow typ fast; do \
	  case $$corner in slow) libs="$(TIMING_SLOW_LIBS)"; spef=$(CHANGE_SPEF_slow);; \
	    typ) libs="$(TIMING_TYP_LIBS)"; spef=$(CHANGE_SPEF_typ);; fast) libs="$(TIMING_FAST_LIBS)"; spef=$(CHANGE_SPEF_fast);; esac; \
	  $(LAYOUT_ENV) IN_DEF=$(CHANGE_FINAL_DIR)/fme_final.def IN_SPEF=$$spef CHECK_LIBS="$$libs" CHECK_MODE=func \
	    CHECK_CORNER=$$corner CHECK_SDC=$(FUNC_SDC) SPARE_MAP=$(CHANGE_MAP_DIR)/spare_map.csv \
	    $(call run_layout,scripts/eco_paths.tcl,$(CHANGE_PATHS_DIR)/func_$$corner.log) || failed=1; \
	  grep '^eco paths' $(CHANGE_PATHS_DIR)/func_$$corner.log | head -1; \
	done; exit $$failed
