# ============================================================================
# fme_ports.sdc
# Port drivers, loads, derates and budgets of fme
# ============================================================================

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# ----------------------------------------------------------------------------
# Core clock interfaces
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]

# Command stream
set cmd_inputs  [get_ports {cmd_valid cmd_last cmd_data[*]}]
set cmd_outputs [get_ports cmd_ready]
set_input_delay  {*}$clk_outside -max 2.9 $cmd_inputs
set_input_delay  {*}$clk_outside -min 0.0 $cmd_inputs
set_output_delay {*}$clk_outside -max 2.9 $cmd_outputs
set_output_delay {*}$clk_outside -min 0.0 $cmd_outputs

# Result stream
set res_inputs  [get_ports res_ready]
set res_outputs [get_ports {res_valid res_last res_data[*]}]
set_input_delay  {*}$clk_outside -max 3.2 $res_inputs
set_input_delay  {*}$clk_outside -min 0.0 $res_inputs
set_output_delay {*}$clk_outside -max 3.2 $res_outputs
set_output_delay {*}$clk_outside -min 0.0 $res_outputs

# Window load
set win_inputs  [get_ports {win_valid win_last win_data[*]}]
set win_outputs [get_ports win_ready]
set_input_delay  {*}$clk_outside -max 3.9 $win_inputs
set_input_delay  {*}$clk_outside -min 0.0 $win_inputs
set_output_delay {*}$clk_outside -max 3.9 $win_outputs
set_output_delay {*}$clk_outside -min 0.0 $win_outputs

# Original and residual load
set org_inputs  [get_ports {org_valid org_last org_data[*]}]
set org_outputs [get_ports org_ready]
set_input_delay  {*}$clk_outside -max 3.2 $org_inputs
set_input_delay  {*}$clk_outside -min 0.0 $org_inputs
set_output_delay {*}$clk_outside -max 3.2 $org_outputs
set_output_delay {*}$clk_outside -min 0.0 $org_outputs

# ----------------------------------------------------------------------------
# Fabric clock interface
# ----------------------------------------------------------------------------

set fab_outside [at_mean_arrival fab_clk]

# Feedthrough
set ft_inputs  [get_ports {ft_in_valid ft_in_data[*]}]
set ft_outputs [get_ports {ft_out_valid ft_out_data[*]}]
set_input_delay  {*}$fab_outside -max 5.0 $ft_inputs
set_input_delay  {*}$fab_outside -min 0.0 $ft_inputs
set_output_delay {*}$fab_outside -max 5.0 $ft_outputs
set_output_delay {*}$fab_outside -min 0.0 $ft_outputs
