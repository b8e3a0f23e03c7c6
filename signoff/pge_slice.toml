# ---------------------------------------------------------------------
# pge_slice.toml  Sign-off configuration of the slice partition
# ---------------------------------------------------------------------

include = "signoff/pge_slice.limits.toml"
design  = "designs/pge_slice.json"

[files]
synth = "build/flow/pge_slice/results/asap7/pge_slice/base/1_2_yosys.v"
odb   = "build/flow/pge_slice/results/asap7/pge_slice/base/6_final.odb"
gds   = "build/flow/pge_slice/results/asap7/pge_slice/base/6_final.gds"

# ---------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["models/pge_sram_fault_pkg.sv", "models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["models/pge_sram_fault_pkg.sv", "models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/pge_sram_fault_pkg.sv", "models/fakeregfile_128x64.sv"]

# ---------------------------------------------------------------------
# Bench of the slice ports
# ---------------------------------------------------------------------

# The top's bench cannot see the slice ports, so the request credits and
# the payload lane credits are checked here with the slice alone.
[[extra_bench]]
top      = "pge_slice_tb"
files    = ["tb/pge_ref_model.sv", "tb/pge_slice_tb.sv"]
plusargs = ["+test=credits +seed=1", "+test=random +seed=2"]

# ---------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/constraints/pge_slice.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/pge_slice.shift.sdc"]

# ---------------------------------------------------------------------
# Port budgets of the slice
# ---------------------------------------------------------------------

# Both sides of every slice port are registered. The top's side crosses up
# to 200 um of spine and channel, so it gets 600 ps and the slice 400 ps.
# The inputs' least delay is 25 ps, below the fastest top flop's clock to
# output at the fast corner (26.8 ps, LVT SDFHx1, no load), in both modes.
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.025, 0.60]
output_ns = [0.0, 0.60]

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.25, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# ---------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped to scan flops and stitched after the floorplan"

# ---------------------------------------------------------------------
# Unread ports
# ---------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the slice's reset register is a scan flop, so test mode needs no bypass inside the slice; the pin keeps the slice's test ports alike with the top's"
