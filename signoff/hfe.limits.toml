# ---------------------------------------------------------------------
# hfe.limits.toml    sign-off limits of the halo fold and unfold engine
# ---------------------------------------------------------------------

kind = "block"
kit  = "asap7"

# Ceiling: twice the planned 48,000 instances
cells = 96000

[limits]
# Static drop of 3% per rail at 1.25 times full-rate fold power. Drop is
# linear in current, so the bar at the workload's own power is 3 / 1.25.
ir_drop_pct = 2.4

[routing]
top_layer = "M7"

# SRAM power for the IR analysis, at full access
[power]
macro_mw.fakeram_256x128 = 2.0
macro_mw.fakeram7_64x256 = 2.5

# ---------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = ["pclk"]
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# Scan shift: both clocks at 100 MHz
[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# ---------------------------------------------------------------------
# Ports
# ---------------------------------------------------------------------

# Network ingress and egress, from the adjacent interface
[[timing.port]]
name      = ["net_in_*", "net_out_*"]
modes     = ["func"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]

# Solver port, across the spine
[[timing.port]]
name      = ["sol_*"]
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Block-complete, to the node controller across the spine
[[timing.port]]
name      = ["blk_*"]
modes     = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name      = ["apb_*"]
modes     = ["func"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Scan ports, half of the clock period in either mode
[[timing.port]]
name       = ["scan_*"]
modes      = ["func", "shift"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Functional ports during scan shift
[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Drivers and loads of every port
[[timing.port]]
name    = ["*"]
modes   = ["func", "shift"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

# ---------------------------------------------------------------------
# Goals
# ---------------------------------------------------------------------

# All twelve SRAM macros: 8 x 16.72 x 84 um plus 4 x 33.25 x 46.8 um
[[goal]]
figure = "macro_area_um2"
min    = 17460

# Payload flits accepted per 1000 cycles on random-order traffic, with
# net_in_valid held high (full-rate fold workload)
[[goal]]
figure = "bench_fold_random_flits_per_kcycle"
min    = 500

# Flits accepted per 1000 cycles, headers included, with net_in_valid
# held high and consecutive flits in different banks
[[goal]]
figure = "bench_fold_banked_flits_per_kcycle"
min    = 1000

# Flits sent per 1000 cycles, headers included, with net_out_ready held
# high, from the first flit of unfold to the last
[[goal]]
figure = "bench_unfold_flits_per_kcycle"
min    = 1000

# Cycles from the edge that accepts the last contributing flit at net_in
# to the edge that registers blk_done_valid for its block, no contention
[[goal]]
figure = "bench_complete_latency_cycles"
max    = 13

# Outline fixed at RTL freeze: 54% starting utilization of the frozen
# RTL's synthesized cells plus the macros gives a core of 218.160 x
# 207.900 um and a die of 222.480 x 212.220 um (47,214.7 um2)
[[goal]]
figure = "die_area_um2"
max    = 47215
