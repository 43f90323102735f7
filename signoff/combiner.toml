include = ["signoff/reva_common.toml"]
design = "design.json"

[files]
synth = "build/synth/combiner.v"
def = "build/flow/results/sky130hd/combiner/reva/6_final.def"
gds = "build/flow/results/sky130hd/combiner/reva/6_final.gds"

# SPARE BASE
# Release 1.2 is this revision's spare base with the functional ECO, since no metal-only trial
# met timing. The comparison counts what the ECO changed, and holds the ports, pins, their
# order, the outline and the tree.
[frozen]
start = "build/release-1.2-base/flow/results/sky130hd/combiner/reva/6_final.def"
keep = ["ports", "clock_tree", "pins", "pin_order", "outline"]
