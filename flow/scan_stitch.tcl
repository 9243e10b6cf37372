source flow/read_design.tcl
read_db $::env(IN)

set db [ord::get_db]
set block [ord::get_db_block]
set chains 8
set band 40.0
set dbu [$block getDbUnitsPerMicron]

# the pin that drives a net, as {instance pin}, or the port's name
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [list [$iterm getInst] [[$iterm getMTerm] getName]] }
  }
  foreach bterm [$net getBTerms] { return [$bterm getName] }
  return {}
}

# clock domain: the port at the root of a clock net, through buffers, inverters and clock gates
proc clock_root {net} {
  global roots
  if {[info exists roots($net)]} { return $roots($net) }
  set source [driver $net]
  set root ""
  if {[llength $source] == 1} {
    set root $source
  } elseif {[llength $source] == 2} {
    set inst [lindex $source 0]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} { set input [$inst findITerm A] }
    if {$input ne "NULL" && [$input getNet] ne "NULL"} { set root [clock_root [$input getNet]] }
  }
  set roots($net) $root
  return $root
}

proc is_scan_cell {inst} { expr {[$inst findITerm SCD] ne "NULL"} }

# first stage of a synchronizer: data from a register of the other clock, or a constant into a reset synchronizer
proc first_stage {inst domain} {
  set data [[$inst findITerm D] getNet]
  if {$data eq "NULL"} { return 0 }
  set source [driver $data]
  if {[llength $source] != 2} { return 0 }
  set cell [lindex $source 0]
  if {[string match sg13g2_tie* [[$cell getMaster] getName]]} { return 1 }
  if {![is_scan_cell $cell]} { return 0 }
  expr {[clock_root [[$cell findITerm CLK] getNet]] ne $domain}
}

# snake order over horizontal bands, so that neighbours in a chain are neighbours on the die
proc snake_key {inst} {
  global band dbu
  lassign [$inst getLocation] x y
  set row [expr {int($y / ($band * $dbu))}]
  list $row [expr {$row % 2 ? -$x : $x}]
}
proc snake {cells} {
  set keyed [lmap cell $cells { list {*}[snake_key $cell] $cell }]
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

# scan cells by domain
set sample {}
set adapt {}
set first {}
foreach inst [$block getInsts] {
  if {![is_scan_cell $inst]} continue
  set domain [clock_root [[$inst findITerm CLK] getNet]]
  switch $domain {
    sample_clk { lappend sample $inst; set domain_of($inst) sample }
    adapt_clk { lappend adapt $inst; set domain_of($inst) adapt }
    default { error "scan stitch: [$inst getName] has no clock from a port" }
  }
  if {[first_stage $inst $domain]} { lappend first $inst; set synchronizer($inst) 1 }
}
set order [concat [snake $sample] [snake $adapt]]
set total [llength $order]
puts "scan stitch: $total cells, [llength $sample] on sample_clk, [llength $first] synchronizer first stages"

proc output_net {inst} {
  global block
  set q [$inst findITerm Q]
  if {[$q getNet] eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $q connect $net
  }
  $q getNet
}

# lockup latch, open while the launching clock is low, between a sample_clk cell and the adapt_clk cell after it
set lockups 0
proc lockup {from to} {
  global db block lockups
  set name scan_lockup_$lockups
  incr lockups
  set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] $name]
  set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] ${name}_tie]
  lassign [$to getLocation] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  set high [odb::dbNet_create $block ${name}_reset]
  [$tie findITerm L_HI] connect $high
  [$latch findITerm RESET_B] connect $high
  [$latch findITerm D] connect [output_net $from]
  [$latch findITerm GATE_N] connect [[$from findITerm CLK] getNet]
  set q [odb::dbNet_create $block ${name}_q]
  [$latch findITerm Q] connect $q
  return $q
}

# the tied-off scan output of the RTL loses its last load once the port moves to the chain, so its
# buffer and tie cell are removed, or a net of the port's name would stay behind with its own driver
proc remove_unloaded {net} {
  if {[llength [$net getBTerms]] > 0} { return }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { return }
    if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] }
  }
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs { remove_unloaded $input }
  }
  odb::dbNet_destroy $net
}

# chains of balanced length
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {($total - $start) / ($chains - $chain)}]
  set cells [lrange $order $start [expr {$start + $length - 1}]]
  set start [expr {$start + $length}]

  # a chain never ends on a synchronizer's first stage, which would leave it to the output path alone
  set last [expr {[llength $cells] - 1}]
  for {set k $last} {$k > 0 && [info exists synchronizer([lindex $cells $k])]} {incr k -1} {}
  if {$k != $last} {
    set cells [concat [lreplace $cells $k $k] [list [lindex $cells $k]]]
  }

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  set previous ""
  foreach cell $cells {
    if {$previous ne "" && $domain_of($previous) eq "sample" && $domain_of($cell) eq "adapt"} {
      set net [lockup $previous $cell]
    }
    [$cell findITerm SCD] connect $net
    set net [output_net $cell]
    set previous $cell
  }

  # the scan output leaves its tied-off driver for the last cell of the chain
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old [$scan_out getNet]
  $scan_out connect $net
  remove_unloaded $old
  puts "scan stitch: chain $chain, [llength $cells] cells"
}
puts "scan stitch: $lockups lockup latches"

write_db $::env(OUT)
write_verilog [file rootname $::env(OUT)].v
