source $::env(FRU_FLOW)/spare_cells.tcl

# PORT BUFFERS
# With delay cells free, the repairs took them for nearly every port buffer
# (layouts G5 to G8), whose outputs then drove the chip's wires with edges of
# 50 ps at 1.7 fF and over 200 ps at 23 fF. Before detailed placement, every
# port buffer goes back to the cell that port buffering put there and keeps
# it, and hold repair puts its delay cells behind the input buffers.
set block [ord::get_db_block]
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set kept 0
set restored 0
foreach inst [$block getInsts] {
  if {![regexp {^(input|output)\d+$} [$inst getName]]} {
    continue
  }
  if {[$inst getMaster] ne $port_buffer} {
    $inst swapMaster $port_buffer
    incr restored
  }
  $inst setDoNotTouch 1
  incr kept
}
if {$kept < 700} {
  error "port buffers: only $kept input and output buffers found"
}
puts "port buffers: $kept kept as [$port_buffer getName], $restored of them restored"
