# LIBRARIES AT SS
foreach lib [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}

# LAYOUT AND PARASITICS
# A routed layout is read with its extracted parasitics. A placed one gets the
# flow's own estimate, from placement or from the global routes in the database.
read_db $::env(CLASSES_DB)
set parasitics $::env(CLASSES_PARASITICS)
if {$parasitics eq "placement" || $parasitics eq "global_routing"} {
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -$parasitics
} else {
  read_spef $parasitics
}
set ::clock_tree_built [expr {$::env(CLASSES_PROPAGATED) ? 1 : 0}]
read_sdc $::env(CLASSES_SDC)

# ENDPOINT CLASSES
# Each endpoint takes the first class that matches its worst path. Counter
# readout goes ahead of the macro inputs, because its worst endpoint is a
# queue macro's write data.
proc endpoint_class {start end} {
  if {[llength [get_ports -quiet $start]] || [llength [get_ports -quiet $end]]} {
    return ports
  }
  if {[string match u_counters* $start]} {
    return counter_readout
  }
  if {[regexp {^u_window\.g_bank\[\d\]\.u_bank\.u_ram\.u_sram(_[ab])?/} $end]} {
    return window_macro_inputs
  }
  if {[regexp {^u_egress\d\.u_queue\.u_(low|high)/} $end]} {
    return queue_macro_inputs
  }
  if {[string match u_window.u_file.* $end]} {
    return accumulate_loop
  }
  if {[string match u_crossbar.* $end]} {
    return crossbar
  }
  if {[regexp {^u_window\.(g_bank|u_tags)} $end]} {
    return bank_pipeline
  }
  if {[string match u_egress* $end]} {
    return egress
  }
  return rest
}

# WORST PATH OF EVERY ENDPOINT
set slack_max $::env(CLASSES_SLACK_MAX)
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -unique_paths_to_endpoint -slack_max $slack_max]

set classes {ports accumulate_loop crossbar window_macro_inputs queue_macro_inputs counter_readout bank_pipeline \
  egress rest}
foreach class $classes {
  set count($class) 0
  set failing($class) 0
  set total($class) 0.0
  set worst($class) ""
}
set rest_units {}
foreach path $paths {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  set class [endpoint_class $start $end]
  incr count($class)
  if {$slack < 0} {
    incr failing($class)
    set total($class) [expr {$total($class) + $slack}]
  }
  if {$worst($class) eq "" || $slack < [lindex $worst($class) 0]} {
    set worst($class) [list $slack $start $end]
  }
  if {$class eq "rest" && $slack < 0} {
    set unit [join [lrange [split [regsub -all {\[\d+\]} $end {}] ./] 0 1] .]
    dict incr rest_units $unit
  }
}

# TABLE
set out [open $::env(CLASSES_OUT) w]
puts $out [format "%-20s %9s %9s %10s %11s  %s" class endpoints failing "worst ps" "TNS ps" "worst path"]
foreach class $classes {
  if {$worst($class) eq ""} {
    puts $out [format "%-20s %9d %9d %10s %11s" $class 0 0 - -]
    continue
  }
  lassign $worst($class) slack start end
  puts $out [format "%-20s %9d %9d %10.1f %11.1f  %s -> %s" $class $count($class) $failing($class) \
    $slack $total($class) $start $end]
}
puts $out "endpoints read: [llength $paths], slack up to $slack_max ps"
puts $out "failing endpoints of class rest by unit: $rest_units"
close $out

# WORST PATH OF EACH CLASS
set details [open $::env(CLASSES_OUT).paths w]
foreach class $classes {
  if {$worst($class) eq ""} {
    continue
  }
  lassign $worst($class) slack start end
  puts $details "CLASS $class"
  set object [get_ports -quiet $end]
  if {[llength $object] == 0} {
    set object [get_pins $end]
  }
  with_output_to_variable text {
    report_checks -path_delay max -to $object -format full_clock_expanded -fields {fanout cap slew} -digits 1
  }
  puts $details $text
}
close $details
puts "timing classes: [llength $paths] endpoints in $::env(CLASSES_OUT)"
