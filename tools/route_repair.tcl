# repair on extracted wires
# laypnr repairs setup and hold on its own extraction, routes again and undoes a round that loses. The setup margin
# stands for the slow corner's capacitance, which sign-off takes 12% above the rules' own: a margin of 0.1 ns left the
# longest FIFO read paths 0.13 ns short at the slow corner.
repair_routed_timing -setup_margin 0.3 -hold_margin 0.05 -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -route_args [list -droute_time_limit $deadline -output_drc $out_dir/route_drc.rpt]
