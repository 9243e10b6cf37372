read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
foreach lib $::env(CORNER_LIBS) { read_liberty $lib }
read_db $::env(IN)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}
source flow/sram_pins.tcl

set block [ord::get_db_block]
set out [open $::env(REPORT) w]
puts $out "corner $::env(CORNER), times in ns"

# registers
# clock gates and SRAMs are no registers of the tree, and are left out as the port budgets leave them out
proc latency {pin} { get_property $pin arrival_max_rise }
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_property [get_property $pin instance] ref_name]
  if {[string match *gcp* $cell] || [string match RM_* $cell]} continue
  foreach clock [get_property $pin clocks] {
    dict lappend register_latency [get_property $clock name] [latency $pin]
    dict lappend register_slew [get_property $clock name] [get_property $pin slew_max_rise]
  }
}
puts $out ""
puts $out [format "%-12s %9s %8s %8s %8s %8s %10s" clock registers min mean max skew "slew max"]
dict for {clock values} $register_latency {
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean_of($clock) $mean
  puts $out [format "%-12s %9d %8.3f %8.3f %8.3f %8.3f %10.3f" $clock [llength $values] $low $mean $high \
    [expr {$high - $low}] [tcl::mathfunc::max {*}[dict get $register_slew $clock]]]
}

# SRAM clock pins
# the lead is the mean latency of the registers at the SRAM's pins less the latency at its clock pin
puts $out ""
puts $out [format "%-36s %-6s %-10s %8s %8s %8s %8s" sram pin clock latency slew "at pins" lead]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set times [lmap register [registers_at $inst] { latency [get_pins "[$register getName]/CLK"] }]
  set at_pins [expr {[llength $times] ? [tcl::mathop::+ {*}$times] / [llength $times] : 0.0}]
  foreach name {A_CLK B_CLK} {
    set pin [get_pins -quiet "[$inst getName]/$name"]
    if {![llength $pin] || [$inst findITerm $name] eq "NULL" || [[$inst findITerm $name] getNet] eq "NULL"} continue
    set clock [get_property [lindex [get_property $pin clocks] 0] name]
    set time [latency $pin]
    puts $out [format "%-36s %-6s %-10s %8.3f %8.3f %8.3f %8.3f" [$inst getName] $name $clock $time \
      [get_property $pin slew_max_rise] $at_pins [expr {$at_pins - $time}]]
  }
}
close $out
