foreach name {IN CORNER CORNER_LIBS SPEF MODE_SDC REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "clock latency: $name is not set" }
}
foreach name {IN SPEF MODE_SDC} {
  if {![file exists $::env($name)]} { error "clock latency: $::env($name) does not exist" }
}

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
foreach lib $::env(CORNER_LIBS) { read_liberty $lib }
read_db $::env(IN)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set mode [file rootname [file tail $::env(MODE_SDC)]]
set segments {trunk "root gate" "root branch" "inferred gate" "inferred branch" leaf}

# late arrival of the edge that the sinks take as their rising edge
proc arrival {inst pin inverted} {
  set edge [expr {$inverted ? "fall" : "rise"}]
  set found [get_pins -quiet "[$inst getName]/$pin"]
  if {![llength $found]} { error "clock latency: no timing pin [$inst getName]/$pin" }
  set time [get_property $found arrival_max_$edge]
  if {$time eq "" || ![string is double $time] || abs($time) > 1e6} {
    error "clock latency: the clock reaches [$inst getName]/$pin with no arrival"
  }
  return $time
}

proc cell_kind {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match *gcp* $name]} {
    # the wrappers' gates are the unit and lane roots, the others were inferred by synthesis
    return [expr {[string match *.u_cell [$inst getName]] ? "root" : "gate"}]
  }
  if {[string match sg13g2_buf_* $name]} { return buffer }
  if {[string match sg13g2_inv_* $name]} { return inverter }
  return sink
}

# segment of a cell, or of the wire below it
proc segment_of {kind context {drives_sink 0}} {
  if {$kind eq "root"} { return "root gate" }
  if {$kind eq "gate"} { return "inferred gate" }
  if {$drives_sink} { return leaf }
  return $context
}

proc branch_below {kind context} {
  if {$kind eq "root"} { return "root branch" }
  if {$kind eq "gate"} { return "inferred branch" }
  return $context
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return $iterm }
  }
  return ""
}

# walk down the tree
# each hop is {instance kind input_pin wire cell}, where wire is the delay from the previous output to the input
# pin and cell the delay through the cell; the walk ends at every pin that is not a buffer, inverter or gate input
proc walk {clock net hops previous inverted level context} {
  global sinks cells
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set kind [cell_kind $inst]
    set input [arrival $inst $pin $inverted]
    set wire [expr {$input - $previous}]
    if {$kind in {root gate} && $pin ne "CLK"} { set kind sink }
    if {$kind eq "sink"} {
      lappend sinks($clock) [list $inst $pin $input $hops $wire]
      continue
    }
    set output [output_of $inst]
    if {$output eq ""} {
      lappend sinks($clock) [list $inst $pin $input $hops $wire]
      continue
    }
    set flipped [expr {$kind eq "inverter" ? !$inverted : $inverted}]
    set leaving [arrival $inst [[$output getMTerm] getName] $flipped]
    set hop [list $inst $kind $pin $wire [expr {$leaving - $input}]]
    set below [branch_below $kind $context]
    lappend cells($clock) [list $inst $kind [expr {$level + 1}] $context $wire [expr {$leaving - $input}] \
      [expr {[llength [[$output getNet] getITerms]] - 1}]]
    walk $clock [$output getNet] [concat $hops [list $hop]] $leaving $flipped [expr {$level + 1}] $below
  }
}

# segments of one sink
# the trunk runs to the first gate, the gate's own delay is its segment, and the leaf is the last buffer's delay
# and its wire to the sink; a sink driven by a gate has only that wire as its leaf
proc split_path {hops last_wire} {
  global segments
  foreach segment $segments {
    dict set wire $segment 0.0
    dict set cell $segment 0.0
  }
  set context trunk
  set count [llength $hops]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $hops $index] inst kind pin hop_wire hop_cell
    dict set wire $context [expr {[dict get $wire $context] + $hop_wire}]
    set segment [segment_of $kind $context [expr {$index == $count - 1}]]
    dict set cell $segment [expr {[dict get $cell $segment] + $hop_cell}]
    set context [branch_below $kind $context]
  }
  dict set wire leaf [expr {[dict get $wire leaf] + $last_wire}]
  list $wire $cell
}

proc gated {hops} {
  foreach hop $hops { if {[lindex $hop 1] in {root gate}} { return 1 } }
  return 0
}

proc summary {values} {
  if {![llength $values]} { return [list 0 0.0 0.0 0.0] }
  list [llength $values] [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
    [tcl::mathfunc::max {*}$values]
}

proc sink_kind {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} { return sram }
  if {[$inst findITerm GATE_N] ne "NULL" || [$inst findITerm GATE] ne "NULL"} { return latch }
  return register
}

set out [open $::env(REPORT) w]
puts $out "corner $::env(CORNER), mode $mode, late arrivals of the rising clock edge, times in ns"

foreach clock [lsort [lmap clock [all_clocks] { get_property $clock name }]] {
  set sources [get_property [get_clocks $clock] sources]
  if {[llength $sources] != 1} { error "clock latency: $clock has [llength $sources] sources" }
  set port [$block findBTerm [get_property [lindex $sources 0] name]]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "clock latency: $clock has no port net" }
  set sinks($clock) {}
  set cells($clock) {}
  walk $clock [$port getNet] {} [get_property [lindex $sources 0] arrival_max_rise] 0 0 trunk
  if {![llength $sinks($clock)]} { error "clock latency: $clock reaches no sink" }

  # segments by sink
  set per_kind {}
  foreach segment $segments {
    set delays($segment) {}
    set wire_sum($segment) 0.0
    set cell_sum($segment) 0.0
  }
  set registers {}
  set ungated {}
  set sram_rows {}
  foreach sink $sinks($clock) {
    lassign $sink inst pin latency hops last_wire
    lassign [split_path $hops $last_wire] wire cell
    set total 0.0
    foreach segment $segments { set total [expr {$total + [dict get $wire $segment] + [dict get $cell $segment]}] }
    if {abs($total - $latency) > 1e-4} {
      error [format "clock latency: segments of %s/%s add to %.4f, arrival %.4f" [$inst getName] $pin $total $latency]
    }
    set kind [sink_kind $inst]
    dict lappend per_kind $kind $latency
    if {![gated $hops]} { lappend ungated [list [$inst getName]/$pin $kind $latency [llength $hops]] }
    if {$kind eq "sram"} {
      lappend sram_rows [list [$inst getName] $pin $latency $wire $cell]
      continue
    }
    if {$kind ne "register"} continue
    lappend registers [list $latency $inst $hops $last_wire]
    foreach segment $segments {
      set part [expr {[dict get $wire $segment] + [dict get $cell $segment]}]
      if {[dict get $wire $segment] == 0.0 && [dict get $cell $segment] == 0.0} continue
      lappend delays($segment) $part
      set wire_sum($segment) [expr {$wire_sum($segment) + [dict get $wire $segment]}]
      set cell_sum($segment) [expr {$cell_sum($segment) + [dict get $cell $segment]}]
    }
  }

  puts $out "\n$clock"
  puts $out ""
  puts $out [format "%-10s %7s %8s %8s %8s" sinks count min mean max]
  foreach kind {register sram latch} {
    if {![dict exists $per_kind $kind]} continue
    lassign [summary [dict get $per_kind $kind]] count low mean high
    puts $out [format "%-10s %7d %8.3f %8.3f %8.3f" $kind $count $low $mean $high]
  }

  if {![llength $registers]} { error "clock latency: $clock reaches no register" }

  # registers by segment
  # the part in the mean is the segment's sum over all registers divided by their count, so the parts add up to
  # the mean latency even where a segment is missing from some paths
  set register_total [tcl::mathop::+ 0.0 {*}[lmap register $registers { lindex $register 0 }]]
  puts $out ""
  puts $out "registers by segment"
  puts $out [format "%-16s %9s %8s %8s %8s %8s %8s %8s" segment registers min mean max "in mean" "of mean" "wire"]
  foreach segment $segments {
    lassign [summary $delays($segment)] count low mean high
    set sum [expr {$wire_sum($segment) + $cell_sum($segment)}]
    set in_mean [expr {$sum / [llength $registers]}]
    set wire_share [expr {$sum > 0 ? 100.0 * $wire_sum($segment) / $sum : 0.0}]
    puts $out [format "%-16s %9d %8.3f %8.3f %8.3f %8.3f %7.1f%% %7.1f%%" $segment $count $low $mean $high \
      $in_mean [expr {100.0 * $sum / $register_total}] $wire_share]
  }
  set wire_total [tcl::mathop::+ {*}[lmap segment $segments { set wire_sum($segment) }]]
  puts $out [format "%-16s %9d %8s %8s %8s %8.3f %7.1f%% %7.1f%%" all [llength $registers] "" "" "" \
    [expr {$register_total / [llength $registers]}] 100.0 [expr {100.0 * $wire_total / $register_total}]]

  # levels of the tree
  set level_rows {}
  foreach row $cells($clock) {
    lassign $row inst kind level context wire cell fanout
    set drives_sink 0
    foreach iterm [[[output_of $inst] getNet] getITerms] {
      if {[$iterm isInputSignal] && [cell_kind [$iterm getInst]] eq "sink"} { set drives_sink 1; break }
    }
    set key [list $level [segment_of $kind $context $drives_sink]]
    dict lappend level_rows $key [list [[$inst getMaster] getName] $wire $cell $fanout]
  }
  puts $out ""
  puts $out "cells by level from the port"
  puts $out [format "%-5s %-16s %6s %8s %8s %7s  %s" level segment cells wire cell fanout masters]
  foreach key [lsort -command {apply {{a b} {
    expr {[lindex $a 0] != [lindex $b 0] ? [lindex $a 0] - [lindex $b 0] :
      [lsearch $::segments [lindex $a 1]] - [lsearch $::segments [lindex $b 1]]}
  }}} [dict keys $level_rows]] {
    set rows [dict get $level_rows $key]
    set masters {}
    foreach row $rows { dict incr masters [regsub {^sg13g2_} [lindex $row 0] ""] }
    set mix [join [lmap {name count} [lsort -stride 2 -index 0 $masters] { format "%s x%d" $name $count }] ", "]
    set count [llength $rows]
    puts $out [format "%-5d %-16s %6d %8.3f %8.3f %7.1f  %s" {*}$key $count \
      [expr {[tcl::mathop::+ {*}[lmap row $rows { lindex $row 1 }]] / $count}] \
      [expr {[tcl::mathop::+ {*}[lmap row $rows { lindex $row 2 }]] / $count}] \
      [expr {double([tcl::mathop::+ {*}[lmap row $rows { lindex $row 3 }]]) / $count}] $mix]
  }

  # routed length by segment
  # a net belongs to the segment of its driver, and a gate's output net to the branch below the gate
  foreach segment $segments { set length($segment) 0.0 }
  foreach row $cells($clock) {
    lassign $row inst kind level context
    set net [[output_of $inst] getNet]
    set segment [branch_below $kind $context]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [cell_kind [$iterm getInst]] eq "sink" && $kind in {buffer inverter}} {
        set segment leaf
        break
      }
    }
    if {[$net getWire] ne "NULL"} { set length($segment) [expr {$length($segment) + [[$net getWire] getLength]}] }
  }
  set port_net [$port getNet]
  if {[$port_net getWire] ne "NULL"} { set length(trunk) [expr {$length(trunk) + [[$port_net getWire] getLength]}] }
  puts $out ""
  puts $out [format "%-16s %10s" segment "wire (um)"]
  foreach segment $segments {
    if {[string match *gate $segment]} continue
    puts $out [format "%-16s %10.0f" $segment [expr {$length($segment) / $dbu}]]
  }

  # latest and earliest register
  set ranked [lsort -real -index 0 $registers]
  foreach {label register} [list latest [lindex $ranked end] earliest [lindex $ranked 0]] {
    lassign $register latency inst hops last_wire
    puts $out ""
    puts $out [format "%s register %s/CLK, %.3f ns" $label [$inst getName] $latency]
    puts $out [format "%-5s %-40s %-14s %-15s %8s %8s %8s" level instance cell segment wire delay arrival]
    set time 0.0
    set context trunk
    set level 0
    foreach hop $hops {
      lassign $hop hop_inst kind pin wire cell
      incr level
      set time [expr {$time + $wire + $cell}]
      set segment [segment_of $kind $context [expr {$level == [llength $hops]}]]
      puts $out [format "%-5d %-40s %-14s %-15s %8.3f %8.3f %8.3f" $level [$hop_inst getName] \
        [regsub {^sg13g2_} [[$hop_inst getMaster] getName] ""] $segment $wire $cell $time]
      set context [branch_below $kind $context]
    }
    puts $out [format "%-5s %-40s %-14s %-15s %8.3f %8s %8.3f" "" "[$inst getName]/CLK" "" leaf $last_wire "" $latency]
  }

  # SRAM clock pins
  if {[llength $sram_rows]} {
    puts $out ""
    puts $out [format "%-36s %-6s %8s %8s %8s %8s %8s %8s" sram pin latency trunk "root" branch leaf wire]
    foreach row [lsort -index 0 $sram_rows] {
      lassign $row name pin latency wire cell
      set part {}
      foreach segment $segments { dict set part $segment [expr {[dict get $wire $segment] + [dict get $cell $segment]}] }
      set wire_total [tcl::mathop::+ {*}[dict values $wire]]
      puts $out [format "%-36s %-6s %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f" $name $pin $latency [dict get $part trunk] \
        [dict get $part "root gate"] [expr {[dict get $part "root branch"] + [dict get $part "inferred gate"] + \
        [dict get $part "inferred branch"]}] [dict get $part leaf] $wire_total]
    }
  }

  # trunk loads and ungated sinks
  # these toggle between runs, whatever the gates' enables
  set ends [dict create root 0 gate 0 buffer 0 inverter 0]
  foreach row $cells($clock) {
    lassign $row inst kind level context
    if {$context eq "trunk"} { dict incr ends $kind }
  }
  puts $out ""
  puts $out "loads of the trunk"
  puts $out [format "  %-22s %6d" "buffers and inverters" [expr {[dict get $ends buffer] + [dict get $ends inverter]}]]
  puts $out [format "  %-22s %6d" "root gates" [dict get $ends root]]
  puts $out [format "  %-22s %6d" "inferred gates" [dict get $ends gate]]
  puts $out [format "  %-22s %6d" "ungated sinks" [llength $ungated]]
  puts $out ""
  puts $out "ungated sinks"
  foreach row [lsort -index 0 $ungated] {
    lassign $row name kind latency levels
    puts $out [format "  %-64s %-9s %8.3f %3d levels" $name $kind $latency $levels]
  }
}
close $out
