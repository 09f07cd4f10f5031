set failures 0
set waived 0

# Each check returns {ok detail}. A check that stops with an error fails.
proc check {name body} {
  if {[catch {uplevel #0 $body} result]} {
    puts "FAIL $name: cannot run: [lindex [split $result \n] 0]"
    incr ::failures
    return
  }
  lassign $result ok detail
  if {$ok eq "1"} {
    puts "PASS $name: $detail"
  } elseif {$ok eq "waived"} {
    puts "WAIVED $name: $detail"
    incr ::waived
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "the flow setting $name is not given"
  }
  return $::env($name)
}

# Bounds in percent of the core from a flow setting in the form given (MIN MAX or MAX), or
# the block's own bounds when the setting is not given. A value that cannot be read stops the check.
proc share_bounds {name form own} {
  if {![info exists ::env($name)]} {
    return [list {*}$own "the block's own bounds"]
  }
  set values [regexp -all -inline {\S+} $::env($name)]
  if {[llength $values] != [llength $form]} {
    error "$name is '$::env($name)', $form expected"
  }
  foreach value $values {
    if {![regexp {^(0|[1-9][0-9]*)(\.[0-9]+)?$} $value] || $value > 100} {
      error "$name is '$::env($name)', not percentages"
    }
  }
  if {[lindex $values 0] > [lindex $values end]} {
    error "$name is '$::env($name)', its minimum above its maximum"
  }
  return [list {*}$values $name]
}

# Bounds of the core's aspect, width over height, from the flow setting FLOORPLAN_ASPECT (MIN MAX),
# or the block's own bounds when it is not given. A value that cannot be read stops the check.
proc aspect_bounds {own} {
  if {![info exists ::env(FLOORPLAN_ASPECT)]} {
    return [list {*}$own "the block's own bounds"]
  }
  set values [regexp -all -inline {\S+} $::env(FLOORPLAN_ASPECT)]
  if {[llength $values] != 2} {
    error "FLOORPLAN_ASPECT is '$::env(FLOORPLAN_ASPECT)', MIN MAX expected"
  }
  foreach value $values {
    if {![regexp {^(0|[1-9][0-9]*)(\.[0-9]+)?$} $value] || $value == 0} {
      error "FLOORPLAN_ASPECT is '$::env(FLOORPLAN_ASPECT)', not ratios above 0"
    }
  }
  if {[lindex $values 0] > [lindex $values 1]} {
    error "FLOORPLAN_ASPECT is '$::env(FLOORPLAN_ASPECT)', its minimum above its maximum"
  }
  return [list {*}$values FLOORPLAN_ASPECT]
}

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc area_of {master} {
  return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

proc is_filler {master} {
  return [expr {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]}]
}

proc is_repeater {inst} {
  regexp {^(BUF|INV|CKINV|HB)[^_]*_ASAP7} [[$inst getMaster] getName]
}

proc is_inverter {inst} {
  regexp {^(INV|CKINV)} [[$inst getMaster] getName]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Scan inputs and ports that a net reaches through buffers and inverters.
proc scan_sinks {net depth} {
  set sinks {}
  if {$net eq "NULL" || $depth > 64} {
    return $sinks
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend sinks [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend sinks [list flop $inst]
    } elseif {[is_repeater $inst]} {
      lappend sinks {*}[scan_sinks [output_net $inst] [expr {$depth + 1}]]
    }
  }
  return $sinks
}

# The port behind a net, through buffers and inverters, and the number of inversions.
proc source_port {net} {
  set inversions 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inversions]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![is_repeater $driver]} {
      return [list {} $inversions]
    }
    if {[is_inverter $driver]} {
      incr inversions
    }
    set net [[input_iterm $driver] getNet]
  }
  return [list {} $inversions]
}

# Flops whose D input a net reaches through buffers and inverters.
# The registers behind a net, through buffers and inverters and at most one
# other gate: its sinks for an input pin, its driver for an output pin.
proc port_registers {net direction {gates 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {$direction eq "INPUT" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} {
      lappend found $inst
      continue
    }
    set next_gates [expr {[is_repeater $inst] ? $gates : $gates + 1}]
    if {$next_gates > 1} {
      continue
    }
    foreach next [$inst getITerms] {
      set onward [expr {$direction eq "INPUT" ? [$next isOutputSignal] : [$next isInputSignal]}]
      if {$onward && [$next getNet] ne "NULL" && [$next getNet] ne $net} {
        lappend found {*}[port_registers [$next getNet] $direction $next_gates]
      }
    }
  }
  return $found
}

proc flops_fed_by {net depth} {
  set flops {}
  if {$net eq "NULL" || $depth > 64} {
    return $flops
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} {
      lappend flops $inst
    } elseif {[is_repeater $inst]} {
      lappend flops {*}[flops_fed_by [output_net $inst] [expr {$depth + 1}]]
    }
  }
  return $flops
}

proc instances_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap item [lsort -dictionary -index 0 $found] {lindex $item 1}]
}

# The edge of a macro that its signal pins stand on.
proc pin_side {inst} {
  set box [$inst getBBox]
  set sides {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin xMin] == [$box xMin]} {
      dict incr sides west
    } elseif {[$pin xMax] == [$box xMax]} {
      dict incr sides east
    } elseif {[$pin yMin] == [$box yMin]} {
      dict incr sides south
    } elseif {[$pin yMax] == [$box yMax]} {
      dict incr sides north
    } else {
      dict incr sides inside
    }
  }
  if {[dict size $sides] != 1} {
    return mixed
  }
  return [lindex [dict keys $sides] 0]
}

proc track_within {layer_name axis low high} {
  set grid [$::block findTrackGrid [$::tech findLayer $layer_name]]
  set tracks [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  set index [lsearch -sorted -integer -bisect $tracks $high]
  return [expr {$index >= 0 && [lindex $tracks $index] >= $low}]
}

proc on_tracks {layer_name axis value} {
  set grid [$::block findTrackGrid [$::tech findLayer $layer_name]]
  set tracks [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  return [expr {[lsearch -sorted -integer $tracks $value] >= 0}]
}

# DESIGN
set design [expr {[info exists ::env(CHECK_DESIGN)] ? $::env(CHECK_DESIGN) : "$::env(RESULTS_DIR)/3_place.odb"}]
if {[catch {
  if {[file extension $design] eq ".odb"} {
    read_db $design
  } else {
    read_lef [setting TECH_LEF]
    foreach lef [concat [setting SC_LEF] [setting ADDITIONAL_LEFS]] {
      read_lef $lef
    }
    read_def $design
  }
} result] || [ord::get_db_block] eq "NULL"} {
  puts "FAIL design: cannot read $design: $result"
  exit 1
}
puts "design: $design"
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set windows [instances_of fakeram_256x128]
set queues [instances_of fakeregfile_128x64]

# OUTLINE
check outline {
  set die_given [lmap value [setting DIE_AREA] {expr {round($value * $dbu)}}]
  set core_given [lmap value [setting CORE_AREA] {expr {round($value * $dbu)}}]
  set die_found [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  set core_found [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  list [expr {$die_found eq $die_given && $core_found eq $core_given}] \
    [format "die %s x %s um, core %s x %s um at (%s, %s), die and core as in the flow settings: %s" \
      [um [$die dx]] [um [$die dy]] [um [$core dx]] [um [$core dy]] [um [$core xMin]] [um [$core yMin]] \
      [expr {$die_found eq $die_given && $core_found eq $core_given ? "yes" : "no"}]]
}

# A derivative outline gives its own bounds as FLOORPLAN_ASPECT (min and max). The block gives none.
check aspect {
  lassign [aspect_bounds {2.0 2.4}] low high source
  set aspect [expr {double([$core dx]) / [$core dy]}]
  list [expr {$aspect >= $low && $aspect <= $high}] \
    [format "core %s x %s um, %.3f:1 (%s to %s by %s)" [um [$core dx]] [um [$core dy]] $aspect $low $high $source]
}

# UTILIZATION
# A speed grade gives its own bounds as FLOORPLAN_START_UTIL (min and max) and
# FLOORPLAN_PLACED_UTIL (max). The block gives neither.
check utilization_start {
  lassign [share_bounds FLOORPLAN_START_UTIL {MIN MAX} {50 54}] low high source
  set netlist [expr {[info exists ::env(CHECK_NETLIST)] ? $::env(CHECK_NETLIST) : "$::env(RESULTS_DIR)/1_2_yosys.v"}]
  set file [open $netlist]
  set area 0.0
  set count 0
  foreach line [split [read $file] "\n"] {
    if {![regexp {^\s+([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\($} $line -> master_name]} {
      continue
    }
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      error "$netlist names $master_name, which no library holds"
    }
    set area [expr {$area + [area_of $master]}]
    incr count
  }
  close $file
  if {$count == 0} {
    error "no cell found in $netlist"
  }
  set share [expr {100.0 * $area / $core_area}]
  list [expr {$share >= $low && $share <= $high}] \
    [format "%.1f%% of the core (%s to %s%% by %s) from %d cells and macros of the synthesized netlist, %.0f um2" \
      $share $low $high $source $count $area]
}

check utilization_placed {
  lassign [share_bounds FLOORPLAN_PLACED_UTIL MAX 70] high source
  set area 0.0
  set unplaced 0
  set count 0
  foreach inst [$block getInsts] {
    if {[is_filler [$inst getMaster]]} {
      continue
    }
    if {![$inst isPlaced]} {
      incr unplaced
    }
    set area [expr {$area + [area_of [$inst getMaster]]}]
    incr count
  }
  set share [expr {100.0 * $area / $core_area}]
  list [expr {$unplaced == 0 && $share <= $high}] \
    [format "%.1f%% of the core (at most %s%% by %s) in %d instances without fill, %d unplaced" \
      $share $high $source $count $unplaced]
}

# WINDOW SRAMS
# A derivative with two window SRAMs a bank gives their pin sides, west to east, as
# FLOORPLAN_WINDOW_SIDES. The block gives none.
set window_sides [expr {[info exists ::env(FLOORPLAN_WINDOW_SIDES)] ? $::env(FLOORPLAN_WINDOW_SIDES) : {east east west west}}]
set queue_sides [expr {[info exists ::env(FLOORPLAN_QUEUE_SIDES)] ? $::env(FLOORPLAN_QUEUE_SIDES) : {west east west east}}]

check window_srams {
  if {[llength $windows] != [llength $window_sides]} {
    error "[llength $windows] instances of fakeram_256x128, [llength $window_sides] expected"
  }
  set faults {}
  set previous [$core xMin]
  foreach inst $windows side $window_sides index [lsearch -all $window_sides *] {
    set box [$inst getBBox]
    set found [pin_side $inst]
    if {$found ne $side} {
      lappend faults "W$index pins face $found, not $side"
    }
    if {[$box yMax] != [$core yMax]} {
      lappend faults "W$index top at [um [$box yMax]], core top at [um [$core yMax]]"
    }
    if {[$box xMin] < $previous} {
      lappend faults "W$index out of order from west to east"
    }
    set previous [$box xMax]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
        set pin [$iterm getBBox]
        if {![on_tracks M4 y [expr {([$pin yMin] + [$pin yMax]) / 2}]] || [track_within M5 x [$pin xMin] [$pin xMax]]} {
          lappend faults "W$index pin [[$iterm getMTerm] getName] off the M4 tracks or under an M5 track"
          break
        }
      }
    }
  }
  list [expr {[llength $faults] == 0}] \
    [expr {[llength $faults] ? [join $faults {, }] : "window SRAMs face $window_sides from west to east, all flush north, pins on M4 tracks between M5 tracks"}]
}

# EGRESS QUEUE MACROS
check queue_macros {
  if {[llength $queues] != 4} {
    error "[llength $queues] instances of fakeregfile_128x64, 4 expected"
  }
  set faults {}
  set middle [expr {[llength $windows] / 2}]
  set left [[lindex $windows [expr {$middle - 1}]] getBBox]
  set right [[lindex $windows $middle] getBBox]
  set previous [$left xMax]
  foreach inst $queues side $queue_sides {
    set box [$inst getBBox]
    if {[pin_side $inst] ne $side} {
      lappend faults "[$inst getName] pins face [pin_side $inst], not $side"
    }
    if {[$box xMin] < $previous || [$box xMax] > [$right xMin] || [$box yMin] < [$core yMin] || 2 * [$box yMax] > [$core yMin] + [$core yMax]} {
      lappend faults "[$inst getName] out of its place in the south centre"
    }
    set previous [$box xMax]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
        set pin [$iterm getBBox]
        if {![on_tracks M4 y [expr {([$pin yMin] + [$pin yMax]) / 2}]] || [track_within M5 x [$pin xMin] [$pin xMax]]} {
          lappend faults "[$inst getName] pin [[$iterm getMTerm] getName] off the M4 tracks or under an M5 track"
          break
        }
      }
    }
  }
  list [expr {[llength $faults] == 0}] \
    [expr {[llength $faults] ? [join $faults {, }] : "4 queue macros facing $queue_sides between the central window SRAMs in the south half, on M4 tracks between M5 tracks"}]
}

# KEEP-OUTS
check keepouts {
  set halo_x [expr {round([setting MACRO_ROWS_HALO_X] * $dbu)}]
  set halo_y [expr {round([setting MACRO_ROWS_HALO_Y] * $dbu)}]
  set keepouts {}
  foreach inst [concat $windows $queues] {
    set box [$inst getBBox]
    lappend keepouts [list [$inst getName] [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  }
  set faults {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {([$box xMax] - [$box xMin]) < 14 * $dbu} {
      lappend faults "row [$row getName] only [um [expr {[$box xMax] - [$box xMin]}]] um long"
    }
    foreach keepout $keepouts {
      lassign $keepout name x0 y0 x1 y1
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        lappend faults "row [$row getName] in the keep-out of $name"
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach keepout $keepouts {
      lassign $keepout name x0 y0 x1 y1
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        lappend faults "[$inst getName] in the keep-out of $name"
      }
    }
  }
  list [expr {[llength $faults] == 0}] \
    [expr {[llength $faults] ? "[llength $faults] faults, first [lrange $faults 0 2]" : \
      "no row or cell within [um $halo_x] x [um $halo_y] um of the [llength [concat $windows $queues]] macros, no row under 14 um"}]
}

# Room for five hold buffers on every signal pin, within 10 um of the keep-out.
check sram_pin_room {
  set buffer [[ord::get_db] findMaster [lindex [setting HOLD_BUF_CELL] 0]]
  set halo [expr {round([setting MACRO_ROWS_HALO_X] * $dbu)}]
  set reach [expr {round(10 * $dbu)}]
  set worst {}
  set ok 1
  foreach inst $windows {
    set box [$inst getBBox]
    if {[pin_side $inst] eq "east"} {
      set x0 [expr {[$box xMax] + $halo}]
    } else {
      set x0 [expr {[$box xMin] - $halo - $reach}]
    }
    set x1 [expr {$x0 + $reach}]
    set free 0.0
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box yMin] >= [$box yMin] && [$row_box yMax] <= [$box yMax]} {
        set width [expr {min($x1, [$row_box xMax]) - max($x0, [$row_box xMin])}]
        if {$width > 0} {
          set free [expr {$free + double($width) * ([$row_box yMax] - [$row_box yMin]) / $dbu / $dbu}]
        }
      }
    }
    foreach cell [$block getInsts] {
      if {[is_filler [$cell getMaster]]} {
        continue
      }
      set cell_box [$cell getBBox]
      if {[$cell_box xMin] < $x1 && [$cell_box xMax] > $x0 && [$cell_box yMin] < [$box yMax] && [$cell_box yMax] > [$box yMin]} {
        set width [expr {min($x1, [$cell_box xMax]) - max($x0, [$cell_box xMin])}]
        set free [expr {$free - double($width) * ([$cell_box yMax] - [$cell_box yMin]) / $dbu / $dbu}]
      }
    }
    set pins [llength [lsearch -all [lmap iterm [$inst getITerms] {[$iterm getMTerm] getSigType}] SIGNAL]]
    set needed [expr {5 * $pins * [area_of $buffer]}]
    if {$free < $needed} {
      set ok 0
    }
    lappend worst [format "%.0f/%.0f" $free $needed]
  }
  set detail "free um2 beside each window SRAM's pin edge against room for 5 hold buffers a pin: [join $worst {, }]"
  # A configuration whose bank zones carry wires only says so in FLOORPLAN_SRAM_PIN_ROOM_WAIVER,
  # with its reason; the miss is then printed as waived, never as a pass.
  if {!$ok && [info exists ::env(FLOORPLAN_SRAM_PIN_ROOM_WAIVER)] && [string trim $::env(FLOORPLAN_SRAM_PIN_ROOM_WAIVER)] ne ""} {
    list waived "$detail; not met, waived by FLOORPLAN_SRAM_PIN_ROOM_WAIVER: $::env(FLOORPLAN_SRAM_PIN_ROOM_WAIVER)"
  } else {
    list $ok $detail
  }
}

# PINS
check pins_south {
  set order {}
  set file [open [setting PIN_ORDER_FILE]]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+(M\d)$} $line -> name layer_name]} {
      error "cannot read pin order line '$line'"
    }
    lappend order $name $layer_name
  }
  close $file
  set faults {}
  set placed {}
  foreach {name layer_name} $order {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
      lappend faults "$name missing or unplaced"
      continue
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    if {[$box yMin] != [$die yMin]} {
      lappend faults "$name not on the south edge"
    }
    if {[[$box getTechLayer] getName] ne $layer_name} {
      lappend faults "$name on [[$box getTechLayer] getName], not $layer_name"
    }
    lappend placed [list $name [expr {([$box xMin] + [$box xMax]) / 2}]]
  }
  set found [lmap item [lsort -integer -index 1 $placed] {lindex $item 0}]
  set wanted [lmap {name layer_name} $order {set name}]
  if {[llength $faults] == 0 && $found ne $wanted} {
    foreach a $found b $wanted {
      if {$a ne $b} {
        lappend faults "order differs from the pin order file first at $a, where $b belongs"
        break
      }
    }
  }
  set pitch [expr {[llength $placed] > 1 ? ([lindex [lsort -integer -index 1 $placed] end 1] - \
    [lindex [lsort -integer -index 1 $placed] 0 1]) / double([llength $placed] - 1) / $dbu : 0}]
  list [expr {[llength $faults] == 0 && [llength $wanted] == 780}] \
    [expr {[llength $faults] ? "[llength $faults] faults, first [lrange $faults 0 2]" : \
      [format "%d ports west to east exactly as the pin order file, on M5 and M7, mean pitch %.3f um" [llength $found] $pitch]}]
}

check pins_north {
  set faults {}
  set count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^(clk|rst_n|scan_en|scan_in\[\d+\]|scan_out\[\d+\])$} $name]} {
      continue
    }
    incr count
    if {[llength [$bterm getBPins]] == 0} {
      lappend faults "$name unplaced"
      continue
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    if {[$box yMax] != [$die yMax]} {
      lappend faults "$name not on the north edge"
    }
  }
  list [expr {[llength $faults] == 0 && $count == 19}] \
    [expr {[llength $faults] ? [join $faults {, }] : "$count clock, reset and scan ports on the north edge"}]
}

check pins_all {
  set names [dict create]
  set file [open [setting PIN_ORDER_FILE]]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^(\S+)\s+M\d$} $line -> name]} {
      dict set names $name 1
    }
  }
  close $file
  set others {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || [dict exists $names $name] || \
        [regexp {^(clk|rst_n|scan_en|scan_in\[\d+\]|scan_out\[\d+\])$} $name]} {
      continue
    }
    lappend others $name
  }
  list [expr {[llength $others] == 0}] \
    [expr {[llength $others] ? "ports on neither list: [lrange $others 0 4]" : "every signal port is on the south or north list"}]
}

# ROUTING LAYERS
check routing_layers {
  set lowest [[$tech findLayer [setting MIN_ROUTING_LAYER]] getRoutingLevel]
  set highest [setting MAX_ROUTING_LAYER]
  set faults {}
  if {$highest ne "M7" || $lowest < 1} {
    lappend faults "signals set to [setting MIN_ROUTING_LAYER] to $highest"
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > 7} {
          lappend faults "port [$bterm getName] on [[$box getTechLayer] getName]"
        }
      }
    }
  }
  set wires 0
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set segment [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    incr wires
    set layers {}
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
      lappend layers [$path cget -layer]
      while {[$paths getNextShape $segment]} {
        lappend layers [$segment cget -layer]
      }
    }
    foreach layer $layers {
      if {$layer ne "NULL" && [$layer getRoutingLevel] > 7} {
        lappend faults "net [$net getName] on [$layer getName]"
        break
      }
    }
  }
  set supply {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    set layers {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          dict set layers [[$box getTechLayer] getName] 1
        }
      }
    }
    if {![dict exists $layers M8] || ![dict exists $layers M9]} {
      lappend faults "supply [$net getName] has no M8 and M9 mesh"
    }
    lappend supply [$net getName]
  }
  list [expr {[llength $faults] == 0 && [llength $supply] == 2}] \
    [expr {[llength $faults] ? "[llength $faults] faults, first [lrange $faults 0 2]" : \
      "signals [setting MIN_ROUTING_LAYER] to $highest, no port above M7, [join $supply { and }] meshed on M8 and M9, $wires routed nets checked"}]
}

# PLACEMENT REGION
check region {
  set group [$block findGroup file_group]
  if {$group eq "NULL"} {
    error "no placement group file_group"
  }
  set boxes [[$group getRegion] getBoundaries]
  if {[llength $boxes] != 1} {
    error "the region has [llength $boxes] boxes, 1 expected"
  }
  set region [lindex $boxes 0]
  set members [dict create]
  foreach inst [$group getInsts] {
    dict set members $inst 1
  }
  set missing 0
  set outside 0
  set matched 0
  set x0 [$die xMax]
  set y0 [$die yMax]
  set x1 [$die xMin]
  set y1 [$die yMin]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set hit 0
    foreach pattern [setting REGION_INSTANCES] {
      if {[string match $pattern $name]} {
        set hit 1
        break
      }
    }
    if {!$hit} {
      continue
    }
    incr matched
    if {![dict exists $members $inst]} {
      incr missing
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$region xMin] || [$box xMax] > [$region xMax] || [$box yMin] < [$region yMin] || [$box yMax] > [$region yMax]} {
      incr outside
    }
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  if {$matched == 0} {
    error "no instance matches REGION_INSTANCES"
  }
  set share [expr {100.0 * ($x1 - $x0) * double($y1 - $y0) / $dbu / $dbu / $core_area}]
  set region_share [expr {100.0 * ([$region xMax] - [$region xMin]) * double([$region yMax] - [$region yMin]) / $dbu / $dbu / $core_area}]
  set middle [expr {[llength $windows] / 2}]
  set left [[lindex $windows [expr {$middle - 1}]] getBBox]
  set right [[lindex $windows $middle] getBBox]
  set central [expr {[$region xMin] >= [$left xMax] && [$region xMax] <= [$right xMin]}]
  list [expr {$missing == 0 && $outside == 0 && $share <= 25.0 && $central}] \
    [format "%d file and lane adder cells, bounding box %.1f x %.1f um = %.1f%% of the core (at most 25%%), region %.1f%%, %d outside it, %d not in its group, between the central window SRAMs: %s" \
      $matched [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}] $share $region_share \
      $outside $missing [expr {$central ? "yes" : "no"}]]
}

# PORT REGISTERS
# Every register behind a router port pin (through at most one gate) must lie
# in its port's group and box, which stands over that port's pins.
check port_registers {
  set faults {}
  set counted 0
  foreach port {in0 in1 out0 out1 in2 in3} {
    set group [$block findGroup ${port}_group]
    if {$group eq "NULL"} {
      lappend faults "$port: no group"
      continue
    }
    set boxes [[$group getRegion] getBoundaries]
    if {[llength $boxes] != 1} {
      lappend faults "$port: [llength $boxes] boxes"
      continue
    }
    set box [lindex $boxes 0]
    set pins_x0 [$die xMax]
    set pins_x1 [$die xMin]
    set registers {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {$name ni [list ${port}_valid ${port}_credit] && ![string match "${port}_flit\\\[*\\\]" $name]} {
        continue
      }
      set pin [$bterm getBBox]
      set pins_x0 [expr {min($pins_x0, [$pin xMin])}]
      set pins_x1 [expr {max($pins_x1, [$pin xMax])}]
      lappend registers {*}[port_registers [$bterm getNet] [$bterm getIoType]]
    }
    set registers [lsort -unique $registers]
    if {[llength $registers] != 130} {
      lappend faults "$port: [llength $registers] registers"
    }
    if {[$box xMin] < $pins_x0 - 1 * $dbu || [$box xMax] > $pins_x1 + 1 * $dbu} {
      lappend faults "$port: box [um [$box xMin]] to [um [$box xMax]] beyond its pins [um $pins_x0] to [um $pins_x1]"
    }
    foreach inst $registers {
      incr counted
      set cell [$inst getBBox]
      if {[$inst getGroup] ne $group || [$cell xMin] < [$box xMin] || [$cell xMax] > [$box xMax] || [$cell yMin] < [$box yMin] || [$cell yMax] > [$box yMax]} {
        lappend faults "[$inst getName] outside ${port}_group"
      }
    }
  }
  list [expr {[llength $faults] == 0 && $counted == 780}] \
    [expr {[llength $faults] ? "[llength $faults] faults, first [lrange $faults 0 2]" : "$counted port registers in their ports' boxes over their pins"}]
}

# SPARE CELLS
# Spares come in groups named spare_*: inputs on the group's tie-low cells, flop clocks on the
# clock tree, outputs open, about 1 to 2% of the placed cells, and none in a placement region.
# A fix marks each spare that it puts to use with a sixth field "used" in the spare list, and
# such a spare must have an input off the tie cells or a loaded output instead.
proc is_spare {inst} {
  string match spare_* [$inst getName]
}

# SPARE_LIST is the marked list beside the final layout. A placed design has no list yet, and
# is given SPARE_LIST=none, which holds every spare to the rules of an unused one.
proc spare_list {} {
  if {[info exists ::spares_listed]} {
    return $::spares_listed
  }
  if {![info exists ::env(SPARE_LIST)] || [string trim $::env(SPARE_LIST)] eq ""} {
    error "SPARE_LIST is not given"
  }
  set path $::env(SPARE_LIST)
  set listed [dict create]
  if {$path ne "none"} {
    set file [open $path]
    set lines [split [read $file] "\n"]
    close $file
    foreach line $lines {
      if {[regexp {^\s*(#|$)} $line]} {
        continue
      }
      if {![regexp {^(\S+)\s+(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+\S+(?:\s+(used))?\s*$} $line -> name cell used]} {
        error "cannot read spare list line '$line'"
      }
      if {[dict exists $listed $name]} {
        error "$name is listed twice in $path"
      }
      dict set listed $name [list $cell [expr {$used ne ""}]]
    }
    if {[dict size $listed] == 0} {
      error "no spare cell in $path"
    }
  }
  set ::spares_listed [list $path $listed]
  return $::spares_listed
}

proc is_used {inst} {
  set listed [lindex [spare_list] 1]
  set name [$inst getName]
  expr {[dict exists $listed $name] && [lindex [dict get $listed $name] 1]}
}

# Sinks of a net other than the inputs of unused spares: ports and cell inputs.
proc loads_of {net} {
  set loads [llength [lsearch -all [lmap bterm [$net getBTerms] {$bterm getIoType}] OUTPUT]]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && !([is_spare $inst] && ![is_used $inst])} {
      incr loads
    }
  }
  return $loads
}

check spare_cells {
  lassign [spare_list] path listed
  set faults {}
  set cells 0
  set spares 0
  set flops 0
  set used 0
  set found [dict create]
  # A configuration whose units all stand in regions names in SPARE_REGIONS those that may take
  # spares beside their units; no other region may.
  set open_regions [expr {[info exists ::env(SPARE_REGIONS)] ? $::env(SPARE_REGIONS) : ""}]
  set boxes {}
  foreach region [$block getRegions] {
    if {[$region getName] ni $open_regions} {
      lappend boxes {*}[$region getBoundaries]
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_filler $master] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    incr cells
    if {![is_spare $inst]} {
      continue
    }
    incr spares
    set name [$inst getName]
    dict set found $name 1
    if {$path ne "none"} {
      if {![dict exists $listed $name]} {
        lappend faults "$name is not in the spare list"
      } elseif {[lindex [dict get $listed $name] 0] ne [$master getName]} {
        lappend faults "$name is [$master getName], listed as [lindex [dict get $listed $name] 0]"
      }
    }
    set marked [is_used $inst]
    set active 0
    set tie [regexp {^TIELO} [$master getName]]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      set net [$iterm getNet]
      if {[$mterm getIoType] eq "OUTPUT"} {
        if {$marked} {
          if {$net ne "NULL" && [loads_of $net] > 0} {
            set active 1
          }
        } elseif {$tie && $net ne "NULL"} {
          foreach load [$net getITerms] {
            if {![is_spare [$load getInst]]} {
              lappend faults "$name ties [[$load getInst] getName]"
            }
          }
        } elseif {!$tie && $net ne "NULL"} {
          lappend faults "$name/[$mterm getName] is connected"
        }
      } elseif {$net eq "NULL"} {
        lappend faults "$name/[$mterm getName] is open"
      } elseif {[$mterm getName] eq "CLK"} {
        incr flops
        set driver [driver_of $net]
        if {$driver eq "NULL" ? [llength [$net getBTerms]] == 0 : [regexp {^TIE} [[$driver getMaster] getName]]} {
          lappend faults "$name/CLK is not on the clock"
        }
      } else {
        set driver [driver_of $net]
        if {$driver ne "NULL" && [is_spare $driver] && [regexp {^TIELO} [[$driver getMaster] getName]]} {
          continue
        }
        if {!$marked} {
          lappend faults "$name/[$mterm getName] is not tied low by a spare tie cell"
        } elseif {$driver eq "NULL" && "INPUT" ni [lmap bterm [$net getBTerms] {$bterm getIoType}]} {
          lappend faults "$name/[$mterm getName] is undriven"
        } else {
          set active 1
        }
      }
    }
    if {$marked} {
      incr used
      if {!$active} {
        lappend faults "$name is marked used, but its inputs are tied and its outputs open"
      }
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach boundary $boxes {
      if {$x >= [$boundary xMin] && $x < [$boundary xMax] && $y >= [$boundary yMin] && $y < [$boundary yMax]} {
        lappend faults "$name lies in a placement region"
      }
    }
  }
  foreach name [dict keys $listed] {
    if {![dict exists $found $name]} {
      lappend faults "$name is listed, but not in the layout"
    }
  }
  set share [expr {$cells ? 100.0 * $spares / $cells : 0}]
  if {$share < 1.0 || $share > 2.0} {
    lappend faults [format "%d spare cells are %.2f%% of %d cells, outside 1 to 2%%" $spares $share $cells]
  }
  if {$flops == 0} {
    lappend faults "no spare flops"
  }
  set source [expr {$path eq "none" ? "no spare list" : "all listed in [file tail $path]"}]
  list [expr {[llength $faults] == 0}] \
    [expr {[llength $faults] ? "[llength $faults] faults, first [lrange $faults 0 2]" : \
      [format "%d spare cells (%d flops), %.2f%% of %d cells, %d marked used and in use, the others' inputs tied and outputs open, none in a region%s, %s" \
        $spares $flops $share $cells $used [expr {$open_regions eq "" ? "" : " but $open_regions"}] $source]}]
}

# SCAN
check scan_flops {
  set plain {}
  set scan 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^SDF} $master_name]} {
      incr scan
    } elseif {[regexp {^(DFF|DHL|DLL)} $master_name]} {
      lappend plain [$inst getName]
    }
  }
  list [expr {[llength $plain] == 0 && $scan > 0}] \
    [expr {[llength $plain] ? "[llength $plain] flops without scan, first [lrange $plain 0 2]" : "all $scan flops are scan flops"}]
}

check scan_enable {
  set faults {}
  set flops 0
  set gates 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[is_spare $inst] && ![is_used $inst]} {
      continue
    } elseif {[regexp {^SDF} $master_name]} {
      incr flops
    } elseif {[regexp {^ICG} $master_name]} {
      incr gates
    } else {
      continue
    }
    lassign [source_port [[$inst findITerm SE] getNet]] port inversions
    if {$port ne "scan_en" || $inversions % 2 != 0} {
      lappend faults [$inst getName]
    }
  }
  list [expr {[llength $faults] == 0 && $flops > 0}] \
    [expr {[llength $faults] ? "[llength $faults] cells with SE not on scan_en, first [lrange $faults 0 2]" : \
      "SE of $flops scan flops and $gates clock gates driven from scan_en"}]
}

check scan_chains {
  set scan_in {}
  foreach bterm [$block getBTerms] {
    if {[string match {scan_in\[*\]} [$bterm getName]]} {
      lappend scan_in [$bterm getName]
    }
  }
  set scan_in [lsort -dictionary $scan_in]
  set first_stages [flops_fed_by [[$block findBTerm rst_n] getNet] 0]
  set synchronizer $first_stages
  foreach flop $first_stages {
    lappend synchronizer {*}[flops_fed_by [[$flop findITerm QN] getNet] 0]
  }

  set seen [dict create]
  set lengths {}
  set faults {}
  foreach port $scan_in {
    set k [regsub {^scan_in\[(\d+)\]$} $port {\1}]
    set net [[$block findBTerm $port] getNet]
    set length 0
    set last NULL
    while 1 {
      set sinks [scan_sinks $net 0]
      set flops [lsearch -all -inline -index 0 $sinks flop]
      set ports [lsearch -all -inline -index 0 $sinks port]
      if {[llength $flops] == 1} {
        set flop [lindex $flops 0 1]
        if {[dict exists $seen $flop]} {
          lappend faults "chain $k runs into [$flop getName] twice"
          break
        }
        dict set seen $flop 1
        incr length
        set last $flop
        set net [[$flop findITerm QN] getNet]
      } elseif {[llength $flops] == 0 && [lsearch -exact -index 1 $ports "scan_out\[$k\]"] >= 0} {
        break
      } else {
        lappend faults "chain $k breaks after $length flops"
        break
      }
    }
    if {$last ne "NULL" && [lsearch -exact $synchronizer $last] >= 0} {
      lappend faults "chain $k ends on the synchronizer stage [$last getName]"
    }
    lappend lengths $length
  }

  # Used spare flops count as scan flops, and unused ones must stay off the chains.
  set total 0
  set missing 0
  set used 0
  set unused 0
  foreach inst [$block getInsts] {
    if {![regexp {^SDF} [[$inst getMaster] getName]]} {
      continue
    }
    set chained [dict exists $seen $inst]
    if {[is_spare $inst] && ![is_used $inst]} {
      incr unused
      if {$chained} {
        lappend faults "spare flop [$inst getName] is on a chain, but not marked used"
      }
      continue
    }
    incr total
    if {[is_spare $inst]} {
      incr used
      if {!$chained} {
        lappend faults "used spare flop [$inst getName] is on no chain"
      }
    }
    if {!$chained} {
      incr missing
    }
  }
  if {[llength $scan_in] != 8} {
    lappend faults "[llength $scan_in] scan inputs, 8 expected"
  }
  if {$missing > 0} {
    lappend faults "$missing of $total scan flops on no chain"
  }
  set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : 0}]
  if {$spread > 4} {
    lappend faults "chain lengths differ by $spread flops"
  }
  if {[llength $synchronizer] == 0} {
    lappend faults "no synchronizer stage found behind rst_n"
  }
  list [expr {[llength $faults] == 0}] \
    [expr {[llength $faults] ? [join [lrange $faults 0 3] {, }] : \
      "[llength $lengths] chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops cover all $total scan flops, of which $used are used spares, and none of the $unused unused spares, each inverting, none ending on one of the [llength $synchronizer] reset synchronizer stages"}]
}

if {$failures > 0} {
  puts "floorplan check: $failures failed, $waived waived"
  exit 1
}
if {$waived > 0} {
  puts "floorplan check: all others passed, $waived waived"
  exit 0
}
puts "floorplan check: all passed"
exit 0
