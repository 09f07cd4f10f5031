# LIBRARIES OF ONE CORNER
set corner $::env(ARRIVAL_CORNER)
set libs [dict get {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]
foreach lib [concat $::env($libs) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}

# LAYOUT
# The clock alone, propagated through the tree without derates, as the hand-off
# views' clock tree path arcs are timed. A routed layout brings its extracted
# wires, a placed one the flow's estimate.
read_db $::env(ARRIVAL_DB)
if {$::env(ARRIVAL_SPEF) eq "placement"} {
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -placement
} else {
  read_spef $::env(ARRIVAL_SPEF)
}
create_clock -name clk -period 1000 [get_ports clk]
set_propagated_clock [all_clocks]

proc arrival {pin} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {![regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    error "port_arrival: no rising clock at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

# ROUTER PORT REGISTERS
# Registers that a router data input reaches, or that reach a router output.
# Clock, reset, scan and configuration ports are left out.
set registers [dict create]
foreach port [concat [all_inputs] [all_outputs]] {
  if {![regexp {^(in|out)\d_} [get_name $port]]} {
    continue
  }
  if {[get_property $port direction] eq "input"} {
    set pins [get_fanout -from $port -endpoints_only -flat]
  } else {
    set pins [get_fanin -to $port -startpoints_only -flat]
  }
  foreach pin $pins {
    if {[get_property $pin is_port]} {
      continue
    }
    set inst [get_cells -of_objects $pin]
    if {[get_property $inst is_macro]} {
      continue
    }
    foreach clock_pin [get_pins -quiet -of_objects $inst -filter "name == CLK"] {
      dict set registers [get_full_name $clock_pin] $clock_pin
    }
  }
}
if {[dict size $registers] == 0} {
  error "port_arrival: no router port register found"
}

set port_times {}
dict for {name pin} $registers {
  lappend port_times [arrival $pin]
}
set all_times {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![get_property [get_cells -of_objects $pin] is_macro]} {
    lappend all_times [arrival $pin]
  }
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
set port_times [lsort -real $port_times]
set all_times [lsort -real $all_times]
set out [open $::env(ARRIVAL_OUT) w]
puts $out [format "%s: %d router port registers, mean %.1f ps, %.1f to %.1f ps" $corner \
  [llength $port_times] [mean $port_times] [lindex $port_times 0] [lindex $port_times end]]
puts $out [format "%s: %d registers, mean %.1f ps, %.1f to %.1f ps" $corner \
  [llength $all_times] [mean $all_times] [lindex $all_times 0] [lindex $all_times end]]
close $out
