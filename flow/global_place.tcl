source flow/read_design.tcl
read_db $::env(IN)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)

# routing layers
# Metal1 holds the rails and every cell pin, so global routing counts little of it as free
set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5
set_global_routing_layer_adjustment Metal1 0.9
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

global_placement -timing_driven -routability_driven -density 0.62

report_worst_slack -max
report_tns
write_db $::env(OUT)
