include = ["signoff/revb_common.toml"]

# RELEASE 1.0
# Release 1.1 is revision B's layout of release 1.0 with the functional ECO. The comparison
# counts what the ECO changed, and holds the pins, their order, the outline and the tree.
[frozen]
start = "build/release-1.0/flow/results/sky130hd/combiner/revb/6_final.def"
keep = ["ports", "clock_tree", "pins", "pin_order", "outline"]
except = ["u_sweep_ctrl.doomed*"]
reason = "the ECO adds one register, the sweep control's discard decision, on a clock leaf of its own unit"
