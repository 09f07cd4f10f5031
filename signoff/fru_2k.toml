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

# HAND-OFF VIEWS
# Release 1.5's views, in a folder of their own with the cell name fru. make handoff_2k builds them
# from layout K12, and make update_handoff_2k copies them into handoff/fru_2k/.
[[rebuilt]]
committed = "handoff/fru_2k/fru.lef"
built = "build/fru_2k/handoff/fru.lef"

[[rebuilt]]
committed = "handoff/fru_2k/fru_SS.lib.gz"
built = "build/fru_2k/handoff/fru_SS.lib.gz"

[[rebuilt]]
committed = "handoff/fru_2k/fru_TT.lib.gz"
built = "build/fru_2k/handoff/fru_TT.lib.gz"

[[rebuilt]]
committed = "handoff/fru_2k/fru_FF.lib.gz"
built = "build/fru_2k/handoff/fru_FF.lib.gz"

[[rebuilt]]
committed = "handoff/fru_2k/fru.pin_order"
built = "build/fru_2k/handoff/fru.pin_order"

[[rebuilt]]
committed = "handoff/fru_2k/fru_func.sdc"
built = "build/fru_2k/handoff/fru_func.sdc"

[[rebuilt]]
committed = "handoff/fru_2k/fru_shift.sdc"
built = "build/fru_2k/handoff/fru_shift.sdc"

[[rebuilt]]
committed = "handoff/fru_2k/spare_cells.txt"
built = "build/fru_2k/handoff/spare_cells.txt"

[[rebuilt]]
committed = "handoff/fru_2k/south_edge.txt"
built = "build/fru_2k/handoff/south_edge.txt"

[[rebuilt]]
committed = "handoff/fru_2k/SHA256SUMS"
built = "build/fru_2k/handoff/SHA256SUMS"
