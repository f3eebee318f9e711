# cfr_stage sign-off configuration
include = "signoff/cfr_stage.limits.toml"
design = "designs/cfr_stage.json"
patience = 2

[files]
synth = "build/synth/cfr_stage/cfr_stage.synth.v"
def = "build/flow/cfr_stage/6_final.def"
gds = "build/flow/cfr_stage/6_final.gds"

# Timing modes
[[mode]]
name = "func"
sdc = ["constraints/cfr_stage.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cfr_stage.shift.sdc"]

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

# The library SRAM of the top, which the top's bench holds around the block
[[macro]]
name = "fakeram_256x128"

# Every port's driver and load, as at irbis_cfr's pins
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Functional budgets: 30% of the period for a register at the far end, 35% where the top's logic
# makes or takes the signal (the drain and capture handshakes), half a period for the scan ports
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.203]
output_ns = [0.0, 0.203]

[[timing.port]]
name = "gen_drain*"
modes = ["func"]
input_ns = [0.0, 0.237]

[[timing.port]]
name = "capture_read"
modes = ["func"]
input_ns = [0.0, 0.237]

[[timing.port]]
name = "capture_release"
modes = ["func"]
input_ns = [0.0, 0.237]

[[timing.port]]
name = "gen_idle*"
modes = ["func"]
output_ns = [0.0, 0.237]

[[timing.port]]
name = "capture_full"
modes = ["func"]
output_ns = [0.0, 0.237]

[[timing.port]]
name = "capture_tags*"
modes = ["func"]
output_ns = [0.0, 0.237]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.339]
output_ns = [0.0, 0.339]

# Shift mode at 100 MHz: the same shares of the shift period, and 30% for scan_en
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
