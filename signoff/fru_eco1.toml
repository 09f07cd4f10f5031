include = "signoff/fru_eco1.limits.toml"
design = "eco/design.json"

[vars]
layout = "build/eco1/final"

[files]
synth = "build/eco1/synth/fru.v"
def = "$layout/fru.def"
gds = "$layout/fru.gds"

# FROZEN LAYOUT
# ECO 1 is metal-only: it starts from the released layout F4 and puts spare cells to use, so
# the netlist and the logic change while every cell keeps its place, size and orientation.
[frozen]
start = "build/fru/final/fru.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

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
reason = "scan flops are swapped in and stitched by location after global placement, and the fix stitches its new flops into the chains"

# HAND-OFF VIEWS
# Release 1.1's views. make handoff builds them from the fixed layout, and make update_handoff
# copies them into handoff/. The netlist, SPEF and GDS are held by their checksums.
[[rebuilt]]
committed = "handoff/fru.lef"
built = "build/eco1/handoff/fru.lef"

[[rebuilt]]
committed = "handoff/fru_SS.lib.gz"
built = "build/eco1/handoff/fru_SS.lib.gz"

[[rebuilt]]
committed = "handoff/fru_TT.lib.gz"
built = "build/eco1/handoff/fru_TT.lib.gz"

[[rebuilt]]
committed = "handoff/fru_FF.lib.gz"
built = "build/eco1/handoff/fru_FF.lib.gz"

[[rebuilt]]
committed = "handoff/fru.pin_order"
built = "build/eco1/handoff/fru.pin_order"

[[rebuilt]]
committed = "handoff/fru_func.sdc"
built = "build/eco1/handoff/fru_func.sdc"

[[rebuilt]]
committed = "handoff/fru_shift.sdc"
built = "build/eco1/handoff/fru_shift.sdc"

[[rebuilt]]
committed = "handoff/spare_cells.txt"
built = "build/eco1/handoff/spare_cells.txt"

[[rebuilt]]
committed = "handoff/SHA256SUMS"
built = "build/eco1/handoff/SHA256SUMS"
