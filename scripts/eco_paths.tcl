# LIBRARIES OF THE CORNER
set corner $::env(PATHS_CORNER)
set kit_libs [dict get {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]
foreach lib [concat $::env($kit_libs) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}

# LAYOUT AND MODE
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
set mode [file rootname [file tail $::env(PATHS_SDC)]]

# WORST PATHS THROUGH EACH PIN
# A pin that the layout lacks, or that no constrained path crosses, is printed as such.
set pin_file [open $::env(PATHS_PINS)]
set pins [split [string trim [read $pin_file]] \n]
close $pin_file
set out [open $::env(PATHS_OUT) w]
foreach name $pins {
  set pin [get_pins -quiet $name]
  set row [list $corner $mode $name]
  if {[llength $pin] == 0} {
    lappend row absent absent
  } else {
    foreach delay {max min} {
      set paths [find_timing_paths -through $pin -path_delay $delay]
      if {[llength $paths] == 0} {
        lappend row unconstrained
      } else {
        lappend row [format %.1f [get_property [lindex $paths 0] slack]]
      }
    }
  }
  puts $out [join $row " "]
}
close $out
puts "eco paths: [llength $pins] pins at $corner in $mode"
