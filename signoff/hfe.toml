# =====================================================================
# hfe.toml    Sign-off configuration of the halo fold and unfold engine
# =====================================================================

include = "signoff/hfe.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/flow/results/hfe/1_synth.v"
odb   = "build/flow/results/hfe/6_final.odb"
gds   = "build/flow/results/hfe/6_final.gds"

# ---------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/hfe_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hfe_shift.sdc"]

# ---------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# ---------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement"

# ---------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------

# The sign-off workload is the full-rate fold. The idle and quarter-rate
# windows of test=quarter are measured by the same check with -D load=,
# from= and to= (scripts/power_ratios.py compares the three).
[vars]
load = "workload"
from = "power_from_ns"
to   = "power_to_ns"

[power]
workload = "test=$load"
from_ns  = "$from"
to_ns    = "$to"
