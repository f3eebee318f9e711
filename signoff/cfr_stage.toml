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
