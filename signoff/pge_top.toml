# ---------------------------------------------------------------------
# pge_top.toml  Sign-off configuration of the top level
# ---------------------------------------------------------------------

include = "signoff/pge_top.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/pge_top/results/asap7/pge_top/base/1_2_yosys.v"
odb   = "build/flow/pge_top/results/asap7/pge_top/base/6_final.odb"
gds   = "build/flow/pge_top/results/asap7/pge_top/base/6_final.gds"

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

[[macro]]
name = "pge_slice"
lef  = "build/flow/pge_slice/views/pge_slice.lef"
gds  = "build/flow/pge_slice/results/asap7/pge_slice/base/6_final.gds"
lib  = { slow = "build/flow/pge_slice/views/pge_slice_slow.lib", fast = "build/flow/pge_slice/views/pge_slice_fast.lib", typical = "build/flow/pge_slice/views/pge_slice_typical.lib" }

# ---------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/constraints/pge_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/pge_top.shift.sdc"]

# ---------------------------------------------------------------------
# Reset
# ---------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "rst_n is asserted asynchronously and released through the two-stage synchronizer"

# In shift mode test_mode selects rst_n around the synchronizer, and the
# port is timed as a synchronous input there.
[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses the synchronizer; the tester drives rst_n synchronously"

# ---------------------------------------------------------------------
# Scan and fixed outputs
# ---------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped to scan flops and stitched after the floorplan"

[[allow]]
what   = "constant_output"
names  = ["axi_arlen*", "axi_arsize*", "axi_arburst*"]
reason = "every read is one INCR burst of two 32-byte beats"
