# LAYOUT
if {![info exists block]} {
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
  read_def $::env(DEF)
  set block [ord::get_db_block]
}
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc area_um2 {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {double(([$box xMax] - [$box xMin])) * ([$box yMax] - [$box yMin]) / ($dbu * $dbu)}
}

proc overlap_um2 {box x0 y0 x1 y1} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set dx [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
  set dy [expr {min([$box yMax], $y1) - max([$box yMin], $y0)}]
  if {$dx <= 0 || $dy <= 0} {
    return 0.0
  }
  expr {double($dx) * $dy / ($dbu * $dbu)}
}

source [file join [file dirname [info script]] spares.tcl]

# MACROS AND BAND
# The band runs between the rows of macros, over the full core width.
set macro_area 0.0
set band_low [$core yMin]
set band_high [$core yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set macro_area [expr {$macro_area + [overlap_um2 $box [$core xMin] [$core yMin] [$core xMax] [$core yMax]]}]
  if {[$box yMin] == [$core yMin]} {
    set band_low [expr {max($band_low, [$box yMax])}]
  } elseif {[$box yMax] == [$core yMax]} {
    set band_high [expr {min($band_high, [$box yMin])}]
  }
}
if {$macro_area == 0.0 || $band_high <= $band_low} {
  puts "FAIL utilization: no macro rows found"
  exit 1
}

# CELLS
# Utilization counts every standard cell but taps, fill and decaps, with the scan flops and
# the spares in place. Density in the band counts all placed cells, taps too, but not filler cells, which
# fill every free site once the layout is routed.
set cell_area 0.0
set band_cells 0.0
set unplaced 0
set spare_count 0
set spare_area 0.0
set unused_count 0
set unused_area 0.0
set spare_faults {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  set box [$inst getBBox]
  set band_cells [expr {$band_cells + [overlap_um2 $box [$core xMin] $band_low [$core xMax] $band_high]}]
  if {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + [area_um2 $box]}]
  }
  if {[string match spare_* [$inst getName]]} {
    incr spare_count
    set spare_area [expr {$spare_area + [area_um2 $box]}]
    if {[spare_use $inst] eq ""} {
      incr unused_count
      set unused_area [expr {$unused_area + [area_um2 $box]}]
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" && [$iterm isInputSignal] && [$iterm getSigType] ni {POWER GROUND}} {
        lappend spare_faults "[$inst getName] [[$iterm getMTerm] getName]"
      }
    }
  }
}
set core_area [area_um2 $core]
set utilization [expr {$cell_area / ($core_area - $macro_area)}]
set band_area [expr {double(([$core xMax] - [$core xMin])) * ($band_high - $band_low) / ($dbu * $dbu)}]
set band_density [expr {$band_cells / $band_area}]

puts [format "utilization_pct %.1f (cells %.0f um2 with %.0f um2 of spares, core %.0f um2, macros %.0f um2)" \
  [expr {100 * $utilization}] $cell_area $spare_area $core_area $macro_area]
puts [format "spare_cells %d (%.0f um2, %.2f%% of the core outside macros), %d unused and %d in use, utilization_pct %.1f without the unused ones" \
  $spare_count $spare_area [expr {100 * $spare_area / ($core_area - $macro_area)}] $unused_count \
  [expr {$spare_count - $unused_count}] [expr {100 * ($cell_area - $unused_area) / ($core_area - $macro_area)}]]
puts [format "band_density_pct %.1f (band %.1f um high, %.0f um2 of cells)" \
  [expr {100 * $band_density}] [expr {double($band_high - $band_low) / $dbu}] $band_cells]

set failed 0
if {$unplaced > 0} {
  puts "FAIL utilization: $unplaced cells are not placed"
  set failed 1
}
# An open input of a spare floats, and no check of the logic sees it.
if {[llength $spare_faults] > 0} {
  puts "FAIL utilization: [llength $spare_faults] spare inputs are open, first [lindex $spare_faults 0]"
  set failed 1
}
if {$utilization > $::env(UTIL_MAX)} {
  puts [format "FAIL utilization: %.1f%% is over %.1f%%" [expr {100 * $utilization}] [expr {100 * $::env(UTIL_MAX)}]]
  set failed 1
}
if {![info exists floorplan_check]} {
  exit $failed
}
