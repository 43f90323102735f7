# MACROS BY ROW
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set banks {}
set buffers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  if {[string match $::env(BANK_MASTER) [$master getName]]} {
    lappend banks $inst
  } else {
    lappend buffers $inst
  }
}
set north_count [expr {([llength $banks] + 1) / 2}]
set south_count [expr {[llength $banks] - $north_count}]
if {[llength $buffers] != 2 || $south_count < 1} {
  utl::error FLW 901 "expected banks and two buffers, found [llength $banks] and [llength $buffers]"
}

proc width_um {inst} { expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])} }
proc height_um {inst} { expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])} }

set bank [lindex $banks 0]
set buffer [lindex $buffers 0]
set channel [expr {ceil($::env(MACRO_CHANNEL) / 0.46) * 0.46}]
set north_width [expr {$north_count * ([width_um $bank] + $channel) - $channel}]
set south_width [expr {$south_count * ([width_um $bank] + $channel) + 2 * ([width_um $buffer] + $channel) - $channel}]
set row_height [expr {max([height_um $bank], [height_um $buffer])}]

# CELL AREA WITH SCAN
# Every flop is counted at the area of the scan twin that replaces it after the floorplan.
set cell_area 0.0
set macro_area 0.0
set db [ord::get_db]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set twin [$db findMaster [regsub {__(e?df)} [$master getName] {__s\1}]]
  if {[regexp {__e?df} [$master getName]] && $twin ne "NULL"} {
    set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# CORE
# Core width is the longer macro row. Height gives the target utilization over the core
# less the macros, rounded to whole rows with the north edge near the SRAM grid rule.
set site_width 0.46
set site_height 2.72
set core_x0 [expr {round($::env(DIE_MARGIN) / $site_width) * $site_width}]
set core_width [expr {ceil(max($north_width, $south_width) / $site_width) * $site_width}]
set core_y0 $::env(CORE_Y0)
set target_height [expr {($macro_area + $cell_area / $::env(CORE_UTIL_TARGET)) / $core_width}]
set grid $::env(SRAM_EDGE_GRID)
set best ""
for {set rows [expr {int($target_height / $site_height) - 5}]} {$rows <= int($target_height / $site_height) + 5} {incr rows} {
  set top [expr {$core_y0 + $rows * $site_height}]
  set above [expr {$top - floor($top / $grid) * $grid}]
  if {abs($above - $::env(SRAM_EDGE_ABOVE)) > 0.5} continue
  set miss [expr {abs($rows * $site_height - $target_height)}]
  if {$best eq "" || $miss < [lindex $best 1]} {
    set best [list $rows $miss]
  }
}
if {$best eq ""} {
  set best [list [expr {round($target_height / $site_height)}] 0]
}
set core_height [expr {[lindex $best 0] * $site_height}]

# REVISION A'S OUTLINE
# Revision B's netlist has grown by revision A's repairs, so B takes A's outline from A's
# floorplan instead of sizing its own.
if {$::env(OUTLINE_DEF) ne ""} {
  set def [open $::env(OUTLINE_DEF)]
  set def_units ""
  set die_x ""
  while {[gets $def line] >= 0 && $die_x eq ""} {
    regexp {^UNITS DISTANCE MICRONS ([0-9]+)} $line -> def_units
    regexp {^DIEAREA \( 0 0 \) \( ([0-9]+) ([0-9]+) \)} $line -> die_x die_y
  }
  close $def
  if {$def_units eq "" || $die_x eq ""} {
    utl::error FLW 902 "no outline in $::env(OUTLINE_DEF)"
  }
  set core_width [expr {$die_x / double($def_units) - 2 * $core_x0}]
  set core_height [expr {$die_y / double($def_units) - 2 * $core_y0}]
}

# DIE AND REVISION
set die_width [expr {$core_x0 + $core_width + $core_x0}]
set die_height [expr {$core_y0 + $core_height + $core_y0}]
set cut [expr {round($::env(REVISION_B_CUT) * $die_height * 100) / 100.0}]
set core_top_b [expr {floor(($core_y0 + $core_height - $cut - $core_y0) / $site_height) * $site_height + $core_y0}]
if {$::env(REVISION) eq "B"} {
  set die_height [expr {$die_height - $cut}]
  set core_height [expr {$core_top_b - $core_y0}]

  # The north row's edge follows the SRAM grid rule too, one row up or down, as long as
  # the margin above it stays.
  foreach rows {0 1 -1 2 -2} {
    set top [expr {$core_top_b + $rows * $site_height}]
    set above [expr {$top - floor($top / $grid) * $grid}]
    if {abs($above - $::env(SRAM_EDGE_ABOVE)) <= 0.5 && $die_height - $top >= $::env(DIE_MARGIN)} {
      set core_height [expr {$top - $core_y0}]
      break
    }
  }
}
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_x0 $core_y0 $core_x1 $core_y1]

# West and east pins stay in the band that both revisions keep.
# The pin step reads the range back from the database.
set pin_band [format "%.3f %.3f" [expr {$core_y0 + $row_height}] [expr {$core_top_b - $row_height}]]
odb::dbStringProperty_create $block pin_band $pin_band

set free_area [expr {$core_width * $core_height - $macro_area}]
puts [format "Outline: revision %s, cells with scan %.0f um2, macros %.0f um2" $::env(REVISION) $cell_area $macro_area]
puts [format "Outline: core %.2f x %.2f um, band %.2f um, utilization %.1f%%" $core_width $core_height \
  [expr {$core_height - 2 * $row_height}] [expr {100 * $cell_area / $free_area}]]
puts "Outline: die $::env(DIE_AREA), core $::env(CORE_AREA), pin band $pin_band"
