# Keelson-ILF sign-off configuration
include = "signoff/keelson_ilf.limits.toml"
design = "design.json"

[files]
synth = "build/synth/keelson_ilf.v"
def = "build/final/keelson_ilf.def"
gds = "build/final/keelson_ilf.gds"

# Macros with the project's own simulation models
[[macro]]
name = "fakeram7_256x256"
model = ["tb/macros/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/macros/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/keelson_ilf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/keelson_ilf_shift.sdc"]

# Scan is stitched in layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched into 16 chains after the floorplan"

# Reset inputs
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset port passes a two-flop synchronizer of its own clock on both edges"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the reset ports drive the flops directly in shift"

# Power on the sustained workload
[power]
workload = "test=workload"
