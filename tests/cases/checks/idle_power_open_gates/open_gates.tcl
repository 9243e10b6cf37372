# the root clock gates of the units and lanes held open, as if the sequencer never closed them
set block [ord::get_db_block]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] open_gates_tie]
set high [odb::dbNet_create $block open_gates_high]
[$tie findITerm L_HI] connect $high
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" || ![string match *u_cell [$inst getName]]} continue
  set enable [$inst findITerm GATE]
  $enable disconnect
  $enable connect $high
  incr gates
}
puts "open gates: $gates root clock gates held open"
