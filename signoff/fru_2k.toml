include = "signoff/fru_2k.limits.toml"
design = "fru_2k/design.json"

[vars]
layout = "build/fru_2k/final"

# The wide-window derivative is release 1.1's function with a 2,048-slot window, from its own
# patched sources and its own synthesis, laid out in the wider site at 943 ps.
[files]
synth = "build/fru_2k/synth/fru.v"
def = "$layout/fru.def"
gds = "$layout/fru.gds"

[[mode]]
name = "func"
sdc = ["constraints/fru_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fru_shift.sdc"]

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
