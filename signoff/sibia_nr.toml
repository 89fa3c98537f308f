# Sibia-NR sign-off configuration
include = "signoff/sibia_nr.limits.toml"
design = "design.json"

[files]
synth = "build/syn/sibia_nr.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

# Timing modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Memories, with the project's own simulation models
[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

# APB handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_nr_control.u_apb_slave.request"]
to = ["u_nr_control.u_apb_crossing.u_request_sync.meta"]
reason = "four-phase request from the APB side, two flops in the core domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_nr_control.u_apb_crossing.acknowledge"]
to = ["u_nr_control.u_apb_slave.u_acknowledge_sync.meta"]
reason = "four-phase acknowledge from the core, two flops in the APB domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.reset"]
to = ["u_nr_control.u_apb_slave.u_core_reset_sync.meta"]
reason = "core-in-reset flag for the APB side, two flops in the APB domain"

[[crossing]]
scheme = "qualified"
from = ["u_nr_control.u_apb_slave.request_addr", "u_nr_control.u_apb_slave.request_write", "u_nr_control.u_apb_slave.request_wdata"]
reason = "address and write data are held from before the request rises until the acknowledge falls, and the core reads them only behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_nr_control.u_apb_crossing.response_data", "u_nr_control.u_apb_crossing.response_error"]
reason = "read data and error are loaded before the acknowledge rises and held until the next request, and the APB side reads them only behind the synchronized acknowledge"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous reset pins, each into its own two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "the tester holds both resets inactive while it shifts, and the synchronizer flops are then part of the chains"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps the flops for scan flops and stitches the chains; the RTL ties the scan outputs low"
