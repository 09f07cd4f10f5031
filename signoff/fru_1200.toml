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

# HAND-OFF VIEWS
# Release 1.2's views, in a folder of their own with the cell name fru. make handoff_1200 builds
# them from the speed grade's layout, and make update_handoff_1200 copies them into handoff/fru_1200/.
[[rebuilt]]
committed = "handoff/fru_1200/fru.lef"
built = "build/fru_1200/handoff/fru.lef"

[[rebuilt]]
committed = "handoff/fru_1200/fru_SS.lib.gz"
built = "build/fru_1200/handoff/fru_SS.lib.gz"

[[rebuilt]]
committed = "handoff/fru_1200/fru_TT.lib.gz"
built = "build/fru_1200/handoff/fru_TT.lib.gz"

[[rebuilt]]
committed = "handoff/fru_1200/fru_FF.lib.gz"
built = "build/fru_1200/handoff/fru_FF.lib.gz"

[[rebuilt]]
committed = "handoff/fru_1200/fru.pin_order"
built = "build/fru_1200/handoff/fru.pin_order"

[[rebuilt]]
committed = "handoff/fru_1200/fru_func.sdc"
built = "build/fru_1200/handoff/fru_func.sdc"

[[rebuilt]]
committed = "handoff/fru_1200/fru_shift.sdc"
built = "build/fru_1200/handoff/fru_shift.sdc"

[[rebuilt]]
committed = "handoff/fru_1200/spare_cells.txt"
built = "build/fru_1200/handoff/spare_cells.txt"

[[rebuilt]]
committed = "handoff/fru_1200/SHA256SUMS"
built = "build/fru_1200/handoff/SHA256SUMS"
