read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
if {[info exists ::env(CORNER_LIBS)]} { foreach lib $::env(CORNER_LIBS) { read_liberty $lib } }
read_db $::env(IN)

# the layout tool stamps its version on the first line of what it writes, which would differ between the views
# built and those committed, so the line is taken out
proc drop_stamp {path} {
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  if {![string match "*generated-by:*" [lindex $lines 0]]} return
  set file [open $path w]
  puts -nonewline $file [join [lrange $lines 1 end] \n]
  close $file
}

# worst slack of the design and of every port
proc write_figures {path} {
  set file [open $path w]
  puts $file "design [sta::worst_slack -max] [sta::worst_slack -min]"
  foreach port [lsort [lmap port [get_ports *] { get_full_name $port }]] {
    set object [get_ports $port]
    puts $file "$port [get_property $object slack_max] [get_property $object slack_min]"
  }
  close $file
}

if {$::env(VIEW) eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT)
  drop_stamp $::env(OUT)
  exit
}

# constraints
# a warning while the constraints are read means that one of them matches nothing or was not taken, and that
# would change every view written from them
set ::clock_tree_built 1
set messages ""
sta::with_output_to_variable messages { read_sdc $::env(MODE_SDC) }
puts -nonewline $messages
if {[regexp {WARNING|ERROR} $messages]} { error "$::env(MODE_SDC) did not read cleanly" }
read_spef $::env(SPEF)

switch $::env(VIEW) {
  lib {
    write_timing_model -library_name $::env(TOP)_$::env(CORNER) -cell_name $::env(TOP) $::env(OUT)
    drop_stamp $::env(OUT)
  }
  sdc {
    write_figures $::env(FIGURES)
    source flow/handoff_sdc.tcl
  }
  readback {
    if {[llength [info commands at_mean_arrival]] || [llength [info commands mean_clock_arrival]]} {
      error "$::env(MODE_SDC) brought in the sign-off arrival procedures, so it does not stand alone"
    }
    write_figures $::env(FIGURES)
  }
  default {
    error "unknown view $::env(VIEW)"
  }
}
