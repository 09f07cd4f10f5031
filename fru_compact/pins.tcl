set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set pin_length 0.192

proc on_track {block tech layer_name x} {
  set grid [$block findTrackGrid [$tech findLayer $layer_name]]
  expr {[lsearch -sorted -integer [$grid getGridX] $x] >= 0}
}

proc put_pin {block tech name layer_name x edge length} {
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set width [expr {double([[$tech findLayer $layer_name] getWidth]) / $dbu}]
  if {$edge eq "south"} {
    set y [expr {double([$die yMin]) / $dbu + $length / 2}]
  } else {
    set y [expr {double([$die yMax]) / $dbu - $length / 2}]
  }
  place_pin -pin_name $name -layer $layer_name -location [list [expr {double($x) / $dbu}] $y] \
    -pin_size [list $width $length]
}

proc nearest_track {block tech layer_name x} {
  set tracks [[$block findTrackGrid [$tech findLayer $layer_name]] getGridX]
  set index [lsearch -sorted -integer -bisect $tracks $x]
  set best [lindex $tracks [expr {max($index, 0)}]]
  set next [lindex $tracks [expr {$index + 1}]]
  if {$next ne "" && abs($next - $x) < abs($best - $x)} {
    set best $next
  }
  return $best
}

# SOUTH EDGE
# The pins, their layers and their order come from the pin-order file, and their places from the
# committed edge table, which must list the same pins in the same order. A place off its layer's
# track stops the flow rather than being moved.
set order {}
set file [open $::env(PIN_ORDER_FILE)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  if {![regexp {^(\S+)\s+(M\d)$} $line -> name layer_name]} {
    error "pins: cannot read pin order line '$line'"
  }
  lappend order $name $layer_name
}
close $file

set table {}
set file [open $::env(SOUTH_EDGE_FILE)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  if {![regexp {^(\S+) (M\d) (\d+) (\d+\.\d{3})$} $line -> name layer_name x x_um]} {
    error "pins: cannot read edge table line '$line'"
  }
  if {abs($x - round($x_um * $dbu)) > 0} {
    error "pins: $name is at $x database units and $x_um um in the edge table"
  }
  lappend table $name $layer_name $x
}
close $file

if {[llength $table] / 3 != [llength $order] / 2} {
  error "pins: the edge table has [expr {[llength $table] / 3}] pins, the pin order [expr {[llength $order] / 2}]"
}
foreach {name layer_name} $order {table_name table_layer x} $table {
  if {$name ne $table_name || $layer_name ne $table_layer} {
    error "pins: the edge table has $table_name on $table_layer where the pin order has $name on $layer_name"
  }
  if {[$block findBTerm $name] eq "NULL"} {
    error "pins: $name is not a port of [$block getName]"
  }
  if {$x <= [$die xMin] || $x >= [$die xMax] || ![on_track $block $tech $layer_name $x]} {
    error "pins: $name at [expr {double($x) / $dbu}] um is off the $layer_name tracks or the die"
  }
  put_pin $block $tech $name $layer_name $x south $pin_length
}

# NORTH EDGE
set center [expr {([$core xMin] + [$core xMax]) / 2}]
set spacing [expr {round(1.08 * $dbu)}]
foreach name {rst_n clk scan_en} offset {-1 0 1} {
  put_pin $block $tech $name M5 [nearest_track $block $tech M5 [expr {$center + $offset * $spacing}]] north $pin_length
}

# Chain k is stitched from the k-th eighth of the flops from the west, so its
# ports stand over the k-th eighth of the core.
set chains [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*\]}]]
set strip [expr {([$core xMax] - [$core xMin]) / $chains}]
for {set k 0} {$k < $chains} {incr k} {
  set left [expr {[$core xMin] + $k * $strip}]
  put_pin $block $tech "scan_in\[$k\]" M5 [nearest_track $block $tech M5 [expr {$left + round(0.3 * $strip)}]] north $pin_length
  put_pin $block $tech "scan_out\[$k\]" M5 [nearest_track $block $tech M5 [expr {$left + round(0.7 * $strip)}]] north $pin_length
}

# Every port must have a place.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
    error "pins: port [$bterm getName] has no place"
  }
}
