source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_base.odb 5_4_base.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/test_controls.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc report_spares {label} {
  puts "SPARES $label"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

proc extract_routed {} {
  foreach {corner rules} [list slow $::env(ECO_RCX_SLOW) fast $::env(ECO_RCX_FAST)] {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    write_spef $::env(RESULTS_DIR)/5_5_spares_$corner.spef
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_5_spares_$corner.spef
  }
}

extract_routed
report_spares "before insertion"

# BAND AND BAY
# The band lies between the two macro rows. The bay is the widest gap in the north row.
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set core_mid [expr {([$core yMin] + $core_y1) / 2}]
set keepout [expr {round($::env(MACRO_KEEPOUT) * $dbu)}]
set south_top [$core yMin]
set north_bottom $core_y1
set north_macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMax] < $core_mid} {
    set south_top [expr {max($south_top, [$box yMax] + $keepout)}]
  } else {
    set north_bottom [expr {min($north_bottom, [$box yMin] - $keepout)}]
    lappend north_macros [list [$box xMin] [$box xMax]]
  }
}
set bay_x0 $core_x0
set bay_x1 $core_x0
set edge $core_x0
foreach span [lsort -integer -index 0 $north_macros] {
  lassign $span x0 x1
  if {$x0 - $edge > $bay_x1 - $bay_x0} {
    set bay_x0 $edge
    set bay_x1 $x0
  }
  set edge [expr {max($edge, $x1)}]
}
set bay_x0 [expr {$bay_x0 + $keepout}]
set bay_x1 [expr {$bay_x1 - $keepout}]
puts "SPARES: band [expr {$south_top / double($dbu)}] to [expr {$north_bottom / double($dbu)}] um, bay [expr {$bay_x0 / double($dbu)}] to [expr {$bay_x1 / double($dbu)}] um"

# GROUP SITES
# A regular grid over the band, a column in the bay, and extra groups at the register centre
# of each unit where late changes land.
set sites {}
lassign $::env(SPARE_BAND_GRID) columns rows
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$core_x0 + ($column + 0.5) * ($core_x1 - $core_x0) / $columns}]
    set y [expr {$south_top + ($row + 0.5) * ($north_bottom - $south_top) / $rows}]
    lappend sites [list band_${row}_$column $x $y]
  }
}
set bay_groups $::env(SPARE_BAY_GROUPS)
for {set index 0} {$index < $bay_groups} {incr index} {
  set x [expr {($bay_x0 + $bay_x1) / 2}]
  set y [expr {$north_bottom + ($index + 0.5) * ($core_y1 - $north_bottom) / $bay_groups}]
  lappend sites [list bay_$index $x $y]
}

foreach entry $::env(SPARE_UNITS) {
  lassign [split $entry :] unit count
  # Names in the database keep the escapes of the bus brackets.
  set prefix [string map {[ \\[ ] \\]} $unit].
  set matches {}
  foreach inst [$block getInsts] {
    if {[string equal -length [string length $prefix] $prefix [$inst getName]] && ![[$inst getMaster] isBlock]
        && [[$inst getMaster] isSequential]} {
      lappend matches $inst
    }
  }
  if {[llength $matches] == 0} {
    error "spares: no registers in unit $unit"
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $matches {
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set centre_x [expr {$sum_x / [llength $matches]}]
  set centre_y [expr {$sum_y / [llength $matches]}]
  set label [regsub -all {[^A-Za-z0-9]+} [string trimleft $unit u_] _]
  set label [string trim $label _]
  # Groups of one unit stand side by side, a group's width apart.
  for {set index 0} {$index < $count} {incr index} {
    set x [expr {$centre_x + ($index - ($count - 1) / 2.0) * $::env(SPARE_UNIT_SPACING) * $dbu}]
    lappend sites [list ${label}_$index $x $centre_y]
  }
}

# INSERTION
# Every input of a group hangs on its own tie cell's low output, and outputs stay open. The
# flops keep clock, data and scan inputs tied, outside the chains.
set tie_master [$db findMaster $::env(TIE_PATTERN)]
set cells_per_row $::env(SPARE_ROW_CELLS)
set row_height [expr {round(2.72 * $dbu)}]
set site_width [expr {round(0.46 * $dbu)}]
set spares {}
global_route -start_incremental
remove_fillers
foreach site $sites {
  lassign $site label x y
  set group spare_$label
  set tie [odb::dbInst_create $block $tie_master ${group}_tie]
  set tie_net [odb::dbNet_create $block ${group}_zero]
  odb::dbITerm_connect [$tie findITerm LO] $tie_net
  set members [list $tie]
  set counts {}
  foreach master_name $::env(SPARE_GROUP_CELLS) {
    set master [$db findMaster sky130_fd_sc_hd__$master_name]
    if {$master eq "NULL"} {
      error "spares: no master $master_name"
    }
    set index [expr {[dict exists $counts $master_name] ? [dict get $counts $master_name] : 0}]
    dict set counts $master_name [expr {$index + 1}]
    set inst [odb::dbInst_create $block $master ${group}_${master_name}_$index]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      if {[$mterm getIoType] eq "INPUT"} {
        odb::dbITerm_connect [$inst findITerm [$mterm getName]] $tie_net
      }
    }
    lappend members $inst
  }

  # Two rows of cells round the site, which the legalizer then moves to free sites.
  set width 0
  foreach inst $members {
    incr width [[$inst getMaster] getWidth]
  }
  set row_width [expr {$width / 2 + 4 * $site_width}]
  set left [expr {round($x - $row_width / 2)}]
  set cursor $left
  set row_y [expr {round($y / $row_height) * $row_height}]
  foreach inst $members {
    if {$cursor - $left > $row_width} {
      set cursor $left
      incr row_y $row_height
    }
    $inst setLocation [expr {round($cursor / $site_width) * $site_width}] $row_y
    $inst setPlacementStatus PLACED
    incr cursor [expr {[[$inst getMaster] getWidth] + $site_width}]
    lappend spares $inst
  }
}
puts "SPARES: [llength $sites] groups, [llength $spares] cells"

# PLACEMENT
# Every cell of the release is locked while the spares are legalized, so that none moves.
set before {}
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $spares $inst] >= 0} continue
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# Each spare keeps a free site on both sides while it is legalized, so that no tie cell, of the
# release or of the spares, ends up beside another cell. The check that follows leaves padding
# out, since release 1.1 has cells beside its own tie cells that the rules allow.
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
# ROUTE
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_spares.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/5_5_spares_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_spares.log \
  -or_seed $::env(OR_SEED) -verbose 1
set rounds 0
while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/5_5_spares_drc.rpt -or_seed $::env(OR_SEED) -verbose 1
  incr rounds
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# No cell of the release may move, resize or go, routing and antenna repair included.
set moved 0
dict for {name record} $before {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] ne $record} {
    puts "SPARES: $name moved or changed"
    incr moved
  }
}
if {$moved > 0} {
  error "spares: $moved cells of the release moved"
}
extract_routed
report_spares "after insertion"

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
file copy -force $::env(REPORTS_DIR)/5_5_spares_drc.rpt $::env(REPORTS_DIR)/5_4_eco_drc.rpt
