# ============================================================================
# eco.mk
# Steps of a netlist change on a released layout
# ============================================================================

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# Build folder of the release's own clone, which holds its synthesized and
# final netlists
ECO_RELEASE    ?=
ECO_BASE_SYNTH ?= $(ECO_RELEASE)/synth/$(DESIGN_TOP)_synth.v
ECO_GOLDEN     ?= $(ECO_RELEASE)/final/$(DESIGN_TOP)_final.v

# The changed RTL's synthesized netlist, and the registers that both
# netlists hold whose input cones change
ECO_SYNTH      ?= $(SYNTH_DIR)/$(DESIGN_TOP)_synth.v
ECO_REGISTERS  ?=

ECO_BUILD      ?= $(BUILD)/change
ECO_PREFIX     ?= eco_

# The route starts from the release's final database with the change's
# edits made, and reads the nets that the edits touched and the cells that
# they added or rewired, one name a line.
ECO_START      ?= $(ECO_BUILD)/edit/fme_edit.odb
ECO_NETS       ?= $(ECO_BUILD)/edit/touched.txt
ECO_CELLS      ?= $(ECO_BUILD)/edit/added.txt

# 1 lets the route step repair and legalize. A change on spare cells alone
# keeps 0, so that only metal and vias change.
ECO_REPAIR     ?= 0

ECO_CONES_DIR  := $(ECO_BUILD)/cones
ECO_ROUTE_DIR  := $(ECO_BUILD)/route
ECO_FINAL_DIR  := $(ECO_BUILD)/final
ECO_EQUIV_DIR  := $(ECO_BUILD)/equiv
ECO_FAULT_DIR  := $(ECO_BUILD)/equiv_fault

ifneq ($(filter eco-cones eco-equiv eco-equiv-fault,$(MAKECMDGOALS)),)
ifeq ($(strip $(ECO_RELEASE)),)
$(error ECO_RELEASE must name the build folder of the release's clone)
endif
endif

.PHONY: eco-cones eco-route eco-final eco-equiv eco-equiv-fault
eco-cones: $(ECO_CONES_DIR)/edits.tcl
eco-route: $(ECO_ROUTE_DIR)/fme_route.odb
eco-final: $(ECO_FINAL_DIR)/fme_final.def

# ----------------------------------------------------------------------------
# Cones and route
# ----------------------------------------------------------------------------

$(ECO_CONES_DIR)/edits.tcl: $(ECO_BASE_SYNTH) $(ECO_SYNTH) scripts/eco_cones.py
	mkdir -p $(ECO_CONES_DIR)
	python3 scripts/eco_cones.py --base $(ECO_BASE_SYNTH) --eco $(ECO_SYNTH) --changed $(foreach register,$(ECO_REGISTERS),'$(register)') \
	  --prefix $(ECO_PREFIX) --out $(ECO_CONES_DIR)/edits.json --tcl $@ > $(ECO_CONES_DIR)/cones.log 2>&1; \
	  status=$$?; cat $(ECO_CONES_DIR)/cones.log; exit $$status

$(ECO_ROUTE_DIR)/fme_route.odb: $(ECO_START) $(ECO_NETS) $(ECO_CELLS) flow/eco_route.tcl $(BACKEND_TCL)
	mkdir -p $(ECO_ROUTE_DIR)
	$(BACKEND_ENV) IN_DB=$< ECO_NETS=$(ECO_NETS) ECO_CELLS="$(ECO_CELLS)" ECO_REPAIR=$(ECO_REPAIR) \
	  OUT_DIR=$(ECO_ROUTE_DIR) $(call run_layout,flow/eco_route.tcl,$(ECO_ROUTE_DIR)/route.log); \
	  status=$$?; grep -E '^(eco route|router violations)' $(ECO_ROUTE_DIR)/route.log; exit $$status

$(ECO_FINAL_DIR)/fme_final.def: $(ECO_ROUTE_DIR)/fme_route.odb flow/finish.tcl $(BACKEND_TCL)
	mkdir -p $(ECO_FINAL_DIR)
	$(BACKEND_ENV) IN_DB=$< OUT_DIR=$(ECO_FINAL_DIR) $(call run_layout,flow/finish.tcl,$(ECO_FINAL_DIR)/finish.log)

$(ECO_FINAL_DIR)/fme_final.v: $(ECO_FINAL_DIR)/fme_final.def ;

# ----------------------------------------------------------------------------
# Equivalence with the release
# ----------------------------------------------------------------------------

# The changed registers keep their pairs, but their data pins are cut to
# common inputs, so their next state is not compared. Registers that only
# the change holds are read from free inputs, and the named outputs are
# left out with the scan outputs.
ECO_CUT_REGISTERS ?= $(ECO_REGISTERS)
ECO_REMOVED_PORTS ?=
ECO_EQUIV_HOLD    ?= test_mode=0 scan_en=0
ECO_FINAL         ?= $(ECO_FINAL_DIR)/fme_final.v

# Units searched, in order, for the gate that the fault run swaps
ECO_FAULT_UNITS   ?= u_result. u_cmd.

# Map of the spare cells that the change uses. With a map, both copies lose
# every other spare, and the spare flops that stand for registers take
# their names. A change that adds cells leaves it empty.
ECO_MAP           ?=
ECO_SPARES         = $(if $(strip $(ECO_MAP)),--map $(ECO_MAP) $(foreach lib,$(SLOW_LIBS),--lib $(lib)))

ECO_PREPARE = python3 scripts/eco_netlists.py prepare --top $(DESIGN_TOP) \
  $(foreach port,$(ECO_REMOVED_PORTS) $(SCAN_OUT_PORTS),--remove-port '$(port)') \
  $(foreach register,$(ECO_CUT_REGISTERS),--cut '$(register)') $(ECO_SPARES)

eco-equiv: $(ECO_FINAL) $(ECO_GOLDEN) $(ECO_MAP)
	rm -rf $(ECO_EQUIV_DIR)
	$(ECO_PREPARE) --netlist $(ECO_GOLDEN) --candidate $(ECO_FINAL) --out $(ECO_EQUIV_DIR)/in/golden.v
	$(ECO_PREPARE) --netlist $(ECO_FINAL) --golden $(ECO_GOLDEN) --out $(ECO_EQUIV_DIR)/in/eco.v
	$(call run_eco_equiv,$(ECO_EQUIV_DIR),pass)

# The same proof on a copy with one gate changed, which must fail
eco-equiv-fault: $(ECO_FINAL) $(ECO_GOLDEN) $(ECO_MAP)
	rm -rf $(ECO_FAULT_DIR)
	python3 scripts/eco_netlists.py fault --top $(DESIGN_TOP) --netlist $(ECO_FINAL) \
	  --out $(ECO_FAULT_DIR)/fault/$(DESIGN_TOP)_fault.v $(foreach unit,$(ECO_FAULT_UNITS),--unit $(unit)) \
	  $(foreach register,$(ECO_CUT_REGISTERS),--exclude '$(register)')
	$(ECO_PREPARE) --netlist $(ECO_GOLDEN) --candidate $(ECO_FAULT_DIR)/fault/$(DESIGN_TOP)_fault.v \
	  --out $(ECO_FAULT_DIR)/in/golden.v
	$(ECO_PREPARE) --netlist $(ECO_FAULT_DIR)/fault/$(DESIGN_TOP)_fault.v --golden $(ECO_GOLDEN) \
	  --out $(ECO_FAULT_DIR)/in/eco.v
	$(call run_eco_equiv,$(ECO_FAULT_DIR),fail)
