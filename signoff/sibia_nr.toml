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

# Scan
[[allow]]
what = "latch"
names = ["scan_lockup"]
reason = "lockup latch on pclk where chain 7 passes from the APB flops to the core flops; it holds the last APB bit for half a shift period, so the core clock's skew cannot race it"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps the flops for scan flops and stitches the chains; the RTL ties the scan outputs low"

# Port bits that the interface leaves unused
[[allow]]
what = "constant_output"
names = ["m_axis_tdata[10]", "m_axis_tdata[11]", "m_axis_tdata[12]", "m_axis_tdata[13]", "m_axis_tdata[14]", "m_axis_tdata[15]", "m_axis_tdata[26]", "m_axis_tdata[27]", "m_axis_tdata[28]", "m_axis_tdata[29]", "m_axis_tdata[30]", "m_axis_tdata[31]", "m_axis_tdata[42]", "m_axis_tdata[43]", "m_axis_tdata[44]", "m_axis_tdata[45]", "m_axis_tdata[46]", "m_axis_tdata[47]", "m_axis_tdata[58]", "m_axis_tdata[59]", "m_axis_tdata[60]", "m_axis_tdata[61]", "m_axis_tdata[62]", "m_axis_tdata[63]"]
reason = "the upper 6 bits of each 16-bit pixel slot are zero on the output stream, as the interface specification states"

[[allow]]
what = "unread_input"
names = ["s_axis_tdata[10]", "s_axis_tdata[11]", "s_axis_tdata[12]", "s_axis_tdata[13]", "s_axis_tdata[14]", "s_axis_tdata[15]", "s_axis_tdata[26]", "s_axis_tdata[27]", "s_axis_tdata[28]", "s_axis_tdata[29]", "s_axis_tdata[30]", "s_axis_tdata[31]", "s_axis_tdata[42]", "s_axis_tdata[43]", "s_axis_tdata[44]", "s_axis_tdata[45]", "s_axis_tdata[46]", "s_axis_tdata[47]", "s_axis_tdata[58]", "s_axis_tdata[59]", "s_axis_tdata[60]", "s_axis_tdata[61]", "s_axis_tdata[62]", "s_axis_tdata[63]", "apb_paddr[0]", "apb_paddr[1]"]
reason = "the upper 6 bits of each input pixel slot and the byte-address bits 1 and 0 are ignored, as the interface specification states"

# Released hand-off views, which make handoff rebuilds from the final design
[[rebuilt]]
committed = "views/sibia_nr.lef"
built = "build/handoff/sibia_nr.lef"

[[rebuilt]]
committed = "views/sibia_nr_ss.lib"
built = "build/handoff/sibia_nr_ss.lib"

[[rebuilt]]
committed = "views/sibia_nr_ff.lib"
built = "build/handoff/sibia_nr_ff.lib"

# The stack word check catches the two mutants that change only the stacks'
# word use. The mutant check reads the RTL without assertions, so these
# faults show the catch instead.
[[fault]]
patch = "tests/faults/stack_read_count.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/stack_output_valid.patch"
fails = "bench"
