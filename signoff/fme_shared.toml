# ----------------------------------------------------------------------------
# fme_shared.toml
# Sign-off settings shared by the block and its ECOs
# ----------------------------------------------------------------------------

# Kit macros
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/fme_func.sdc"]
vars = { FME_CLK_PERIOD = "$clk_period" }

[[mode]]
name = "shift"
sdc  = ["constraints/fme_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/fme_capture.sdc"]

# Resets: asynchronous assertion, synchronized release
[[crossing]]
scheme   = "reset"
from     = ["rst_n", "fab_rst_n"]
modes    = ["func"]
reason   = "outside reset pins, released through fme_reset_sync"

[[crossing]]
scheme   = "other"
from     = ["rst_n", "fab_rst_n"]
modes    = ["shift", "capture"]
reason   = "in test modes the synchronizers pass the reset pins straight through so that scan controls them"

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by the layout flow; the RTL ties scan_out low"

# Port budgets that the specification's limits leave open: the scan ports in
# both modes, and the functional ports while scan shifts, where they keep
# their functional budgets.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "win_*"
modes = ["shift"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

[[timing.port]]
name = "org_*"
modes = ["shift"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

[[timing.port]]
name = "cmd_*"
modes = ["shift"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]

[[timing.port]]
name = "ft_in_*"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "ft_out_*"
modes = ["shift"]
output_ns = [0.0, 5.0]

# Capture: the tester applies inputs and strobes outputs a quarter of its
# 40 ns period from the clock edge, as for the chains in shift. One entry
# for each port group, so that each states the group it bounds.

# Command stream, driven and strobed by the tester in capture
[[timing.port]]
name = "cmd_*"
modes = ["capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Result stream, driven and strobed by the tester in capture
[[timing.port]]
name = "res_*"
modes = ["capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Window load, driven and strobed by the tester in capture
[[timing.port]]
name = "win_*"
modes = ["capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Original and residual load, driven and strobed by the tester in capture
[[timing.port]]
name = "org_*"
modes = ["capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Feedthrough, driven and strobed by the tester on fab_clk in capture
[[timing.port]]
name = "ft_in_*"
modes = ["capture"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "ft_out_*"
modes = ["capture"]
output_ns = [0.0, 10.0]

# Scan ports: the inputs reach no flop with scan_en low, and each output
# shows its chain's last flop, strobed like the functional outputs
[[timing.port]]
name = "scan_*"
modes = ["capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
