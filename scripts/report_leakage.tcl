# LIBRARIES AT TT
foreach lib [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}

# LAYOUT
read_db $::env(LEAKAGE_DB)
read_spef $::env(LEAKAGE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(LEAKAGE_SDC)

# LEAKAGE
# Leakage does not depend on activity, so the default activity serves. The macros'
# typical views give theirs apart from the standard cells'.
with_output_to_variable report {report_power -digits 6}
set cells 0.0
set macros ""
foreach line [split $report \n] {
  if {[regexp {^(Sequential|Combinational|Clock|Macro)\s+\S+\s+\S+\s+(\S+)} $line -> group leakage]} {
    if {$group eq "Macro"} {
      set macros $leakage
    } else {
      set cells [expr {$cells + $leakage}]
    }
  }
}
if {$cells == 0.0 || $macros eq ""} {
  error "report_leakage: no leakage read from report_power"
}
set out [open $::env(LEAKAGE_OUT) w]
puts $out $report
puts $out [format "leakage at TT: standard cells %.1f uW, macros %.1f uW" [expr {$cells * 1e6}] [expr {$macros * 1e6}]]
close $out
