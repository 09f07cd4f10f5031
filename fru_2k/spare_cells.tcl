set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# GROUP CONTENTS
# ASAP7 has no two-input multiplexer, so the AO22 with one of the group's
# inverters on its select stands in for one. Every other group also carries
# a scan flop of the drive that the design's registers use.
set gates {
  inv_0  INVx2_ASAP7_75t_L
  inv_1  INVx2_ASAP7_75t_L
  buf_0  BUFx2_ASAP7_75t_L
  nand_0 NAND2x1_ASAP7_75t_L
  nand_1 NAND2x1_ASAP7_75t_L
  nor_0  NOR2x1_ASAP7_75t_L
  nor_1  NOR2x1_ASAP7_75t_L
  aoi_0  AOI21x1_ASAP7_75t_L
  oai_0  OAI21x1_ASAP7_75t_L
  xor_0  XOR2x1_ASAP7_75t_L
  ao_0   AO22x1_ASAP7_75t_L
}
set flop_master SDFHx1_ASAP7_75t_L
set tie_master TIELOx1_ASAP7_75t_L

# GROUPS BY UNIT
# Units whose logic is most likely to take a fix get groups of their own,
# spread along their cells. A pattern matches instance names without
# their escapes, so its brackets are escaped for the glob.
set units {
  {u_window.g_bank\[0\].u_bank.*} 4
  {u_window.g_bank\[1\].u_bank.*} 4
  {u_window.g_bank\[2\].u_bank.*} 4
  {u_window.g_bank\[3\].u_bank.*} 4
  {u_window.u_tags.*}             5
  {u_crossbar.*}                  8
  {u_egress0.*}                   3
  {u_egress1.*}                   3
  {u_config.*}                    1
  {u_counters.*}                  1
  {g_ingress\[0\].*}              1
  {g_ingress\[1\].*}              1
  {g_ingress\[2\].*}              1
  {g_ingress\[3\].*}              1
}

# Rest of the core: one group a grid point, where no group is nearer than
# the spacing's half.
set grid_columns 16
set grid_rows 5

# KEEP-OUTS
# Macros with their halo and every placement region take no spares, but for the
# regions named in SPARE_REGIONS: with the bank logic, the crossbar and egress
# held in the centre column (layout K12), their spares can stand nowhere else.
set halo [expr {round(2.0 * $dbu)}]
set ::spare_dbu $dbu
set ::spare_core $core
set ::spare_keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::spare_keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach region [$block getRegions] {
  if {[info exists ::env(SPARE_REGIONS)] && [$region getName] in $::env(SPARE_REGIONS)} {
    continue
  }
  foreach box [$region getBoundaries] {
    lappend ::spare_keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# A group covers about 6.5 x 2.5 um from its site to the north-east, and
# its whole footprint, with 1 um around it, must be clear of every keep-out.
set ::spare_footprint [list [expr {round(6.5 * $dbu)}] [expr {round(2.5 * $dbu)}]]

proc blocked {x y} {
  lassign $::spare_footprint width height
  set pad $::spare_dbu
  foreach box $::spare_keepouts {
    lassign $box x0 y0 x1 y1
    if {$x + $width + $pad > $x0 && $x - $pad < $x1 && $y + $height + $pad > $y0 && $y - $pad < $y1} {
      return 1
    }
  }
  return 0
}

# A site in a keep-out moves just past the keep-out's nearest edge, if the
# group fits there.
proc clear_point {x y} {
  lassign $::spare_footprint width height
  set margin [expr {round(1.5 * $::spare_dbu)}]
  foreach box $::spare_keepouts {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set moves [list \
        [list [expr {$x - $x0}] [expr {$x0 - $margin - $width}] $y] \
        [list [expr {$x1 - $x}] [expr {$x1 + $margin}] $y] \
        [list [expr {$y - $y0}] $x [expr {$y0 - $margin - $height}]] \
        [list [expr {$y1 - $y}] $x [expr {$y1 + $margin}]]]
      foreach move [lsort -integer -index 0 $moves] {
        lassign $move distance new_x new_y
        if {[inside_core $new_x $new_y] && ![blocked $new_x $new_y]} {
          return [list $new_x $new_y]
        }
      }
      return {}
    }
  }
  if {[blocked $x $y] || ![inside_core $x $y]} {
    return {}
  }
  return [list $x $y]
}

proc inside_core {x y} {
  set margin [expr {round(4.0 * $::spare_dbu)}]
  expr {$x >= [$::spare_core xMin] + $margin && $x < [$::spare_core xMax] - $margin &&
        $y >= [$::spare_core yMin] + $margin && $y < [$::spare_core yMax] - $margin}
}

# SITES
# A unit's placed cells, in order of x, are cut into as many runs as it gets
# groups, and each group goes to the free cell nearest the middle of its run.
set sites {}
dict for {pattern count} $units {
  set cells {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    if {[string match $pattern [string map {\\ ""} [$inst getName]]]} {
      lassign [$inst getLocation] x y
      lappend cells [list $x $y]
    }
  }
  if {[llength $cells] < $count} {
    error "spare cells: $pattern matches [llength $cells] placed cells"
  }
  set cells [lsort -integer -index 0 $cells]
  set run [expr {[llength $cells] / $count}]
  for {set k 0} {$k < $count} {incr k} {
    set point {}
    for {set offset 0} {$offset < $run / 2 && $point eq ""} {incr offset} {
      foreach index [list [expr {$k * $run + $run / 2 + $offset}] [expr {$k * $run + $run / 2 - $offset}]] {
        lassign [lindex $cells $index] x y
        if {![blocked $x $y] && [inside_core $x $y]} {
          set point [list $x $y]
          break
        }
      }
    }
    if {$point eq ""} {
      set point [clear_point {*}[lindex $cells [expr {$k * $run + $run / 2}]]]
    }
    if {$point eq ""} {
      puts "spare cells: no room near $pattern run $k"
      continue
    }
    lappend sites $point
  }
}
set unit_sites [llength $sites]

set step_x [expr {([$core xMax] - [$core xMin]) / $grid_columns}]
set step_y [expr {([$core yMax] - [$core yMin]) / $grid_rows}]
set spacing [expr {min($step_x, $step_y) / 2}]
for {set row 0} {$row < $grid_rows} {incr row} {
  for {set column 0} {$column < $grid_columns} {incr column} {
    set x [expr {[$core xMin] + ($column + 0.5) * $step_x}]
    set y [expr {[$core yMin] + ($row + 0.5) * $step_y}]
    if {[blocked $x $y] || ![inside_core $x $y]} {
      continue
    }
    set near 0
    foreach site $sites {
      lassign $site site_x site_y
      if {abs($site_x - $x) < $spacing && abs($site_y - $y) < $spacing} {
        set near 1
        break
      }
    }
    if {!$near} {
      lappend sites [list [expr {round($x)}] [expr {round($y)}]]
    }
  }
}

# CELLS
# Each group is laid out in rows of four about its site, and the detailed
# placer legalizes it. Inputs are tied low by two tie cells a group, outputs
# stay open. Gates and ties are kept from repair and sizing; the flops are
# left free, because the tree builder must connect their clock pins.
set clock_net [[$block findBTerm clk] getNet]
set pitch_x [expr {round(1.3 * $dbu)}]
set pitch_y [expr {round(0.54 * $dbu)}]
set created 0
set flops 0
set number 0
foreach site $sites {
  lassign $site x y
  set prefix "spare_$number"
  set members [dict create]
  foreach {name master_name} $gates {
    dict set members $name $master_name
  }
  if {$number % 2 == 0} {
    dict set members flop $flop_master
  }

  set ties {}
  foreach half {0 1} {
    set tie [odb::dbInst_create $block [$db findMaster $tie_master] "${prefix}_tie_$half"]
    set net [odb::dbNet_create $block "${prefix}_low_$half"]
    [$tie findITerm L] connect $net
    $tie setDoNotTouch 1
    lappend ties [list $tie $net]
  }

  set index 0
  dict for {name master_name} $members {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spare cells: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master "${prefix}_$name"]
    set low [lindex $ties [expr {$index % 2}] 1]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      if {[$mterm getName] eq "CLK"} {
        $iterm connect $clock_net
      } else {
        $iterm connect $low
      }
    }
    if {$name eq "flop"} {
      incr flops
    } else {
      $inst setDoNotTouch 1
    }
    incr index
    incr created
  }

  foreach tie $ties {
    [lindex $tie 1] setDoNotTouch 1
  }

  set index 0
  foreach inst [concat [lmap tie $ties {lindex $tie 0}] [lmap name [dict keys $members] {$block findInst "${prefix}_$name"}]] {
    $inst setLocation [expr {$x + ($index % 4) * $pitch_x}] [expr {$y + ($index / 4) * $pitch_y}]
    $inst setPlacementStatus PLACED
    incr index
  }
  incr created 2
  incr number
}

set placed_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ne "CORE_SPACER" && ![string match TAPCELL* [$master getName]]} {
    incr placed_cells
  }
}
puts [format "spare cells: %d groups (%d at units, %d on the grid), %d cells with %d flops, %.2f%% of %d cells" \
  $number $unit_sites [expr {$number - $unit_sites}] $created $flops [expr {100.0 * $created / $placed_cells}] $placed_cells]

global_connect
