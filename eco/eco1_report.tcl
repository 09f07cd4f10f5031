# RELEASED REPORT
source $::env(FRU_FLOW)/final_timing.tcl

# USED SPARES
# The spare list of the fixed layout marks each spare that the fix put to use.
set used_file [open $::env(RESULTS_DIR)/eco1_used_spares.txt]
set used [split [string trim [read $used_file]] \n]
close $used_file
set list_file [open $::env(RESULTS_DIR)/spare_cells.txt]
set lines [split [string trim [read $list_file]] \n]
close $list_file
set marked 0
set list_file [open $::env(RESULTS_DIR)/spare_cells.txt w]
foreach line $lines {
  if {[string match #* $line]} {
    puts $list_file "$line A sixth field, used, marks a spare that ECO 1 put to use."
  } elseif {[lindex $line 0] in $used} {
    puts $list_file "$line used"
    incr marked
  } else {
    puts $list_file $line
  }
}
close $list_file
if {$marked != [llength $used]} {
  error "eco1 report: $marked of [llength $used] used spares found in the spare list"
}
puts "eco1 report: $marked used spares marked in spare_cells.txt"
