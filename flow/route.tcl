source flow/read_corners.tcl
read_db $::env(IN)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
source flow/read_modes.tcl
set_dont_use $::env(DONT_USE)
unset_dont_use sg13g2_dlygate4sd*

# routing layers
# signals and clocks stay on Metal1 to Metal5, and the adjustments keep Metal2 free enough for the pins
set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5
set_global_routing_layer_adjustment Metal1 0.9
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# global route
# a route that ends with overflow stops the run here, before detailed routing is spent on it
set out_dir [file dirname $::env(OUT)]
global_route -guide_file $out_dir/route.guide -congestion_report_file $out_dir/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# repair on global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.02
repair_timing -hold -hold_margin 0.1
detailed_placement
global_route -end_incremental

# antennas
repair_antennas sg13g2_antennanp -ratio_margin 30
detailed_placement
check_placement -verbose

# detailed route
set deadline [expr {[info exists ::env(ROUTE_SECONDS)] ? $::env(ROUTE_SECONDS) : 5400}]
detailed_route -output_drc $out_dir/route_drc.rpt -droute_time_limit $deadline -verbose 1

# repair on extracted wires, by the router's own step where it has one
if {[info exists ::env(ROUTED_REPAIR)] && $::env(ROUTED_REPAIR) ne ""} { source $::env(ROUTED_REPAIR) }

# fill
# plain fill cells only, because the decap cells break the Metal1 rules of the kit
filler_placement sg13g2_fill_*
global_connect
detailed_route -check_only -output_drc $out_dir/route_drc.rpt

# results for the flow check
global_connect
set block [ord::get_db_block]
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
set open_supplies {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { lappend open_supplies [$inst getName]/[[$iterm getMTerm] getName] }
  }
}
set checks [open $out_dir/checks.txt w]
puts $checks "placement [catch {check_placement -verbose} message]"
puts $checks "antennas [check_antennas -report_file $out_dir/antenna.rpt]"
puts $checks "unrouted [llength $unrouted] [lrange $unrouted 0 9]"
puts $checks "open_supplies [llength $open_supplies] [lrange $open_supplies 0 9]"
foreach net {VDD VSS} { puts $checks "grid_$net [catch {check_power_grid -net $net} message]" }
close $checks

write_db $::env(OUT)
write_def [file rootname $::env(OUT)].def
write_verilog [file rootname $::env(OUT)].v
write_verilog -include_pwr_gnd [file rootname $::env(OUT)]_power.v
