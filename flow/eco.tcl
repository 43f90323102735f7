source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/test_controls.tcl

# PARASITICS
# Extracted from the routed wires with the kit's own extraction rules for each corner, the
# largest wire capacitance at the slow corner and the smallest at the fast one. The flow's
# generic rules read 0.64 ns less setup loss than sign-off on the crossbar's long nets.
proc extract_routed {} {
  foreach {corner rules} [list slow $::env(ECO_RCX_SLOW) fast $::env(ECO_RCX_FAST)] {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    write_spef $::env(RESULTS_DIR)/5_4_eco_$corner.spef
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_$corner.spef
  }
}

proc report_eco {label} {
  puts "ECO $label"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

proc eco_round {round edits} {
  set block [ord::get_db_block]

  # CELLS BEFORE
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  # EDITS
  # Fillers come out so that new and resized cells find room. Cells that stay as they are
  # are locked while new ones are legalized.
  global_route -start_incremental
  remove_fillers
  uplevel #0 $edits
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # NETS TO ROUTE AGAIN
  # Every net on a new, resized or moved cell loses its wires and is routed afresh.
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set changed [$net getName] $net
      }
    }
  }
  puts "ECO: [dict size $changed] nets to route again"
  dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }

  # ROUTE
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc_$round.rpt -output_maze $::env(RESULTS_DIR)/maze_eco.log \
    -or_seed $::env(OR_SEED) -verbose 1
  set rounds 0
  while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc_$round.rpt -or_seed $::env(OR_SEED) -verbose 1
    incr rounds
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  extract_routed
}

set repair {
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_pin_swap -skip_last_gasp
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_pin_swap
}

# ROUNDS
# A round repairs on extracted wires and routes what it changed. Rounds go on while setup,
# hold or a limit still fails. Rerouting can send other nets round crowded parts of the
# band, so a round can end worse than it began, and the best round is kept.
# A round that leaves a slew or capacitance limit broken loses to one that does not, since
# rounds of equal slack once kept the one with the broken limits.
proc score {} {
  list [sta::worst_slack_cmd max] [sta::total_negative_slack_cmd max] [sta::worst_slack_cmd min] \
    [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}
proc better {new old} {
  lassign $new setup tns hold violators
  lassign $old best_setup best_tns best_hold best_violators
  if {$violators != $best_violators} {
    return [expr {$violators < $best_violators}]
  }
  expr {min($hold, 0) >= min($best_hold, 0) && ($setup > $best_setup || ($setup == $best_setup && $tns > $best_tns))}
}
extract_routed
report_eco before

# CLOCK BALANCE
# Early subtrees of the routed tree get delay cells, and timing repair follows on the
# balanced tree.
source $::env(FLOW_DIR)/clock_balance.tcl

# The layout tool's own extraction reads the routed tree 0.12 ns faster than the open
# extractor that sign-off runs, and its spread 50 ps smaller. The balance therefore times the
# tree on the open extractor's parasitics of a DEF.
proc read_clock_parasitics {} {
  set ::env(EXTRACT_DEF) $::env(RESULTS_DIR)/5_4_eco_clock.def
  set ::env(EXTRACT_SPEF) $::env(RESULTS_DIR)/5_4_eco_clock.spef
  set ::env(EXTRACT_RULES) $::env(ECO_CLOCK_RCX)
  set ::env(CUT_LEF) $::env(ECO_CLOCK_CUT_LEF)
  file delete -force $::env(EXTRACT_SPEF)
  write_def $::env(EXTRACT_DEF)
  exec {*}$::env(ECO_CLOCK_EXTRACT) $::env(FLOW_DIR)/extract_routed.tcl >& $::env(LOG_DIR)/5_4_eco_extract.log
  if {![file exists $::env(EXTRACT_SPEF)]} {
    error "clock extraction wrote no SPEF, see $::env(LOG_DIR)/5_4_eco_extract.log"
  }
  read_spef -corner slow $::env(EXTRACT_SPEF)
}
set routed_drc $::env(REPORTS_DIR)/5_route_drc.rpt
# Each later pass takes back what rerouting after the one before pushed over the top, and
# mends the subtrees whose delay cell was taken out: the timer reads those too late until
# their nets are routed and extracted again.
for {set pass 1} {$pass <= $::env(ECO_CLOCK_PASSES)} {incr pass} {
  read_clock_parasitics
  if {[clock_outside_count $::env(ECO_CLOCK_WINDOW)] == 0} break
  eco_round clock$pass {balance_clock_tree $::env(ECO_CLOCK_WINDOW)}
  set routed_drc $::env(REPORTS_DIR)/5_4_eco_drc_clock$pass.rpt
  report_eco "after clock pass $pass"
}
extract_routed
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_0.odb
set best [list 0 [score]]
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
  set violators [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  if {[sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0 && $violators == 0} break
  eco_round $round $repair
  report_eco "after round $round"
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco_$round.odb
  if {[better [score] [lindex $best 1]]} {
    set best [list $round [score]]
  }
}
puts "ECO: round [lindex $best 0] kept, setup [sta::time_sta_ui [lindex $best 1 0]] ns, hold [sta::time_sta_ui [lindex $best 1 2]] ns"
file copy -force $::env(RESULTS_DIR)/5_4_eco_[lindex $best 0].odb $::env(RESULTS_DIR)/5_route.odb
# The router's report of the kept round goes with it: that of the detailed route or of the
# clock balance when no repair round is kept.
if {[lindex $best 0] == 0} {
  file copy -force $routed_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt
} else {
  file copy -force $::env(REPORTS_DIR)/5_4_eco_drc_[lindex $best 0].rpt $::env(REPORTS_DIR)/5_4_eco_drc.rpt
}
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
