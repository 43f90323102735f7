include = ["signoff/revb_common.toml"]
design = "design.json"

[files]
synth = "build/synth/combiner.v"
def = "build/flow/results/sky130hd/combiner/revb/6_final.def"
gds = "build/flow/results/sky130hd/combiner/revb/6_final.gds"

# SPARE BASE
# Release 1.2 is revision B's spare base with the metal-only ECO.
[frozen]
start = "build/release-1.2-base/flow/results/sky130hd/combiner/revb/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
