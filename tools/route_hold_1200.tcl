# HOLD ON THE ROUTED WIRES
# Routing took up to 4.6 ps of hold at FF from the estimate that hold was
# repaired on (layout G7: 13.0 ps at global route, 8.4 ps routed). The ends
# that now miss the same margin on the extracted wires are repaired, and the
# new cells are legalized and routed. This is the last hold repair, and setup
# is not repaired here.
set_propagated_clock [all_clocks]
repair_routed_timing -rounds 2 -skip_design -setup_margin -1000 -hold_margin $::env(ROUTE_HOLD_MARGIN) \
  -hold_args -hold_missed_only \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
