# ============================================================================
# eco1.mk
# ECO 1 on the routed release 1.1 database
# ============================================================================

ECO1_PATCH_DIR := eco/seed_source
ECO1_PATCHES   := $(sort $(wildcard $(ECO1_PATCH_DIR)/*.patch))
ECO1_BUILD     ?= build/seed
ECO1_SRC       := $(ECO1_BUILD)/src
ECO1_RTL       := $(addprefix $(ECO1_SRC)/,$(RTL_FILES))
ECO1_SOURCES   := $(RTL_FILES) design.json $(wildcard model/*.py) $(wildcard tb/*.sv tb/*/*.sv)

ECO1_SYNTH_DIR := $(ECO1_BUILD)/synth
ECO1_CONES_DIR := $(ECO1_BUILD)/cones
ECO1_EDIT_DIR  := $(ECO1_BUILD)/edit
ECO1_PLACE_DIR := $(ECO1_BUILD)/place
ECO1_ROUTE_DIR := $(ECO1_BUILD)/route
ECO1_FINAL_DIR := $(ECO1_BUILD)/final

# The release's registers whose input cones the ECO replaces
ECO1_CHANGED   := u_result.res_data[59] u_result.res_data[60] u_result.out_entry1[59] u_result.out_entry1[60]

# The ECO starts from the release 1.1 database that the frozen sources build.
# The final step's target is its DEF, written beside the database.
ECO1_START     := $(FINAL_DIR)/fme_final.odb
ECO1_START_DEF := $(FINAL_DIR)/fme_final.def

.PHONY: eco1-src eco1-synth eco1-cones eco1-edit eco1-place eco1-route eco1-final eco1-gds
eco1-src:   $(ECO1_SRC)/design.json
eco1-synth: $(ECO1_SYNTH_DIR)/$(DESIGN_TOP)_synth.v
eco1-cones: $(ECO1_CONES_DIR)/edits.tcl
eco1-edit:  $(ECO1_EDIT_DIR)/fme_edit.odb
eco1-place: $(ECO1_PLACE_DIR)/fme_place.odb
eco1-route: $(ECO1_ROUTE_DIR)/fme_route.odb
eco1-final: $(ECO1_FINAL_DIR)/fme_final.def
eco1-gds:   $(ECO1_FINAL_DIR)/fme_final.gds

# ----------------------------------------------------------------------------
# Patched sources and their synthesis
# ----------------------------------------------------------------------------

$(ECO1_SRC)/design.json: $(ECO1_PATCHES) $(ECO1_SOURCES) scripts/eco_tree.py
	python3 scripts/eco_tree.py --patches $(ECO1_PATCH_DIR) --out $(ECO1_SRC)

# The release's synthesis script and libraries, on the patched RTL
$(ECO1_SYNTH_DIR)/$(DESIGN_TOP)_synth.v: RTL_FILES := $(ECO1_RTL)
$(ECO1_RTL): $(ECO1_SRC)/design.json ;

$(ECO1_SYNTH_DIR)/$(DESIGN_TOP)_synth.v: $(ECO1_RTL) $(FUNC_SDC) constraints/fme_ports.sdc tools/synth.tcl $(SLOW_LIBS)
	mkdir -p $(ECO1_SYNTH_DIR)
	$(call run_synth,$(ECO1_SYNTH_DIR))

# ----------------------------------------------------------------------------
# Layout steps, each saving a database
# ----------------------------------------------------------------------------

$(ECO1_CONES_DIR)/edits.tcl: $(SYNTH_DIR)/$(DESIGN_TOP)_synth.v $(ECO1_SYNTH_DIR)/$(DESIGN_TOP)_synth.v scripts/eco_cones.py
	mkdir -p $(ECO1_CONES_DIR)
	python3 scripts/eco_cones.py --base $(SYNTH_DIR)/$(DESIGN_TOP)_synth.v --eco $(ECO1_SYNTH_DIR)/$(DESIGN_TOP)_synth.v \
	  --changed $(ECO1_CHANGED) --out $(ECO1_CONES_DIR)/edits.json --tcl $@ > $(ECO1_CONES_DIR)/cones.log 2>&1 \
	  || { cat $(ECO1_CONES_DIR)/cones.log; exit 1; }
	cat $(ECO1_CONES_DIR)/cones.log

$(ECO1_EDIT_DIR)/fme_edit.odb: $(ECO1_START_DEF) $(ECO1_CONES_DIR)/edits.tcl flow/eco1_edit.tcl flow/settings.tcl
	mkdir -p $(ECO1_EDIT_DIR)
	$(BACKEND_ENV) IN_DB=$(ECO1_START) ECO_EDITS=$(ECO1_CONES_DIR)/edits.tcl OUT_DIR=$(ECO1_EDIT_DIR) \
	  $(call run_layout,flow/eco1_edit.tcl,$(ECO1_EDIT_DIR)/edit.log)

$(ECO1_PLACE_DIR)/fme_place.odb: $(ECO1_EDIT_DIR)/fme_edit.odb flow/eco1_place.tcl $(BACKEND_TCL)
	mkdir -p $(ECO1_PLACE_DIR)
	$(BACKEND_ENV) IN_DB=$< EDIT_DIR=$(ECO1_EDIT_DIR) OUT_DIR=$(ECO1_PLACE_DIR) \
	  $(call run_layout,flow/eco1_place.tcl,$(ECO1_PLACE_DIR)/place.log)

$(ECO1_ROUTE_DIR)/fme_route.odb: $(ECO1_PLACE_DIR)/fme_place.odb flow/eco1_route.tcl $(BACKEND_TCL)
	mkdir -p $(ECO1_ROUTE_DIR)
	$(BACKEND_ENV) IN_DB=$< EDIT_DIR=$(ECO1_EDIT_DIR) PLACE_DIR=$(ECO1_PLACE_DIR) OUT_DIR=$(ECO1_ROUTE_DIR) \
	  $(call run_layout,flow/eco1_route.tcl,$(ECO1_ROUTE_DIR)/route.log)

$(ECO1_FINAL_DIR)/fme_final.def: $(ECO1_ROUTE_DIR)/fme_route.odb flow/finish.tcl $(BACKEND_TCL)
	mkdir -p $(ECO1_FINAL_DIR)
	$(BACKEND_ENV) IN_DB=$< OUT_DIR=$(ECO1_FINAL_DIR) $(call run_layout,flow/finish.tcl,$(ECO1_FINAL_DIR)/finish.log)

# The final step writes the netlists beside the DEF, release and ECO alike
$(FINAL_DIR)/fme_final.v: $(FINAL_DIR)/fme_final.def ;
$(ECO1_FINAL_DIR)/fme_final.v: $(ECO1_FINAL_DIR)/fme_final.def ;

$(ECO1_FINAL_DIR)/fme_final.gds: $(ECO1_FINAL_DIR)/fme_final.def flow/picture.tcl
	$(call stream_gds,$<,$@,$(ECO1_FINAL_DIR)/gds.log)
	$(LAYOUT_ENV) IN_DEF=$< IMAGE=$(ECO1_FINAL_DIR)/fme_final.png \
	  $(call run_picture,flow/picture.tcl,$(ECO1_FINAL_DIR)/picture.log)

# Picture of the changed area, with the new cells and their nets
ECO1_PICTURE := doc/images/eco1_area.png

.PHONY: eco1-picture
eco1-picture: $(ECO1_FINAL_DIR)/fme_final.def scripts/eco_picture.py
	PYTHONPATH=scripts $(PYTHON_EXE) scripts/eco_picture.py $< --start $(FINAL_DIR)/fme_final.def \
	  --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) --flops $(ECO1_EDIT_DIR)/new_flops.txt \
	  --leaves $(ECO1_PLACE_DIR)/leaf_buffers.txt --out $(ECO1_PICTURE) \
	  --caption "ECO 1 on release 1.1: cells and nets that the ECO added, final DEF of $(ECO1_BUILD)"

# The seed source run on a copy with the DR-12 fault, which must fail it
ECO1_FAULT_DIR := $(ECO1_BUILD)/fault_dr12

.PHONY: eco1-fault
eco1-fault: $(ECO1_SRC)/design.json
	rm -rf $(ECO1_FAULT_DIR)
	python3 scripts/eco_tree.py --patches $(ECO1_PATCH_DIR) --out $(ECO1_FAULT_DIR)/src
	patch -p1 -s -d $(ECO1_FAULT_DIR)/src < $(ECO1_PATCH_DIR)/faults/dr12_bs_lost.patch
	signoff run signoff/fme_eco1.toml --only design,bench -D source=$(ECO1_FAULT_DIR)/src \
	  --out $(ECO1_FAULT_DIR)/signoff > $(ECO1_FAULT_DIR)/signoff.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|ERROR|SIGNOFF)|test=seed_source' $(ECO1_FAULT_DIR)/signoff.log; \
	  [ $$status -eq 1 ] && grep -E '^FAIL +bench' $(ECO1_FAULT_DIR)/signoff.log >/dev/null \
	    && grep -E 'test=seed_source' $(ECO1_FAULT_DIR)/signoff.log | grep -v -i pass >/dev/null
