source flow/read_design.tcl
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }
proc master_area {master} { expr {[microns [$master getWidth]] * [microns [$master getHeight]]} }

# projected final area
# every flop is counted at its scan twin's size, then 10% for the clock tree, repair and hold cells, which is what
# a placed trial after tree and repair gave (8.8%) with a little left for the denser core and the antenna diodes
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set twin [$db findMaster [regsub {^sg13g2_} [$master getName] sg13g2_s]]
  if {$twin ne "NULL" && [string match sg13g2_df* [$master getName]]} { set master $twin }
  set cell_area [expr {$cell_area + [master_area $master]}]
}
set projected_area [expr {$cell_area * 1.1}]

# core and die
set utilization 0.58
set aspect 1.3
set site_width 0.48
set row_height 3.78
set core_area [expr {$projected_area / $utilization + $macro_area}]
set core_width [expr {$site_width * round(sqrt($core_area * $aspect) / $site_width)}]
set core_height [expr {2 * $row_height * round($core_width / $aspect / (2 * $row_height))}]
set margin_x [expr {20 * $site_width}]
set margin_y [expr {2 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set plan_die [list 0 0 $die_width $die_height]

# outline of a later revision
# a given die replaces the derived one, the core keeps the same insets, and the derived outline stays the plan
# that the macros and pins follow
if {[info exists ::env(DIE_AREA)] && $::env(DIE_AREA) ne ""} {
  lassign $::env(DIE_AREA) die_width die_height
  set plan_die $::env(PLAN_DIE)
  set core_width [expr {$die_width - 2 * $margin_x}]
  set core_height [expr {$die_height - 2 * $margin_y}]
}
puts [format "floorplan: cells %.0f um2 (scan), projected %.0f um2, macros %.0f um2, core %.1f x %.1f um" \
  $cell_area $projected_area $macro_area $core_width $core_height]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# tracks
# the kit's cells sit on a 0.48 by 0.42 grid on the lower five metals
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# macro and pin placement
set fp_dir [file dirname $::env(OUT)]
set json [open $fp_dir/objects.json w]
puts $json "\{"
puts $json [format {"die": [%.3f, %.3f, %.3f, %.3f],} 0 0 $die_width $die_height]
puts $json [format {"core": [%.3f, %.3f, %.3f, %.3f],} $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts $json [format {"plan_die": [%.3f, %.3f, %.3f, %.3f],} {*}$plan_die]
puts $json [format {"projected_area": %.1f, "macro_area": %.1f, "utilization": %.3f, "aspect": %.3f,} $projected_area $macro_area $utilization $aspect]
set items {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set pin_box {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend pin_box [format {[%.3f, %.3f, %.3f, %.3f]} [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
      }
    }
  }
  lappend items [format {{"name": "%s", "master": "%s", "width": %.3f, "height": %.3f, "pins": [%s]}} \
    [string map {\\ \\\\} [$inst getName]] [$master getName] [microns [$master getWidth]] [microns [$master getHeight]] [join $pin_box ", "]]
}
puts $json "\"macros\": \[\n[join $items ",\n"]\n\],"
set items {}
foreach bterm [$block getBTerms] {
  lappend items [format {{"name": "%s", "direction": "%s"}} [string map {\\ \\\\} [$bterm getName]] [$bterm getIoType]]
}
puts $json "\"ports\": \[\n[join $items ",\n"]\n\]"
puts $json "\}"
close $json
exec $::env(PYTHON) flow/floorplan.py $fp_dir/objects.json $fp_dir/placement.tcl
source $fp_dir/placement.tcl

# rows
# a row piece shorter than the TopMetal1 strap pitch (75.6 um) could miss both straps of a net, so the narrow
# gaps between macros keep no rows
cut_rows -row_min_width 80

# tie cells
# synthesis drives every constant from one tie cell, so each load gets its own, next to it; a netlist that already
# has a tie cell for each load keeps its own, names and all. The spare cells' tie cells each serve up to eight
# inputs of their group by design, and a netlist that has only those shared keeps them too, so that revision B
# carries revision A's spare cells by name
set shared_ties 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 2} { incr shared_ties }
  }
}
if {$shared_ties} {
  repair_tie_fanout -separation 2 sg13g2_tielo/L_LO
  repair_tie_fanout -separation 2 sg13g2_tiehi/L_HI
}

write_db $::env(OUT)
write_def [file rootname $::env(OUT)].def
