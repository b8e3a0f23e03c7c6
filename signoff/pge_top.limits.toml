# ---------------------------------------------------------------
# pge_top.limits.toml  top-level limits (specification)
# ---------------------------------------------------------------

kind = "block"
kit  = "asap7"

# Ceiling of twice the 16,000-instance estimate of top logic, held exactly.
cells = 32000

[limits]
size_ratio  = 1.0
# 3% per rail at 1.25 times peak power is 2.4% at peak.
# The levels' drops add: top 2.0%, slice 0.4%.
ir_drop_pct = 2.0

# ---------------------------------------------------------------
# Layers
# ---------------------------------------------------------------

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# ---------------------------------------------------------------
# Macro power for IR, at one access per cycle
# ---------------------------------------------------------------

[power]
macro_mw = { fakeregfile_128x64 = 1.5 }

# ---------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "scan_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# ---------------------------------------------------------------
# Port budgets, from the mean register clock arrival
# ---------------------------------------------------------------

# Pair stream from the abutting probe stage, west edge
[[timing.port]]
name      = ["pair_*"]
modes     = ["func"]
input_ns  = [0.0, 0.40]
output_ns = [0.0, 0.40]

# Payload stream, east edge
[[timing.port]]
name      = ["payload_*"]
modes     = ["func"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]

# AXI4 read master toward the NoC router across the unit, north edge
[[timing.port]]
name      = ["axi_*"]
modes     = ["func"]
input_ns  = [0.0, 0.55]
output_ns = [0.0, 0.55]
load_ff   = 8.0

# Test, BIST and status ports
[[timing.port]]
name       = ["*"]
modes      = ["func"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# ---------------------------------------------------------------
# Throughput
# ---------------------------------------------------------------

# Payloads per cycle in the sustained-workload run, steady state
[[goal]]
figure = "bench_payloads_per_cycle"
min    = 1.96

# ---------------------------------------------------------------
# Outline at RTL freeze
# ---------------------------------------------------------------

# 345.600 x 210.600 um, sized for 52% starting utilization of the
# rows left by the slices, macros, halos and the keep-out.
[[goal]]
figure = "die_area_um2"
max    = 72784.0
