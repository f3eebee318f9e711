# irbis_cfr_g4 sign-off configuration
include = "signoff/irbis_cfr_g4.limits.toml"
design = "designs/irbis_cfr_g4.json"
patience = 3

[files]
synth = "build/synth/irbis_cfr_g4/irbis_cfr_g4.synth.v"
def = "build/flow/irbis_cfr_g4/6_final.def"
gds = "build/flow/irbis_cfr_g4/6_final.gds"

# Timing modes
[[mode]]
name = "func"
sdc = ["constraints/irbis_cfr_g4.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/irbis_cfr_g4.shift.sdc"]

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

# Hardened stage, placed four times
[[macro]]
name = "cfr_stage"
lef = "build/views/cfr_stage/lef/cfr_stage.lef"
gds = "build/flow/cfr_stage/6_final.gds"
lib = { slow = "build/views/cfr_stage/lib/cfr_stage_slow.lib", typical = "build/views/cfr_stage/lib/cfr_stage_typical.lib", fast = "build/views/cfr_stage/lib/cfr_stage_fast.lib" }
report = "build/signoff/cfr_stage/report.json"
