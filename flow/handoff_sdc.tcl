set file [open $::env(MODE_SDC)]
set lines [split [string trimright [read $file] \n] \n]
close $file

# reference registers
# the mode's constraints count each port delay from the clock arrival at a register that they chose while they
# were read, so that register's arrival at this corner is what the numbers must carry
set arrivals {}
foreach line $lines {
  if {![regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\S+)\]} $line -> name clock]} continue
  set words [set ::$name]
  set index [lsearch -exact $words -reference_pin]
  if {$index < 0} { error "$clock has no reference register, so its clock tree is not built" }
  set pin [lindex $words [expr {$index + 1}]]
  dict set arrivals $name [dict create clock $clock pin [get_full_name $pin] \
    early [get_property $pin arrival_min_rise] late [get_property $pin arrival_max_rise]]
}
if {![dict size $arrivals]} { error "$::env(MODE_SDC) takes no clock arrival, so there is nothing to write out" }

proc reconvergence_credit {port side} {
  set text ""
  sta::with_output_to_variable text { report_checks -to $port -path_delay $side -format full -digits 6 }
  if {[regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $text -> credit]} { return $credit }
  return 0.0
}

set corner $::env(CORNER)
set out [open $::env(OUT) w]
puts $out "# [file tail [file rootname $::env(MODE_SDC)]] mode of $::env(TOP) at the $corner corner, from\
  $::env(MODE_SDC) with its port delays as numbers\n"
foreach line $lines {

  # arrival procedures
  if {[regexp {^\s*source\s} $line]} {
    if {![string match "*/sdc.tcl" [lindex $line 1]]} { error "$::env(MODE_SDC) sources [lindex $line 1]" }
    puts $out "# clock arrivals"
    puts $out "# every port delay below counts from the clock edge at the clock port, and includes the clock's arrival"
    puts $out "# at the reference register at the $corner corner of this layout, late for an input -max and an output"
    puts $out "# -min and early for the others. An output delay also gives back the clock reconvergence credit that its"
    puts $out "# path earns against the reference register."
    dict for {name arrival} $arrivals {
      dict with arrival {
        puts $out [format "# %s at %s, %.4f ns early, %.4f ns late" $clock $pin $early $late]
      }
    }
    puts $out "set_propagated_clock \[all_clocks\]"
    continue
  }
  if {[regexp {^\s*set\s+\w+\s+\[at_mean_arrival\s} $line]} continue

  # port delays
  if {[regexp {^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+-(max|min)\s+(\S+)\s+(.+)$} $line \
      -> indent command name side delay objects]} {
    if {![dict exists $arrivals $name] || ![string is double -strict $delay]} {
      error "can't write out this port delay: $line"
    }
    set clock [dict get $arrivals $name clock]
    if {$command eq "set_input_delay"} {
      set value [expr {$delay + [dict get $arrivals $name [expr {$side eq "max" ? "late" : "early"}]]}]
      puts $out [format "%s%s -clock %s -%s %.4f %s" $indent $command $clock $side $value $objects]
      continue
    }

    # output credits
    # a path to an output port earns a clock reconvergence credit on the clock path that its register shares
    # with the reference register, and a number has no clock path, so each port gets its own credit back
    set value [expr {$delay - [dict get $arrivals $name [expr {$side eq "max" ? "early" : "late"}]]}]
    set groups {}
    foreach port [uplevel #0 [list subst $objects]] {
      dict lappend groups [format %.4f [expr {$value - [reconvergence_credit $port $side]}]] [get_full_name $port]
    }
    if {[dict size $groups] == 1} {
      puts $out [format "%s%s -clock %s -%s %s %s" $indent $command $clock $side [dict keys $groups] $objects]
      continue
    }
    dict for {number ports} $groups {
      set ports [join [lsort -dictionary $ports]]
      puts $out [format "%s%s -clock %s -%s %s \[get_ports {%s}\]" $indent $command $clock $side $number $ports]
    }
    continue
  }

  if {[regexp {at_mean_arrival|mean_clock_arrival|\{\*\}\$} $line]} { error "can't write out this line: $line" }
  puts $out $line
}
close $out
