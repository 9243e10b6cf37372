include = ["signoff/santorini_dpd.limits.toml", "signoff/santorini_dpd.common.toml", "signoff/santorini_dpd.sources.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/synth.v"
def = "build/flow/eco/eco.def"
gds = "build/flow/gds/santorini_dpd.gds"

# hand-off views, committed for integration
[[rebuilt]]
committed = "views/release_1_1/a/*.lef"
built = "build/flow/views/*.lef"

[[rebuilt]]
committed = "views/release_1_1/a/*.lib"
built = "build/flow/views/*.lib"
