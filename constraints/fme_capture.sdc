# ============================================================================
# fme_capture.sdc
# Scan capture mode constraints of fme
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The tester pulses the capture clock at its shift rate.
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

# Capture holds test_mode high and scan_en low: every clock gate passes its
# clock through its test input, the synchronizers pass the reset pins
# straight to the flops, and the flops take their functional inputs.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# Drivers, loads, derates and the port groups. The functional budgets that
# this sets are replaced below by the tester's.
source [file join [file dirname [info script]] fme_ports.sdc]

# The tester applies the pattern's inputs and strobes the outputs a quarter
# of the capture period from the clock edge, as it does for the chains in
# shift. Each call replaces the functional budget of the same port.
set capture_clk_inputs  [concat $cmd_inputs $res_inputs $win_inputs $org_inputs]
set capture_clk_outputs [concat $cmd_outputs $res_outputs $win_outputs $org_outputs]
set_input_delay  {*}$clk_outside -max 10.0 $capture_clk_inputs
set_input_delay  {*}$clk_outside -min 0.0  $capture_clk_inputs
set_output_delay {*}$clk_outside -max 10.0 $capture_clk_outputs
set_output_delay {*}$clk_outside -min 0.0  $capture_clk_outputs

set_input_delay  {*}$fab_outside -max 10.0 $ft_inputs
set_input_delay  {*}$fab_outside -min 0.0  $ft_inputs
set_output_delay {*}$fab_outside -max 10.0 $ft_outputs
set_output_delay {*}$fab_outside -min 0.0  $ft_outputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# With scan_en low the scan inputs reach no flop, and each scan output shows
# its chain's last flop, which the tester strobes like any other output.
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

# In capture the synchronizers pass rst_n straight to the asynchronous pins
# of every core flop. The tester changes it only between patterns, with the
# clocks stopped, so recovery is bounded to half the capture period from the
# pin and removal has no meaning against clk.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# fab_rst_n reaches the fabric flops the same way and is held alike.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports fab_rst_n]
set_false_path -hold -from [get_ports fab_rst_n]
