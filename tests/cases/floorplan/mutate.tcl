read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(CHECK_DESIGN)
set block [ord::get_db_block]

# SPARE LIST
# Every case writes its own copy of the spare list: the spares that it puts to use are marked
# used only where the case says so.
set file [open $::env(SPARE_LIST)]
set spare_lines [split [string trimright [read $file] "\n"] "\n"]
close $file
set marked {}

proc spare_line {name} {
  set index [lsearch -exact -index 0 $::spare_lines $name]
  if {$index < 0} {
    error "$name is not in the spare list"
  }
  return $index
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

# The spare group nearest to an instance that has all the kinds given (inv_0, flop) unused.
proc nearest_group {inst kinds} {
  lassign [$inst getLocation] x y
  set best {}
  foreach spare [$::block getInsts] {
    if {![regexp {^(spare_\d+)_} [$spare getName] -> group] || "${group}_[lindex $kinds 0]" ne [$spare getName]} {
      continue
    }
    set free 1
    foreach kind $kinds {
      set line [lindex $::spare_lines [spare_line ${group}_$kind]]
      if {[llength $line] != 5} {
        set free 0
      }
    }
    lassign [$spare getLocation] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$free && ($best eq "" || $distance < $best_distance)} {
      set best $group
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no spare group with [join $kinds { and }] unused"
  }
  return $best
}

proc move_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}

set credit_bit {u_egress0.credits\[7\]$_SDFFE_PP0P_}

# Two unused spare inverters in series on the D input of credit bit 7 of egress 0, as a fix
# would insert them. The function is kept.
proc spare_buffer {} {
  set flop [find_inst $::credit_bit]
  set group [nearest_group $flop {inv_0 inv_1}]
  set first [find_inst ${group}_inv_0]
  set second [find_inst ${group}_inv_1]
  set data [[$flop findITerm D] getNet]
  set middle [odb::dbNet_create $::block eco_case_inverted]
  set buffered [odb::dbNet_create $::block eco_case_buffered]
  move_pin $first A $data
  [$first findITerm Y] connect $middle
  move_pin $second A $middle
  [$second findITerm Y] connect $buffered
  move_pin $flop D $buffered
  return [list [$first getName] [$second getName]]
}

# The unused spare flop nearest credit bit 7 of egress 0 takes that bit's D net and scan
# enable, as a ninth credit bit would. When stitched, it goes into the chain just ahead of bit 7.
proc spare_flop {stitched} {
  set flop [find_inst $::credit_bit]
  set spare [find_inst [nearest_group $flop flop]_flop]
  move_pin $spare D [[$flop findITerm D] getNet]
  move_pin $spare SE [[$flop findITerm SE] getNet]
  if {$stitched} {
    set link [odb::dbNet_create $::block eco_case_scan]
    move_pin $spare SI [[$flop findITerm SI] getNet]
    [$spare findITerm QN] connect $link
    move_pin $flop SI $link
  }
  return [$spare getName]
}

switch $::env(FAULT) {
  swapped_pins {
    # Two M5 pins of ingress 0 trade places.
    set dbu [$block getDbUnitsPerMicron]
    set places {}
    foreach name {{in0_flit[3]} {in0_flit[5]}} {
      set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
      lappend places [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
        [expr {double([$box xMax] - [$box xMin]) / $dbu}] [expr {double([$box yMax] - [$box yMin]) / $dbu}]]
    }
    foreach name {{in0_flit[3]} {in0_flit[5]}} place [lreverse $places] {
      lassign $place x y width height
      place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size [list $width $height]
    }
  }
  turned_macro {
    # W1 turned back to R0, so its pins face west, away from the file.
    set windows {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        lappend windows [$inst getName]
      }
    }
    set inst [$block findInst [lindex [lsort -dictionary $windows] 1]]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
  }
  moved_port_register {
    # One port register of ingress 0 moved 100 um east, out of its port's box.
    set inst [$block findInst {g_ingress\[0\].u_ingress.port_flit\[5\]$_DFF_P_}]
    if {$inst eq "NULL"} {
      error "no port register g_ingress\[0\].u_ingress.port_flit\[5\]"
    }
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + 100 * [$block getDbUnitsPerMicron]}] $y
  }
  spare_in_region {
    # One spare gate moved into the middle of the file region.
    set inst [$block findInst spare_1_nand_0]
    if {$inst eq "NULL"} {
      error "no spare cell spare_1_nand_0"
    }
    set region [lindex [[$block findRegion file_region] getBoundaries] 0]
    $inst setLocation [expr {([$region xMin] + [$region xMax]) / 2}] [expr {([$region yMin] + [$region yMax]) / 2}]
  }
  used_unmarked {
    # Two spare inverters put to use, the list left as it was.
    spare_buffer
  }
  used_marked {
    # The same inverters, marked used: the check must pass.
    set marked [spare_buffer]
  }
  marked_unused {
    # A spare gate marked used that is still tied and open.
    set marked spare_1_nand_0
  }
  flop_unchained {
    # A spare flop put to use and marked used, its scan input still tied low.
    set marked [spare_flop 0]
  }
  flop_stitched {
    # The same flop stitched into a chain: the check must pass.
    set marked [spare_flop 1]
  }
  stitched_unmarked {
    # The stitched flop, the list left as it was.
    spare_flop 1
  }
  unlisted_spare {
    # A spare of the layout left out of the list.
    set spare_lines [lreplace $spare_lines [spare_line spare_1_nand_0] [spare_line spare_1_nand_0]]
  }
  unreadable_list {
    # A list line with a sixth field other than used.
    set index [spare_line spare_1_nand_0]
    lset spare_lines $index "[lindex $spare_lines $index] spare"
  }
  default {
    error "unknown fault $::env(FAULT)"
  }
}

foreach name $marked {
  set index [spare_line $name]
  if {[llength [lindex $spare_lines $index]] != 5} {
    error "$name is marked already"
  }
  lset spare_lines $index "[lindex $spare_lines $index] used"
}
set file [open $::env(BAD_SPARE_LIST) w]
puts $file [join $spare_lines "\n"]
close $file

write_def $::env(BAD_DESIGN)
