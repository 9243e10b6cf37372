read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
foreach lib $::env(CORNER_LIBS) { read_liberty $lib }
read_db $::env(IN)

# parasitics
# the slow corner takes the rules' capacitance 12% high and the fast corner 12% low, for the spread of the process
if {![file exists $::env(SPEF)]} {
  define_process_corner -ext_model_index 0 $::env(CORNER)
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(SPEF).tmp
  set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $::env(CORNER)]
  set in [open $::env(SPEF).tmp]
  set out [open $::env(SPEF) w]
  while {[gets $in line] >= 0} {
    if {[string match "\*C_UNIT *" $line]} { set line "*C_UNIT [expr {$scale * [lindex $line 1]}] [lindex $line 2]" }
    puts $out $line
  }
  close $in
  close $out
  file delete $::env(SPEF).tmp
}

set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
read_spef $::env(SPEF)

set report $::env(REPORT)
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# open endpoints
# the timer lists a data pin that only a maximum delay from a port bounds, so each listed pin is kept only where no
# check at all reaches it
set listing [file rootname $report].setup
check_setup -verbose -unconstrained_endpoints > $listing
set open_pins {}
set reading 0
foreach line [split [read [set file [open $listing]]] \n] {
  if {[string match "*unconstrained endpoint*" $line]} { set reading 1; continue }
  if {$reading && [string match "  *" $line]} {
    set pin [string trim $line]
    set object [get_pins -quiet $pin]
    if {![llength $object]} { set object [get_ports -quiet $pin] }
    set text ""
    catch { sta::with_output_to_variable text { report_checks -to $object -format end } }
    if {![string match -nocase "*slack*" $text]} { lappend open_pins $pin }
  } else {
    set reading 0
  }
}
close $file

set summary [open [file rootname $report].slack w]
puts $summary "setup [sta::worst_slack -max] [sta::total_negative_slack -max]"
puts $summary "hold [sta::worst_slack -min] [sta::total_negative_slack -min]"
puts $summary "unconstrained [llength $open_pins] [lrange $open_pins 0 9]"
close $summary
