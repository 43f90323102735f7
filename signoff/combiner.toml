include = ["signoff/reva_common.toml"]
design = "design.json"

[files]
synth = "build/synth/combiner.v"
def = "build/flow/results/sky130hd/combiner/reva/6_final.def"
gds = "build/flow/results/sky130hd/combiner/reva/6_final.gds"

# SPARE BASE
# Release 1.2 is this revision's spare base with the metal-only ECO, which rewires spare cells
# and leaves every cell of the base, fill included, where it was.
[frozen]
start = "build/release-1.2-base/flow/results/sky130hd/combiner/reva/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
