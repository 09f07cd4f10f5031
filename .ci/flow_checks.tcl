set faults 0
proc fault {text} {
  puts "FAULT: $text"
  incr ::faults
}

# DESIGN
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeregfile_128x64.lib
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]

# CONSTRAINTS
# Each query of the constraints is repeated pattern by pattern, so that a pattern that finds
# nothing is counted even where others in the same list do find something.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command ::all_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [::all_COMMAND {*}$args]
    if {"-of_objects" ni $args} {
      foreach pattern [lindex $args end] {
        if {![llength [::all_COMMAND -quiet {*}[lrange $args 0 end-1] [list $pattern]]]} {
          lappend ::unmatched "COMMAND $pattern"
        }
      }
    }
    return $found
  }]
}
read_sdc $::env(MODE_SDC)
foreach query [lsort -unique $unmatched] {
  fault "$::env(MODE_SDC): $query matches nothing"
}

# Unconstrained endpoints, unclocked registers, inputs without delay and loops all fail here.
if {![check_setup -verbose]} {
  fault "$::env(MODE_SDC): check_setup is not clean"
}

# MACROS
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    fault "macro $name is not placed"
  }
  set rotated [expr {[$inst getOrient] in {R90 R270 MXR90 MYR90}}]
  if {$rotated && ![[$inst getMaster] getSymmetryR90]} {
    fault "macro $name has orientation [$inst getOrient], which its LEF does not allow"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fault "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fault "macro $name is off the manufacturing grid"
  }
}
foreach first $macros {
  foreach second [lrange $macros [expr {[lsearch $macros $first] + 1}] end] {
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fault "macros [$first getName] and [$second getName] overlap"
    }
  }
}
# The wide-window derivative has eight window SRAMs, and gives its count.
set expected_macros [expr {[info exists ::env(PLACED_MACROS)] ? $::env(PLACED_MACROS) : 8}]
if {[llength $macros] != $expected_macros} {
  fault "[llength $macros] macros placed, $expected_macros expected"
}
if {[catch {check_placement -verbose} message]} {
  fault "placement is not legal: $message"
}

# SUPPLIES
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {[incr open_pins] <= 10} {
        fault "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open_pins > 10} {
  fault "[expr {$open_pins - 10}] more supply pins are not connected"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    if {[catch {check_power_grid -net [$net getName]} message] || $message == 0} {
      fault "supply net [$net getName] does not reach every instance from the grid"
    }
  }
}

if {$faults} {
  puts "flow checks: $faults faults"
  exit 1
}
puts "flow checks: clean for $::env(MODE_SDC)"
