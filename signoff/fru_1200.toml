include = "signoff/fru_1200.limits.toml"
design = "fru_1200/design.json"

[vars]
layout = "build/fru_1200/final"

[files]
synth = "build/fru_1200/synth/fru.v"
def = "$layout/fru.def"
gds = "$layout/fru.gds"

[[mode]]
name = "func"
sdc = ["constraints/fru_1200_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fru_1200_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after global placement"
