include = ["signoff/santorini_dpd.limits.toml", "signoff/santorini_dpd.common.toml", "signoff/santorini_dpd_b.sources.toml"]
design = "build/eco/src/design.json"
patience = 3

# release 1.3 of revision B: the metal-only change on the final layout of release 1.1
[files]
synth = "build/eco/synth/synth.v"
def = "build/flow_b/metal/metal.def"
gds = "build/flow_b/metal_gds/santorini_dpd.gds"

# revision B's outline, 2724.0 x 1968.47 um
[[goal]]
figure = "die_area_um2"
max = 5362200

[frozen]
start = "build/flow_b/eco/eco.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "release 1.3 is made on metal alone: spare cells take the new logic and only their pins are joined, so every cell, fill cell and pin of release 1.1 stays in its place"

# hand-off views, committed for integration
[[rebuilt]]
committed = "views/b/*.lef"
built = "build/flow_b/metal/views/*.lef"

[[rebuilt]]
committed = "views/b/*.lib"
built = "build/flow_b/metal/views/*.lib"
