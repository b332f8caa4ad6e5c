# Corwen-SCH sign-off configuration
include = "signoff/corwen_sch.limits.toml"
design = "design.json"
patience = 3

# Build folders, so that a run can judge another build: -D layout=build/other/pnr
[vars]
synth = "build/synth"
layout = "build/pnr"

[files]
synth = "$synth/corwen_sch.v"
def = "$layout/5_final.def"
gds = "$layout/5_final.gds"

# Functional and scan-shift modes
[[mode]]
name = "func"
sdc = ["constraints/corwen_sch_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/corwen_sch_shift.sdc"]

# Macros, with models of the right ports
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

# Scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

# Asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through two-flop synchronizers"

# Scan ports in functional mode, where the chains are idle, get half a core period
[[timing.port]]
name = ["scan_in"]
modes = ["func"]
input_ns = [0.0, 0.42]

[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [0.0, 0.42]

# Scan shift at 100 MHz: every port gets 40% of the 10 ns period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
