# ============================================================================
# masks.mk
# Layer-by-layer GDS comparison of two releases
# ============================================================================

GDS_BASE       ?= $(FINAL_DIR)/$(DESIGN_TOP)_final.gds
GDS_CHANGED    ?= $(CHANGE_FINAL_DIR)/$(DESIGN_TOP)_final.gds
LAYERS_OUT     ?= $(dir $(GDS_CHANGED))masks

# A metal-only change may touch every datatype of these layers
LAYERS_ALLOWED ?= Metal1 Metal2 Metal3 Metal4 Via1 Via2 Via3
LAYER_NAMES    ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
LAYERS_THREADS ?= 4
PYTHON_EXE     ?= python3

.PHONY: gds-layers
gds-layers:
	mkdir -p $(LAYERS_OUT)
	$(PYTHON_EXE) scripts/gds_layers.py $(GDS_BASE) $(GDS_CHANGED) --top $(DESIGN_TOP) \
	  --names $(LAYER_NAMES) --allowed $(LAYERS_ALLOWED) --threads $(LAYERS_THREADS) --out $(LAYERS_OUT)
