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

[power]
workload = "test=workload"
from_ns  = "power_from_ns"
to_ns    = "power_to_ns"
