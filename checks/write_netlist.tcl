foreach lef [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(MACRO_LEFS)] { read_lef $lef }
read_db $::env(DESIGN)

# an edit for a bad case, made on the simulated netlist alone
if {[info exists ::env(NETLIST_EDIT)] && $::env(NETLIST_EDIT) ne ""} { source $::env(NETLIST_EDIT) }

write_verilog $::env(NETLIST)
