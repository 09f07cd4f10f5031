# LIBRARIES OF ONE CORNER
set libs [dict get {SS WC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $::env(SLACKS_CORNER)]
foreach lib [concat $::env($libs) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}

# LAYOUT AND PARASITICS
# A routed layout is read with its extracted parasitics, a globally routed one with the flow's
# estimate from its routes.
read_db $::env(SLACKS_DB)
set parasitics $::env(SLACKS_PARASITICS)
if {$parasitics eq "global_routing"} {
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -global_routing
} else {
  read_spef $parasitics
}
set ::clock_tree_built 1
read_sdc $::env(SLACKS_SDC)

# WORST SLACK OF EVERY ENDPOINT
# Setup (max) or hold (min), for every endpoint under the given slack.
set paths [find_timing_paths -path_delay $::env(SLACKS_DELAY) -group_path_count 1000000 -endpoint_path_count 1 \
  -unique_paths_to_endpoint -slack_max $::env(SLACKS_MAX)]
if {[llength $paths] == 0} {
  error "endpoint_slacks: no endpoint under $::env(SLACKS_MAX) ps"
}
set out [open $::env(SLACKS_OUT) w]
foreach path $paths {
  puts $out [format "%s %.2f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
close $out
puts "endpoint_slacks: [llength $paths] endpoints written to $::env(SLACKS_OUT)"
