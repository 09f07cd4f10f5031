source $::env(FRU_FLOW)/layer_rc.tcl

set block [ord::get_db_block]
set margin $::env(SWAP_SETUP_MARGIN)

# ROUTED PARASITICS
# The wires are final, so every swap is judged on their extraction, read for
# each corner as sign-off does.
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/6_swap.spef
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef

proc corner_slacks {} {
  return [list [worst_slack -max -scene slow] [worst_slack -min -scene slow] [worst_slack -min -scene fast]]
}

proc limit_violations {} {
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  return [lsort -unique $pins]
}

set before [corner_slacks]
set limits_before [limit_violations]
write_def $::env(RESULTS_DIR)/6_swap_before.def
puts [format "vt swap: before, setup slow %.2f ps, hold slow %.2f ps, hold fast %.2f ps, %d limit violations" \
  {*}$before [llength $limits_before]]
source $::env(FRU_ROOT)/scripts/report_vt.tcl

# CANDIDATES
# Logic cells only. Flops, clock gates and every cell that drives a clock net
# keep their Vt, so the tree and the launch and capture times stay as they are.
set slower {SL L L R}
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$inst isDoNotTouch]} {
    continue
  }
  if {[regexp {^(FILLER|DECAP|TAPCELL|DFF|SDF|DHL|DLL|ICG)} $name]} {
    continue
  }
  if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $name -> stem flavor]} {
    continue
  }
  set outputs {}
  set clock 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      if {[[$iterm getNet] getSigType] eq "CLOCK"} {
        set clock 1
      }
      lappend outputs [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  if {$clock || [llength $outputs] == 0} {
    continue
  }
  lappend candidates [list [sta::find_instance [$inst getName]] $stem $outputs]
}
puts "vt swap: [llength $candidates] logic cells in SLVT or LVT"

proc output_slack {outputs} {
  set worst 1e30
  foreach pin $outputs {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# SWAP BY ROUTED SLACK
# Each cell takes the next slower flavor while the worst path through it keeps
# the margin, checked after the swap on the updated timing. Cells with the
# most slack go first. A second pass takes cells from LVT on to RVT.
set swapped {}
foreach pass {1 2} {
  set ranked {}
  foreach candidate $candidates {
    lassign $candidate cell stem outputs
    regexp {_ASAP7_75t_(SL|L|R)$} [get_property $cell ref_name] -> flavor
    if {$flavor eq "R"} {
      continue
    }
    set slack [output_slack $outputs]
    if {$slack > $margin} {
      lappend ranked [list $slack $cell $stem $flavor $outputs]
    }
  }
  set count 0
  foreach entry [lsort -real -decreasing -index 0 $ranked] {
    lassign $entry slack cell stem flavor outputs
    if {[output_slack $outputs] <= $margin} {
      continue
    }
    set target ${stem}[dict get $slower $flavor]
    if {[llength [get_lib_cells -quiet */$target]] == 0} {
      continue
    }
    replace_cell $cell $target
    if {[output_slack $outputs] < $margin} {
      replace_cell $cell ${stem}$flavor
      continue
    }
    lappend swapped [list $cell ${stem}$flavor $target]
    incr count
  }
  puts "vt swap: pass $pass, $count cells to a slower flavor"
}

# LIMITS, SETUP AND HOLD
# A slower cell drives its load with a longer edge, and its input pin may load
# its driver differently. Swaps at a new slew or load violation are taken back,
# with those of the cells on the same nets.
proc undo_at {pins swapped_name} {
  upvar $swapped_name swapped
  set cells [dict create]
  foreach pin $pins {
    foreach net [get_nets -quiet -of_objects $pin] {
      foreach neighbour [get_pins -quiet -of_objects $net] {
        foreach cell [get_cells -quiet -of_objects $neighbour] {
          dict set cells [get_full_name $cell] 1
        }
      }
    }
    foreach cell [get_cells -quiet -of_objects $pin] {
      dict set cells [get_full_name $cell] 1
    }
  }
  set undone 0
  set keep {}
  foreach entry [lreverse $swapped] {
    lassign $entry cell from to
    if {[dict exists $cells [get_full_name $cell]]} {
      replace_cell $cell $from
      incr undone
    } else {
      lappend keep $entry
    }
  }
  set swapped [lreverse $keep]
  return $undone
}

set new_limits {}
foreach name [limit_violations] {
  if {$name ni $limits_before} {
    lappend new_limits [sta::find_pin $name]
  }
}
if {[llength $new_limits] > 0} {
  puts "vt swap: [undo_at $new_limits swapped] swaps taken back at [llength $new_limits] new limit violations"
}

# A swap also loads its driver, so paths beside it may lose a little. Swaps on
# the worst path are taken back while it misses the margin.
proc undo_on_worst {delay corner floor swapped_name} {
  upvar $swapped_name swapped
  set worst [expr {$delay eq "max" ? "-max" : "-min"}]
  for {set round 0} {$round < 200 && [worst_slack $worst -scene $corner] < $floor} {incr round} {
    set path [lindex [find_timing_paths -path_delay $delay -scene $corner -group_path_count 1] 0]
    set pins {}
    foreach point [get_property $path points] {
      lappend pins [get_property $point pin]
    }
    if {[undo_at $pins swapped] == 0} {
      break
    }
  }
}
undo_on_worst max slow [expr {min($margin, [lindex $before 0])}] swapped
undo_on_worst min slow [lindex $before 1] swapped
undo_on_worst min fast [lindex $before 2] swapped

# RESULT
set after [corner_slacks]
puts [format "vt swap: after, setup slow %.2f ps, hold slow %.2f ps, hold fast %.2f ps, %d limit violations" \
  {*}$after [llength [limit_violations]]]
source $::env(FRU_ROOT)/scripts/report_vt.tcl

set kinds [dict create]
foreach entry $swapped {
  lassign $entry - from to
  regexp {_ASAP7_75t_(SL|L)$} $from -> flavor_from
  regexp {_ASAP7_75t_(L|R)$} $to -> flavor_to
  dict incr kinds "$flavor_from to $flavor_to"
}
dict for {kind count} $kinds {
  puts "vt swap: $count cells $kind"
}

if {[lindex $after 0] < min($margin, [lindex $before 0])} {
  error [format "vt swap: setup at SS is %.2f ps, under the margin of %s ps" [lindex $after 0] $margin]
}
foreach index {1 2} corner {slow fast} {
  if {[lindex $after $index] < [lindex $before $index]} {
    error [format "vt swap: hold at the %s corner fell from %.2f to %.2f ps" $corner \
      [lindex $before $index] [lindex $after $index]]
  }
}
file delete $spef
