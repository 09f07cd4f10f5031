set block [ord::get_db_block]

# MACRO CLOCK PINS
# The tree builder would put the twelve macros on a branch of their own,
# balanced apart from the registers that feed and read them. Their clock pins
# are taken off here and joined to the register tree, at a lead chosen for
# their hold, once the tree is built (clock_finish.tcl).
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isClocked] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
if {[llength $::macro_clock_pins] != 16} {
  error "clock prepare: expected 16 macro clock pins, found [llength $::macro_clock_pins]"
}
puts "clock prepare: [llength $::macro_clock_pins] macro clock pins taken off the tree"

# FILE REGION
# With the file region in place, the tree builder left the file's gated
# branches about 50 ps behind the rest of the tree. The region and its group
# are taken away while the tree is built, and made again with the same box
# and members afterwards (clock_finish.tcl).
set ::saved_regions {}
foreach group [$block getGroups] {
  set region [$group getRegion]
  set box [lindex [$region getBoundaries] 0]
  lappend ::saved_regions [list [$group getName] [$region getName] [$region getRegionType] \
    [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [$group getInsts]]
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

# CLOCK GATES
# Synthesis leaves every clock gate at the smallest RVT size, which drives
# the wire to its branch's first buffer with a slew of over 100 ps at SS and
# makes the gated registers (the file above all) the latest of the tree. The
# gates take the LVT cell of three times the drive, and are legalized again.
set gate_master [[ord::get_db] findMaster ICGx3_ASAP7_75t_L]
set resized 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [$inst getMaster] ne $gate_master} {
    $inst swapMaster $gate_master
    incr resized
  }
}
puts "clock prepare: $resized clock gates resized to [$gate_master getName]"
detailed_placement

# CLOCK WIRES
# Trunks run on M5 to M7, whose resistance is at most that of M5, and leaf
# nets to the flops on the signal layers.
set_routing_layers -clock M5-M7
