source flow/read_corners.tcl
read_db $::env(IN)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
source flow/read_modes.tcl
set_dont_use $::env(DONT_USE)
unset_dont_use sg13g2_dlygate4sd*
set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5
set_global_routing_layer_adjustment Metal1 0.9
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

set block [ord::get_db_block]
set out_dir [file dirname $::env(OUT)]
file mkdir $out_dir

# parasitics
# each corner reads the file that the timing stage extracted for it, so the repairs see sign-off's wires
foreach {corner spef} [list slow $::env(SLOW_SPEF) fast $::env(FAST_SPEF)] {
  foreach mode {func shift} { read_spef -corner ${mode}_$corner $spef }
}

proc misses {label} {
  set report [open $::out_dir/misses.rpt a]
  puts $report "$label"
  close $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::out_dir/misses.rpt
  foreach scene {func_slow func_fast shift_slow shift_fast} {
    set setup [sta::worst_slack -max -scene $scene]
    set hold [sta::worst_slack -min -scene $scene]
    set report [open $::out_dir/misses.rpt a]
    puts $report [format "%-10s setup %8.3f hold %8.3f" $scene $setup $hold]
    close $report
  }
}
file delete $out_dir/misses.rpt
misses "before the ECO"

# state before the repairs
remove_fillers
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName]]
}
proc terminals {net} {
  lsort [concat [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }] \
    [lmap bterm [$net getBTerms] { $bterm getName }]]
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set pins([$net getName]) [terminals $net]
}

# repairs
# slew and capacitance get a margin against the small moves of rerouting, and hold is mended at both corners with
# its own margin on the fast side
global_route -start_incremental
repair_design -slew_margin 5 -cap_margin 5

# port hold against sign-off's reference register
# The port budgets count from the register whose clock arrival lies nearest the mean (at_mean_arrival in the SDC).
# The SDC chose that register when it was read, before the extracted parasitics, and so on estimated wires; the
# port delays are set again here from the register chosen on the extracted wires, as sign-off chooses it. Sign-off
# also times each corner in a session of its own and takes the register nearest that corner's mean, while this
# session takes one register for both corners: where its fast arrival lies below the fast mean, the output ports'
# hold would be counted short by the difference, and where it lies above, the input ports'. For the hold repair the
# functional mode's -min port delays are lowered by that difference, and set back to the committed SDC's 0 after
# it, on the same register. The log gives both arrivals and the offsets.
set_mode func
proc port_hold_offsets {clock} {
  set reference [at_mean_arrival $clock]
  set pin [lindex $reference end]
  set found [::clock_arrival::sinks $clock]
  if {![dict exists $found func_fast]} { error "eco: no fast-corner clock arrivals for $clock" }
  set arrivals [dict get $found func_fast]
  set mean [::clock_arrival::mean $arrivals]
  set at [dict get $arrivals $pin]
  puts [format "eco: %s reference %s, fast arrival %.3f ns against the fast mean %.3f ns" $clock \
    [get_full_name $pin] $at $mean]
  return [list $reference [expr {max(0.0, $mean - $at)}] [expr {max(0.0, $at - $mean)}]]
}
set adapt_outputs [get_ports {pkt_* coef_* scan_out*} -filter "direction == output"]
set adapt_inputs [get_ports {pkt_* coef_* scan_in*} -filter "direction == input"]
set sample_inputs [get_ports {tx_* fb_*} -filter "direction == input"]
lassign [port_hold_offsets adapt_clk] adapt_reference adapt_out adapt_in
lassign [port_hold_offsets sample_clk] sample_reference sample_out sample_in
puts [format "eco: port -min delays lowered by %.3f ns (adapt_clk outputs), %.3f ns (adapt_clk inputs), %.3f ns (sample_clk inputs)" \
  $adapt_out $adapt_in $sample_in]
set_output_delay {*}$adapt_reference -min [expr {-$adapt_out}] $adapt_outputs
set_input_delay {*}$adapt_reference -min [expr {-$adapt_in}] $adapt_inputs
set_input_delay {*}$sample_reference -min [expr {-$sample_in}] $sample_inputs
repair_timing -hold -hold_margin 0.02
set_output_delay {*}$adapt_reference -min 0.0 $adapt_outputs
set_input_delay {*}$adapt_reference -min 0.0 $adapt_inputs
set_input_delay {*}$sample_reference -min 0.0 $sample_inputs

# only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before($name)] || [[$inst getMaster] getName] ne [lindex $before($name) 1]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# touched nets
# a net whose pins changed, or whose cells moved or changed size, loses its wires and is routed again
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set changed [expr {![info exists pins($name)] || $pins($name) ne [terminals $net]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set inst_name [$inst getName]
      if {![info exists before($inst_name)] || $before($inst_name) ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
        set changed 1
        break
      }
    }
  }
  if {$changed} { lappend touched $net }
}
set added [expr {[llength [$block getInsts]] - [array size before]}]
puts "eco: [llength $touched] nets touched, $added cells added"

if {[llength $touched]} {
  foreach net $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental -congestion_report_file $out_dir/congestion.rpt
  repair_antennas sg13g2_antennanp -ratio_margin 30
  detailed_placement
  detailed_route -output_drc $out_dir/route_drc.rpt -droute_time_limit 3600 -verbose 1
} else {
  global_route -end_incremental
}

# fill
filler_placement sg13g2_fill_*
global_connect
detailed_route -check_only -output_drc $out_dir/route_drc.rpt

# results for the flow check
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

