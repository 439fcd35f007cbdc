# margao-etm sign-off configuration
include = "signoff/margao_etm.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

# functional and scan shift modes
[[mode]]
name = "func"
sdc = ["constraints/margao_etm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/margao_etm_shift.sdc"]

# own behavioural models of the kit's memories
[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# scan ports stand in the RTL and are stitched after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"
