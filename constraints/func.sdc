# clocks
create_clock -name adapt_clk -period 7.692 [get_ports adapt_clk]
create_clock -name sample_clk -period 8.138 [get_ports sample_clk]
set_clock_uncertainty -setup 0.23 [get_clocks adapt_clk]
set_clock_uncertainty -setup 0.245 [get_clocks sample_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {adapt_clk sample_clk}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# design rules
set_max_fanout 8 [current_design]

# mode
# scan is held off in the functional mode, so the scan enable and test mode inputs are constant 0
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.01 [all_outputs]

source /opt/signoff/sdc.tcl
set sample [at_mean_arrival sample_clk]
set adapt [at_mean_arrival adapt_clk]

# sample streams
set sample_inputs [get_ports {tx_* fb_*}]
set_input_delay {*}$sample -max 3.3 $sample_inputs
set_input_delay {*}$sample -min 0.0 $sample_inputs

# packet streams
set packet_inputs [get_ports pkt_* -filter "direction == input"]
set packet_outputs [get_ports pkt_* -filter "direction == output"]
set_input_delay {*}$adapt -max 4.2 $packet_inputs
set_input_delay {*}$adapt -min 0.0 $packet_inputs
set_output_delay {*}$adapt -max 4.2 $packet_outputs
set_output_delay {*}$adapt -min 0.0 $packet_outputs

# coefficient link
set coef_inputs [get_ports coef_* -filter "direction == input"]
set coef_outputs [get_ports coef_* -filter "direction == output"]
set_input_delay {*}$adapt -max 3.1 $coef_inputs
set_input_delay {*}$adapt -min 0.0 $coef_inputs
set_output_delay {*}$adapt -max 3.1 $coef_outputs
set_output_delay {*}$adapt -min 0.0 $coef_outputs

# scan chains
# the scan ports carry no data in this mode, and are timed with a fifth of the period outside so that no endpoint
# is left open
set_input_delay {*}$adapt -max 1.5 [get_ports scan_in*]
set_input_delay {*}$adapt -min 0.0 [get_ports scan_in*]
set_output_delay {*}$adapt -max 1.5 [get_ports scan_out*]
set_output_delay {*}$adapt -min 0.0 [get_ports scan_out*]

# resets
# both resets are asserted asynchronously and released through synchronizers, so the port is bounded by one
# adapter period for recovery and has no hold relation to either clock
set_max_delay 7.692 -ignore_clock_latency -from [get_ports {adapt_rst_n sample_rst_n}]
set_false_path -hold -from [get_ports {adapt_rst_n sample_rst_n}]

# clock crossings
# the clocks are asynchronous, and every crossing is a Gray pointer, a data word held until its pointer is
# synchronized, or a two-stage synchronizer input, so each path is bounded by the shorter period and has no hold
set_max_delay 7.692 -ignore_clock_latency -from [get_clocks sample_clk] -to [get_clocks adapt_clk]
set_max_delay 7.692 -ignore_clock_latency -from [get_clocks adapt_clk] -to [get_clocks sample_clk]
set_false_path -hold -from [get_clocks sample_clk] -to [get_clocks adapt_clk]
set_false_path -hold -from [get_clocks adapt_clk] -to [get_clocks sample_clk]
