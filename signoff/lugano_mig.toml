include = "signoff/lugano_mig.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/lugano_mig/1_synth.v"
odb = "build/lugano_mig/6_final.odb"
gds = "build/lugano_mig/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# memories: the kit's views with our own behavioural models
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# scan is stitched after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and stitched after placement; scan ports stand in the RTL with outputs tied low"

[power]
workload = "test=workload"
