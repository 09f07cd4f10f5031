# LIBRARIES AT TT
foreach lib [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}

# PLACED LAYOUT
read_db $::env(ESTIMATE_DB)
source $::env(LAYER_PARASITICS_FILE)
source $::env(FRU_FLOW)/layer_rc.tcl
estimate_parasitics -placement
read_sdc $::env(ESTIMATE_SDC)

# POWER
# A placed design has no clock tree and no workload activity yet, so every net toggles at the
# same rate. The figure is only compared with the same estimate of another placement, never
# with the sign-off limit. The macros draw the sign-off estimates (5 and 2 mW), and with
# ESTIMATE_MACRO_LIBERTY = 1 also their own Liberty power at that activity, as sign-off adds both.
set_power_activity -global -activity 0.1
set with_liberty [expr {[info exists ::env(ESTIMATE_MACRO_LIBERTY)] && $::env(ESTIMATE_MACRO_LIBERTY)}]
set estimates {fakeram_256x128 0.005 fakeregfile_128x64 0.002}
set macro_liberty 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $estimates $master]} {
    continue
  }
  set own 0.0
  if {$with_liberty} {
    with_output_to_variable text {report_power -instances [get_cells [$inst getName]]}
    set last [lindex [split [string trim $text] "\n"] end]
    if {[llength $last] != 5 || ![string is double [lindex $last 3]]} {
      error "ir_estimate: cannot read the power of [$inst getName] from '$last'"
    }
    set own [lindex $last 3]
    set macro_liberty [expr {$macro_liberty + $own}]
  }
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $estimates $master] + $own}]
}
with_output_to_variable power {report_power}
regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $power -> total

# DROP
set out [open $::env(ESTIMATE_OUT) w]
puts $out [format "cells' power at TT, activity 0.1: %.1f mW" [expr {$total * 1e3}]]
if {$with_liberty} {
  puts $out [format "macros' own Liberty power at TT, activity 0.1: %.1f mW" [expr {$macro_liberty * 1e3}]]
}
foreach net {VDD VSS} {
  with_output_to_variable text {analyze_power_grid -net $net -voltage_file $::env(ESTIMATE_OUT).$net.csv}
  puts $out $text
  if {![regexp {Worstcase IR drop:\s+(\S+)\s*(\S*)} $text -> drop unit]} {
    error "ir_estimate: no worst drop for $net"
  }
  puts $out "ir_estimate: $net worst drop $drop $unit"
}
close $out
