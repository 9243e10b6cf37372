include = ["signoff/santorini_dpd.limits.toml", "signoff/santorini_dpd.common.toml", "signoff/santorini_dpd.sources.toml"]
design = "build/eco/src/design.json"
patience = 3

# release 1.3 of revision A: the metal-only change on the final layout of release 1.1
[files]
synth = "build/eco/synth/synth.v"
def = "build/flow/metal/metal.def"
gds = "build/flow/metal_gds/santorini_dpd.gds"

[frozen]
start = "build/flow/eco/eco.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "release 1.3 is made on metal alone: spare cells take the new logic and only their pins are joined, so every cell, fill cell and pin of release 1.1 stays in its place"

# hand-off views, committed for integration
[[rebuilt]]
committed = "views/a/*.lef"
built = "build/flow/metal/views/*.lef"

[[rebuilt]]
committed = "views/a/*.lib"
built = "build/flow/metal/views/*.lib"
