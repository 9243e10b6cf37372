# metal-only change of release 1.3: STATUS bit 11 and the new ID (release 1.2), and the run phase at the end of
# training
#
# Runs on a revision's routed base database. Spare cells take the new logic, found by query as the nearest unused
# spare of each kind to the logic that it joins, and only pins are reconnected: no cell is added, moved, removed or
# resized, and fill stays. The nets whose pins change lose their wires and are routed again. Revision A chooses the
# spares and writes them to SPARES_OUT; revision B reads that list (SPARES_IN), so that both use the same cells.

source flow/read_design.tcl
read_db $::env(IN)
source $::env(TAPS)

# new routes stay below Metal5: six of the nets that the change reroutes run partly on Metal4 in release 1.1, so
# Metal4 and Via3 change in any case, while Via4 and Metal5 are held
set_routing_layers -signal Metal1-Metal4 -clock Metal1-Metal5
set_global_routing_layer_adjustment Metal1 0.9
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out_dir [file dirname $::env(OUT)]
file mkdir $out_dir
set log [open $out_dir/metal.rpt w]

# state before the change
proc terminals {net} {
  lsort [concat [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }] \
    [lmap bterm [$net getBTerms] { $bterm getName }]]
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set pins([$net getName]) [terminals $net]
}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# places in microns
proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]
}
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  error "metal: net [$net getName] has no driver"
}
proc midpoint {args} {
  set x 0.0
  set y 0.0
  foreach point $args {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  list [expr {$x / [llength $args]}] [expr {$y / [llength $args]}]
}
proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
proc tap {role} { [ord::get_db_block] findNet $::tap($role) }

# spare cells
# a spare is free while its output is open; each role takes the nearest free spare of its kind, or in revision B
# the cell that revision A took
array set suffixes {
  inv {inv_a inv_b}
  strong_inv {inv_c}
  nand2 {nand2_a nand2_b}
  nor2 {nor2_a nor2_b}
  a21oi {a21oi}
  a22oi {a22oi}
  mux2 {mux2}
  flop {flop}
}
array set planned {}
if {[info exists ::env(SPARES_IN)] && $::env(SPARES_IN) ne ""} {
  set plan [open $::env(SPARES_IN)]
  while {[gets $plan line] >= 0} {
    if {[regexp {^(\S+)\s+(\S+)} $line -> role name]} { set planned($role) $name }
  }
  close $plan
}
set used {}
proc is_free {inst} {
  if {[lsearch -exact $::used [$inst getName]] >= 0} { return 0 }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return 0 }
  }
  return 1
}
proc spare {role kind point {unit *}} {
  set block [ord::get_db_block]
  if {[info exists ::planned($role)]} {
    set best [$block findInst $::planned($role)]
    if {$best eq "NULL" || ![is_free $best]} { error "metal: $role: planned spare $::planned($role) is missing or used" }
  } else {
    set best ""
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![string match spare_* $name]} continue
      set matched 0
      foreach suffix $::suffixes($kind) {
        if {[string match "spare_${unit}_\[0-9\]\[0-9\]_$suffix" $name]} { set matched 1 }
      }
      if {!$matched || ![is_free $inst]} continue
      set d [distance [center $inst] $point]
      if {$best eq "" || $d < $nearest} {
        set best $inst
        set nearest $d
      }
    }
    if {$best eq ""} { error "metal: $role: no free spare of kind $kind in unit $unit" }
  }
  lappend ::used [$best getName]
  set ::role_of([$best getName]) $role
  puts $::log [format "%-12s %-26s %-16s at %7.1f %7.1f, %6.1f um from its logic" $role [$best getName] \
    [[$best getMaster] getName] {*}[center $best] [distance [center $best] $point]]
  $best setDoNotTouch 0
  return $best
}

# pins
# every joined pin is listed with what it joins (a new net, a tap's role or a register), in terms that both
# revisions share
set joins {}
proc join_pin {inst pin net {what ""}} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    $iterm disconnect
  }
  $iterm connect $net
  lappend ::joins "[$inst getName]/$pin [expr {$what eq "" ? [$net getName] : $what}]"
}
proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} { error "metal: net $name exists" }
  return $net
}
proc output_net {inst name} {
  set net [new_net $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
      lappend ::joins "[$inst getName]/[[$iterm getMTerm] getName] $name"
    }
  }
  return $net
}
# the loads of a net, all but the given pins, move to another net
proc move_loads {from to keep} {
  set moved 0
  foreach iterm [$from getITerms] {
    if {[$iterm isOutputSignal] || [lsearch -exact $keep $iterm] >= 0} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    $iterm disconnect
    [$inst findITerm $pin] connect $to
    lappend ::joins "[$inst getName]/$pin [$to getName]"
    incr moved
  }
  return $moved
}

# adapter reset
# the nets of the buffer tree that resets the packet controller's registers; a spare flip-flop takes the net of
# the nearest reset pin on it
proc reset_nets {} {
  set block [ord::get_db_block]
  set roots {}
  foreach inst [$block getInsts] {
    if {![string match {u_pktctl.u_run_ctl.state*} [$inst getName]]} continue
    set net [[$inst findITerm RESET_B] getNet]
    while {[string match sg13g2_buf_* [[[driver $net] getMaster] getName]]} {
      set net [[[driver $net] findITerm A] getNet]
    }
    lappend roots $net
  }
  set nets [lsort -unique $roots]
  for {set k 0} {$k < [llength $nets]} {incr k} {
    foreach iterm [[lindex $nets $k] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set out [[$inst findITerm X] getNet]
        if {$out ne "NULL" && [lsearch -exact $nets $out] < 0} { lappend nets $out }
      }
    }
  }
  return $nets
}
set resets [reset_nets]

# the specification's fanout limit, which every net that gains a load must still meet
set max_fanout 8
proc loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { incr count }
  }
  return $count
}
proc nearest_reset {flop} {
  set best ""
  foreach net $::resets {
    if {[loads $net] >= $::max_fanout} continue
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] ne "RESET_B"} continue
      set d [distance [center [$iterm getInst]] [center $flop]]
      if {$best eq "" || $d < $nearest} {
        set best $net
        set nearest $d
      }
    }
  }
  puts $::log [format "%-12s reset from net %s, whose nearest reset pin lies %.1f um away" [$flop getName] \
    [$best getName] $nearest]
  return $best
}

proc load_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { lappend points [center [$iterm getInst]] }
  }
  return $points
}

# a net and its copies behind buffers start at one root, whose loads the change takes over
proc root {net} {
  while {[string match sg13g2_buf_* [[[driver $net] getMaster] getName]]} {
    set net [[[driver $net] findITerm A] getNet]
  }
  return $net
}

# the router follows every change from here
global_route -start_incremental

# registers of the change
# the link flag is a spare flip-flop of the capture unit, whose root gate is open from the second cycle of a run to
# its end; the flag's copy in the RUN_DONE word is the packet controller's spare on the ungated adapt_clk
set capture_start [[[$block findInst {u_pktctl.u_run_ctl.capture_start$_DFF_PP0_}] findITerm Q] getNet]
set event_done [[[$block findInst {u_pktctl.u_run_ctl.event_done$_DFF_PP0_}] findITerm Q] getNet]
set word11 [root [tap word11]]
set flag_logic [midpoint [center [driver $capture_start]] [center [driver $word11]] [center [driver $event_done]]]
set flag [spare flag flop $flag_logic capture]
set done_flag [spare done_flag flop [center [driver $event_done]] pktctl]
set held [output_net $flag eco_link_held]
set held_done [output_net $done_flag eco_link_held_done]
join_pin $flag RESET_B [nearest_reset $flag] "adapter reset"
join_pin $done_flag RESET_B [nearest_reset $done_flag] "adapter reset"

# wait on the link
# no beat waiting, from the link's skid buffer at the north edge, crosses the die through two strong inverters
set wait_n [tap link_wait_n]
set repeat_first [spare repeat_first strong_inv [center [driver $wait_n]]]
set wait [output_net $repeat_first eco_link_wait]
join_pin $repeat_first A $wait_n "tap link_wait_n"
set repeat_second [spare repeat_second strong_inv [midpoint [center $repeat_first] [center $flag]]]
set wait_far_n [output_net $repeat_second eco_link_wait_n]
join_pin $repeat_second A $wait

# flag: set by a waiting beat, cleared at the capture start
set held_inv [spare held_inv inv [center $flag]]
set held_n [output_net $held_inv eco_link_held_n]
join_pin $held_inv A $held
set flag_next [spare flag_next a21oi [center $flag]]
set flag_d [output_net $flag_next eco_link_held_d]
join_pin $flag_next A1 $held_n
join_pin $flag_next A2 $wait_far_n
join_pin $flag_next B1 $capture_start "register u_pktctl.u_run_ctl.capture_start"
join_pin $flag D $flag_d

# flag into the RUN_DONE word, loaded when the event is raised
set done_next [spare done_next mux2 [center $done_flag]]
set done_d [output_net $done_next eco_link_held_done_d]
join_pin $done_next A0 $held_done
join_pin $done_next A1 $held
join_pin $done_next S $event_done "register u_pktctl.u_run_ctl.event_done"
join_pin $done_flag D $done_d

# word bit 11: the flag in a STATUS read, the stored flag in a RUN_DONE body
set word11_loads [load_points $word11]
set word11_add [spare word11_add a22oi [midpoint [center [driver [tap status_read]]] [center $flag] \
  [center [driver [tap done_body]]] [center $done_flag]]]
set add_n [output_net $word11_add eco_word11_add_n]
join_pin $word11_add A1 [tap status_read] "tap status_read"
join_pin $word11_add A2 $held
join_pin $word11_add B1 [tap done_body] "tap done_body"
join_pin $word11_add B2 $held_done
set word11_inv [spare word11_inv inv [midpoint [center [driver $word11]] [midpoint {*}$word11_loads]]]
set word11_n [output_net $word11_inv eco_word11_n]
set word11_or [spare word11_or nand2 [midpoint {*}$word11_loads [center $word11_inv] [center $word11_add]]]
set word11_new [output_net $word11_or eco_word11]
puts $log "word11       [move_loads $word11 $word11_new {}] loads moved from [$word11 getName]"
join_pin $word11_inv A $word11 "tap word11"
join_pin $word11_or A $word11_n
join_pin $word11_or B $add_n

# ID: bit 0 cleared and bit 1 set in a response word read from ID
set word0 [root [tap word0]]
set word0_loads [load_points $word0]
set word0_inv [spare word0_inv inv [midpoint [center [driver $word0]] [midpoint {*}$word0_loads]]]
set word0_n [output_net $word0_inv eco_word0_n]
set word0_and [spare word0_and nor2 [midpoint {*}$word0_loads [center $word0_inv] [center [driver [tap id_read]]]]]
set word0_new [output_net $word0_and eco_word0]
puts $log "word0        [move_loads $word0 $word0_new {}] loads moved from [$word0 getName]"
join_pin $word0_inv A $word0 "tap word0"
join_pin $word0_and A $word0_n
join_pin $word0_and B [tap id_read] "tap id_read"

set word1 [root [tap word1]]
set word1_loads [load_points $word1]
set word1_inv [spare word1_inv inv [midpoint [center [driver $word1]] [midpoint {*}$word1_loads]]]
set word1_n [output_net $word1_inv eco_word1_n]
set word1_or [spare word1_or nand2 [midpoint {*}$word1_loads [center $word1_inv] [center [driver [tap id_read_n]]]]]
set word1_new [output_net $word1_or eco_word1]
puts $log "word1        [move_loads $word1 $word1_new {}] loads moved from [$word1 getName]"
join_pin $word1_inv A $word1 "tap word1"
join_pin $word1_or A $word1_n
join_pin $word1_or B [tap id_read_n] "tap id_read_n"

# run phase: 4 while the run controller waits in RUN_TRAIN for the training controller's done pulse
set train_done [[[$block findInst {u_rotparam.u_train_ctl.train_done$_DFF_PP0_}] findITerm Q] getNet]
set run_train [tap run_train]
set train_end_nand [spare train_end_n nand2 [midpoint [center [driver $run_train]] [center [driver $train_done]]]]
set train_end_n [output_net $train_end_nand eco_train_end_n]
join_pin $train_end_nand A $run_train "tap run_train"
join_pin $train_end_nand B $train_done "register u_rotparam.u_train_ctl.train_done"
set train_end_inv [spare train_end inv [center $train_end_nand]]
set train_end [output_net $train_end_inv eco_train_end]
join_pin $train_end_inv A $train_end_n

# bits 0 and 1 cleared and bit 2 set at the end of training
foreach bit {0 1 2} kind {nor2 nor2 nand2} {
  set phase [root [tap phase$bit]]
  set phase_loads [load_points $phase]
  set phase_inv [spare phase${bit}_inv inv [midpoint [center [driver $phase]] [midpoint {*}$phase_loads]]]
  set phase_n [output_net $phase_inv eco_phase${bit}_n]
  set phase_gate [spare phase${bit}_new $kind [midpoint {*}$phase_loads [center $phase_inv] [center $train_end_inv]]]
  set phase_new [output_net $phase_gate eco_phase$bit]
  puts $log "phase$bit       [move_loads $phase $phase_new {}] loads moved from [$phase getName]"
  join_pin $phase_inv A $phase "tap phase$bit"
  join_pin $phase_gate A $phase_n
  if {$kind eq "nor2"} {
    join_pin $phase_gate B $train_end
  } else {
    join_pin $phase_gate B $train_end_n
  }
}

foreach name $used { [$block findInst $name] setDoNotTouch [expr {![string match *_flop $name]}] }

foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
  set name [$net getName]
  if {[info exists pins($name)] && $pins($name) eq [terminals $net]} continue
  if {[loads $net] > $max_fanout} { error "metal: net $name has [loads $net] loads, over the limit of $max_fanout" }
}

set listing [open $out_dir/joins.txt w]
puts $listing [join [lsort $joins] \n]
close $listing

# spares taken, for revision B
if {[info exists ::env(SPARES_OUT)] && $::env(SPARES_OUT) ne ""} {
  set plan [open $::env(SPARES_OUT) w]
  foreach name $used { puts $plan "$role_of($name) $name" }
  close $plan
}

# nothing placed may have changed
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before($name)]} { error "metal: cell $name was added" }
  if {$before($name) ne [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
    error "metal: cell $name was moved or resized"
  }
}
if {[llength [$block getInsts]] != [array size before]} { error "metal: cells were removed" }

# touched nets lose their wires and are routed again
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![info exists pins($name)] || $pins($name) ne [terminals $net]} { lappend touched $net }
}
set wire_before 0
foreach net $touched {
  puts $log "rerouted     [$net getName]"
  if {[$net getWire] ne "NULL"} {
    incr wire_before [[$net getWire] getLength]
    odb::dbWire_destroy [$net getWire]
  }
}
puts "metal: [llength $used] spare cells used, [llength $touched] nets rerouted"
global_route -end_incremental -congestion_report_file $out_dir/congestion.rpt
detailed_route -output_drc $out_dir/route_drc.rpt -droute_time_limit 3600 -verbose 1
detailed_route -check_only -output_drc $out_dir/route_drc.rpt
set wire_after 0
foreach net $touched {
  if {[$net getWire] ne "NULL"} { incr wire_after [[$net getWire] getLength] }
}
puts $log [format "wire of the rerouted nets: %.1f um before, %.1f um after, %.1f um added" \
  [expr {double($wire_before) / $dbu}] [expr {double($wire_after) / $dbu}] [expr {double($wire_after - $wire_before) / $dbu}]]

# results for the flow check
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
set checks [open $out_dir/checks.txt w]
puts $checks "placement [catch {check_placement -verbose} message]"
puts $checks "antennas [check_antennas -report_file $out_dir/antenna.rpt]"
puts $checks "unrouted [llength $unrouted] [lrange $unrouted 0 9]"
foreach net {VDD VSS} { puts $checks "grid_$net [catch {check_power_grid -net $net} message]" }
close $checks
close $log

write_db $::env(OUT)
write_def [file rootname $::env(OUT)].def
write_verilog [file rootname $::env(OUT)].v
write_verilog -include_pwr_gnd [file rootname $::env(OUT)]_power.v
