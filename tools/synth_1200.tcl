set out_dir [lindex $argv 0]
set sdc_file [lindex $argv 1]
set parameters {}
set rtl_files {}
foreach word [lrange $argv 2 end] {
  if {[string first = $word] > 0} {
    lappend parameters $word
  } else {
    lappend rtl_files $word
  }
}
file mkdir $out_dir

# LIBRARIES
# The speed grade reads all three Vt, LVT first. SLVT, whose leakage synthesis prices in, is
# taken on late paths only.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeregfile_128x64.lib

# CELLS
# As in the block's script, with SLVT flops allowed: the speed grade's scan swap keeps each flop's
# Vt, so the registers of the accumulate loop and the crossbar grant may be taken in SLVT here.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DFFASR* DHL* DLL* DFF*_75t_R}

# REGISTERS
# Registers keep their RTL names and are never merged, so that the sign-off RTL comparison can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs rst_n

# DESIGN
set_thread_count 4
foreach parameter $parameters {
  read_rtl -parameter $parameter
}
read_rtl -top fru {*}$rtl_files

# Modules are kept only to name the cells by unit. Logic is still optimised across them.
set_keep_hierarchy -all -across

# The accumulator file and the lane adders keep their borders, so that each of their cells carries
# the instance name by which the layout flow puts it into the file's placement region.
set_keep_hierarchy {fru_lane_adder fru_acc_file}
read_sdc -read_dir /opt/signoff $sdc_file

# EFFORT
# High effort builds twice and keeps the better netlist. At 833 ps it gave fewer cells, a
# better estimate and fewer SLVT cells than the default effort.
synthesize -effort high -stages $out_dir/stages

# REPORTS
report_results > $out_dir/results.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 -format end > $out_dir/paths.txt
report_checks -path_count 3 > $out_dir/paths_full.txt
report_cell_usage -flat > $out_dir/cell_usage.txt

# CELLS BY UNIT
# Units are the instances of the top, and of the window one level further down, with the lane
# adders apart. Copies of a unit count together.
set units {}
set flops {}
set macros {}
foreach cell [get_cells *] {
  set name [regsub -all {\[\d+\]} [get_full_name $cell] {}]
  set path [split $name /]
  if {[regexp {^(.*u_lane_adder)[./]} $name -> adder]} {
    set unit $adder
  } elseif {[llength $path] == 1} {
    set unit (top)
  } elseif {[lindex $path 0] eq "u_window" && [llength $path] > 2} {
    set unit [join [lrange $path 0 1] /]
  } else {
    set unit [lindex $path 0]
  }
  dict incr units $unit
  if {[string match DFF* [get_property $cell ref_name]]} {
    dict incr flops $unit
  }
  if {[get_property $cell is_macro]} {
    dict incr macros $unit
  }
}

set report [open $out_dir/units.txt w]
puts $report [format "%-52s %8s %8s %8s" unit cells flops macros]
set total_cells 0
set total_flops 0
foreach unit [lsort [dict keys $units]] {
  set cells [dict get $units $unit]
  set unit_flops [expr {[dict exists $flops $unit] ? [dict get $flops $unit] : 0}]
  set unit_macros [expr {[dict exists $macros $unit] ? [dict get $macros $unit] : 0}]
  puts $report [format "%-52s %8d %8d %8d" $unit $cells $unit_flops $unit_macros]
  incr total_cells $cells
  incr total_flops $unit_flops
}
puts $report [format "%-52s %8d %8d" total $total_cells $total_flops]
close $report

write_netlist -flat -paths $out_dir/fru.v
