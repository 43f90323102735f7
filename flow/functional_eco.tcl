source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_base.odb 5_4_base.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/test_controls.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# PARASITICS
proc extract_routed {} {
  foreach {corner rules} [list slow $::env(ECO_RCX_SLOW) fast $::env(ECO_RCX_FAST)] {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    write_spef $::env(RESULTS_DIR)/5_5_functional_$corner.spef
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_5_functional_$corner.spef
  }
}

proc report_functional {label} {
  puts "FUNCTIONAL ECO $label"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# PATCH EDITS
# Every net that gains or loses a pin is recorded, so that its wires are routed afresh.
proc touch {net} {
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    dict set ::functional_touched [$net getName] 1
  }
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "functional patch: no net $name"
  }
  return $net
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "functional patch: no instance $name"
  }
  return $inst
}

# A net is given as {new NAME}, {drive INSTANCE PIN}, {port NAME}, {behind PORT}, the net
# behind the port's input buffer, {clockof REGISTER}, the clock leaf of a register, or
# {pinnet INSTANCE PIN}, the net on a pin as it was before the patch.
proc resolve {reference} {
  set block [ord::get_db_block]
  lassign $reference kind first second
  switch $kind {
    new {
      return [find_net $first]
    }
    drive {
      set iterm [[find_inst $first] findITerm $second]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "functional patch: $first/$second drives no net"
      }
      return [$iterm getNet]
    }
    pinnet {
      set iterm [[find_inst $first] findITerm $second]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "functional patch: $first/$second has no net"
      }
      return [$iterm getNet]
    }
    clockof {
      set iterm [[find_inst $first] findITerm CLK]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "functional patch: $first has no clock net"
      }
      return [$iterm getNet]
    }
    port -
    behind {
      set bterm [$block findBTerm $first]
      if {$bterm eq "NULL"} {
        error "functional patch: no port $first"
      }
      set net [$bterm getNet]
      if {$kind eq "port"} {
        return $net
      }
      set loads [$net getITerms]
      if {[llength $loads] != 1} {
        error "functional patch: port $first has [llength $loads] loads, not one buffer"
      }
      set buffer [[lindex $loads 0] getInst]
      foreach iterm [$buffer getITerms] {
        if {[$iterm isOutputSignal]} {
          return [$iterm getNet]
        }
      }
      error "functional patch: the buffer on port $first drives nothing"
    }
  }
  error "functional patch: unknown net reference $reference"
}

proc functional_net {name} {
  odb::dbNet_create [ord::get_db_block] $name
}

proc functional_add {name master connections} {
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "functional patch: no master $master"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $cell $name]
  foreach {pin reference} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "functional patch: $master has no pin $pin"
    }
    set net [resolve $reference]
    odb::dbITerm_connect $iterm $net
    touch $net
  }
  lappend ::functional_added $inst
}

proc functional_place {name x y} {
  set inst [find_inst $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc functional_connect {name pin reference} {
  set iterm [[find_inst $name] findITerm $pin]
  set net [resolve $reference]
  touch [$iterm getNet]
  odb::dbITerm_disconnect $iterm
  odb::dbITerm_connect $iterm $net
  touch $net
}

proc functional_remove {name} {
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
  odb::dbInst_destroy $inst
  incr ::functional_removed
}

# A net that the patch leaves without a driver goes, and so do the antenna diodes on it.
proc functional_drop_net {name} {
  set net [find_net $name]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] ne "CORE_ANTENNACELL"} {
      error "functional patch: net $name still reaches [$inst getName]"
    }
    odb::dbInst_destroy $inst
    incr ::functional_diodes
  }
  dict unset ::functional_touched $name
  odb::dbNet_destroy $net
}

extract_routed
report_functional "before the patch"

# PATCH
set ::functional_touched {}
set ::functional_added {}
set ::functional_removed 0
set ::functional_diodes 0
global_route -start_incremental
remove_fillers
source $::env(FUNCTIONAL_PATCH)
puts "FUNCTIONAL ECO: [llength $::functional_added] cells added, $::functional_removed removed, $::functional_diodes diodes removed"

# PLACEMENT
# New cells start at the mean place of their connections. Every other cell is locked while
# they are legalized, so that only the patch moves.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $::functional_added $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ROUTE
puts "FUNCTIONAL ECO: [dict size $::functional_touched] nets to route again"
dict for {name flag} $::functional_touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_functional.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/5_5_functional_drc_0.rpt -output_maze $::env(RESULTS_DIR)/maze_functional.log \
  -or_seed $::env(OR_SEED) -verbose 1
set rounds 0
while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/5_5_functional_drc_0.rpt -or_seed $::env(OR_SEED) -verbose 1
  incr rounds
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
extract_routed
report_functional "after the patch"
orfs_write_db $::env(RESULTS_DIR)/5_5_functional_0.odb

# TIMING REPAIR
# Rounds as in the timing ECO: repair on extracted wires, route what changed, keep the best.
# Timing repair is held to the patch: only the cells and nets that the patch touched, and what
# repair adds to them, may change, so that the rest of the layout stays as it was signed off.
# Design-rule repair is not held, because the patch's new wires load their neighbours too: an
# SRAM output beside the staging buffer went 0.6 fF over its limit when it was.
foreach inst $::functional_added {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
set ::patch_nets $::functional_touched
set ::patch_cells {}
dict for {name flag} $::patch_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    dict set ::patch_cells [[$iterm getInst] getName] 1
  }
}
set ::held_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND CLOCK} && ![$net isDoNotTouch] && ![dict exists $::patch_nets [$net getName]]} {
    lappend ::held_nets $net
  }
}
# Fillers are taken out and put back by every round, so only cells with signals are held.
set ::held_cells {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] || [dict exists $::patch_cells [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend ::held_cells $inst
      break
    }
  }
}
puts "FUNCTIONAL ECO: repair may change [dict size $::patch_nets] nets and [dict size $::patch_cells] cells"

proc hold_repair {flag} {
  foreach net $::held_nets {
    $net setDoNotTouch $flag
  }
  foreach inst $::held_cells {
    $inst setDoNotTouch $flag
  }
}

proc repair_round {round} {
  set block [ord::get_db_block]
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  global_route -start_incremental
  remove_fillers
  repair_design -slew_margin 10 -cap_margin 10
  hold_repair 1
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_pin_swap -skip_last_gasp
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_pin_swap
  hold_repair 0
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
  puts "FUNCTIONAL ECO: round $round routes [dict size $changed] nets again"
  dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_functional.rpt
  detailed_route -output_drc $::env(REPORTS_DIR)/5_5_functional_drc_$round.rpt -output_maze $::env(RESULTS_DIR)/maze_functional.log \
    -or_seed $::env(OR_SEED) -verbose 1
  set rounds 0
  while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/5_5_functional_drc_$round.rpt -or_seed $::env(OR_SEED) -verbose 1
    incr rounds
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  extract_routed
}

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

set best [list 0 [score]]
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
  set violators [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  if {[sta::worst_slack_cmd max] >= $::env(FUNCTIONAL_SETUP_MARGIN) && [sta::worst_slack_cmd min] >= 0 && $violators == 0} break
  repair_round $round
  report_functional "after round $round"
  orfs_write_db $::env(RESULTS_DIR)/5_5_functional_$round.odb
  if {[better [score] [lindex $best 1]]} {
    set best [list $round [score]]
  }
}
puts "FUNCTIONAL ECO: round [lindex $best 0] kept, setup [sta::time_sta_ui [lindex $best 1 0]] ns, hold [sta::time_sta_ui [lindex $best 1 2]] ns"
file copy -force $::env(RESULTS_DIR)/5_5_functional_[lindex $best 0].odb $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(REPORTS_DIR)/5_5_functional_drc_[lindex $best 0].rpt $::env(REPORTS_DIR)/5_4_eco_drc.rpt
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
