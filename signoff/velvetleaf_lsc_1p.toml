# ----------------------------------------------------------------------
# velvetleaf_lsc_1p.toml
# Sign-off configuration of the single-port derivative
# ----------------------------------------------------------------------

include = ["signoff/velvetleaf_lsc_1p.limits.toml", "signoff/power_sources_1p.toml"]
design  = "designs/velvetleaf_lsc_1p.json"

# The flow's build folder, which a run may point elsewhere with -D
[vars]
flow = "build/flow_1p"

[files]
synth = "$flow/synth/velvetleaf_lsc.v"
odb   = "$flow/finish/velvetleaf_lsc.odb"
gds   = "$flow/finish/velvetleaf_lsc.gds"

# ======================================================================
# Modes
# ======================================================================

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ======================================================================
# Port budgets beyond the specification's
# ======================================================================

# The tester drives scan_in and strobes scan_out through the chip's pad
# ring, so each side of the boundary gets a quarter of the period (10 ns
# at the 40 ns shift clock).
[[timing.port]]
name      = "scan_in*"
input_pct = [0, 25]

[[timing.port]]
name       = "scan_out*"
output_pct = [0, 25]

# Shift mode keeps the functional budgets on the taps and the status pins
[[timing.port]]
name     = "raw_*"
modes    = ["shift"]
input_ns = [0.0, 3.6]

[[timing.port]]
name     = "main_*"
modes    = ["shift"]
input_ns = [0.0, 3.6]

[[timing.port]]
name      = "sts_*"
modes     = ["shift"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name      = "fault"
modes     = ["shift"]
output_ns = [0.0, 4.5]

# ======================================================================
# Macros
# ======================================================================

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# ======================================================================
# Scan
# ======================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the plain ones before the power grid and the chains are stitched by placement, so scan_out is driven low in the RTL"

# ======================================================================
# Crossings
# ======================================================================

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "rst_n asserts asynchronously and is released through the two-stage synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses the synchronizer, so the tester drives every register's reset straight from the pin and holds it steady while shifting"

# ======================================================================
# Release 3.0 goals
# ======================================================================

# Outline 29% below release 2.0's die of 4,021,364 um2, and no more power
# on the workload than release 2.0's 31.594 mW (run release-2.0e)
[[goal]]
figure = "die_area_um2"
max    = 2850000

[[goal]]
figure = "power_mw"
max    = 31.6
