# START
read_db $::env(ECO_START)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# QUERIES
proc plain {name} {
  string map {\\ ""} $name
}

proc register {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [plain [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco1: $pattern matches [llength $found] registers"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco1: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

proc master_of {iterm} {
  [[$iterm getInst] getMaster] getName
}

proc inputs {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Nets that a tree of one gate kind (AND or OR) makes from the given register outputs alone,
# each with the bits that it combines.
proc gate_tree {bits kind} {
  set combined $bits
  set grown 1
  while {$grown} {
    set grown 0
    dict for {name members} $combined {
      foreach iterm [loads [$::block findNet $name]] {
        set inst [$iterm getInst]
        if {![regexp "^${kind}\[0-9\]" [[$inst getMaster] getName]]} {
          continue
        }
        set result [output $inst]
        if {[dict exists $combined [$result getName]]} {
          continue
        }
        set union {}
        set complete 1
        foreach input [inputs $inst] {
          if {![dict exists $combined [$input getName]]} {
            set complete 0
            break
          }
          set union [lsort -unique -integer [concat $union [dict get $combined [$input getName]]]]
        }
        if {$complete} {
          dict set combined [$result getName] $union
          set grown 1
        }
      }
    }
  }
  return $combined
}

# The register or gate behind a net, through buffers and inverters, with the pin that drives
# and the number of inversions from the value that the register holds.
proc trace {net} {
  set inversions 0
  for {set hops 0} {$hops < 40} {incr hops} {
    set source [driver $net]
    if {$source eq "NULL"} {
      error "eco1: [$net getName] has no driver"
    }
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(INV|CKINV)} $master]} {
      incr inversions
    } elseif {![regexp {^(BUF|HB)} $master]} {
      set pin [[$source getMTerm] getName]
      if {$pin eq "QN"} {
        incr inversions
      }
      return [list $inst $pin $inversions]
    }
    set net [lindex [inputs $inst] 0]
  }
  error "eco1: more than 40 buffers behind [$net getName]"
}

# SPARE CELLS
# The released list names every spare with its cell and place. A group is spare_N_*, and its
# two tie cells give the low level.
set spare_file [open $::env(ECO_SPARE_LIST)]
set spares [dict create]
while {[gets $spare_file line] >= 0} {
  if {[string match #* $line] || [string trim $line] eq ""} {
    continue
  }
  lassign $line name cell x y
  if {![regexp {^spare_([0-9]+)_([a-z]+)} $name -> group kind]} {
    error "eco1: unexpected spare name $name"
  }
  dict set spares $name [list $group $kind $x $y]
}
close $spare_file

set used {}

proc distance {name x y} {
  lassign [dict get $::spares $name] group kind spare_x spare_y
  expr {hypot($spare_x - $x, $spare_y - $y)}
}

# The nearest free spare of a kind, from the groups that a port has taken first, or the nearest to
# a given point.
proc take {kind port {point {}}} {
  global spares used groups_of
  lassign [expr {$point eq "" ? $::centre($port) : $point}] x y
  set best {}
  foreach name [dict keys $spares] {
    lassign [dict get $spares $name] group spare_kind
    if {$spare_kind ne $kind || $name in $used} {
      continue
    }
    set rank [expr {$point eq "" && $group ni $groups_of($port) ? 1 : 0}]
    lappend best [list $rank [distance $name $x $y] $name]
  }
  if {[llength $best] == 0} {
    error "eco1: no free spare $kind"
  }
  set name [lindex [lsort -real -index 1 [lsort -integer -index 0 $best]] 0 2]
  lappend used $name
  set group [lindex [dict get $spares $name] 0]
  if {$group ni $groups_of($port)} {
    lappend groups_of($port) $group
  }
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco1: spare $name is listed but not in the layout"
  }
  return $inst
}

# EDITS
# Every net whose pins change is rerouted. Spare gates and their tie nets are dont_touch, which
# is lifted for the edit and set again.
set touched [dict create]
set path_pins {}

proc touch {net} {
  dict set ::touched [$net getName] $net
}

proc hook {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set keep [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    set old_keep [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_keep
    touch $old
  }
  $iterm connect $net
  $inst setDoNotTouch $keep
  touch $net
  if {![string match spare_* [$inst getName]] || $pin in {D SI}} {
    lappend ::path_pins [$inst getName]/$pin
  }
  puts "eco1: [$inst getName]/$pin on [$net getName]"
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  touch $net
  return $net
}

# A gate from the port's spares, the given inputs on the given nets and its output on a new net.
# Inputs that are not given stay on their tie cell.
proc gate {kind port name connections {point {}}} {
  set inst [take $kind $port $point]
  set net [new_net "eco1_${port}_$name"]
  dict for {pin input} $connections {
    hook $inst $pin $input
  }
  hook $inst Y $net
  return $net
}

proc move_loads {from to skip} {
  foreach iterm [loads $from] {
    if {[[$iterm getInst] getName] in $skip} {
      continue
    }
    hook [$iterm getInst] [[$iterm getMTerm] getName] $to
  }
}

# ROUTING STATE
# The incremental global route starts from the routed layout's own guides.
source $::env(FRU_FLOW)/route_layers.tcl
global_route -start_incremental

# NINTH CREDIT BIT
# The patched counter is credits[8:0]. Its low eight bits count as before, so only the carry out
# of them, the borrow into them and the test for zero change. With b the new bit, z the zero
# test of the low bits, o their all-ones test, i the credit register and s the send term:
#   next b  = !rst & (b ^ (i & !s & o | s & !i & z))
#   nonzero = !z | b
# The registers give QN only, so q is the inverted count, and the spare flop's QN is !b.
set changes {}
foreach port {0 1} {
  set unit "u_egress$port"
  set bits [dict create]
  set x_sum 0
  set y_sum 0
  for {set k 0} {$k < 8} {incr k} {
    set flop [register "$unit.credits\\\[$k\\\]*"]
    set q($k) [pin_net $flop QN]
    dict set bits [$q($k) getName] [list $k]
    lassign [$flop getLocation] x y
    set x_sum [expr {$x_sum + $x}]
    set y_sum [expr {$y_sum + $y}]
  }
  set centre($port) [list [expr {$x_sum / 8.0 / $dbu}] [expr {$y_sum / 8.0 / $dbu}]]
  set groups_of($port) {}

  # ZERO TEST
  # The AND tree over every q is z, and the one inverter on it gives the old nonzero term.
  set zero NULL
  dict for {name members} [gate_tree $bits AND] {
    if {[llength $members] == 8} {
      set zero [$block findNet $name]
    }
  }
  if {$zero eq "NULL"} {
    error "eco1: $unit has no zero test of its credit count"
  }
  set nonzero {}
  foreach iterm [loads $zero] {
    if {[regexp {^INV} [master_of $iterm]]} {
      lappend nonzero [output [$iterm getInst]]
    }
  }
  if {[llength $nonzero] != 1} {
    error "eco1: $unit has [llength $nonzero] inverters on its zero test"
  }
  set nonzero [lindex $nonzero 0]
  set nonzero_loads [lmap iterm [loads $nonzero] {[$iterm getInst] getName}]

  # ALL-ONES TEST
  # The counter's increment has an OR chain over the low q bits. The widest one is taken, and
  # the q bits that it leaves out are added to the NOR below.
  set widest {}
  dict for {name members} [gate_tree $bits OR] {
    if {[llength $members] > 1 && [llength $members] > [llength [lindex $widest 1]]} {
      set widest [list $name $members]
    }
  }
  if {$widest eq ""} {
    error "eco1: $unit has no OR chain over its credit count"
  }
  lassign $widest or_name or_bits
  set ones_terms [list [$block findNet $or_name]]
  for {set k 0} {$k < 8} {incr k} {
    if {$k ni $or_bits} {
      lappend ones_terms $q($k)
    }
  }

  # SEND AND RESET
  # out_valid takes !rst & s through one AND gate. s is the input that a load of the old
  # nonzero term drives, and the other input is the reset, checked back to its register.
  set out_valid [register "$unit.out_valid*"]
  set gate_source [driver [pin_net $out_valid D]]
  set and_gate [$gate_source getInst]
  if {![regexp {^AND2} [[$and_gate getMaster] getName]]} {
    error "eco1: $unit out_valid is driven by [[$and_gate getMaster] getName]"
  }
  set send NULL
  set reset_n NULL
  foreach input [inputs $and_gate] {
    set source [driver $input]
    if {$source ne "NULL" && [[$source getInst] getName] in $nonzero_loads} {
      set send $input
    } else {
      set reset_n $input
    }
  }
  if {$send eq "NULL" || $reset_n eq "NULL"} {
    error "eco1: $unit out_valid gate has no send term"
  }
  lassign [trace $reset_n] source pin inversions
  if {![string match u_reset.rst* [plain [$source getName]]] || $inversions % 2 != 1} {
    error "eco1: [$reset_n getName] is not the inverted reset"
  }
  set b_n [new_net "eco1_${port}_credit8_n"]

  # INCREMENT AND DECREMENT
  # The counter's own terms are reused. The decrement s & !i is the AND gate on s whose other
  # input is the credit register's QN through buffers, and the increment is a NOR of the same
  # two nets, or the inverse of their OR, which is taken as it is.
  set credit_register [register "$unit.credit_in*"]
  set decrement NULL
  set credit_n NULL
  foreach iterm [loads $send] {
    set inst [$iterm getInst]
    if {![regexp {^AND2} [[$inst getMaster] getName]]} {
      continue
    }
    foreach input [inputs $inst] {
      if {$input eq $send} {
        continue
      }
      lassign [trace $input] source pin inversions
      if {$source eq $credit_register && $inversions % 2 == 1} {
        set decrement [output $inst]
        set credit_n $input
      }
    }
  }
  if {$decrement eq "NULL"} {
    error "eco1: $unit has no decrement term"
  }
  set increment NULL
  set increment_n NULL
  foreach iterm [loads $send] {
    set inst [$iterm getInst]
    if {$credit_n ni [inputs $inst] || [llength [inputs $inst]] != 2} {
      continue
    }
    switch -regexp -- [[$inst getMaster] getName] {
      {^NOR2} { set increment [output $inst] }
      {^OR2} { set increment_n [output $inst] }
    }
  }
  if {$increment_n eq "NULL" && $increment eq "NULL"} {
    error "eco1: $unit has no increment term"
  }

  # NONZERO AND ZERO OF THE NINE BITS
  # These two gates take the spares nearest the loads of the old terms, which lie on the paths
  # into the queue's clock gate and read enable.
  set x_sum 0
  set y_sum 0
  set count 0
  foreach iterm [concat [loads $nonzero] [loads $zero]] {
    if {[$iterm getNet] eq $zero && [output [$iterm getInst]] eq $nonzero} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    set x_sum [expr {$x_sum + $x}]
    set y_sum [expr {$y_sum + $y}]
    incr count
  }
  set loads_centre [list [expr {$x_sum / $count / $dbu}] [expr {$y_sum / $count / $dbu}]]
  set nonzero9 [gate nand $port nonzero9 [dict create A $zero B $b_n] $loads_centre]
  set zero9 [gate ao $port zero9 [dict create A1 $zero A2 $b_n] $loads_centre]
  move_loads $nonzero $nonzero9 {}
  set keep [lmap net [list $nonzero $nonzero9 $zero9] {[[driver $net] getInst] getName}]
  move_loads $zero $zero9 $keep

  # CARRY OUT
  # i & !s & o is the NOR of the inverted increment and the q terms of the all-ones test,
  # built from two-input gates.
  if {$increment_n eq "NULL"} {
    set increment_n [gate inv $port increment_n [dict create A $increment]]
  }
  set terms [concat $ones_terms [list $increment_n]]
  set pairs {}
  for {set k 0} {$k + 1 < [llength $terms]} {incr k 2} {
    lappend pairs [gate nor $port "carry_$k" [dict create A [lindex $terms $k] B [lindex $terms $k+1]]]
  }
  set odd [expr {[llength $terms] % 2 ? [lindex $terms end] : ""}]
  if {[llength $pairs] == 2 && $odd ne ""} {
    set both [gate nand $port carry_both [dict create A [lindex $pairs 0] B [lindex $pairs 1]]]
    set carry [gate nor $port carry [dict create A $both B $odd]]
  } elseif {[llength $pairs] == 2} {
    set both [gate nand $port carry_both [dict create A [lindex $pairs 0] B [lindex $pairs 1]]]
    set carry [gate inv $port carry [dict create A $both]]
  } else {
    error "eco1: $unit needs a NOR of [llength $terms] terms, which this stage does not build"
  }

  # NEXT STATE
  set toggle_n [gate aoi $port toggle_n [dict create A1 $decrement A2 $zero B $carry]]
  set next [gate xor $port next [dict create A $b_n B $toggle_n]]
  set next_reset [gate ao $port next_reset [dict create A1 $next A2 $reset_n]]
  set flop [take flop $port]
  hook $flop QN $b_n
  hook $flop D $next_reset

  # BIT 7
  # Synthesis of the 8-bit counter took a decrement to imply a nonzero count, so its bit 7 goes
  # to 0 when a decrement meets bits 6 to 0 at zero. From 256 that step must give 255, so bit 7
  # is set when a decrement meets the zero test of the low bits, outside reset:
  #   next bit 7 = old next | (d & z & !rst)
  # The OAI21 takes the old next inverted, which an inverter that drives D already holds.
  set bit7 [register "$unit.credits\\\[7\\\]*"]
  set bit7_next [pin_net $bit7 D]
  set bit7_driver [[driver $bit7_next] getInst]
  if {[regexp {^INV} [[$bit7_driver getMaster] getName]]} {
    set bit7_next_n [lindex [inputs $bit7_driver] 0]
  } else {
    set bit7_next_n [gate inv $port bit7_next_n [dict create A $bit7_next]]
  }
  set borrow_n [gate nand $port borrow_n [dict create A $decrement B $zero]]
  set reset [gate inv $port reset [dict create A $reset_n]]
  set bit7_fixed [gate oai $port bit7_next [dict create A1 $borrow_n A2 $reset B $bit7_next_n]]
  hook $bit7 D $bit7_fixed

  # SCAN
  # The flop goes into a chain between two flops of its own clock leaf that are joined directly,
  # the nearest such pair, so the new links need no hold repair.
  set leaf [pin_net $flop CLK]
  lassign [$flop getLocation] flop_x flop_y
  set link {}
  foreach sink [$leaf getITerms] {
    set next_flop [$sink getInst]
    if {$next_flop eq $flop || [$sink isOutputSignal] || [$next_flop findITerm SI] eq "NULL"} {
      continue
    }
    set scan_in [[$next_flop findITerm SI] getNet]
    set source [driver $scan_in]
    if {$source eq "NULL" || [[$source getMTerm] getName] ne "QN"} {
      continue
    }
    set previous [$source getInst]
    if {[[pin_net $previous CLK] getName] ne [$leaf getName] || [string match spare_* [$previous getName]]} {
      continue
    }
    lassign [$previous getLocation] x y
    set span [expr {hypot($x - $flop_x, $y - $flop_y)}]
    if {$link eq "" || $span < [lindex $link 0]} {
      set link [list $span $previous $next_flop $scan_in]
    }
  }
  if {$link eq ""} {
    error "eco1: no direct chain link on [$leaf getName]"
  }
  lassign $link span previous next_flop scan_in
  hook $flop SI $scan_in
  hook $flop SE [pin_net $next_flop SE]
  hook $next_flop SI $b_n
  set inserted([$previous getName]) [$flop getName]

  lappend changes [list $unit [$flop getName] [$previous getName] [$next_flop getName]]
  puts "eco1: $unit bit 8 in [$flop getName], groups $groups_of($port), after [$previous getName] in its chain"
}

# CHAIN ORDER
# The released order with each new flop after the flop that now feeds it. Every scan flop
# inverts, so the chain's inversions grow with its length.
set order_in [open $::env(ECO_CHAINS)]
set chains {}
while {[gets $order_in line] >= 0} {
  if {[regexp {^chain (\S+) length ([0-9]+) inversions ([0-9]+)$} $line -> chain length inversions]} {
    lappend chains [list $chain $length $inversions {}]
  } elseif {[regexp {^  (\S+)$} $line -> name] && [llength $chains] > 0} {
    lset chains end 3 end+1 $name
  } else {
    error "eco1: unexpected line in $::env(ECO_CHAINS): $line"
  }
}
close $order_in
set order_out [open $::env(RESULTS_DIR)/scan_chains_cts.txt w]
set placed 0
foreach chain $chains {
  lassign $chain number length inversions names
  set members {}
  foreach name $names {
    lappend members $name
    if {[info exists inserted($name)]} {
      lappend members $inserted($name)
      incr placed
    }
  }
  if {[llength $names] != $length} {
    error "eco1: chain $number lists [llength $names] flops for length $length"
  }
  set added [expr {[llength $members] - $length}]
  puts $order_out "chain $number length [llength $members] inversions [expr {$inversions + $added}]"
  foreach name $members {
    puts $order_out "  $name"
  }
}
close $order_out
if {$placed != [array size inserted]} {
  error "eco1: $placed of [array size inserted] new flops found a place in the chain order"
}

# ROUTING
# Only the touched nets lose their wires. The router also repairs neighbours that it must move.
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco1_congestion.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/eco1_route_drc.rpt -droute_end_iter 64 -verbose 1

# RESULT
set used_file [open $::env(RESULTS_DIR)/eco1_used_spares.txt w]
puts $used_file [join [lsort -dictionary $used] \n]
close $used_file
set pins_file [open $::env(RESULTS_DIR)/eco1_path_pins.txt w]
puts $pins_file [join [lsort -unique $path_pins] \n]
close $pins_file
set change_file [open $::env(RESULTS_DIR)/eco1_changes.txt w]
foreach change $changes {
  puts $change_file $change
}
puts $change_file "touched nets [dict size $touched]"
close $change_file
puts "eco1: [llength $used] spares used, [dict size $touched] nets rerouted"
write_db $::env(RESULTS_DIR)/6_1_fill.odb
