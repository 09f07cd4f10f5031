source $::env(FRU_FLOW)/route_repair.tcl

# LEAKAGE RECOVERY
# Cells whose paths keep more than the margin go back to a leaner Vt or size. The
# margin covers what detailed routing and sign-off's extraction may still take.
repair_timing -recover_power 100 -setup_margin $::env(RECOVER_SETUP_MARGIN)

global_route -start_incremental
source $region_fill
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_recover.rpt

estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -min
source $::env(FRU_ROOT)/scripts/report_vt.tcl
