foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
foreach lib $::env(LIBS) {
  read_liberty $lib
}

# PARASITICS
# The open extractor, from the final DEF with the kit's resistance per cut, reads the routed
# layout as sign-off does. The layout tool's own extraction read the block's clock tree up to
# 0.1 ns faster.
source [file join [file dirname [info script]] cut_resistance.tcl]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF)
read_spef $::env(SPEF)

# REFERENCE REGISTER
# The block's constraints count every port budget from the register nearest the mean clock
# arrival, at its derated late arrival for -max and its early arrival for -min. The delivered
# constraints state the budgets as numbers from the figures written here.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set reference [lindex [at_mean_arrival clk] end]
set figures [open $::env(REFERENCE) w]
puts $figures "reference [get_full_name $reference]"
puts $figures [format "late %.6f" [get_property $reference arrival_max_rise]]
puts $figures [format "early %.6f" [get_property $reference arrival_min_rise]]
puts $figures [format "mean %.6f" [mean_clock_arrival clk]]
close $figures
