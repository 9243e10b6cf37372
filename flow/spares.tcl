# spare cells for metal-only changes
#
# Groups of spare gates and scan flip-flops are spread over the standard-cell area of every unit of the design in
# proportion to the unit's logic, after global placement and before the clock tree. The units are found by query:
# a register keeps its RTL name, whose first level names its unit (u_rotparam, g_lane[0].u_lane and so on), and
# every unnamed gate joins the unit that most of its neighbours on small nets belong to. Each unit's cells are then
# cut in turn across their longer extent into as many parts of equal count as the unit has groups, and a group is
# put where the cell nearest the middle of its part sits. Detailed placement legalizes the groups with the rest.
#
# Gate inputs are tied low by tie cells of their own group, at most eight loads a tie cell, and outputs are left
# open. Gates and tie cells are dont_touch, so that no repair takes or sizes them. The scan flip-flops are left
# free for the tree builder, which stops at a dont_touch flip-flop: each takes its unit's gated clock at its clock
# pin, so that it sits on the unit's tree, and has its data, scan and reset inputs tied low, so that it holds 0.
#
# A group is named by its unit and number (spare_lane0_07_nand2_a, spare_rotparam_12_flop). Revision A creates the
# groups; revision B reads A's netlist, which has them by name, and places each in the unit that its name gives, so
# that a change can use the same spare cells near the same logic in both revisions.

source flow/read_design.tcl
read_db $::env(IN)
read_sdc $::env(SDC)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# the group and its mix
# the block's logic is mostly AND-OR-invert gates, two-input NAND and NOR, XNOR and inverters (the synthesized
# netlist's cell usage), so a group carries those at the drive strengths that synthesis used most, one stronger
# inverter for a longer net, a MUX2 for a new select, and in every second group of a unit a scan flip-flop
set group_count 96
set group_cells {
  inv_a sg13g2_inv_1
  inv_b sg13g2_inv_1
  inv_c sg13g2_inv_4
  nand2_a sg13g2_nand2_1
  nand2_b sg13g2_nand2_1
  nor2_a sg13g2_nor2_1
  nor2_b sg13g2_nor2_1
  a21oi sg13g2_a21oi_1
  a22oi sg13g2_a22oi_1
  o21ai sg13g2_o21ai_1
  xnor2 sg13g2_xnor2_1
  mux2 sg13g2_mux2_1
}
set flop_master sg13g2_sdfrbpq_1
set flop_every 2
set tie_master sg13g2_tielo
set tie_loads 8
set clock_port adapt_clk

proc microns {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }
proc master_area {master} { expr {[microns [$master getWidth]] * [microns [$master getHeight]]} }
# short name of a unit in the spare cells' names: lane0 for g_lane[0].u_lane, rotparam for u_rotparam
proc unit_tag {unit} {
  set plain [string map {\\ ""} $unit]
  if {[regexp {^g_([a-z]+)\[([0-9]+)\]\.u_} $plain -> kind index]} { return $kind$index }
  return [regsub {^u_} $plain ""]
}

# units
# a register or clock gate keeps its RTL path; the first level of that path, or the first two under a generate
# loop, is its unit
proc unit_of_name {name} {
  if {![regexp {^(g_[^.]+\.[^.]+)\.} $name -> unit] && ![regexp {^(u_[^.]+)\.} $name -> unit]} { return "" }
  # a root clock gate (u_cg_lane, u_cg_rotparam) is no unit of its own, and joins the unit of its neighbours
  if {[regexp {(^|\.)u_cg_[^.]*$} $unit]} { return "" }
  return $unit
}

set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isCore]} continue
  if {[string match spare_* [$inst getName]]} continue
  if {[string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} continue
  lappend cells $inst
  set unit [unit_of_name [$inst getName]]
  if {$unit ne ""} { set label($inst) $unit }
}
puts "spares: [llength $cells] standard cells, [array size label] of them named in a unit"

# every other cell joins the unit of most of its neighbours, by the labels of the round before, so that the
# order of the cells does not matter and both revisions find the same units; nets of more than 16 pins (clocks,
# resets, scan enable and wide fan-outs) tell nothing about a cell's unit and are passed over
set max_pins 16
for {set round 1} {$round <= 20} {incr round} {
  set added 0
  array unset joined
  foreach inst $cells {
    if {[info exists label($inst)]} continue
    array unset votes
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set pins [$net getITerms]
      if {[llength $pins] > $max_pins} continue
      foreach pin $pins {
        set other [$pin getInst]
        if {[info exists label($other)]} { incr votes($label($other)) }
      }
    }
    if {![array size votes]} continue
    set best ""
    foreach unit [lsort [array names votes]] {
      if {$best eq "" || $votes($unit) > $votes($best)} { set best $unit }
    }
    set joined($inst) $best
    incr added
  }
  array set label [array get joined]
  puts "spares: round $round, $added cells joined a unit"
  if {!$added} break
}

# logic of each unit: cell count and area
array unset unit_cells
set unlabelled 0
foreach inst $cells {
  if {![info exists label($inst)]} { incr unlabelled; continue }
  lappend unit_cells($label($inst)) $inst
}
set total 0
foreach unit [array names unit_cells] { incr total [llength $unit_cells($unit)] }
puts "spares: $unlabelled cells joined no unit (top-level ports, buffers and ties) and carry no spares"

# groups of each unit
# revision A gives each unit groups in proportion to its cells (largest remainder); revision B takes the groups
# that the netlist already has, by the unit in their names
set units [lsort [array names unit_cells]]
array unset tag_unit
foreach unit $units { set tag_unit([unit_tag $unit]) $unit }
array unset existing
foreach inst [$block getInsts] {
  if {![regexp {^spare_([a-z0-9]+)_([0-9]+)_} [$inst getName] -> tag number]} continue
  if {![info exists tag_unit($tag)]} { error "spares: [$inst getName] names no unit of this design" }
  set unit $tag_unit($tag)
  lappend existing($unit) $number
}
foreach unit [array names existing] { set existing($unit) [lsort -unique $existing($unit)] }
if {[array size existing]} {
  foreach unit $units {
    set groups($unit) [expr {[info exists existing($unit)] ? [llength $existing($unit)] : 0}]
  }
} else {
  set given 0
  set remainders {}
  foreach unit $units {
    set share [expr {double($group_count) * [llength $unit_cells($unit)] / $total}]
    set groups($unit) [expr {int(floor($share))}]
    incr given $groups($unit)
    lappend remainders [list $unit [expr {$share - floor($share)}]]
  }
  foreach entry [lsort -real -decreasing -index 1 $remainders] {
    if {$given >= $group_count} break
    incr groups([lindex $entry 0])
    incr given
  }
}

# cut a unit's cells into parts of equal count, across the longer extent each time
proc cell_points {insts} {
  set points {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend points [list $x $y $inst]
  }
  return $points
}
proc split_points {points parts} {
  if {$parts <= 1} { return [list $points] }
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set first [expr {$parts / 2}]
  set cut [expr {int(round(double([llength $sorted]) * $first / $parts))}]
  return [concat [split_points [lrange $sorted 0 [expr {$cut - 1}]] $first] \
    [split_points [lrange $sorted $cut end] [expr {$parts - $first}]]]
}

# the place of each group: the cell of its part that lies nearest the part's mean
set places {}
foreach unit $units {
  if {$groups($unit) == 0} {
    puts [format "spares: unit %-18s %6d cells, no group" [string map {\\ ""} $unit] [llength $unit_cells($unit)]]
    continue
  }
  set parts [split_points [cell_points $unit_cells($unit)] $groups($unit)]
  puts [format "spares: unit %-18s %6d cells, %2d groups" [string map {\\ ""} $unit] [llength $unit_cells($unit)] $groups($unit)]
  set number 0
  foreach part $parts {
    set mx 0.0; set my 0.0
    foreach point $part { set mx [expr {$mx + [lindex $point 0]}]; set my [expr {$my + [lindex $point 1]}] }
    set mx [expr {$mx / [llength $part]}]; set my [expr {$my / [llength $part]}]
    set nearest ""; set distance 0
    foreach point $part {
      set d [expr {abs([lindex $point 0] - $mx) + abs([lindex $point 1] - $my)}]
      if {$nearest eq "" || $d < $distance} { set nearest [lindex $point 2]; set distance $d }
    }
    incr number
    lappend places [list [format "spare_%s_%02d" [unit_tag $unit] $number] $unit $nearest $number]
  }
}

# the groups: created in revision A, found by name in revision B
# a spare flip-flop takes the clock that its unit's root clock gate gives (u_cg_rotparam for u_rotparam), so that
# it joins its unit's tree near it and the adapt_clk trunk keeps only the root gates and the ungated registers;
# a unit without a root gate (u_pktctl) gives the trunk itself
proc unit_clock {unit} {
  set block [ord::get_db_block]
  set gate [$block findInst "[regsub {u_([^.]+)$} $unit {u_cg_\1}].u_cell"]
  if {$gate ne "NULL" && [$gate findITerm GCLK] ne "NULL" && [[$gate findITerm GCLK] getNet] ne "NULL"} {
    return [[$gate findITerm GCLK] getNet]
  }
  return [[$block findBTerm $::clock_port] getNet]
}
set created 0
# a tie cell spare_..._tieK drives the net spare_..._lowK (a cell and a net of one name stop some netlist readers)
proc new_tie {prefix k} {
  set block [ord::get_db_block]
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster $::tie_master] ${prefix}_tie$k]
  set net [odb::dbNet_create $block ${prefix}_low$k]
  [$tie findITerm L_LO] connect $net
  return $net
}
foreach place $places {
  lassign $place group unit nearest number
  set prefix $group
  set members {}
  foreach {suffix master} $group_cells { lappend members ${prefix}_$suffix $master }
  if {$number % $flop_every == 0} { lappend members ${prefix}_flop $flop_master }
  set insts {}
  set ties 0
  set loads $tie_loads
  foreach {name master} $members {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [odb::dbInst_create $block [$db findMaster $master] $name]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
        if {[$mterm getName] eq "CLK"} { $iterm connect [unit_clock $unit]; continue }
        if {$loads == $tie_loads} {
          set tie_net [new_tie $prefix $ties]
          incr ties
          set loads 0
        }
        $iterm connect $tie_net
        incr loads
      }
      incr created
    }
    if {$master ne $flop_master} { $inst setDoNotTouch 1 }
    lappend insts $inst
  }
  # tie cells of the group, found or new, and their nets, held once all loads are on them
  for {set k 0} {[set tie [$block findInst ${prefix}_tie$k]] ne "NULL"} {incr k} {
    $tie setDoNotTouch 1
    [$block findNet ${prefix}_low$k] setDoNotTouch 1
    lappend insts $tie
  }
  # side by side in the row of the nearest cell, centred on it
  set width 0
  foreach inst $insts { incr width [[$inst getMaster] getWidth] }
  lassign [$nearest getLocation] x y
  set x [expr {$x - $width / 2}]
  foreach inst $insts {
    $inst setOrient [$nearest getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x [[$inst getMaster] getWidth]
  }
  set group_insts($group) $insts
  set group_place($group) [list [microns [lindex [$nearest getLocation] 0]] [microns [lindex [$nearest getLocation] 1]]]
  set group_unit($group) [string map {\\ ""} $unit]
}
global_connect

# summary: count, mix, area and spacing
set report [open [file rootname $::env(OUT)].rpt w]
set count 0
set area 0.0
array unset mix
foreach group [array names group_insts] {
  foreach inst $group_insts($group) {
    incr count
    set area [expr {$area + [master_area [$inst getMaster]]}]
    incr mix([[$inst getMaster] getName])
  }
}
puts $report "spare groups: [array size group_insts], cells $count, area [format %.1f $area] um2, created in this run $created"
foreach master [lsort [array names mix]] { puts $report [format "  %-18s %5d" $master $mix($master)] }
set gaps {}
foreach group [lsort [array names group_place]] {
  lassign $group_place($group) x y
  set nearest ""
  foreach other [array names group_place] {
    if {$other == $group} continue
    lassign $group_place($other) ox oy
    set d [expr {hypot($x - $ox, $y - $oy)}]
    if {$nearest eq "" || $d < $nearest} { set nearest $d }
  }
  lappend gaps $nearest
  puts $report [format "  %-18s %-18s at %8.1f %8.1f um, nearest group %6.1f um" $group $group_unit($group) $x $y $nearest]
}
set gaps [lsort -real $gaps]
puts $report [format "distance to the nearest group: least %.1f um, median %.1f um, most %.1f um" \
  [lindex $gaps 0] [lindex $gaps [expr {[llength $gaps] / 2}]] [lindex $gaps end]]
close $report
puts "spares: [array size group_insts] groups, $count cells, [format %.1f $area] um2"

write_db $::env(OUT)
write_verilog [file rootname $::env(OUT)].v
