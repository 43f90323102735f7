# MACROS BY ROLE
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set banks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set name [$inst getName]
  if {[string match $::env(BANK_MASTER) [$master getName]] && [regexp $::env(LANE_REGEX) $name -> lane]} {
    lappend banks [list $lane $inst]
  } elseif {[string match *stage* $name]} {
    set stage_buffer $inst
  } elseif {[string match *result* $name]} {
    set result_buffer $inst
  } else {
    utl::error FLW 911 "macro $name has no place in the floorplan"
  }
}
set banks [lmap pair [lsort -integer -index 0 $banks] { lindex $pair 1 }]
set north_count [expr {([llength $banks] + 1) / 2}]

proc place_macro_at {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# NORTH ROW
# Lanes from 0 run west to east, then the result buffer at the north-east corner. The row
# is flipped (FS) so that port 1 faces the band. Channels are whole sites wide, so that every
# macro stays on the site grid.
set site [expr {round(0.46 * $dbu)}]
set channel [expr {int(ceil($::env(MACRO_CHANNEL) * $dbu / double($site))) * $site}]
set x [$core xMin]
foreach inst [lrange $banks 0 $north_count-1] {
  place_macro_at $inst $x [expr {[$core yMax] - [[$inst getMaster] getHeight]}] MX
  set x [expr {$x + [[$inst getMaster] getWidth] + $channel}]
}
set master [$result_buffer getMaster]
place_macro_at $result_buffer [expr {[$core xMax] - [$master getWidth]}] [expr {[$core yMax] - [$master getHeight]}] MX

# SOUTH ROW
# The staging buffer at the south-west corner, then the other lanes, port 1 facing north.
place_macro_at $stage_buffer [$core xMin] [$core yMin] R0
set x [expr {[$core xMin] + [[$stage_buffer getMaster] getWidth] + $channel}]
foreach inst [lrange $banks $north_count end] {
  place_macro_at $inst $x [$core yMin] R0
  set x [expr {$x + [[$inst getMaster] getWidth] + $channel}]
}
if {$x - $channel > [$core xMax]} {
  utl::error FLW 912 "the south row is wider than the core"
}

# KEEP-OUTS
# A hard ring round each macro leaves room for pin access and the supply connections.
set keepout [expr {round($::env(MACRO_KEEPOUT) * $dbu)}]
foreach inst [concat $banks [list $stage_buffer $result_buffer]] {
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$core xMin], [$box xMin] - $keepout)}] [expr {max([$core yMin], [$box yMin] - $keepout)}] \
    [expr {min([$core xMax], [$box xMax] + $keepout)}] [expr {min([$core yMax], [$box yMax] + $keepout)}] $inst
}

# CHANNEL MOUTHS
# Soft blockages where the channels open onto the band keep global placement from filling
# them, so that the band's routing can turn into the channels. Repair cells may still go there.
set depth [expr {round($::env(MOUTH_DEPTH) * $dbu)}]
foreach row [list [concat [lrange $banks 0 $north_count-1] [list $result_buffer]] [concat [list $stage_buffer] [lrange $banks $north_count end]]] {
  foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
    set west [expr {[[$left getBBox] xMax] + $keepout}]
    set east [expr {[[$right getBBox] xMin] - $keepout}]
    if {[[$left getBBox] yMin] == [$core yMin]} {
      set top [expr {min([[$left getBBox] yMax], [[$right getBBox] yMax])}]
      set mouth [odb::dbBlockage_create $block $west [expr {$top - $depth}] $east $top]
    } else {
      set bottom [expr {max([[$left getBBox] yMin], [[$right getBBox] yMin])}]
      set mouth [odb::dbBlockage_create $block $west $bottom $east [expr {$bottom + $depth}]]
    }
    $mouth setSoft
  }
}
