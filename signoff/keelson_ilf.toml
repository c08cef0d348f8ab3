# Keelson-ILF sign-off configuration
include = "signoff/keelson_ilf.limits.toml"
design = "design.json"

# Reading the RTL for the netlist comparison takes about 16 minutes at this size, past the default time-out
patience = 6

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

# Inputs that no logic reads
[[allow]]
what = "unread_input"
names = ["cdat_data[125]", "cdat_data[126]", "cdat_data[127]", "paddr[0]", "paddr[1]", "pwdata[15]", "pwdata[31]"]
reason = "bits 125 to 127 are reserved in every coding-stream format, APB addresses are word addresses, and no register field holds write-data bits 15 and 31"

# APB crossing into the core clock and back
[[crossing]]
scheme = "synchroniser"
from = ["bridge.ack", "bridge.req", "registers.irq_level"]
reason = "the four-phase request and acknowledge levels and the interrupt level each pass a two-flop synchronizer into the other clock"

[[crossing]]
scheme = "reset"
from = ["core_reset.held"]
modes = ["func"]
reason = "the synchronized core reset passes a two-flop synchronizer into the APB clock, where it lets a request abandoned by an APB reset fall"

[[crossing]]
scheme = "qualified"
from = ["bridge.hold_addr", "bridge.hold_wdata", "bridge.hold_write"]
reason = "the APB side holds address, direction and write data unchanged while the request is high, and the core uses them only once the synchronized request has risen"

[[crossing]]
scheme = "qualified"
from = ["bridge.response_rdata", "bridge.response_err"]
to = ["bridge.prdata", "bridge.pslverr"]
reason = "the core holds its response unchanged while the acknowledge is high, and the APB side captures it only once the synchronized acknowledge has risen"
