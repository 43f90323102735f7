# SCAN PORT BUFFERS
# The scan ports' own buffers stay through every repair, in revision B too, which takes
# them with revision A's netlist.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match scan_*_buffer_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# SETUP REPAIR AT PLACEMENT
# Setup is repaired against ideal clocks once the cells are legal. Hold waits for the tree.
# Revision B only sizes and buffers, since its netlist is revision A's.
estimate_parasitics -placement
set keep_logic [expr {$::env(PLACE_SKIP_PIN_SWAP) ? "-skip_pin_swap" : ""}]
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN) -repair_tns $::env(PLACE_TNS_END_PERCENT) {*}$keep_logic
detailed_placement
optimize_mirroring
check_placement
estimate_parasitics -placement
report_worst_slack -max
report_tns
