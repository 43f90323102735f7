# CONSTRAINTS WITH THE TREE
# The port budgets count from the registers' mean clock arrival, which exists only once the
# tree is built, so the constraints are read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/test_controls.tcl

source $::env(FLOW_DIR)/sram_clock.tcl

# REPAIR AFTER THE TREE
estimate_parasitics -placement
report_clock_skew
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
