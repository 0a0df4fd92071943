# ============================================================================
# tools.mk
# Tool names, versions and options of the flow
# ============================================================================

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------

SYNTH_TOOL    ?= gatesyn
LAYOUT_TOOL   ?= laypnr
SIM_TOOL      ?= poppy
EQUIV_TOOL    ?= eqcheck
PICTURE_TOOL  ?= openroad

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_THREADS ?= 8

# run_synth OUT_DIR
define run_synth
	DESIGN_TOP=$(DESIGN_TOP) SYNTH_DIR=$(1) RTL_FILES="$(RTL_FILES)" \
	SATD_LANES=$(SATD_LANES) SYNTH_SDC=$(FUNC_SDC) SYNTH_THREADS=$(SYNTH_THREADS) \
	SLOW_LIBS="$(SLOW_LIBS)" TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEFS="$(MACRO_LEFS)" \
	$(SYNTH_TOOL) --run-record $(1)/run_record.json tools/synth.tcl > $(1)/synth.log 2>&1
endef

# run_reference OUT_FILE
define run_reference
	$(SYNTH_TOOL) ref --top $(DESIGN_TOP) -G SATD_LANES=$(SATD_LANES) \
	  $(foreach lib,$(SLOW_LIBS),--lib $(lib)) $(foreach port,$(SCAN_OUT_PORTS),--remove-port $(port)) \
	  -o $(1) --findings $(1).findings $(RTL_FILES) > $(1).log 2>&1
endef

# run_unit_size OUT_DIR FLAT_LOG THREADS
# Synthesis with the units kept, then their table against the flat run
define run_unit_size
	DESIGN_TOP=$(DESIGN_TOP) UNIT_DIR=$(1) RTL_FILES="$(RTL_FILES)" \
	SATD_LANES=$(SATD_LANES) SYNTH_SDC=$(FUNC_SDC) SYNTH_THREADS=$(3) \
	SLOW_LIBS="$(SLOW_LIBS)" TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEFS="$(MACRO_LEFS)" \
	$(SYNTH_TOOL) --run-record $(1)/run_record.json tools/unit_size.tcl > $(1)/unit_size.log 2>&1
	python3 tools/unit_size.py --folder $(1) --flat-log $(2) --top $(DESIGN_TOP) \
	  --lanes $(SATD_LANES) --clock-gate sg13g2_slgcp_1
endef

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

SIM_THREADS   ?= 4

# Four states and zero delay, with the kit's cell models and the SRAMs'
# functional models. The checks add -f FILE_LIST --top BENCH.
SIM_COMMAND    = $(SIM_TOOL) sim -nospecify -DFUNCTIONAL --threads $(SIM_THREADS)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# Every layout stage runs on 8 threads, so that a trial compares with the
# release stage by stage. A command line cannot change it.
override LAYOUT_THREADS := 8

VIEWS_HOOK_FILE := tools/hooks/views.tcl
LAYOUT_HOOKS  ?= REPAIR_HOOK=tools/hooks/repair.tcl HOLD_HOOK=tools/hooks/hold.tcl \
                 METAL_ROUTE_HOOK=tools/hooks/metal_route.tcl VIEWS_HOOK=$(VIEWS_HOOK_FILE) \
                 SETUP_HOOK=tools/hooks/setup.tcl

# run_layout SCRIPT LOG
define run_layout
	$(LAYOUT_HOOKS) $(LAYOUT_TOOL) -threads $(LAYOUT_THREADS) -exit $(1) > $(2) 2>&1
endef

# run_picture SCRIPT LOG
define run_picture
	QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) -no_init -exit $(1) > $(2) 2>&1
endef

# ----------------------------------------------------------------------------
# Hand-off parasitics and read-back
# ----------------------------------------------------------------------------

# The layout tool's extraction put typical setup and hold 3 to 5 ps and one
# recovery path 40 ps away from the sign-off's, and it cannot scale a
# corner, so OpenROAD extracts the hand-off parasitics. The views are read
# back in OpenSTA, a timer other than the one that wrote them.
EXTRACT_TOOL  ?= openroad
TIMING_TOOL   ?= sta

# run_extract SCRIPT LOG
define run_extract
	$(EXTRACT_TOOL) -no_init -threads $(LAYOUT_THREADS) -exit $(1) > $(2) 2>&1
endef

# run_timing SCRIPT LOG
define run_timing
	$(TIMING_TOOL) -no_init -threads $(LAYOUT_THREADS) -exit $(1) > $(2) 2>&1
endef

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

EQUIV_THREADS ?= 8
EQUIV_WALL_S  ?= 1200
EQUIV_REGS    ?= paired

# equiv_job DIR NETLIST STAGES REFERENCE
# The checker refuses paths through links and inputs in its own folder, so
# it runs in the real folder with the netlist copy one level below.
define equiv_job
	python3 tools/equiv_job.py --folder $(1) --netlist $(2) --stages $(3) --reference $(4) \
	  --top $(DESIGN_TOP) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) \
	  $(foreach clock,$(EQUIV_CLOCKS),--clock $(clock)) $(foreach port,$(SCAN_OUT_PORTS),--remove-port $(port)) \
	  $(foreach hold,$(EQUIV_HOLD),--hold $(hold)) $(foreach reset,$(EQUIV_RESET),--reset $(reset)) --registers $(EQUIV_REGS) \
	  --wall $(EQUIV_WALL_S) --threads $(EQUIV_THREADS)
endef

# run_equiv DIR NETLIST STAGES REFERENCE
define run_equiv
	$(call equiv_job,$(1),$(2),$(3),$(4))
	cd $$(realpath $(1)) && { $(EQUIV_TOOL) --config job.yaml > equiv.log 2>&1; status=$$?; \
	  grep -h 'Verdict:' equiv.log; exit $$status; }
endef

# run_equiv_fault DIR NETLIST STAGES REFERENCE CLUES
# NETLIST holds a known fault. The step passes only if the proof ends with a
# verdict other than EQUIVALENT and its log names a line of the file CLUES
# (the fault's net or register), so that a crash, a time-out or a refusal
# for another reason fails it too.
define run_equiv_fault
	$(call equiv_job,$(1),$(2),$(3),$(4))
	clues=$$(realpath $(5)) && cd $$(realpath $(1)) || exit 5; \
	  start=$$(date +%s); \
	  timeout $$(( $(EQUIV_WALL_S) + 300 )) $(EQUIV_TOOL) --config job.yaml > equiv.log 2>&1; status=$$?; \
	  echo "exit $$status after $$(( $$(date +%s) - start )) s" > equiv.exit; \
	  grep -h 'Verdict:' equiv.log || echo "no verdict in $(1)/equiv.log"; cat equiv.exit; \
	  test $$status -ne 0 && grep -q 'Verdict:' equiv.log && ! grep -q 'Verdict: EQUIVALENT' equiv.log && \
	    grep -v 'search is at work' equiv.log | grep -qF -f $$clues
endef

# ----------------------------------------------------------------------------
# ECO equivalence
# ----------------------------------------------------------------------------

# run_eco_equiv DIR EXPECTED
# Compares DIR/in/eco.v with DIR/in/golden.v. EXPECTED is pass, or fail for
# a copy with an injected fault. Any other end than the expected verdict
# (a crash, a refusal, no answer, the time limit) fails the target.
define run_eco_equiv
	python3 tools/eco_equiv_job.py --folder $(1) --golden in/golden.v --candidate in/eco.v \
	  --top $(DESIGN_TOP) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) \
	  $(foreach clock,$(EQUIV_CLOCKS),--clock $(clock)) $(foreach hold,$(ECO_EQUIV_HOLD),--hold $(hold)) \
	  --wall $(EQUIV_WALL_S) --threads $(EQUIV_THREADS)
	cd $$(realpath $(1)) || exit 5; \
	  start=$$(date +%s); \
	  timeout $$(( $(EQUIV_WALL_S) + 300 )) $(EQUIV_TOOL) --config job.yaml > equiv.log 2>&1; status=$$?; \
	  echo "exit $$status after $$(( $$(date +%s) - start )) s" > equiv.exit; \
	  grep -h 'Verdict:' equiv.log; cat equiv.exit; \
	  if [ "$(2)" = fail ]; then \
	    test $$status -eq 1 && grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' equiv.log; \
	  else \
	    test $$status -eq 0 && grep -q 'Verdict: EQUIVALENT (exit 0)' equiv.log; \
	  fi
endef
