# Corwen-SCH sign-off settings shared by revision A and stepping B
include = "signoff/corwen_sch.limits.toml"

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

# Inputs that no logic reads
[[allow]]
what = "unread_input"
names = ["event_data[12]", "event_data[13]", "event_data[14]", "event_data[15]"]
reason = "the backlog event's bits 15 to 12 are reserved and not read"

[[allow]]
what = "unread_input"
names = ["depart_data[26]", "depart_data[27]", "depart_data[28]", "depart_data[29]", "depart_data[30]", "depart_data[31]"]
reason = "the departure report's bits 31 to 26 are reserved and not read"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "NONSEQ and SEQ transfers are taken alike, so only htrans[1] tells a transfer from IDLE and BUSY"

[[allow]]
what = "unread_input"
names = ["hwdata[31]"]
reason = "bit 31 is reserved in every writable register and memory word, so no flop keeps it"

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
reason = "both resets are asserted asynchronously and released through two-flop synchronizers; rst_n has three, one for the core's reset tree, one beside the north pins that clears event_ready and the grant at its assertion, and one on hclk through which the fabric side sees the core reset at once"

# AHB handshake between the fabric and core clocks
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.request"]
to = ["u_handshake.u_sync_req.stage1"]
reason = "the AHB side's request level of the four-phase handshake, taken into the core clock by two flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_handshake.acknowledge"]
to = ["u_ahb.u_sync_ack.stage1"]
reason = "the core's acknowledge level of the four-phase handshake, taken into the fabric clock by two flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_datapath.u_init.init_done"]
to = ["u_ahb.u_sync_ready.stage1"]
reason = "the core-ready level, which rises once after the memories are cleared and falls only with the core reset"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.request_write", "u_ahb.request_address", "u_ahb.request_data"]
to = ["u_handshake.access_write", "u_handshake.access_address", "u_handshake.access_data"]
reason = "loaded at the hclk edge at which the request rises and held, with no reset, until the next request starts, which waits until the acknowledge has fallen; the core takes them only in the cycle in which its synchronized request is first seen high, two or three core edges after the rise"

[[crossing]]
scheme = "qualified"
from = ["u_handshake.read_data"]
to = ["u_ahb.hrdata"]
reason = "loaded at the core edge at which the acknowledge rises and held, with no reset, until the next access finishes; the fabric side takes it only once its synchronized acknowledge is high"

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
