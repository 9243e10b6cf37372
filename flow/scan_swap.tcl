source flow/read_design.tcl
read_db $::env(IN)

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# a tie cell's output that feeds only this pin goes with it
proc untie {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} return
  $iterm disconnect
  foreach driver [$net getITerms] {
    set cell [$driver getInst]
    if {[string match sg13g2_tie* [[$cell getMaster] getName]] && [llength [$net getITerms]] == 1} {
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $net
      return
    }
  }
}

# flops to their scan twins
# the kit's flops and their twins differ in pin count, so each flop is rebuilt under its own name rather than
# swapped in place
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match sg13g2_df* [$master getName]]} continue
  set twin [$db findMaster [regsub {^sg13g2_} [$master getName] sg13g2_s]]
  if {$twin eq "NULL"} { error "scan swap: [$master getName] has no scan twin" }
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} { lappend pins [[$iterm getMTerm] getName] [$iterm getNet] }
  }
  $inst rename "${name}__plain"
  set scan [odb::dbInst_create $block $twin $name]
  foreach {pin net} $pins { [$scan findITerm $pin] connect $net }
  [$scan findITerm SCE] connect $scan_enable
  odb::dbInst_destroy $inst
  incr swapped
}
puts "scan swap: $swapped flops"

# scan enable on every clock gate and scan cell that synthesis tied off
set enables {}
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  if {$enable ne "NULL" && [$enable getNet] ne $scan_enable} { lappend enables $enable }
}
foreach enable $enables {
  untie $enable
  $enable connect $scan_enable
}
puts "scan swap: scan enable joined at [llength $enables] gates and cells"

write_db $::env(OUT)
