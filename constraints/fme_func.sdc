# ============================================================================
# fme_func.sdc
# Functional mode constraints of fme
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Core clock: 6.25 ns (160 MHz), the speed grade of release 4.0. The same
# layout is timed for the 140 MHz grade (7.142 ns, the longest period that
# the specification allows) by giving FME_CLK_PERIOD, as a Tcl or
# environment variable; synthesis keeps its 7.142 ns setting that way.
if {[info exists ::FME_CLK_PERIOD]} {
    set clk_period $::FME_CLK_PERIOD
} elseif {[info exists ::env(FME_CLK_PERIOD)]} {
    set clk_period $::env(FME_CLK_PERIOD)
} else {
    set clk_period 6.25
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.21 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

create_clock -name fab_clk -period 10.0 [get_ports fab_clk]
set_clock_uncertainty -setup 0.30 [get_clocks fab_clk]
set_clock_uncertainty -hold  0.05 [get_clocks fab_clk]

# Clock-path transition at every corner, derived from the typical corner's
# 150 ps at the clock pins and what the slow corner adds
set_max_transition -clock_path 0.20 [all_clocks]

# Data transition at every corner: 16% of the 6.25 ns core period (14% of
# 7.142 ns), and inside the range of 1.263 ns to which the libraries are
# characterized
set_max_transition 1.0 [current_design]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Operation holds the test controls low, so the clock gates and reset
# synchronizers take their functional paths and scan shift is off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] fme_ports.sdc]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# The chains are stitched through the functional flops, so their ends are
# timed in operation too. A short budget keeps the first and last flop of
# every chain beside its pin.
set clk_scan_in   [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_scan_out  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$clk_outside -max 2.0 $clk_scan_in
set_input_delay  {*}$clk_outside -min 0.0 $clk_scan_in
set_output_delay {*}$clk_outside -max 2.0 $clk_scan_out
set_output_delay {*}$clk_outside -min 0.0 $clk_scan_out

set_input_delay  {*}$fab_outside -max 2.0 [get_ports {scan_in[7]}]
set_input_delay  {*}$fab_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$fab_outside -max 2.0 [get_ports {scan_out[7]}]
set_output_delay {*}$fab_outside -min 0.0 [get_ports {scan_out[7]}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# rst_n is asynchronous to clk and only clears the synchronizer, which
# releases it on clk. Bound the wire to the synchronizer to half the core
# period (3.125 ns at 6.25 ns, 3.571 ns at 7.142 ns) and drop the hold
# check, which has no meaning for an asynchronous pin.
set_max_delay [expr {$clk_period / 2.0}] -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# fab_rst_n is asynchronous to fab_clk in the same way, with the bound at
# half the fabric period.
set_max_delay 5.0 -ignore_clock_latency -from [get_ports fab_rst_n]
set_false_path -hold -from [get_ports fab_rst_n]
