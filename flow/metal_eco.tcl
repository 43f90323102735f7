source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_base.odb 5_4_base.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/test_controls.tcl
set block [ord::get_db_block]

# PARASITICS
proc extract_routed {} {
  foreach {corner rules} [list slow $::env(ECO_RCX_SLOW) fast $::env(ECO_RCX_FAST)] {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    write_spef $::env(RESULTS_DIR)/5_5_metal_$corner.spef
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_5_metal_$corner.spef
  }
}

proc report_metal {label} {
  puts "METAL ECO $label"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# PATCH EDITS
# Every net that gains or loses a pin is recorded, so that its wires are routed afresh.
proc touch {net} {
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    dict set ::metal_touched [$net getName] 1
  }
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "metal patch: no net $name"
  }
  return $net
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "metal patch: no instance $name"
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
    drive -
    pinnet {
      if {[dict exists $::metal_pin_nets "$first/$second"]} {
        return [find_net [dict get $::metal_pin_nets "$first/$second"]]
      }
      set iterm [[find_inst $first] findITerm $second]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "metal patch: $first/$second has no net"
      }
      return [$iterm getNet]
    }
    clockof {
      set iterm [[find_inst $first] findITerm CLK]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "metal patch: $first has no clock net"
      }
      return [$iterm getNet]
    }
    port -
    behind {
      set bterm [$block findBTerm $first]
      if {$bterm eq "NULL"} {
        error "metal patch: no port $first"
      }
      set net [$bterm getNet]
      if {$kind eq "port"} {
        return $net
      }
      set loads [$net getITerms]
      if {[llength $loads] != 1} {
        error "metal patch: port $first has [llength $loads] loads, not one buffer"
      }
      foreach iterm [[[lindex $loads 0] getInst] getITerms] {
        if {[$iterm isOutputSignal]} {
          return [$iterm getNet]
        }
      }
      error "metal patch: the buffer on port $first drives nothing"
    }
  }
  error "metal patch: unknown net reference $reference"
}

proc functional_net {name} {
  odb::dbNet_create [ord::get_db_block] $name
}

proc spare_take {name role} {
  find_inst $name
  lappend ::metal_spares [list $name $role]
}

proc functional_connect {name pin reference} {
  set iterm [[find_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal patch: $name has no pin $pin"
  }
  set net [resolve $reference]
  touch [$iterm getNet]
  odb::dbITerm_disconnect $iterm
  odb::dbITerm_connect $iterm $net
  touch $net
}

extract_routed
report_metal "before the patch"

# BASE RECORD
# Cells, masters, places and orientations of the base, which the patch may not change.
set base {}
foreach inst [$block getInsts] {
  dict set base [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

# PATCH
# Pins are named by the nets that they had before the patch, so the record is taken first.
set ::metal_pin_nets {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set ::metal_pin_nets "[$inst getName]/[[$iterm getMTerm] getName]" [$net getName]
    }
  }
}
set ::metal_touched {}
set ::metal_spares {}
global_route -start_incremental
source $::env(FUNCTIONAL_PATCH)
puts "METAL ECO: [llength $::metal_spares] spare cells taken, [dict size $::metal_touched] nets to route again"
foreach entry $::metal_spares {
  puts "METAL ECO: [lindex $entry 0] for [lindex $entry 1]"
}

# ROUTE
dict for {name flag} $::metal_touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_metal.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/5_5_metal_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_metal.log \
  -or_seed $::env(OR_SEED) -verbose 1
# Antennas are mended with metal bridges alone, since a diode is a new cell.
set rounds 0
while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas -jumper_only
  detailed_route -output_drc $::env(REPORTS_DIR)/5_5_metal_drc.rpt -or_seed $::env(OR_SEED) -verbose 1
  incr rounds
}
check_placement

# BASE LAYERS
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set record [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  if {![dict exists $base $name] || [dict get $base $name] ne $record} {
    puts "METAL ECO: $name is new or changed"
    incr changed
  }
  dict unset base $name
}
incr changed [dict size $base]
if {$changed > 0} {
  error "metal patch: $changed cells of the base are new, gone or changed"
}

extract_routed
report_metal "after the patch"
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
file copy -force $::env(REPORTS_DIR)/5_5_metal_drc.rpt $::env(REPORTS_DIR)/5_4_eco_drc.rpt
