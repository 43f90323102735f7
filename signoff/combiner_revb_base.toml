include = ["signoff/revb_common.toml"]
design = "build/release-1.2-base/design.json"

[files]
synth = "build/release-1.1/synth/combiner.v"
def = "build/release-1.2-base/flow/results/sky130hd/combiner/revb/6_final.def"
gds = "build/release-1.2-base/flow/results/sky130hd/combiner/revb/6_final.gds"

# RELEASE 1.1
# Revision B's spare base is its release 1.1 layout with spare cells in free sites.
[frozen]
start = "build/release-1.1/flow/results/sky130hd/combiner/revb/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["spare_*"]
reason = "the spare flops are new cells whose clock pins are tied low, so they join no clock net of the tree"
