# LAYOUT
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]

# MACRO TURNED
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "MX"} {
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation $x $y
    break
  }
}

# STAGING AND RESULT BUFFERS SWAPPED
set stage [$block findInst u_stage_buffer.u_stage_ram.u_macro]
set result [$block findInst u_result_buffer.u_result_ram.u_macro]
set stage_place [[$stage getBBox] xMin]
set result_place [[$result getBBox] xMin]
set row_y [[$stage getBBox] yMin]
foreach inst [list $stage $result] x [list $result_place $stage_place] {
  $inst setPlacementStatus PLACED
  $inst setLocation $x $row_y
}

# PIN ON THE NORTH EDGE
set pin [lindex [[$block findBTerm s_axis_tvalid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set die [$block getDieArea]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer 100000 [expr {[$die yMax] - 600}] 100300 [$die yMax]

# CHAIN BROKEN
foreach inst [$block getInsts] {
  set scan_data [$inst findITerm SCD]
  if {$scan_data ne "NULL"} {
    $scan_data disconnect
    break
  }
}

# CELL LEFT UNPLACED
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    $inst setPlacementStatus UNPLACED
    break
  }
}

write_def $::env(OUT)
