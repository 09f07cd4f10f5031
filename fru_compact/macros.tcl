set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set track [expr {round(0.048 * $dbu)}]

proc instances_of {block master_name} {
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

proc track_offset {block layer_name axis value} {
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer_name]]
  set tracks [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  set index [lsearch -sorted -integer -bisect $tracks $value]
  return [expr {$value - [lindex $tracks [expr {max($index, 0)}]]}]
}

# Each macro is placed exactly, then moved by less than a track pitch: down,
# so that its pins' centres lie on the M4 tracks, and toward the core's centre,
# so that its pin column lies midway between two M5 tracks. Detailed routing
# then reaches every pin along M4 from outside. A via dropped onto a queue
# macro's pin from an M5 track above lands beside the macro's own M4 supply
# rails and breaks their spacing.
proc put_macro {block name x y orientation} {
  set dbu [$block getDbUnitsPerMicron]
  place_macro -macro_name $name -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -orientation $orientation -exact
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set pin [$iterm getBBox]
      break
    }
  }
  set pitch [expr {round(0.048 * $dbu)}]
  set dy [track_offset $block M4 y [expr {([$pin yMin] + [$pin yMax]) / 2}]]
  set dx [expr {([track_offset $block M5 x [expr {([$pin xMin] + [$pin xMax]) / 2}]] + $pitch / 2) % $pitch}]
  set core [$block getCoreArea]
  if {2 * $x < [$core xMin] + [$core xMax]} {
    set dx [expr {($pitch - $dx) % $pitch}]
  } else {
    set dx [expr {-$dx}]
  }
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $dx}] [expr {$y - $dy}]
  $inst setPlacementStatus FIRM
}

# WINDOW SRAMS
set windows [instances_of $block fakeram_256x128]
if {[llength $windows] != 4} {
  error "macros: expected 4 fakeram_256x128, found [llength $windows]"
}
set master [[$block findInst [lindex $windows 0]] getMaster]
set sram_width [$master getWidth]
set sram_height [$master getHeight]

# W0 and W3 stand at the core's west and east edges. The zones between them are
# not equal: the outer bank zones (W0 to W1 and W2 to W3) and the inner ones
# (W1 to the file region and the file region to W2) take the widths that the
# settings give, and the file region takes the rest of the centre.
set outer [expr {round($::env(OUTER_ZONE_WIDTH) * $dbu)}]
set inner [expr {round($::env(INNER_ZONE_WIDTH) * $dbu)}]
set region_width [expr {[$core dx] - 4 * $sram_width - 2 * $outer - 2 * $inner}]
if {$region_width <= 0} {
  error "macros: zones of $::env(OUTER_ZONE_WIDTH) and $::env(INNER_ZONE_WIDTH) um leave no file region"
}
set top [expr {[$core yMax] - $sram_height}]
if {$top % $track != 0} {
  error "macros: the core top leaves the window SRAM pins off the M4 tracks"
}
set x1 [expr {([$core xMin] + $sram_width + $outer) / $track * $track}]
set x2 [expr {([$core xMax] - 2 * $sram_width - $outer) / $track * $track}]
puts [format "macros: zones %.2f, %.2f, %.2f, %.2f and %.2f um" [expr {double($outer) / $dbu}] \
  [expr {double($inner) / $dbu}] [expr {double($region_width) / $dbu}] [expr {double($inner) / $dbu}] \
  [expr {double($outer) / $dbu}]]

put_macro $block [lindex $windows 0] [$core xMin] $top MY
put_macro $block [lindex $windows 1] $x1 $top MY
put_macro $block [lindex $windows 2] $x2 $top R0
put_macro $block [lindex $windows 3] [expr {[$core xMax] - $sram_width}] $top R0

# EGRESS QUEUE MACROS
# The queue macros stand upright in the south centre, one back-to-back pair
# for each egress port above its pins, egress 0 west, with their pins facing
# outward. The channel between the pairs keeps rows of at least 14 um, so it
# gets taps and can hold the hold buffers of the pins that face it. Turned R90
# or R270 the macros would take less height, but their M4 pins then lie between
# the ends of their own M4 supply rails, and a quarter of them cannot be reached.
set queues [instances_of $block fakeregfile_128x64]
if {[llength $queues] != 4} {
  error "macros: expected 4 fakeregfile_128x64, found [llength $queues]"
}
set master [[$block findInst [lindex $queues 0]] getMaster]
set queue_width [$master getWidth]
set center [expr {([$core xMin] + [$core xMax]) / 2}]
set back [expr {round(4.32 * $dbu)}]
set channel [expr {round(18.9 * $dbu)}]
# The macros block M2 and M4 over their height, and the flits that cross
# between the west and east halves pass over them on M6 or under them. At 5.4
# um above the core edge, global routing ran out of horizontal tracks at the
# pairs' outer edges, so the strip under them is twice as deep.
set bottom [expr {[$core yMin] + round(10.8 * $dbu)}]
set left [expr {$center - $channel / 2 - 2 * $queue_width - $back}]

foreach name $queues index {0 1 2 3} orientation {R0 MY R0 MY} {
  set x [expr {$left + $index * $queue_width + ($index / 2) * $channel + (($index + 1) / 2) * $back}]
  put_macro $block $name $x $bottom $orientation
}
