# The flow sources this file inside a procedure, so the procedure below finds the
# file region's script by its global name.
set ::region_fill $::env(FRU_FLOW)/region_fill.tcl

proc legalize_and_route {stage} {
  global_route -start_incremental
  source $::region_fill
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_$stage.rpt
}

# ELECTRICAL REPAIR
estimate_parasitics -global_routing
repair_design_helper
legalize_and_route repair_design

# SETUP REPAIR
estimate_parasitics -global_routing
repair_timing_helper -setup
legalize_and_route repair_setup

# SIZING AND VT RECOVERY
# Cells whose paths keep more than the margin go to a smaller size or a slower
# flavor. On release 1.2's layout the worst paths gained 3 to 43 ps from these
# routes to the extracted layout, and sign-off read 8 to 10 ps more again.
estimate_parasitics -global_routing
repair_timing -recover_power 100 -setup_margin $::env(RECOVER_SETUP_MARGIN)
legalize_and_route recover_power

# HOLD REPAIR
# The last step that can lower hold. Nothing after it resizes or moves a cell.
estimate_parasitics -global_routing
repair_timing_helper -hold
legalize_and_route repair_hold

# RESULT
estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -min
source $::env(FRU_ROOT)/scripts/report_clock.tcl
source $::env(FRU_ROOT)/scripts/report_vt.tcl
