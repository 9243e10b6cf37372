source flow/read_design.tcl
read_db $::env(IN)

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -power VDD -ground VSS

# core grid
# each Metal5 strap lies midway between two rails and overlaps neither: a strap laid on a rail was joined to it by
# a via array along its whole length, whose Metal2 to Metal4 bars closed every vertical track across the core
set row_height 3.78
define_pdn_grid -name core -starts_with POWER -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 2.0 -pitch [expr {14 * $row_height}] \
  -spacing [expr {7 * $row_height - 2.0}] -offset [expr {1.5 * $row_height}]
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 20.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
# the rails and the Metal5 straps never cross, but without this pair the grid builder takes every rail between
# two straps for an open channel and stops
add_pdn_connect -grid core -layers {Metal1 Metal5}

# SRAM grids
# the Metal4 VDD! pins of an SRAM reach only a band at its pin edge, while VDDARRAY! and VSS! run the rest of
# its height, so the first VDD strap is put in the middle of that band and the others follow at the pitch
proc vdd_band {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set height [$master getHeight]
  set low $height
  set high 0
  foreach mpin [[$master findMTerm VDD!] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box yMax] - [$box yMin] >= $height} continue
      set low [expr {min($low, [$box yMin])}]
      set high [expr {max($high, [$box yMax])}]
    }
  }
  list [expr {$low / double($dbu)}] [expr {$high / double($dbu)}] [expr {$height / double($dbu)}]
}

set placed {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend placed [[$inst getMaster] getName]_[$inst getOrient] }
}
set sram_pitch 30.0
set sram_width 2.0
foreach master_name $::env(SRAM_MASTERS) {
  lassign [vdd_band [[ord::get_db] findMaster $master_name]] low high height
  foreach orient {R0 MX} {
    if {"${master_name}_$orient" ni $placed} continue
    set centre [expr {$orient eq "R0" ? ($low + $high) / 2 : $height - ($low + $high) / 2}]
    set offset [expr {0.01 * round(100 * fmod($centre, $sram_pitch))}]
    set grid ${master_name}_$orient
    define_pdn_grid -name $grid -macro -cells $master_name -orient $orient -starts_with POWER -halo 0
    add_pdn_stripe -grid $grid -layer Metal5 -width $sram_width -pitch $sram_pitch -offset $offset
    add_pdn_connect -grid $grid -layers {Metal4 Metal5}
    add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
  }
}

pdngen

write_db $::env(OUT)
