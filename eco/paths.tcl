# setup and hold slack at the endpoints that the metal-only change reaches, in one corner
#
# The endpoints are the data pins of the two spare flip-flops that the change uses, the data pins of the output
# buffer's bits 0 to 3 and 11 and of the event words' bits 1 to 3, and the loads of the link's wait signal, whose
# net gains a load. The same list is timed on the base layout and on the changed one.

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
foreach lib $::env(CORNER_LIBS) { read_liberty $lib }
read_db $::env(IN)
source $::env(TAPS)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
read_spef $::env(SPEF)

set block [ord::get_db_block]
set pins {}
set plan [open $::env(SPARES)]
while {[gets $plan line] >= 0} {
  if {[regexp {^(flag|done_flag)\s+(\S+)} $line -> role name]} { lappend pins $name/D }
}
close $plan
foreach inst [$block getInsts] {
  set plain [string map {\\ ""} [$inst getName]]
  foreach register {skid_data out_data} {
    foreach bit {0 1 2 3 11} {
      if {[string first "u_pktctl.u_out_buffer.$register\[$bit\]\$" $plain] == 0} { lappend pins [$inst getName]/D }
    }
  }
  foreach register {done_status aborted_status} {
    foreach bit {1 2 3} {
      if {[string first "u_pktctl.u_packet_tx.$register\[$bit\]\$" $plain] == 0} { lappend pins [$inst getName]/D }
    }
  }
}
foreach iterm [[$block findNet $tap(link_wait_n)] getITerms] {
  if {[$iterm isInputSignal]} { lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
}

set report [open $::env(REPORT) w]
puts $report [format "%-58s %9s %9s" endpoint setup hold]
proc slack_text {value} {
  if {![string is double -strict $value] || abs($value) > 1e20} { return none }
  return [format %.3f $value]
}
foreach name $pins {
  set pin [get_pins $name]
  puts $report [format "%-58s %9s %9s" $name [slack_text [get_property $pin slack_max]] \
    [slack_text [get_property $pin slack_min]]]
}
puts $report [format "%-58s %9.3f %9.3f" "whole design" [sta::worst_slack -max] [sta::worst_slack -min]]
close $report
