# irbis_cfr sign-off configuration
include = "signoff/irbis_cfr.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/irbis_cfr.synth.v"
def = "build/flow/irbis_cfr/6_final.def"
gds = "build/flow/irbis_cfr/6_final.gds"

# Timing modes
[[mode]]
name = "func"
sdc = ["constraints/irbis_cfr.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/irbis_cfr.shift.sdc"]

# Scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after global placement, and scan_en is low in functional mode"

# Kit SRAMs behind the wrappers
[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

# Every port's driver and load, as the interface document states them
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Scan ports in functional mode: half a period of their chain's clock
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.339]
output_ns = [0.0, 0.339]

# Shift mode at 100 MHz: the functional budgets in ns, and half the scan period for the chains
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.27]
output_ns = [0.0, 4.5]

# Scan enable in shift: 30% of the period against clk, so that its path through to scan_out fits beside that port's half period
[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 3.0]

# Clock-domain crossings of the ring FIFOs and the two resets
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_cdc.command_read_gray", "u_ring_cdc.command_write_gray", "u_ring_cdc.core_acknowledge", "u_ring_cdc.core_request", "u_ring_cdc.response_read_gray", "u_ring_cdc.response_write_gray", "u_ring_cdc.ring_acknowledge", "u_ring_cdc.ring_request"]
reason = "Gray-coded FIFO pointers and the reset request and acknowledge of each side, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.u_sync.stage1"]
modes = ["func"]
reason = "the ring reset pin enters only its own reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.u_sync.stage1"]
modes = ["func"]
reason = "the core reset pin enters only its own reset synchronizer"

# Shift leaves scan_en free, so the reset pins reach their synchronizers' D inputs there too
[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.u_sync.stage1"]
modes = ["shift"]
reason = "with scan_en free in shift, the ring reset pin still enters only its own reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.u_sync.stage1"]
modes = ["shift"]
reason = "with scan_en free in shift, the core reset pin still enters only its own reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_cdc.response_storage"]
to = ["u_ring_node.output_data", "u_ring_node.read_word"]
reason = "response FIFO words, read only after the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_ring_cdc.command_storage"]
to = ["u_regs.access_address", "u_regs.access_data", "u_regs.access_write", "u_regs.state", "u_ring_cdc.reads_owed"]
reason = "command FIFO words, read only after the synchronized write pointer shows them written"

# Targets of release 1.4, a drop-in for release 1.3 laid out again from the RTL: the standard-cell
# area of release 1.2's target, spares included, the same power on the workload, and the setup and
# hold margins of release 1.1
[[goal]]
figure = "cell_area_um2"
max = 24350

[[goal]]
figure = "power_mw"
max = 141.5

[[goal]]
figure = "setup_slack_ns"
min = 0.015

[[goal]]
figure = "hold_slack_ns"
min = 0.008
