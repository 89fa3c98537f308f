# Sibia-NR sign-off settings shared by the 1.1 GHz part and the 1.25 GHz grade
# Each configuration sets core_period, in ps, which both modes' constraints
# take as the core period and the crossing bound.

[files]
synth = "build/syn/sibia_nr.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

# Timing modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "$core_period", CROSSING_BOUND = "$core_period" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CROSSING_BOUND = "$core_period" }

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

# Tall stripes at the height limit
# Each run takes about 650,000 core cycles, too long for the netlist
# simulations, which repeat every bench run eight times. The coverage and
# mutant checks run them.
[[extra_bench]]
top = "sibia_nr_tb"
files = ["tb/sibia_nr_tb.sv"]
plusargs = ["+test=tall +height=4088", "+test=tall +height=4092"]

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
from = ["u_nr_control.u_apb_crossing.in_reset"]
to = ["u_nr_control.u_apb_slave.u_core_reset_sync.meta"]
reason = "core-in-reset flag for the APB side, high from the reset until 16 core cycles after it, two flops in the APB domain"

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

# Project checks of make signoff, planted at a release
# The copies keep the built files' dates but lack the layout's intermediate
# databases, so make would redo the layout: each command runs its check on the
# built files, with make -o for every prerequisite that the check reads. The
# scan shift calls its inner target, because a sub-make does not inherit -o, and
# -W on the bench writer makes it shift again through the damaged netlist.
# make signoff runs these checks ahead of the sign-off command, so that their
# built files are there to copy.

[[fault]]
name = "m7_reserved_wire"
build = "python3 tests/faults/m7_reserved_wire.py build/pnr/final/sibia_nr.def"
command = "make -o build/pnr/final/sibia_nr.def check_m7_tracks"
says = "Shapes on reserved tracks: signal wire"
needs = ["build/pnr/final/sibia_nr.def"]
release = true

[[fault]]
name = "scan_enable_cut"
build = "python3 tests/faults/scan_enable_cut.py build/pnr/final/sibia_nr.v"
command = "make --no-print-directory scan_sim STITCH_NETLIST=build/pnr/final/sibia_nr.v CHAIN_MAP=build/pnr/order/chains.txt SCAN_DIR=build/scan_final -o build/pnr/order/chains.txt -o build/pnr/final/sibia_nr.v -W scripts/scan_shift_bench.py"
says = "SCAN SHIFT FAIL"
needs = ["build/pnr/final/sibia_nr.v", "build/pnr/order/chains.txt"]
release = true

[[fault]]
name = "unexpected_latch"
build = "bash tests/faults/unexpected_latch.sh build/pnr/final.def"
command = "make -o build/pnr/final.def check_final_floorplan"
says = "1 plain flops or latches"
needs = ["build/pnr/final.def"]
release = true

[[fault]]
name = "die_grid_step"
build = "bash tests/faults/die_grid_step.sh build/pnr/final.def"
command = "make -o build/pnr/final.def check_final_floorplan"
says = "frozen die             FAIL"
needs = ["build/pnr/final.def"]
release = true

[[fault]]
name = "slvt_share"
build = "bash tests/faults/slvt_share.sh build/pnr/final.def"
command = "make -o build/pnr/final.def vt_share"
says = "vt_share: FAIL"
needs = ["build/pnr/final.def"]
release = true

# The sign-off command's bench reads an undriven net as 0, so only the
# four-state run shows the busy flag's lost driver, as an unknown BUSY.
[[fault]]
patch = "tests/faults/write_busy_undriven.patch"
command = "make sim"
says = "BENCH FAIL read of 008 returned 0000000X"

[[fault]]
patch = "tests/faults/take_end_pending.patch"
command = "make proof_busy"
says = "failed assertion front_busy.l_busy"

[[fault]]
patch = "tests/faults/output_valid_reset.patch"
command = "make sim"
says = "unknown stream control"
release = true

[[fault]]
name = "low_toggle_coverage"
build = "python3 tests/faults/low_toggle_coverage.py build/toggle_coverage/coverage.dat"
command = "make -o build/toggle_coverage/coverage.dat toggle_coverage"
says = "toggle_coverage: FAIL toggle coverage"
needs = ["build/toggle_coverage/coverage.dat"]
release = true

[[fault]]
name = "truncated_spef"
build = "bash tests/faults/truncated_spef.sh build/pnr/final/sibia_nr.spef"
command = "make -o build/pnr/final/sibia_nr.odb -o build/pnr/final/sibia_nr.spef clock_report"
says = "clock_report] Error"
needs = ["build/pnr/final/sibia_nr.odb", "build/pnr/final/sibia_nr.spef"]
release = true

[[fault]]
name = "scan_in_early"
build = "python3 tests/faults/scan_in_early.py constraints/func.sdc constraints/func.sdc"
command = "make -o build/pnr/final/sibia_nr.odb -o build/pnr/final/sibia_nr.spef port_hold"
says = "with the specified driver"
needs = ["build/pnr/final/sibia_nr.odb", "build/pnr/final/sibia_nr.spef"]
release = true
