include = ["signoff/reva_common.toml"]
design = "design.json"

[files]
synth = "build/synth/combiner.v"
def = "build/flow/results/sky130hd/combiner/reva/6_final.def"
gds = "build/flow/results/sky130hd/combiner/reva/6_final.gds"

