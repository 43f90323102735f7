include = ["signoff/revb_common.toml"]
design = "design.json"

[files]
synth = "build/synth/combiner.v"
def = "build/flow/results/sky130hd/combiner/revb/6_final.def"
gds = "build/flow/results/sky130hd/combiner/revb/6_final.gds"

# REVISION A
# Revision B lays out revision A's stitched netlist in an outline 4% lower, so its logic
# and its west, east and south pins stay those of revision A.
[frozen]
start = "build/flow/results/sky130hd/combiner/reva/6_final.def"
keep = ["logic", "pins", "pin_order"]
