# LEAKAGE PRICE
# The speed grade's script, with SLVT priced up: the leakiest twin of a cell
# counts as half as large again, so synthesis takes SLVT on the latest paths only
# and leaves the rest to the layout's repair, which sees the wires.
set_layout_estimate -figures {leak_price 0.5}
source [file join [file dirname [info script]] synth_1200.tcl]
