foreach lef [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(MACRO_LEFS)] { read_lef $lef }
foreach lib $::env(CELL_LIBS) { read_liberty $lib }

set design $::env(DESIGN)
switch -glob $design {
  *.odb { read_db $design }
  *.def { read_def $design }
  *.v {
    read_verilog $design
    link_design $::env(TOP)
  }
  default { error "scan chains: cannot read $design" }
}
set block [ord::get_db_block]

# the pin that drives a net, as {instance pin}, or the port's name
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [list [$iterm getInst] [[$iterm getMTerm] getName]] }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
  }
  return {}
}

# trace each chain from its scan output back to a scan input
set report [open $::env(REPORT) w]
set order [open $::env(ORDER) w]
set chains [llength [lsearch -all -glob [lmap bterm [$block getBTerms] { $bterm getName }] {scan_out*}]]
if {$chains == 0} { error "scan chains: no scan_out port" }
for {set chain 0} {$chain < $chains} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  set net [$port getNet]
  set cells 0
  set path {}
  set lockups 0
  set inversions 0
  set start none
  set seen {}
  while {$net ne "NULL"} {
    if {[dict exists $seen [$net getName]]} { set start loop; break }
    dict set seen [$net getName] 1
    set source [driver $net]
    if {[llength $source] == 1} { set start $source; break }
    if {[llength $source] != 2} { set start undriven; break }
    lassign $source inst pin
    set master [[$inst getMaster] getName]
    if {[$inst findITerm SCD] ne "NULL" && $pin in {Q Q_N}} {
      if {$pin eq "Q_N"} { incr inversions }
      incr cells
      lappend path "cell [$inst getName]"
      set net [[$inst findITerm SCD] getNet]
    } elseif {[string match sg13g2_buf* $master] || [string match sg13g2_dlygate* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[$inst findITerm GATE_N] ne "NULL" || [$inst findITerm GATE] ne "NULL"} {
      incr lockups
      lappend path "lockup [$inst getName]"
      set net [[$inst findITerm D] getNet]
    } elseif {[string match sg13g2_inv* $master]} {
      incr inversions
      set net [[$inst findITerm A] getNet]
    } else {
      set start "[$inst getName]/$pin"
      break
    }
  }
  foreach item [lreverse $path] { puts $order "$chain $item" }
  puts $report "chain $chain start $start end scan_out\[$chain\] length $cells lockups $lockups inversions [expr {$inversions % 2}]"
}
close $order
close $report

# netlist for the shift simulation
if {[info exists ::env(NETLIST)]} { write_verilog $::env(NETLIST) }
