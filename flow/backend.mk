# ============================================================================
# backend.mk
# Layout stages from clock tree to GDS and views
# ============================================================================

CTS_DIR        := $(BUILD)/cts
ROUTE_DIR      := $(BUILD)/route
ECO_DIR        := $(BUILD)/eco
FINAL_DIR      := $(BUILD)/final
VIEWS_DIR      := $(BUILD)/views

KLAYOUT_STREAM ?= strm2gds

# ----------------------------------------------------------------------------
# Corners and layouts of the kit
# ----------------------------------------------------------------------------

FAST_LIBS      := $(TIMING_FAST_LIBS)
TYP_LIBS       := $(TIMING_TYP_LIBS)
VIEW_LIBS_slow := $(TIMING_SLOW_LIBS)
VIEW_LIBS_typ  := $(TYP_LIBS)
VIEW_LIBS_fast := $(FAST_LIBS)
VIEW_CORNERS   := slow typ fast

CELL_GDS       := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds
MACRO_GDS      := $(foreach m,$(MACROS),$(KIT_DIR)/sg13g2_sram/gds/$(m).gds)
LAYER_MAP      := $(PLATFORM_DIR)/sg13g2.map

comma          := ,
space          := $(empty) $(empty)

BACKEND_ENV    = $(LAYOUT_ENV) FAST_LIBS="$(FAST_LIBS)"
BACKEND_TCL    = flow/settings.tcl $(LAYOUT_SETTINGS) flow/rc.tcl flow/modes.tcl $(FUNC_SDC) $(SHIFT_SDC) $(CAPTURE_SDC) \
                 constraints/fme_ports.sdc

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

.PHONY: cts route eco final gds views congestion
cts:   $(CTS_DIR)/fme_cts.odb
route: $(ROUTE_DIR)/fme_route.odb
eco:   $(ECO_DIR)/fme_eco.odb
final: $(FINAL_DIR)/fme_final.def
gds:   $(FINAL_DIR)/fme_final.gds
views: $(VIEWS_DIR)/fme.lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/fme_$(corner).lib)

$(CTS_DIR)/fme_cts.odb: $(PLACE_DIR)/fme_placed.odb flow/cts.tcl $(BACKEND_TCL)
	mkdir -p $(CTS_DIR)
	$(BACKEND_ENV) IN_DB=$< OUT_DIR=$(CTS_DIR) $(call run_layout,flow/cts.tcl,$(CTS_DIR)/cts.log)

# The congestion map is drawn whether or not the stage passes, and its
# failure fails the stage.
$(ROUTE_DIR)/fme_route.odb: $(CTS_DIR)/fme_cts.odb flow/route.tcl $(BACKEND_TCL)
	mkdir -p $(ROUTE_DIR)
	rm -f $(ROUTE_DIR)/fme_grt.def $(ROUTE_DIR)/congestion.rpt
	$(BACKEND_ENV) IN_DB=$< OUT_DIR=$(ROUTE_DIR) $(call run_layout,flow/route.tcl,$(ROUTE_DIR)/route.log); \
	  status=$$?; $(draw_congestion) || status=1; exit $$status

$(ECO_DIR)/fme_eco.odb: $(ROUTE_DIR)/fme_route.odb flow/eco.tcl $(BACKEND_TCL)
	mkdir -p $(ECO_DIR)
	$(BACKEND_ENV) IN_DB=$< OUT_DIR=$(ECO_DIR) $(call run_layout,flow/eco.tcl,$(ECO_DIR)/eco.log)

$(FINAL_DIR)/fme_final.def: $(ECO_DIR)/fme_eco.odb flow/finish.tcl $(BACKEND_TCL)
	mkdir -p $(FINAL_DIR)
	$(BACKEND_ENV) IN_DB=$< OUT_DIR=$(FINAL_DIR) $(call run_layout,flow/finish.tcl,$(FINAL_DIR)/finish.log)

# Pin and outline table, which the sign-off compares with release 1.2's
$(FINAL_DIR)/fme_pins.csv: $(FINAL_DIR)/fme_final.def scripts/pin_outline.py
	python3 scripts/pin_outline.py $< -o $@

# ----------------------------------------------------------------------------
# GDS and pictures
# ----------------------------------------------------------------------------

# The cells' and SRAMs' own layouts replace their LEF views, and the kit's
# map puts pins on datatype 2 with their labels on 25.
# stream_gds DEF GDS LOG
define stream_gds
	$(KLAYOUT_STREAM) $(1) $(2) \
	  --lefdef-map=$(LAYER_MAP) \
	  --lefdef-lefs=$(subst $(space),$(comma),$(strip $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS))) \
	  --lefdef-macro-resolution-mode=2 \
	  --lefdef-lef-layouts=$(subst $(space),$(comma),$(strip $(CELL_GDS) $(MACRO_GDS))) \
	  > $(3) 2>&1
endef

$(FINAL_DIR)/fme_final.gds: $(FINAL_DIR)/fme_final.def flow/picture.tcl
	$(call stream_gds,$<,$@,$(FINAL_DIR)/gds.log)
	$(LAYOUT_ENV) IN_DEF=$< IMAGE=$(FINAL_DIR)/fme_final.png \
	  $(call run_picture,flow/picture.tcl,$(FINAL_DIR)/picture.log)

# Usage of each gcell from the route guides, against the tracks that the
# router's layer adjustments leave, with the macros outlined
MACRO_BLOCKED  := Metal1,Metal2,Metal3,Metal4

draw_congestion = python3 scripts/congestion_map.py --def $(ROUTE_DIR)/fme_grt.def --guide $(ROUTE_DIR)/fme_route.guide \
                  --tech-lef $(TECH_LEF) --macro-lef $(MACRO_LEFS) --adjust-from flow/route.tcl --blocked $(MACRO_BLOCKED) \
                  --out $(ROUTE_DIR)/fme_congestion.png > $(ROUTE_DIR)/congestion.log 2>&1

congestion:
	$(draw_congestion)

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# One session for each corner
$(VIEWS_DIR)/fme_%.lib: $(FINAL_DIR)/fme_final.def flow/views.tcl $(VIEWS_HOOK_FILE) $(BACKEND_TCL)
	mkdir -p $(VIEWS_DIR)
	$(BACKEND_ENV) IN_DB=$(FINAL_DIR)/fme_final.odb VIEW_SPEF=$(FINAL_DIR)/fme_final.spef \
	  VIEW_CORNER=$* VIEW_LIBS="$(VIEW_LIBS_$*)" OUT_DIR=$(VIEWS_DIR) \
	  $(call run_layout,flow/views.tcl,$(VIEWS_DIR)/views_$*.log)

$(VIEWS_DIR)/fme.lef: $(VIEWS_DIR)/fme_slow.lib
