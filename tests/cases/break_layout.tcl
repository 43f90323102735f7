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

# SPARE FLOP IN USE OUTSIDE THE CHAINS
# A spare group beside the first scan flop, whose reset flop takes that flop's clock, and
# whose inverter has an open input.
set db [ord::get_db]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && [[$inst findITerm CLK] getNet] ne "NULL"} {
    set anchor $inst
    break
  }
}
lassign [$anchor getLocation] x y
set tie [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__conb_1] spare_planted_tie]
set zero [odb::dbNet_create $block spare_planted_zero]
odb::dbITerm_connect [$tie findITerm LO] $zero
set flop [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__sdfrtp_1] spare_planted_sdfrtp_1_0]
foreach pin {D SCD SCE RESET_B} {
  odb::dbITerm_connect [$flop findITerm $pin] $zero
}
odb::dbITerm_connect [$flop findITerm CLK] [[$anchor findITerm CLK] getNet]
set inverter [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__inv_2] spare_planted_inv_2_0]

# A second spare flop whose data comes from the first scan flop's output while its clock stays
# tied: in use, so the clock check must count it as a register that sees no clock.
set unclocked [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__sdfxtp_1] spare_planted_sdfxtp_1_0]
foreach pin {CLK SCD SCE} {
  odb::dbITerm_connect [$unclocked findITerm $pin] $zero
}
odb::dbITerm_connect [$unclocked findITerm D] [[$anchor findITerm Q] getNet]
foreach inst [list $tie $flop $inverter $unclocked] {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

write_def $::env(OUT)
