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
# so that its pin column lies midway between two M5 tracks.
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
# Two macros a bank, A for slot bit 8 = 0 and B for 1, found by their names
# without escapes.
set windows {}
foreach bank {0 1 2 3} {
  foreach half {a b} {
    set found {}
    foreach name [instances_of $block fakeram_256x128] {
      if {[string match "*g_bank\\\[$bank\\\]*u_sram_$half" [string map {\\ {}} $name]]} {
        lappend found $name
      }
    }
    if {[llength $found] != 1} {
      error "macros: [llength $found] window macros for bank $bank, half $half, 1 expected"
    }
    lappend windows [lindex $found 0]
  }
}
if {[llength [instances_of $block fakeram_256x128]] != 8} {
  error "macros: expected 8 fakeram_256x128, found [llength [instances_of $block fakeram_256x128]]"
}
set master [[$block findInst [lindex $windows 0]] getMaster]
set sram_width [$master getWidth]
set sram_height [$master getHeight]

# Each bank's macros face each other across its zone, A's pins east and B's
# west, so that B0, B1 and the select lie between both pin columns. Banks 0
# and 1 are laid out from the core's west edge and banks 2 and 3 from its east
# edge, and the centre column between W1B and W2A takes the rest. The backs of
# W0B and W1A, and of W2B and W3A, keep a gap of two sites, which the moves
# onto the tracks cannot close.
set zone [expr {round($::env(BANK_ZONE_WIDTH) * $dbu)}]
set gap [expr {round($::env(WINDOW_BACK_GAP) * $dbu)}]
set top [expr {[$core yMax] - $sram_height}]
if {$top % $track != 0} {
  error "macros: the core top leaves the window SRAM pins off the M4 tracks"
}
set west [list [$core xMin]]
lappend west [expr {([lindex $west 0] + $sram_width + $zone) / $track * $track}]
lappend west [expr {([lindex $west 1] + $sram_width + $gap) / $track * $track}]
lappend west [expr {([lindex $west 2] + $sram_width + $zone) / $track * $track}]
set east [list [expr {([$core xMax] - $sram_width) / $track * $track}]]
lappend east [expr {([lindex $east 0] - $zone - $sram_width) / $track * $track}]
lappend east [expr {([lindex $east 1] - $gap - $sram_width) / $track * $track}]
lappend east [expr {([lindex $east 2] - $zone - $sram_width) / $track * $track}]
set places [concat $west [lreverse $east]]
set centre_column [expr {[lindex $places 4] - [lindex $places 3] - $sram_width}]
puts [format "macros: bank zones of %.3f um, centre column %.3f um" [expr {double($zone) / $dbu}] \
  [expr {double($centre_column) / $dbu}]]

foreach name $windows x $places orientation {MY R0 MY R0 MY R0 MY R0} {
  put_macro $block $name $x $top $orientation
}

# EGRESS QUEUE MACROS
# Each egress queue's two macros face each other across a channel of their
# own, above the port's pins, egress 0 west. The channel keeps rows of at
# least 14 um, so it gets taps and holds the hold buffers of the pins. Facing
# outward, as in the block, the outer macros' pins would face the backs of W1B
# and W2A across a few microns without rows.
set queues [instances_of $block fakeregfile_128x64]
if {[llength $queues] != 4} {
  error "macros: expected 4 fakeregfile_128x64, found [llength $queues]"
}
set master [[$block findInst [lindex $queues 0]] getMaster]
set queue_width [$master getWidth]
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
set back [expr {round($::env(QUEUE_BACK_GAP) * $dbu)}]
set channel [expr {round($::env(QUEUE_CHANNEL_WIDTH) * $dbu)}]
set needed [expr {4 * $queue_width + 2 * $channel + $back}]
if {$needed + 2 * $gap > $centre_column} {
  error [format "macros: the queue column needs %.3f um, the centre column is %.3f um" \
    [expr {double($needed + 2 * $gap) / $dbu}] [expr {double($centre_column) / $dbu}]]
}
set bottom [expr {[$core yMin] + round(10.8 * $dbu)}]
set queue_places [list \
  [expr {($centre - $back / 2 - 2 * $queue_width - $channel) / $track * $track}] \
  [expr {($centre - $back / 2 - $queue_width) / $track * $track}] \
  [expr {($centre + $back / 2 + $track - 1) / $track * $track}] \
  [expr {($centre + $back / 2 + $queue_width + $channel + $track - 1) / $track * $track}]]

foreach name $queues x $queue_places orientation {MY R0 MY R0} {
  put_macro $block $name $x $bottom $orientation
}
