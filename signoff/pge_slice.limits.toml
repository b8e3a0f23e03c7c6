# ---------------------------------------------------------------
# pge_slice.limits.toml  slice partition limits (specification)
# ---------------------------------------------------------------

kind = "block"
kit  = "asap7"

# Ceiling of twice the 24,000-instance estimate, held exactly.
cells = 48000

[limits]
size_ratio  = 1.0
# 3% per rail at 1.25 times peak power is 2.4% at peak.
# The levels' drops add: top 2.0%, slice 0.4%.
ir_drop_pct = 0.4

# ---------------------------------------------------------------
# Layers
# ---------------------------------------------------------------

[routing]
top_layer        = "M5"
top_supply_layer = "M6"

# ---------------------------------------------------------------
# Macro power for IR, at one access per cycle
# ---------------------------------------------------------------

[power]
macro_mw = { fakeram_256x64 = 2.0, fakeram7_64x256 = 2.0 }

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
# Outline at RTL freeze
# ---------------------------------------------------------------

# 149.472 x 100.440 um, sized for 54% starting utilization of the
# rows left by macros, halos and the keep-out.
[[goal]]
figure = "die_area_um2"
max    = 15013.0
