# FEEDS AT STRAP ENDS
# Each met5 strap gets a block pin at its west and east ends only, where the chip grid
# lands, so that drop is judged from the real feed points and not along whole straps.
set block [ord::get_db_block]
set die [$block getDieArea]
set length [expr {round($::env(PDN_FEED_LENGTH) * [$block getDbUnitsPerMicron])}]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $name]
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  set feeds 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "met5"} continue
      if {[$box xMin] != [$die xMin] || [$box xMax] != [$die xMax]} continue
      foreach {west east} [list [$box xMin] [expr {[$box xMin] + $length}] [expr {[$box xMax] - $length}] [$box xMax]] {
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin [$box getTechLayer] $west [$box yMin] $east [$box yMax]
        $pin setPlacementStatus FIRM
        incr feeds
      }
    }
  }
  if {$feeds == 0} {
    utl::error FLW 941 "$name has no met5 strap from edge to edge"
  }
  puts "Feeds: $name has $feeds pins at met5 strap ends"
}
