# SETUP REPAIR AT PLACEMENT
# Setup is repaired against ideal clocks once the cells are legal. Hold waits for the tree.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN) -repair_tns $::env(PLACE_TNS_END_PERCENT)
detailed_placement
optimize_mirroring
check_placement
estimate_parasitics -placement
report_worst_slack -max
report_tns
