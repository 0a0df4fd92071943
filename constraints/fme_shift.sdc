# ============================================================================
# fme_shift.sdc
# Scan shift mode constraints of fme
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.21 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

create_clock -name fab_clk -period 40.0 [get_ports fab_clk]
set_clock_uncertainty -setup 0.30 [get_clocks fab_clk]
set_clock_uncertainty -hold  0.05 [get_clocks fab_clk]

# Clock-path transition at every corner, derived from the typical corner's
# 150 ps at the clock pins and what the slow corner adds
set_max_transition -clock_path 0.20 [all_clocks]

# Data transition at every corner: the functional mode's limit (16% of the
# 6.25 ns core period), so that one repair serves every mode, and inside
# the range of 1.263 ns to which the libraries are characterized
set_max_transition 1.0 [current_design]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift holds both test controls high, so every clock gate passes its clock,
# the synchronizers pass the reset pins and the flops take their scan inputs.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The clock gates of the spare flops have their enable on a tie-low, which
# the timer takes for a stopped clock without reading the test enable. Their
# enable is set high as scan_en makes it, so that the shift paths through
# the spare flops are timed.
set_case_analysis 1 [get_pins -quiet spare_*_gate0/GATE]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] fme_ports.sdc]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Chains 0 to 6 shift on clk and chain 7 on fab_clk. The tester drives and
# samples them a quarter of the shift period from the clock edge.
set clk_scan_in   [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_scan_out  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$clk_outside -max 10.0 $clk_scan_in
set_input_delay  {*}$clk_outside -min 0.0  $clk_scan_in
set_output_delay {*}$clk_outside -max 10.0 $clk_scan_out
set_output_delay {*}$clk_outside -min 0.0  $clk_scan_out

set_input_delay  {*}$fab_outside -max 10.0 [get_ports {scan_in[7]}]
set_input_delay  {*}$fab_outside -min 0.0  [get_ports {scan_in[7]}]
set_output_delay {*}$fab_outside -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$fab_outside -min 0.0  [get_ports {scan_out[7]}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# In shift the synchronizers pass rst_n straight to every core flop, and the
# tester holds it inactive while the chains shift. Bound it to half the
# shift period and drop the hold check, since it never toggles against clk.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# fab_rst_n reaches the fabric flops the same way and is held alike.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports fab_rst_n]
set_false_path -hold -from [get_ports fab_rst_n]
