include = "signoff/fru_compact.limits.toml"
design = "fru_compact/design.json"

[vars]
layout = "build/fru_compact/final"

# The compact derivative is release 1.1's function, from the same patched sources, laid out again
# in the narrower site at 943 ps. Its netlist is ECO 1's synthesis of those sources: the same
# sources, constraints and synthesis script at the same clock would give the same netlist, so the
# compact reuses it and CI synthesizes once.
[files]
synth = "build/eco1/synth/fru.v"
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
# Release 1.3's views, in a folder of their own with the cell name fru. make handoff_compact builds
# them from the compact's layout, and make update_handoff_compact copies them into
# handoff/fru_compact/.
[[rebuilt]]
committed = "handoff/fru_compact/fru.lef"
built = "build/fru_compact/handoff/fru.lef"

[[rebuilt]]
committed = "handoff/fru_compact/fru_SS.lib.gz"
built = "build/fru_compact/handoff/fru_SS.lib.gz"

[[rebuilt]]
committed = "handoff/fru_compact/fru_TT.lib.gz"
built = "build/fru_compact/handoff/fru_TT.lib.gz"

[[rebuilt]]
committed = "handoff/fru_compact/fru_FF.lib.gz"
built = "build/fru_compact/handoff/fru_FF.lib.gz"

[[rebuilt]]
committed = "handoff/fru_compact/fru.pin_order"
built = "build/fru_compact/handoff/fru.pin_order"

[[rebuilt]]
committed = "handoff/fru_compact/fru_func.sdc"
built = "build/fru_compact/handoff/fru_func.sdc"

[[rebuilt]]
committed = "handoff/fru_compact/fru_shift.sdc"
built = "build/fru_compact/handoff/fru_shift.sdc"

[[rebuilt]]
committed = "handoff/fru_compact/spare_cells.txt"
built = "build/fru_compact/handoff/spare_cells.txt"

[[rebuilt]]
committed = "handoff/fru_compact/SHA256SUMS"
built = "build/fru_compact/handoff/SHA256SUMS"
