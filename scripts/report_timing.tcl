# LAYOUT AND VIEWS
foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_def $::env(DEF)
read_sdc $::env(SDC)
source $::env(RC_TCL)
estimate_parasitics -placement

# SUMMARY
set out [open $::env(REPORT) w]
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts $out [format "wns_ns %.3f" [expr {min(0.0, $setup)}]]
puts $out [format "tns_ns %.3f" [sta::total_negative_slack -max]]
puts $out [format "worst_setup_slack_ns %.3f" $setup]
puts $out [format "worst_hold_slack_ns %.3f" $hold]
close $out
puts [exec cat $::env(REPORT)]

# PATHS
report_checks -path_delay max -group_path_count $::env(PATHS) -format end >> $::env(REPORT)
report_checks -path_delay max -sort_by_slack -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $::env(REPORT)
report_checks -path_delay min -group_path_count 5 -format end >> $::env(REPORT)
