# ============================================================================
# equiv.mk
# ECO netlist against the release 1.1 netlist
# ============================================================================

ECO_GOLDEN_NETLIST ?= $(FINAL_DIR)/fme_final.v
ECO_NETLIST        ?= $(ECO1_FINAL_DIR)/fme_final.v
ECO_EQUIV_DIR      ?= $(ECO1_BUILD)/equiv
ECO_FAULT_DIR      ?= $(ECO1_BUILD)/equiv_fault

# ----------------------------------------------------------------------------
# What is left out
# ----------------------------------------------------------------------------

# The output registers of bits 59 and 60 stay paired, but their data pins
# are cut to common inputs, so their next state is not compared. Registers
# that only the ECO netlist holds are read from free inputs instead.
ECO_CUT_REGISTERS  := u_result.out_entry1[59]$$_DFF_P_ u_result.out_entry1[60]$$_DFF_P_ \
                      u_result.res_data[59]$$_DFF_P_   u_result.res_data[60]$$_DFF_P_
ECO_REMOVED_PORTS  := res_data[59] res_data[60] $(SCAN_OUT_PORTS)
ECO_EQUIV_HOLD     := test_mode=0 scan_en=0

# Units searched, in order, for the gate that the fault run swaps
ECO_FAULT_UNITS    := u_result. u_cmd.

ECO_PREPARE = python3 scripts/eco_netlists.py prepare --top $(DESIGN_TOP) \
  $(foreach port,$(ECO_REMOVED_PORTS),--remove-port '$(port)') \
  $(foreach register,$(ECO_CUT_REGISTERS),--cut '$(register)')

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

.PHONY: eco-equiv
eco-equiv: | $(ECO_GOLDEN_NETLIST) $(ECO_NETLIST)
	rm -rf $(ECO_EQUIV_DIR)
	$(ECO_PREPARE) --netlist $(ECO_GOLDEN_NETLIST) --candidate $(ECO_NETLIST) --out $(ECO_EQUIV_DIR)/in/golden.v
	$(ECO_PREPARE) --netlist $(ECO_NETLIST) --golden $(ECO_GOLDEN_NETLIST) --out $(ECO_EQUIV_DIR)/in/eco.v
	$(call run_eco_equiv,$(ECO_EQUIV_DIR),pass)

# ----------------------------------------------------------------------------
# Proof on a copy with one gate changed, which must fail
# ----------------------------------------------------------------------------

.PHONY: eco-equiv-fault
eco-equiv-fault: | $(ECO_GOLDEN_NETLIST) $(ECO_NETLIST)
	rm -rf $(ECO_FAULT_DIR)
	python3 scripts/eco_netlists.py fault --top $(DESIGN_TOP) --netlist $(ECO_NETLIST) \
	  --out $(ECO_FAULT_DIR)/fault/$(DESIGN_TOP)_fault.v $(foreach unit,$(ECO_FAULT_UNITS),--unit $(unit)) \
	  $(foreach register,$(ECO_CUT_REGISTERS),--exclude '$(register)')
	$(ECO_PREPARE) --netlist $(ECO_GOLDEN_NETLIST) --candidate $(ECO_FAULT_DIR)/fault/$(DESIGN_TOP)_fault.v \
	  --out $(ECO_FAULT_DIR)/in/golden.v
	$(ECO_PREPARE) --netlist $(ECO_FAULT_DIR)/fault/$(DESIGN_TOP)_fault.v --golden $(ECO_GOLDEN_NETLIST) \
	  --out $(ECO_FAULT_DIR)/in/eco.v
	$(call run_eco_equiv,$(ECO_FAULT_DIR),fail)
