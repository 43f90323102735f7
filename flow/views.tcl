read_db $::env(FINAL_DB)
foreach lib $::env(LIBS) {
  read_liberty $lib
}

# PARASITICS
# The open extractor wrote them in a session of its own (flow/views_parasitics.tcl).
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

# LAYOUT TIMING OF THE MODEL'S ARCS
# The views check compares the model with these figures. Every arc is timed as the model
# states it: from clk's edge at the port, with the inputs' delays at zero, one slew on every
# input, clk included, one load on every output and no clock uncertainty, which the model
# leaves to the parent. The derates stay.
set slew 0.1
set load 0.010
set_input_transition $slew [all_inputs]
set_load $load [all_outputs]
set_clock_uncertainty 0 [all_clocks]
set period [get_property [get_clocks clk] period]

# rst_n is bounded by set_max_delay, which the model states as a recovery check against clk,
# so the bound is taken off and the check itself is timed.
unset_path_exceptions -from [get_ports rst_n]
set inputs [get_ports {s_axis_tdata[*] s_axis_tvalid m_axis_tready rst_n}]
unset_input_delay -clock clk $inputs
set_input_delay -clock clk 0 $inputs

set figures [open [file rootname $::env(LIBERTY)]_layout.txt w]
puts $figures "slew $slew"
puts $figures "load $load"

proc through_sram {path_end} {
  foreach pin [[$path_end path] pins] {
    if {[string match sky130_sram_* [get_property [$pin instance] ref_name]]} {
      return 1
    }
  }
  return 0
}

proc checks {path_ends} {
  set found {}
  foreach path_end $path_ends {
    if {![$path_end is_output_delay]} {
      lappend found $path_end
    }
  }
  return $found
}

proc launched {path_ends} {
  set found {}
  foreach path_end $path_ends {
    if {[get_full_name [$path_end startpoint]] ni $::input_names} {
      lappend found $path_end
    }
  }
  return $found
}

proc worst {path_ends} {
  set worst {}
  foreach path_end $path_ends {
    if {[$path_end is_unconstrained]} continue
    if {$worst eq {} || [$path_end slack] < [$worst slack]} {
      set worst $path_end
    }
  }
  if {$worst eq {}} {
    error "no timed path for an arc of the model"
  }
  return $worst
}

# Setup and hold, each the time before (setup) or after (hold) clk's edge that the port
# must hold to. Paths to outputs are left out.
foreach port [get_ports {s_axis_tdata[*] s_axis_tvalid m_axis_tready}] {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    set setup [worst [checks [find_timing_paths -${edge}_from $port -path_delay max -group_path_count 10]]]
    puts $figures [format "setup %s %s %.5f %d" $name $edge \
      [expr {$period - [sta::time_sta_ui [$setup slack]]}] [through_sram $setup]]
    set hold [worst [checks [find_timing_paths -${edge}_from $port -path_delay min -group_path_count 10]]]
    puts $figures [format "hold %s %s %.5f %d" $name $edge \
      [expr {-[sta::time_sta_ui [$hold slack]]}] [through_sram $hold]]
  }
}

# Only the release of rst_n has a check.
set recovery [worst [checks [find_timing_paths -rise_from [get_ports rst_n] -path_delay max -group_path_count 10]]]
puts $figures [format "recovery rst_n rise %.5f %d" \
  [expr {$period - [sta::time_sta_ui [$recovery slack]]}] [through_sram $recovery]]

# Clock to output, latest and earliest, from the registers and SRAMs. The model's delays
# carry no derate, so these are timed without.
unset_timing_derate
set input_names [lmap port [all_inputs] { get_full_name $port }]
foreach port [get_ports {m_axis_tdata[*] m_axis_tvalid s_axis_tready}] {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    foreach {kind side} {late max early min} {
      set path_end [worst [launched [find_timing_paths -${edge}_to $port -path_delay $side -group_path_count 10]]]
      puts $figures [format "%s %s %s %.5f %d" $kind $name $edge \
        [sta::time_sta_ui [$path_end data_arrival_time]] [through_sram $path_end]]
    }
  }
}

# MEAN CLOCK ARRIVAL
# Read under the block's own constraints again, with the drive that the budgets were closed
# with, for the record. The delivered constraints take the reference register's arrivals
# from the parasitics session.
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
puts $figures [format "clock_arrival %.4f" [mean_clock_arrival clk]]
close $figures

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
