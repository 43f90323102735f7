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
# Lanes from 0 run west to east, flipped (FS) so that port 1 faces the band. The row is one
# macro shorter than the south row, and the gap is left as a bay after the first BAY_AFTER
# banks, where the tap file and crossbar spread north out of the band. Channels are whole
# sites wide, so that every macro stays on the site grid.
# The west macro of each row is also mirrored east to west, so that its clk0 faces the
# channel, where its driver can stand beside it. Facing the die margin, which has no rows,
# clk0 was reached by a 400 um wire from the macro's corner, and its slew varied from 0.12 to
# 0.17 ns with the routing around it.
set site [expr {round(0.46 * $dbu)}]
set channel [expr {int(ceil($::env(MACRO_CHANNEL) * $dbu / double($site))) * $site}]
set north [lrange $banks 0 $north_count-1]
set x [$core xMin]
foreach inst [lrange $north 0 $::env(BAY_AFTER)-1] {
  set orient [expr {$x == [$core xMin] ? "R180" : "MX"}]
  place_macro_at $inst $x [expr {[$core yMax] - [[$inst getMaster] getHeight]}] $orient
  set x [expr {$x + [[$inst getMaster] getWidth] + $channel}]
}
set x [$core xMax]
foreach inst [lreverse [lrange $north $::env(BAY_AFTER) end]] {
  set x [expr {$x - [[$inst getMaster] getWidth]}]
  place_macro_at $inst $x [expr {[$core yMax] - [[$inst getMaster] getHeight]}] MX
  set x [expr {$x - $channel}]
}

# SOUTH ROW
# The first BAY_AFTER lanes, the staging buffer under the bay, so that the tap file lies
# between the buffer that loads it and the bay, then the other lanes and the result buffer
# at the south-east corner, port 1 facing north.
set south [lrange $banks $north_count end]
set x [$core xMin]
foreach inst [concat [lrange $south 0 $::env(BAY_AFTER)-1] [list $stage_buffer] [lrange $south $::env(BAY_AFTER) end] [list $result_buffer]] {
  set orient [expr {$x == [$core xMin] ? "MY" : "R0"}]
  place_macro_at $inst $x [$core yMin] $orient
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

# CHANNELS
# Soft blockages over the channels keep global placement out of them, so that their tracks
# are left to the port 0 wires that run round the macros and to the band's wires that turn
# into the channels. At 50% utilization cells placed there crowded those wires out. Repair
# cells may still go there.
proc by_x {insts} { lsort -command {apply {{a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }}} $insts }
foreach row [list [by_x $north] [by_x [concat [list $stage_buffer $result_buffer] $south]]] {
  foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
    set west [expr {[[$left getBBox] xMax] + $keepout}]
    set east [expr {[[$right getBBox] xMin] - $keepout}]
    if {$east - $west > 2 * $channel} continue
    if {[[$left getBBox] yMin] == [$core yMin]} {
      set top [expr {min([[$left getBBox] yMax], [[$right getBBox] yMax])}]
      set blockage [odb::dbBlockage_create $block $west [$core yMin] $east $top]
    } else {
      set bottom [expr {max([[$left getBBox] yMin], [[$right getBBox] yMin])}]
      set blockage [odb::dbBlockage_create $block $west $bottom $east [$core yMax]]
    }
    $blockage setSoft
  }
}
