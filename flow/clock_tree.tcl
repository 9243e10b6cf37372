source flow/read_corners.tcl
read_db $::env(IN)
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/read_modes.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }

# root gates by the clock pin
# the unit and lane gates are moved to the adapt_clk pin, so that the trunk that toggles between runs stays short
set port [$block findBTerm adapt_clk]
set trunk [$port getNet]
lassign [$port getFirstPinLocation] found pin_x pin_y
set row [lindex [$block getRows] 0]
set row_height [[$row getSite] getHeight]
set core [$block getCoreArea]
set roots {}
foreach iterm [$trunk getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq $::env(CLOCK_GATE) && [string match *.u_cell [$inst getName]]} { lappend roots $inst }
}
set x [expr {$pin_x - 6 * [llength $roots] * $dbu}]
foreach inst [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $roots] {
  $inst setLocation $x [expr {[$core yMin] + 2 * $row_height}]
  $inst setPlacementStatus PLACED
  set x [expr {$x + 12 * $dbu}]
}
puts "clock tree: [llength $roots] root gates at the adapt_clk pin"
detailed_placement

# the tree builder and the repairs move placed gates toward their loads, which took the trunk across the die in R05
foreach inst $roots { $inst setPlacementStatus FIRM }

# SRAM clock pins
# each SRAM is taken off its unit's clock while the tree is built, and hung on a tap of its own afterwards
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {A_CLK B_CLK} || [$iterm getNet] eq "NULL"} continue
    set sram_clock([$inst getName]) [$iterm getNet]
    lappend pins [[$iterm getMTerm] getName]
    $iterm disconnect
  }
  set sram_pins([$inst getName]) $pins
  lappend srams $inst
}

# tree
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size 8 -max_slew 0.15 -max_skew 0.25 \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM taps
source flow/sram_pins.tcl
proc arrival {inst pin} { get_property [get_pins "[$inst getName]/$pin"] arrival_max_rise }

# the tap is taken from the tree above the nearest of those registers, at the deepest net whose driver is early
# enough and that has room for one more load under the fanout limit
set lead 0.5
set tap_cell sg13g2_buf_8
set tap_delay 0.12
foreach sram $srams {
  set name [$sram getName]
  set registers [registers_at $sram]
  set arrivals [lmap register $registers { arrival $register CLK }]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set target [expr {$mean - $lead}]
  set pin [$sram findITerm [lindex $sram_pins($name) 0]]
  lassign [$pin getAvgXY] ok sram_x sram_y
  set nearest ""
  foreach register $registers {
    lassign [$register getLocation] x y
    set distance [expr {abs($x - $sram_x) + abs($y - $sram_y)}]
    if {$nearest eq "" || $distance < $best} { set nearest $register; set best $distance }
  }
  set net [[$nearest findITerm CLK] getNet]
  set chosen ""
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set early [expr {[arrival [$driver getInst] [[$driver getMTerm] getName]] + $tap_delay <= $target}]
    set room [expr {[llength [$net getITerms]] <= 8}]
    if {$room && ($early || $chosen eq "")} { set chosen $net }
    if {$room && $early} break
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} { set input [[$driver getInst] findITerm CLK] }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  set tap [odb::dbInst_create $block [$db findMaster $tap_cell] ${name}_clock_tap]
  $tap setLocation [expr {int($sram_x)}] [expr {int($sram_y)}]
  $tap setPlacementStatus PLACED
  [$tap findITerm A] connect $chosen
  # the tap stands at the SRAM's pins, often far from the tree buffer that it is taken from, so a buffer weaker
  # than the tap cell is sized up to it: in R18's first layout of revision B a buf_2 drove such a wire (0.19 pF,
  # a 0.6 ns edge at the slow corner) and put the capture registers below it 0.55 ns behind the other port
  # registers, over the sign-off's port skew limit of 0.5 ns
  set driver [[$chosen getFirstOutput] getInst]
  set driver_master [[$driver getMaster] getName]
  if {[regexp {^sg13g2_buf_([0-9]+)$} $driver_master -> driver_size]
      && [regexp {^sg13g2_buf_([0-9]+)$} $tap_cell -> tap_size] && $driver_size < $tap_size} {
    $driver swapMaster [$db findMaster $tap_cell]
    puts "clock tree: [$driver getName] sized from $driver_master to $tap_cell for the tap of $name"
  }
  set tap_net [odb::dbNet_create $block ${name}_clock]
  $tap_net setSigType CLOCK
  [$tap findITerm X] connect $tap_net
  foreach mterm $sram_pins($name) { [$sram findITerm $mterm] connect $tap_net }
  puts [format "clock tree: %s tapped from %s, registers at %.3f ns" $name [$chosen getName] $mean]
}

# sample clock latency
# the shift mode times both clocks together, and the sample tree, the smaller one, would reach its registers far
# ahead of the adapter tree, so buffers at its root bring its mean latency to the adapter tree's, to spare the delay
# cells that hold repair would otherwise put on every path from the sample side
proc mean_latency {clock} {
  set times {}
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if {[string match *gcp* [get_property [get_property $pin instance] ref_name]]} continue
    lappend times [get_property $pin arrival_max_rise]
  }
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}
estimate_parasitics -placement
set sample_port [$block findBTerm sample_clk]
lassign [$sample_port getFirstPinLocation] found sample_x sample_y
for {set count 0} {$count < 16} {incr count} {
  set gap [expr {[mean_latency adapt_clk] - [mean_latency sample_clk]}]
  if {$gap < 0.12} break
  insert_buffer -buffer_cell sg13g2_buf_8 -net [[$sample_port getNet] getName] -buffer_name sample_clock_delay \
    -net_name sample_clock_delay -location [list [microns [expr {$sample_x + 20 * $dbu}]] [microns $sample_y]]
  estimate_parasitics -placement
}
puts [format "clock tree: %d buffers ahead of the sample tree, %.3f ns left between the mean latencies" $count $gap]

global_connect
detailed_placement
estimate_parasitics -placement

# constraints after the tree
# port budgets count from the registers' mean clock arrival, so the constraints are read again now that the tree stands
set ::clock_tree_built 1
source flow/read_modes.tcl
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# timing repair at both corners
repair_design
repair_timing -setup -setup_margin 0.05
unset_dont_use sg13g2_dlygate4sd*
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose
global_connect

set report [file rootname $::env(OUT)].timing.rpt
estimate_parasitics -placement
report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report
foreach scene {func_slow func_fast shift_slow shift_fast} {
  set out [open $report a]
  puts $out "\n$scene"
  close $out
  report_checks -path_delay max -scenes $scene -format slack_only >> $report
  report_checks -path_delay min -scenes $scene -format slack_only >> $report
}
report_checks -path_delay max -group_path_count 5 >> $report
report_checks -path_delay min -group_path_count 5 >> $report
report_clock_skew >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report

write_db $::env(OUT)
write_def [file rootname $::env(OUT)].def
