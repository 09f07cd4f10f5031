read_db $::env(CHECK_DESIGN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

proc area_of {master} {
  expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}

# NETLIST AREA
# Instances are counted by the same line rule as the floor plan check's.
set file [open $::env(CHECK_NETLIST)]
set text [read $file]
close $file
set area 0.0
foreach line [split $text "\n"] {
  if {[regexp {^\s+([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\($} $line -> master_name]} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      error "$master_name is in no library"
    }
    set area [expr {$area + [area_of $master]}]
  }
}
set share [expr {100.0 * $area / $core_area}]

# PADDING
# Unconnected copies of a large buffer, named util_pad_*, lift the share just over PAD_SHARE.
set pad [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
if {$pad eq "NULL"} {
  error "no master BUFx24_ASAP7_75t_L"
}
set count [expr {int(ceil(($::env(PAD_SHARE) * $core_area / 100.0 - $area) / [area_of $pad]))}]
if {$count <= 0} {
  error [format "the netlist is at %.2f%% already, not under %s%%" $share $::env(PAD_SHARE)]
}
set pins {}
foreach mterm [$pad getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    lappend pins "    .[$mterm getName]()"
  }
}
set cells {}
for {set index 0} {$index < $count} {incr index} {
  lappend cells "  [$pad getName] util_pad_$index (\n[join $pins ",\n"]\n  );"
}

set end [string last "endmodule" $text]
if {$end < 0} {
  error "no endmodule in $::env(CHECK_NETLIST)"
}
set file [open $::env(PAD_NETLIST) w]
puts -nonewline $file [string range $text 0 [expr {$end - 1}]]
puts $file [join $cells "\n"]
puts -nonewline $file [string range $text $end end]
close $file

set padded [expr {100.0 * ($area + $count * [area_of $pad]) / $core_area}]
puts [format "padded: %d cells util_pad_* of %s, %.3f%% to %.3f%% of the core" $count [$pad getName] $share $padded]
