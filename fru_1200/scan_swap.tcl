set db [ord::get_db]
set block [ord::get_db_block]

# SCAN ENABLE
set scan_port [$block findBTerm scan_en]
if {$scan_port eq "NULL"} {
  error "scan swap: no port scan_en"
}
set scan_enable [$scan_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_port connect $scan_enable
}

# FLOP SWAP
# odb cannot swap a master for one with more pins, so each flop is rebuilt
# under its own name. ASAP7's scan flops have QN only, like DFFHQN, so the
# logic keeps its polarity. Each scan flop keeps the Vt that synthesis chose,
# so the SLVT flops of the late paths stay SLVT before hold is repaired.
set swapped 0
set missing {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFF([HL])QNx([1-3])_ASAP7_75t_(L|SL)$} $master_name -> edge drive vt]} {
    set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
      lappend missing "[$inst getName] ($master_name)"
      continue
    }
    set name [$inst getName]
    set scan_flop [odb::dbInst_create $block $twin "${name}__scan"]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan_flop rename $name
    incr swapped
  } elseif {[regexp {^(DFF|DHL|DLL)} $master_name]} {
    lappend missing "[$inst getName] ($master_name)"
  }
}

if {[llength $missing] > 0} {
  error "scan swap: no scan twin for [llength $missing] cells, first [lrange $missing 0 4]"
}
puts "scan swap: $swapped flops replaced by scan flops of the same Vt"
