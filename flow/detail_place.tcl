source flow/read_design.tcl
read_db $::env(IN)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5

# cells from the scan stitch
global_connect

# design rules
# scan_en is constant in the functional constraints, so its tree is built by fanout alone
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement -verbose

# supplies
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

set report [file rootname $::env(OUT)].timing.rpt
estimate_parasitics -placement
report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 5 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report

write_db $::env(OUT)
write_def [file rootname $::env(OUT)].def
