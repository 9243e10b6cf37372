source flow/read_design.tcl
read_db $::env(IN)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5

# cells from the scan stitch
global_connect

# reset buffer chains
# timing-driven placement strings rebuffer cells one behind another along the reset nets, so those between the reset
# ports or synchronizers and the clear pins are taken out and repair_design buffers the nets again by fanout
set block [ord::get_db_block]
set chain {}
proc buffer_of {iterm} {
  set inst [$iterm getInst]
  if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} { return $inst }
  return ""
}
set nets {}
foreach port {adapt_rst_n sample_rst_n} { lappend nets [[$block findBTerm $port] getNet] }
while {[llength $nets]} {
  set net [lindex $nets end]
  set nets [lrange $nets 0 end-1]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [buffer_of $iterm]
    if {$inst eq "" || [info exists seen([$inst getName])]} continue
    set seen([$inst getName]) 1
    lappend chain $inst
    lappend nets [[$inst findITerm X] getNet]
  }
}
foreach inst [$block getInsts] {
  set clear [$inst findITerm RESET_B]
  if {$clear eq "NULL" || [$clear getNet] eq "NULL"} continue
  set net [$clear getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set buffer [buffer_of $driver]
    if {$buffer eq "" || [info exists seen([$buffer getName])]} break
    set seen([$buffer getName]) 1
    lappend chain $buffer
    set net [[$buffer findITerm A] getNet]
  }
}
set names [lmap inst $chain { if {![string match rebuffer* [$inst getName]]} continue; $inst getName }]
puts "reset nets: [llength $chain] buffers, [llength $names] of them rebuffer cells"
# remove_buffers without names strips every buffer of the design, the clock tree too
if {[llength $names]} { remove_buffers {*}$names }

# port buffers
if {[info exists ::env(PLACE_SETTINGS)] && $::env(PLACE_SETTINGS) ne ""} { source $::env(PLACE_SETTINGS) }
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4

# design rules
# scan_en is constant in the functional constraints, so its tree is built by fanout alone
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement -verbose

# supplies
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

set report [file rootname $::env(OUT)].timing.rpt
estimate_parasitics -placement
report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 5 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report

write_db $::env(OUT)
write_def [file rootname $::env(OUT)].def
