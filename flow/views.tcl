read_db $::env(FINAL_DB)
foreach lib $::env(LIBS) {
  read_liberty $lib
}

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF)
read_spef $::env(SPEF)

# CONSTRAINTS
# The port budgets count from the registers' mean clock arrival, so the constraints are
# read with the tree built and the parasitics in place, as sign-off reads them.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
# The test controls are left free, as in the layout, so that the model keeps the arcs of
# scan_en and test_mode besides the functional ones.
source [file join [file dirname [info script]] test_controls.tcl]

# TIMING MODEL
write_timing_model -library_name combiner_$::env(CORNER) -cell_name combiner $::env(LIBERTY)

# ABSTRACT AND NETLISTS
if {[info exists ::env(LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF)

  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $::env(VERILOG)
  # The power netlist keeps taps, fillers and diodes, so that it can be compared with the layout.
  write_verilog -include_pwr_gnd $::env(POWER_VERILOG)
}
