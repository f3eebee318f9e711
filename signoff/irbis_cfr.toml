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
