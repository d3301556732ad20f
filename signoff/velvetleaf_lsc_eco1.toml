# ----------------------------------------------------------------------
# velvetleaf_lsc_eco1.toml
# Sign-off of release 1.1, the functional ECO
# ----------------------------------------------------------------------

include = ["signoff/velvetleaf_lsc.limits.toml", "signoff/power_sources.toml",
           "signoff/velvetleaf_lsc_eco1.frozen.toml"]
design  = "eco/design.json"

# The ECO's build folder, which a run may point elsewhere with -D
[vars]
flow = "build/eco1/flow"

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
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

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
# Frozen against release 1.0 and the ECO's own goals
# ======================================================================

# The frozen table is in the included file, which eco/frozen_except.py
# writes from the ECO stages' records. The goals bound what the ECO adds
# and reroutes by what copying the changed registers' fan-in cones from
# the resynthesized netlist would take: 532 gates and the 3 new registers
# in 613 nets (patch record, build/eco1/patch/patch.json).
[[goal]]
figure = "cells_added"
max    = 535

[[goal]]
figure = "nets_rerouted"
max    = 613
