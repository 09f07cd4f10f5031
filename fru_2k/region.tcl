set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]

proc boxes_of {block master_name} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort -integer -index 0 $boxes]
}

set windows [boxes_of $block fakeram_256x128]
set middle [expr {[llength $windows] / 2}]
set margin [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]

# PORT REGIONS
# Without them the placer slices the crossbar by bit along the south edge and
# takes port registers up to 190 um from their pins (ingress 0 bits in the
# east, ingress 3 bits in the west), so the port wires crowd the strip under
# the queue macros. Each router port's registers are kept in a box over its own
# pins, as deep as needed to fill it to about half, and never under the queue
# macros' halo.
set port_fill 0.5
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set queue_bottom [$core yMax]
foreach box [boxes_of $block fakeregfile_128x64] {
  set queue_bottom [expr {min($queue_bottom, [lindex $box 1] - $halo)}]
}

proc cell_area {insts} {
  set area 0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return $area
}

# The registers behind a port pin, through at most one gate: the sinks of an
# input and the drivers of an output.
proc port_registers {net direction} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set wanted [expr {$direction eq "INPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
    if {!$wanted} {
      continue
    }
    if {[[$inst getMaster] isSequential]} {
      lappend found $inst
      continue
    }
    foreach next [$inst getITerms] {
      set onward [expr {$direction eq "INPUT" ? [$next isOutputSignal] : [$next isInputSignal]}]
      if {$onward && [$next getNet] ne "NULL" && [$next getNet] ne $net} {
        foreach far [[$next getNet] getITerms] {
          set far_wanted [expr {$direction eq "INPUT" ? [$far isInputSignal] : [$far isOutputSignal]}]
          if {$far_wanted && [[[$far getInst] getMaster] isSequential]} {
            lappend found [$far getInst]
          }
        }
      }
    }
  }
  return $found
}

# A unit's own cone: gates outside any group, whatever unit names them, whose every input comes
# from the unit or from such gates, so that they compute from the unit's state alone. Synthesis
# moves an ingress FIFO's head select out of its unit into the top and the crossbar, and there it
# takes all four entries and the port register across the block (layout K11: about 500 nets a
# port where the head is 129).
proc with_own_cone {block members} {
  set inside [dict create]
  foreach inst $members {
    dict set inside $inst 1
  }
  set candidates {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst getGroup] eq "NULL" && ![$master isBlock] && ![$master isSequential] && ![dict exists $inside $inst]} {
      lappend candidates $inst
    }
  }
  set added 1
  while {$added} {
    set added 0
    set rest {}
    foreach inst $candidates {
      set from_unit 0
      set foreign 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        set driver ""
        foreach other [[$iterm getNet] getITerms] {
          if {[$other isOutputSignal]} {
            set driver [$other getInst]
          }
        }
        if {$driver eq "" || ![dict exists $inside $driver]} {
          if {$driver eq "" || ![string match TIE* [[$driver getMaster] getName]]} {
            set foreign 1
            break
          }
        } else {
          set from_unit 1
        }
      }
      if {$from_unit && !$foreign} {
        dict set inside $inst 1
        lappend members $inst
        set added 1
      } else {
        lappend rest $inst
      }
    }
    set candidates $rest
  }
  return $members
}

foreach port {in0 in1 out0 out1 in2 in3} {
  set ports [get_ports -quiet "${port}_*"]
  if {[llength $ports] != 130} {
    error "region: port $port has [llength $ports] pins, 130 expected"
  }
  set x0 [$core xMax]
  set x1 [$core xMin]
  foreach port_object $ports {
    set pin_box [[$block findBTerm [get_property $port_object name]] getBBox]
    set x0 [expr {min($x0, [$pin_box xMin])}]
    set x1 [expr {max($x1, [$pin_box xMax])}]
  }
  set x0 [expr {max($x0, [$core xMin])}]
  set x1 [expr {min($x1, [$core xMax])}]

  set members {}
  foreach port_object $ports {
    set bterm [$block findBTerm [get_property $port_object name]]
    lappend members {*}[port_registers [$bterm getNet] [$bterm getIoType]]
  }
  set members [lsort -unique $members]
  if {[llength $members] != 130} {
    error "region: port $port has [llength $members] registers, 130 expected"
  }
  set registers [llength $members]

  # An ingress port's box takes its whole unit, the skid FIFO included, so that
  # the flits cross the block once, from the FIFO heads to the crossbar.
  if {[string match in* $port]} {
    set units [lsort -unique [lmap inst $members {regsub {\.[^.]*$} [$inst getName] {}}]]
    if {[llength $units] != 1} {
      error "region: the registers of port $port lie in [llength $units] units"
    }
    set unit [lindex $units 0]
    foreach inst [$block getInsts] {
      if {[string first "$unit." [$inst getName]] == 0} {
        lappend members $inst
      }
    }
    set members [lsort -unique $members]
    if {[info exists ::env(UNNAMED_BY_NEIGHBOURS)] && $::env(UNNAMED_BY_NEIGHBOURS) == 1} {
      set members [with_own_cone $block $members]
    }
  }

  # The innermost ingress pins stand up to 1.5 um under the queue macros' halo,
  # so an ingress box stops at the halo.
  set queues [boxes_of $block fakeregfile_128x64]
  if {[string match in* $port]} {
    set x1 [expr {$x1 > [lindex $queues 0 0] - $halo && $x0 < [lindex $queues 0 0] ? [lindex $queues 0 0] - $halo : $x1}]
    set x0 [expr {$x0 < [lindex $queues end 2] + $halo && $x1 > [lindex $queues end 2] ? [lindex $queues end 2] + $halo : $x0}]
  }
  set area [cell_area $members]
  set rows [expr {int(ceil($area / $port_fill / ($x1 - $x0) / $row_height))}]
  set top [expr {[$core yMin] + $rows * $row_height}]
  if {$x1 > [lindex $queues 0 0] - $halo && $x0 < [lindex $queues end 2] + $halo && $top > $queue_bottom} {
    error "region: port $port needs [format %.1f [expr {($top - [$core yMin]) / double($dbu)}]] um under the queue macros"
  }
  set region [odb::dbRegion_create $block ${port}_region]
  odb::dbBox_create $region $x0 [$core yMin] $x1 $top
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region ${port}_group]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "region: port %s, %d registers and %d cells in all in %.1f x %.1f um at (%.1f, %.1f)" $port $registers [llength $members] \
    [expr {($x1 - $x0) / double($dbu)}] [expr {($top - [$core yMin]) / double($dbu)}] \
    [expr {$x0 / double($dbu)}] [expr {[$core yMin] / double($dbu)}]]
}

proc unescaped {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc make_region {block name box patterns excluded} {
  set members {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL"} {
      continue
    }
    set plain [unescaped $inst]
    set wanted 0
    foreach pattern $patterns {
      if {[string match $pattern $plain]} {
        set wanted 1
        break
      }
    }
    foreach pattern $excluded {
      if {[string match $pattern $plain]} {
        set wanted 0
        break
      }
    }
    if {$wanted} {
      lappend members $inst
    }
  }
  if {[llength $members] == 0} {
    error "region: no cells for $name"
  }
  set region [odb::dbRegion_create $block ${name}_region]
  odb::dbBox_create $region {*}$box
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region ${name}_group]
  set area 0.0
  foreach inst $members {
    $group addInst $inst
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set dbu [$block getDbUnitsPerMicron]
  lassign $box x0 y0 x1 y1
  puts [format "region: %s, %d cells, %.0f um2, in %.1f x %.1f um at (%.1f, %.1f)" $name [llength $members] \
    [expr {$area / $dbu / $dbu}] [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}] \
    [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}]]
}

# BANK REGIONS
# A zone that keeps rows holds its bank's units (BANK_ZONE_UNITS). A zone too
# narrow for rows holds only wires, and the units go into the south band
# beneath it, as wide as the narrowest row with taps and up to the macros'
# halo, clear of the port boxes. There the SRAM select takes both macros'
# read words on short wires down the zone, and only its output crosses the
# macros toward the file (layout K6, with the select beside the file, carried
# both words across them).
set row_minimum [expr {round(14.0 * $dbu)}]
foreach bank {0 1 2 3} {
  if {[string trim $::env(BANK_ZONE_UNITS)] eq ""} {
    break
  }
  set x0 [expr {[lindex $windows [expr {2 * $bank}] 2] + $margin}]
  set x1 [expr {[lindex $windows [expr {2 * $bank + 1}] 0] - $margin}]
  set y0 [expr {[lindex $windows 0 1] - $halo}]
  set y1 [$core yMax]
  if {$x1 - $x0 < $row_minimum} {
    set middle_x [expr {($x0 + $x1) / 2}]
    set x0 [expr {$middle_x - $row_minimum / 2 - $margin}]
    set x1 [expr {$middle_x + $row_minimum / 2 + $margin}]
    set y1 $y0
    set y0 [$core yMin]
    foreach region [$block getRegions] {
      set box [lindex [$region getBoundaries] 0]
      if {[$box xMin] < $x1 && [$box xMax] > $x0} {
        set y0 [expr {max($y0, [$box yMax])}]
      }
    }
  }
  set unit "u_window.g_bank\\\[$bank\\\].u_bank"
  make_region $block bank$bank [list $x0 $y0 $x1 $y1] \
    [lmap pattern $::env(BANK_ZONE_UNITS) {string map [list UNIT $unit] $pattern}] {}
}

# REGION BOX
# The centre column between the backs of W1B and W2A, clear of their halos,
# up to the core top. With FILE_REGION_BOTTOM = queues it starts above the
# egress queue macros' halo, and with ports at the top of the port boxes
# beneath the column, around the queue macros and their channels.
set left [expr {[lindex $windows [expr {$middle - 1}] 2] + $margin}]
set right [expr {[lindex $windows $middle 0] - $margin}]
set bottom [$core yMin]
switch $::env(FILE_REGION_BOTTOM) {
  queues {
    foreach box [boxes_of $block fakeregfile_128x64] {
      set bottom [expr {max($bottom, [lindex $box 3] + $halo)}]
    }
  }
  ports {
    foreach region [$block getRegions] {
      set box [lindex [$region getBoundaries] 0]
      if {[$box xMin] < $right && [$box xMax] > $left} {
        set bottom [expr {max($bottom, [$box yMax])}]
      }
    }
  }
  default {
    error "region: FILE_REGION_BOTTOM is '$::env(FILE_REGION_BOTTOM)', queues or ports expected"
  }
}
set top [$core yMax]

# MEMBERS
# Every pattern must find cells, so that a change of names in synthesis
# cannot leave the region empty or half filled. The port registers already
# stand in their boxes. The units that the file and
# the egress queues serve join the file and lane adders here (FILE_REGION_UNITS):
# in zones beside the file, the placer left whole units behind W1B or W2A
# (layout K1), whose nets then crossed those macros.
set members [dict create]
set area 0
foreach pattern [concat $::env(REGION_INSTANCES) [expr {[info exists ::env(FILE_REGION_UNITS)] ? $::env(FILE_REGION_UNITS) : ""}]] {
  set found 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && ![[$inst getMaster] isBlock] && [$inst getGroup] eq "NULL"} {
      if {![dict exists $members $inst]} {
        dict set members $inst 1
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
      }
      incr found
    }
  }
  if {$found == 0} {
    error "region: no instance matches $pattern"
  }
}

# Other cells may enter the region, because clock and repair buffers join no
# group and would otherwise be pushed out of the centre.
set region [odb::dbRegion_create $block file_region]
odb::dbBox_create $region $left $bottom $right $top
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region file_group]
foreach inst [dict keys $members] {
  $group addInst $inst
}

set box_area [expr {double($right - $left) * ($top - $bottom)}]
puts [format "region: %d instances, %.0f um2, in %.1f x %.1f um at (%.1f, %.1f), %.1f%% of the core, filled %.0f%%" \
  [dict size $members] [expr {$area / $dbu / $dbu}] \
  [expr {($right - $left) / double($dbu)}] [expr {($top - $bottom) / double($dbu)}] \
  [expr {$left / double($dbu)}] [expr {$bottom / double($dbu)}] \
  [expr {100.0 * $box_area / ([$core dx] * double([$core dy]))}] [expr {100.0 * $area / $box_area}]]


# CENTRE, LOW
# With CENTRE_LOW_UNITS set, the units where the ingress heads and the egress queues meet (the
# crossbar with its bank queues, and egress) hold the column under the file region, around the
# queue macros and in their channels, above the port boxes. The flits then cross each edge of the
# column once, as the ingress heads of the two outer ports, and the banks' logic beside the file
# sends only the SRAM's address, write data and enables out and takes its read word back.
if {[info exists ::env(CENTRE_LOW_UNITS)] && [string trim $::env(CENTRE_LOW_UNITS)] ne ""} {
  set low_bottom [$core yMin]
  foreach port_region [$block getRegions] {
    set box [lindex [$port_region getBoundaries] 0]
    if {[string match in*_region [$port_region getName]] && [$box xMin] < $right && [$box xMax] > $left} {
      set low_bottom [expr {max($low_bottom, [$box yMax])}]
    }
  }
  make_region $block centre_low [list $left $low_bottom $right $bottom] $::env(CENTRE_LOW_UNITS) {}
}

# CELLS WITHOUT A UNIT
# Synthesis optimises across the units' borders and leaves some cells at the top, named by number
# only (2,288 in layout K1, most of them beside the file's tags and the bank pipelines). With
# UNNAMED_BY_NEIGHBOURS = 1 each joins the group that holds most of the cells it shares a net
# with, over nets of at most 32 pins, in three rounds, so that such chains follow their unit. The
# port boxes take no such cell: they are sized for their port's registers.
if {[info exists ::env(UNNAMED_BY_NEIGHBOURS)] && $::env(UNNAMED_BY_NEIGHBOURS) == 1} {
  set unnamed {}
  foreach inst [$block getInsts] {
    if {[$inst getGroup] eq "NULL" && [string match {_*} [$inst getName]] && ![[$inst getMaster] isBlock]} {
      lappend unnamed $inst
    }
  }
  set joined 0
  foreach round {1 2 3} {
    set left_over {}
    foreach inst $unnamed {
      set votes [dict create]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 32} {
          continue
        }
        foreach other [$net getITerms] {
          set group [[$other getInst] getGroup]
          if {[$other getInst] ne $inst && $group ne "NULL" && ![regexp {^(in|out)[0-3]_group$} [$group getName]]} {
            dict incr votes [$group getName]
          }
        }
      }
      if {[dict size $votes] == 0} {
        lappend left_over $inst
        continue
      }
      set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
      [$block findGroup $best] addInst $inst
      incr joined
    }
    set unnamed $left_over
  }
  puts "region: $joined cells without a unit joined their neighbours' groups, [llength $unnamed] left free"
}
