# PIN ORDER
proc bus {name width} {
  set bits {}
  for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}
set west [concat {s_axis_tvalid s_axis_tlast s_axis_tready} [bus s_axis_tdata 32]]
set east [concat {m_axis_tvalid m_axis_tlast m_axis_tready} [bus m_axis_tdata 32]]
set controls {clk rst_n scan_en test_mode}
set south {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend south "scan_in\[$chain\]" "scan_out\[$chain\]"
}

# WEST AND EAST
# Both columns sit in the band that revision B keeps, at the same place in both revisions.
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
lassign [[odb::dbStringProperty_find $block pin_band] getValue] band_low band_high
# The pitch drops by whole met3 tracks where the planned one would not fit the band.
set track 0.68
set pitch [expr {round($::env(PIN_PITCH) / $track) * $track}]
while {([llength $west] - 1) * $pitch > $band_high - $band_low && $pitch > 2 * $track} {
  set pitch [expr {$pitch - $track}]
}
set span [expr {([llength $west] - 1) * $pitch}]
if {$span > $band_high - $band_low} {
  utl::error FLW 921 "[llength $west] pins do not fit the band $band_low to $band_high"
}
puts [format "Pins: west and east at %.2f um pitch in the band %.2f to %.2f" $pitch $band_low $band_high]
set top [expr {round((($band_low + $band_high + $span) / 2 - 0.34) / $track) * $track + 0.34}]
set die_east [expr {[$die xMax] / double($dbu)}]
foreach name $west other $east {
  place_pin -pin_name $name -layer $::env(PIN_LAYER_EDGE) -location [list 0 $top] -force_to_die_boundary
  place_pin -pin_name $other -layer $::env(PIN_LAYER_EDGE) -location [list $die_east $top] -force_to_die_boundary
  set top [expr {$top - $pitch}]
}

# SOUTH
# Clock, reset and test pins stand in the mouth of the south row's channel nearest the
# middle of the die, so that the clock's root and the reset synchronizer sit half the band
# from its ends. The scan pins are shared out over all the mouths by width. Every wire
# enters the band without crossing a macro.
set core [$block getCoreArea]
set row {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMin] == [$core yMin]} {
    lappend row [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
}
set row [lsort -integer -index 0 $row]
set margin [expr {$::env(MACRO_KEEPOUT) * $dbu}]
set mouths {}
set edge [$core xMin]
foreach macro [concat $row [list [list [$core xMax] [$core xMax]]]] {
  lassign $macro macro_west macro_east
  if {$macro_west - $edge > 4 * $margin} {
    lappend mouths [list [expr {($edge + $margin) / double($dbu)}] [expr {($macro_west - $margin) / double($dbu)}]]
  }
  set edge $macro_east
}
set middle [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set central 0
set nearest inf
foreach mouth $mouths index [lsearch -all $mouths *] {
  set distance [expr {abs(([lindex $mouth 0] + [lindex $mouth 1]) / 2.0 - $middle)}]
  if {$distance < $nearest} {
    set nearest $distance
    set central $index
  }
}
set total 0.0
foreach mouth $mouths {
  set total [expr {$total + [lindex $mouth 1] - [lindex $mouth 0]}]
}
set placed 0
set covered 0.0
foreach mouth $mouths index [lsearch -all $mouths *] {
  lassign $mouth low high
  set covered [expr {$covered + $high - $low}]
  set count [expr {round($covered / $total * [llength $south]) - $placed}]
  set names [lrange $south $placed [expr {$placed + $count - 1}]]
  incr placed $count
  if {$index == $central} {
    set names [concat [lrange $names 0 [expr {$count / 2 - 1}]] $controls [lrange $names [expr {$count / 2}] end]]
  }
  set slots [llength $names]
  foreach name $names slot [lsearch -all $names *] {
    set x [expr {$low + ($slot + 0.5) * ($high - $low) / $slots}]
    set x [expr {round(($x - 0.23) / 0.46) * 0.46 + 0.23}]
    place_pin -pin_name $name -layer $::env(PIN_LAYER_SOUTH) -location [list $x 0] -force_to_die_boundary
  }
}
puts [format "Pins: clock, reset and test pins in the channel mouth from %.2f to %.2f um" {*}[lindex $mouths $central]]

# EVERY SIGNAL PORT PLACED
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [$bterm getFirstPinPlacementStatus] eq "UNPLACED"} {
    utl::error FLW 922 "port [$bterm getName] has no pin"
  }
}
