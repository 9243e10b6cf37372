include = ["signoff/santorini_dpd.limits.toml", "signoff/santorini_dpd.common.toml", "signoff/santorini_dpd_b.sources.toml"]
design = "design.json"
patience = 3

# revision B is revision A's frozen netlist on the shorter outline
[files]
synth = "build/flow/synth/synth.v"
def = "build/flow_b/eco/eco.def"
gds = "build/flow_b/gds/santorini_dpd.gds"

# revision B's outline, 2724.0 x 1968.47 um
[[goal]]
figure = "die_area_um2"
max = 5362200

[frozen]
start = "build/flow/eco/eco.def"
keep = ["ports", "logic", "pin_order"]
reason = "revision B keeps revision A's netlist, scan chains and pin order, and is laid out again on the shorter outline, so only sizes and buffers may differ"

# hand-off views, committed for integration
[[rebuilt]]
committed = "views/release_1_1/b/*.lef"
built = "build/flow_b/views/*.lef"

[[rebuilt]]
committed = "views/release_1_1/b/*.lib"
built = "build/flow_b/views/*.lib"
