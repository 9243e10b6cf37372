set out $env(SYNTH_OUT)
set_thread_count $env(THREADS)

# libraries
foreach lib $env(SLOW_LIBS) { read_liberty $lib }
foreach lef $env(LEFS) { read_lef $lef }
set_dont_use $env(DONT_USE)

# register and gate rules
# registers stay one to one with the source, uninverted, so that the register check and the equivalence
# check can pair them by name
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_clock_gating -cells $env(CLOCK_GATE)
set_reset_inputs {adapt_rst_n sample_rst_n}

# design
# the bits of an unpacked array are named by their place in the whole array (address[8], not address[1][0]), as
# the sign-off command's RTL reader names them, so that its register check pairs every register by name; this
# changes names only, and no cell or connection (the same netlist with the names taken out)
read_rtl -arrays registers -top $env(TOP) {*}$env(RTL_FILES)
read_sdc -read_dir /opt/signoff $env(SDC)

# synthesis view of the resets
# a clear whose cone holds an untimed input gets no inferred clock gates, and the test bypass of the reset
# synchronizers puts test_mode and both reset ports there, so they are timed to their clocks for this step only
unset_case_analysis [get_ports test_mode]
unset_path_exceptions -from [get_ports {adapt_rst_n sample_rst_n}]
unset_path_exceptions -hold -from [get_ports {adapt_rst_n sample_rst_n}]
set_input_delay 0 -clock adapt_clk [get_ports {adapt_rst_n test_mode}]
set_input_delay 0 -clock sample_clk [get_ports sample_rst_n]

synthesize -stages $out/stages
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
write_netlist $out/synth.v
