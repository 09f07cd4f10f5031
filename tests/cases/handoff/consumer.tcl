set platform $::env(FLOW_HOME)/platforms/asap7
set here [file dirname [file normalize [info script]]]
set failures 0

proc result {name ok text} {
  global failures
  if {$ok} {
    puts "PASS $name: $text"
  } else {
    puts "FAIL $name: $text"
    incr failures
  }
}

# VIEWS
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $::env(BLOCK_LEF)
define_corners SS FF
foreach corner {SS FF} {
  read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_${corner}_nldm_220123.lib
  read_liberty -corner $corner $::env(BLOCK_LIB_$corner)
}
read_verilog $here/router_edge.v
link_design router_edge

# ROUTER VIEW OF THE SOUTH EDGE
# Figures from the integration notes, in um from the block's west edge: 1.0's uniform pitch, or
# an outline's edge table (lines 'name layer x_dbu x_um', 1000 database units a micron) when
# EDGE_TABLE names one, whose positions are exact.
set first_x 8.556
set pitch 0.288
set tolerance 0.05

set table [dict create]
set edge_table [expr {[info exists ::env(EDGE_TABLE)] ? $::env(EDGE_TABLE) : ""}]
if {$edge_table ne ""} {
  set tolerance 0.0005
  set file [open $edge_table]
  while {[gets $file line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    if {![regexp {^(\S+)\s+(M\d+)\s+(\d+)\s+\S+$} $line -> name layer x_dbu] || [dict exists $table $name]} {
      error "cannot read edge table line '$line' of $edge_table"
    }
    dict set table $name [list $layer [expr {$x_dbu / 1000.0}]]
  }
  close $file
}

set expected [dict create]
set index 0
set file [open $::env(PIN_ORDER)]
while {[gets $file line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lassign $line name layer
  if {$edge_table eq ""} {
    dict set expected $name [list $layer [expr {$first_x + $index * $pitch}]]
  } elseif {[dict exists $table $name] && [lindex [dict get $table $name] 0] eq $layer} {
    dict set expected $name [dict get $table $name]
  } else {
    error "$name $layer of $::env(PIN_ORDER) is not in $edge_table on $layer"
  }
  incr index
}
close $file
if {$edge_table ne "" && [dict size $table] != [dict size $expected]} {
  error "[dict size $table] pins in $edge_table, [dict size $expected] in $::env(PIN_ORDER)"
}

# FLOORPLAN
# The router's die is 270 x 150 um, or wider where the block needs it (the wide-window
# derivative), with 10 um beyond the block's east and north edges.
set block_x 10.0
set block_y 20.0
set fru_master [[ord::get_db] findMaster fru]
set lef_dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set die_x [expr {max(270.0, $block_x + double([$fru_master getWidth]) / $lef_dbu + 10.0)}]
set die_y [expr {max(150.0, $block_y + double([$fru_master getHeight]) / $lef_dbu + 10.0)}]
initialize_floorplan -die_area [list 0 0 $die_x $die_y] -core_area [list 0 0 $die_x $die_y] -site asap7sc7p5t
place_macro -macro_name u_fru -location [list $block_x $block_y] -orientation R0 -exact

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSite]
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]

# Each router register sits in the row just under the block, centred on where the router expects its pin.
foreach {register pin} {u_launch in0_valid u_capture out0_valid} {
  set inst [$block findInst $register]
  set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
  set pin_x [expr {$block_x + [lindex [dict get $expected $pin] 1]}]
  set x [expr {round(($pin_x - $width / 2) / $site_width) * $site_width}]
  set y [expr {(floor($block_y / $row_height) - 1) * $row_height}]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

# PIN CHECK
set master [$db findMaster fru]
set misplaced {}
dict for {name want} $expected {
  lassign $want layer x
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    lappend misplaced "$name is not in the LEF"
    continue
  }
  set found 0
  set seen {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set box_layer [[$box getTechLayer] getName]
      set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set bottom [expr {double([$box yMin]) / $dbu}]
      if {$bottom == 0 && $box_layer eq $layer && abs($centre - $x) <= $tolerance} {
        set found 1
      }
      lappend seen [format "%s at (%.3f, %.3f)" $box_layer $centre $bottom]
    }
  }
  if {!$found} {
    lappend misplaced [format "%s is %s, expected %s at (%.3f, 0)" $name [join $seen ", "] $layer $x]
  }
}
if {[dict size $expected] == 0} {
  result pins_south 0 "no pins in $::env(PIN_ORDER)"
} elseif {[llength $misplaced] > 0} {
  result pins_south 0 "[llength $misplaced] of [dict size $expected] pins misplaced: [join [lrange $misplaced 0 4] {; }]"
} elseif {$edge_table ne ""} {
  result pins_south 1 [format "%d pins on the south edge within %.4f um of %s" \
    [dict size $expected] $tolerance $edge_table]
} else {
  result pins_south 1 [format "%d pins on the south edge within %.3f um of %.3f + index * %.3f" \
    [dict size $expected] $tolerance $first_x $pitch]
}

# WIRE CHECK
proc pin_distance {from to} {
  global block dbu
  set points {}
  foreach name [list $from $to] {
    lassign [split $name /] inst term
    lassign [[[$block findInst $inst] findITerm $term] getAvgXY] ok x y
    if {!$ok} {
      return -1
    }
    lappend points $x $y
  }
  lassign $points x1 y1 x2 y2
  return [expr {double(abs($x1 - $x2) + abs($y1 - $y2)) / $dbu}]
}

set wire_limit 2.0
foreach {name from to} {wire_in u_launch/QN u_fru/in0_valid wire_out u_fru/out0_valid u_capture/D} {
  set length [pin_distance $from $to]
  result $name [expr {$length >= 0 && $length <= $wire_limit}] \
    [format "%s to %s %.3f um, limit %.1f um" $from $to $length $wire_limit]
}

# TIMING CHECK
create_clock -name clk -period $::env(CLOCK_PERIOD_PS) [get_ports clk]
source $platform/setRC.tcl
estimate_parasitics -placement

# With an ideal clock the timer takes the block's insertion delay (its clock tree path arcs) off its
# clk pin, as a top tree that balances the router registers with the block's registers would. It
# takes min_clock_tree_path for early arrivals and max_clock_tree_path for late ones, each at a clock
# slew of 0. With a propagated clock and no tree, the router register and the block pin see the same
# edge and the arcs count the block's latency in full. Setup is timed at SS and hold at SS and FF.
# Setup must not be negative in any mode, and hold not with the ideal clock or a fixed arrival. A
# negative hold slack with the propagated clock is what the chip's tree must add to the router
# register's clock, or its hold repair to that wire, so it is reported and does not fail the test.
set hold_slack [dict create]

proc edge_path {name delay corner from to pin} {
  global hold_slack
  set ends [find_timing_paths -from $from -to $to -path_delay $delay -corner $corner]
  if {[llength $ends] == 0} {
    result $name 0 "no constrained path from $from to $to at $corner"
    return
  }
  set end [lindex $ends 0]
  set slack [get_property $end slack]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    result $name 0 "slack $slack at $corner is not finite"
    return
  }
  set arrival ""
  foreach point [get_property $end points] {
    if {[get_full_name [get_property $point pin]] eq $pin} {
      set arrival [get_property $point arrival]
    }
  }
  if {![string is double -strict $arrival]} {
    result $name 0 "no arrival at $pin at $corner"
    return
  }
  set launch [expr {$arrival - [sta::time_sta_ui [$end source_clk_latency]]}]
  set check [sta::time_sta_ui [$end margin]]
  set capture [sta::time_sta_ui [$end target_clk_delay]]
  set role [expr {$delay eq "max" ? "setup" : "hold"}]
  if {$role eq "hold"} {
    dict set hold_slack $name $slack
  }
  set ok [expr {$slack >= 0 || [string match hold_*_propagated_* $name]}]
  result $name $ok \
    [format "slack %.2f ps at %s, %s to %s %.2f ps, %s of %s %.2f ps, capture clock %.2f ps" \
      $slack $corner $from $pin $launch $role $to $check $capture]
}

# FIXED ARRIVAL
# ROUTER_ARRIVAL_SS and ROUTER_ARRIVAL_FF, in ps, clock the router registers that much after the
# block's clk pin, as a chip tree built for an earlier release of the views would. This mode must run
# after the propagated one, whose propagated clock it keeps.
set router_arrival [dict create]
foreach corner {SS FF} {
  set value [expr {[info exists ::env(ROUTER_ARRIVAL_$corner)] ? $::env(ROUTER_ARRIVAL_$corner) : ""}]
  if {$value eq ""} {
    continue
  }
  if {![string is double -strict $value] || abs($value) > 1e5} {
    error "ROUTER_ARRIVAL_$corner is '$value', not a clock arrival in ps"
  }
  dict set router_arrival $corner $value
}
set modes {ideal propagated}
if {[dict size $router_arrival] == 2} {
  lappend modes fixed
} elseif {[dict size $router_arrival] == 1} {
  error "ROUTER_ARRIVAL_SS and ROUTER_ARRIVAL_FF must be given together"
}

proc rise_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at $pin at $corner: $text"
  }
  return [list $early $late]
}

foreach mode $modes {
  if {$mode eq "propagated"} {
    set_propagated_clock [all_clocks]
  }
  if {$mode eq "fixed"} {
    # The block pin's own wire is set to 0, so that the router registers lie exactly the requested
    # time after it.
    foreach corner {SS FF} {
      set wanted [dict get $router_arrival $corner]
      set_assigned_delay -net -corner $corner -from [get_ports clk] -to [get_pins u_fru/clk] 0
      set_assigned_delay -net -corner $corner -from [get_ports clk] -to [get_pins {u_launch/CLK u_capture/CLK}] \
        $wanted
      lassign [rise_arrival u_fru/clk $corner] block_early block_late
      set offsets {}
      foreach pin {u_launch/CLK u_capture/CLK} {
        lassign [rise_arrival $pin $corner] early late
        lappend offsets [expr {$early - $block_early}] [expr {$late - $block_late}]
      }
      set low [tcl::mathfunc::min {*}$offsets]
      set high [tcl::mathfunc::max {*}$offsets]
      result arrival_fixed_$corner [expr {abs($low - $wanted) <= 0.5 && abs($high - $wanted) <= 0.5}] \
        [format "u_launch/CLK and u_capture/CLK %.2f to %.2f ps after u_fru/clk at %s, %.2f ps requested" \
          $low $high $corner $wanted]
    }
  }
  edge_path setup_in_${mode}_SS max SS u_launch/CLK u_fru/in0_valid u_fru/in0_valid
  edge_path setup_out_${mode}_SS max SS u_fru/clk u_capture/D u_fru/out0_valid
  foreach corner {SS FF} {
    edge_path hold_in_${mode}_$corner min $corner u_launch/CLK u_fru/in0_valid u_fru/in0_valid
    edge_path hold_out_${mode}_$corner min $corner u_fru/clk u_capture/D u_fru/out0_valid
  }
  report_checks -from u_launch/CLK -to u_fru/in0_valid -path_delay min_max -corner SS -fields {slew cap} -digits 2
  report_checks -from u_fru/clk -to u_capture/D -path_delay min_max -corner SS -fields {slew cap} -digits 2
  report_checks -from u_launch/CLK -to u_fru/in0_valid -path_delay min -corner FF -fields {slew cap} -digits 2
  report_checks -from u_fru/clk -to u_capture/D -path_delay min -corner FF -fields {slew cap} -digits 2
}

# HOLD SUMMARY
puts [format "%-28s %9s %9s" "hold slack (ps)" SS FF]
foreach mode $modes {
  foreach {port key} {in0_valid in out0_valid out} {
    set row [format "%-28s" "hold $port $mode"]
    foreach corner {SS FF} {
      set name hold_${key}_${mode}_$corner
      if {[dict exists $hold_slack $name]} {
        append row [format " %9.2f" [dict get $hold_slack $name]]
      } else {
        append row [format " %9s" none]
      }
    }
    puts $row
  }
}

if {$failures > 0} {
  puts "$failures checks failed"
  exit 1
}
puts "all checks passed"
