# the current release's change on the final layout: the new nets and the spare cells that the change uses, highlighted
# among the macros

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_def $::env(DEF)

set used {}
set plan [open $::env(SPARES)]
while {[gets $plan line] >= 0} {
  if {[llength $line] == 2} { lappend used [lindex $line 1] }
}
close $plan

set view {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Instances/StdCells/*" visible false
  select -type Net -name eco_* -highlight 0
  foreach name $used { select -type Inst -name $name -highlight 1 }
  save_image -width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 1600}] $::env(PNG)
}
gui::show $view false
