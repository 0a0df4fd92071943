# ----------------------------------------------------------------------------
# fme.toml
# Sign-off configuration of the fme block
# ----------------------------------------------------------------------------

include = "signoff/fme.limits.toml"
design  = "design.json"

[files]
synth = "build/fme/synth/fme_synth.v"
def   = "build/fme/final/fme_final.def"
gds   = "build/fme/final/fme_final.gds"

# Kit macros
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/fme_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fme_shift.sdc"]

# Resets: asynchronous assertion, synchronized release
[[crossing]]
scheme   = "reset"
from     = ["rst_n", "fab_rst_n"]
modes    = ["func"]
reason   = "outside reset pins, released through fme_reset_sync"

[[crossing]]
scheme   = "other"
from     = ["rst_n", "fab_rst_n"]
modes    = ["shift"]
reason   = "in test modes the synchronizers pass the reset pins straight through so that scan controls them"

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by the layout flow; the RTL ties scan_out low"
