# UTILIZATION
set floorplan_check 1
source [file join [file dirname [info script]] utilization.tcl]

proc fail {message} {
  global failed
  puts "FAIL $message"
  set failed 1
}

proc um {value} {
  format %.2f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# SETTINGS
# The flow's own settings are read from its configuration, so that the check holds the
# layout to the values the flow was given.
set settings {}
set config [open $::env(CONFIG)]
foreach line [split [read $config] "\n"] {
  if {[regexp {^export\s+([A-Z_0-9]+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config
foreach name {MACRO_CHANNEL MACRO_KEEPOUT PIN_PITCH SCAN_CHAINS SYNC_REGEX REVISION_B_CUT MIN_ROUTING_LAYER MAX_ROUTING_LAYER BANK_MASTER LANE_REGEX} {
  if {![dict exists $settings $name]} {
    fail "settings: $name is not in $::env(CONFIG)"
    exit 1
  }
}
set die [$block getDieArea]
set channel [expr {round([dict get $settings MACRO_CHANNEL] * $dbu)}]
set keepout [expr {round([dict get $settings MACRO_KEEPOUT] * $dbu)}]

# MACRO ROWS AND ORIENTATION
# North row flipped (FS, MX in the database) and flush with the core's north edge, south row
# in N and flush with the south edge, lanes west to east, channels no narrower than planned.
# The west macro of each row is mirrored east to west as well (R180 and MY).
# The north row has one bay, the staging buffer stands in the south row under it, and the
# result buffer at the south-east corner.
set north {}
set south {}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set box [$inst getBBox]
  set name [$inst getName]
  set west [expr {[$box xMin] == [$core xMin]}]
  if {[$box yMax] == [$core yMax]} {
    lappend north [list [$box xMin] $inst]
    set expected [expr {$west ? "R180" : "MX"}]
    if {[$inst getOrient] ne $expected} {
      fail "macro orientation: $name in the north row is [$inst getOrient], not $expected"
    }
  } elseif {[$box yMin] == [$core yMin]} {
    lappend south [list [$box xMin] $inst]
    set expected [expr {$west ? "MY" : "R0"}]
    if {[$inst getOrient] ne $expected} {
      fail "macro orientation: $name in the south row is [$inst getOrient], not $expected"
    }
  } else {
    fail "macro rows: $name is flush with neither the north nor the south core edge"
  }
}
foreach row {north south} {
  set $row [lmap pair [lsort -integer -index 0 [set $row]] { lindex $pair 1 }]
  set lanes {}
  foreach left [lrange [set $row] 0 end-1] right [lrange [set $row] 1 end] {
    set gap [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]
    if {$gap < $channel} {
      fail "macro channels: [um $gap] um between [$left getName] and [$right getName]"
    }
  }
  foreach inst [set $row] {
    if {[regexp [dict get $settings LANE_REGEX] [$inst getName] -> lane]} {
      lappend lanes $lane
    }
  }
  if {$lanes ne [lsort -integer $lanes]} {
    fail "macro rows: lanes in the $row row run $lanes from west to east"
  }
}
set south_east [lindex $south end]
if {$south_east eq "" || ![string match *result* [$south_east getName]] || [[$south_east getBBox] xMax] != [$core xMax]} {
  fail "macro rows: the result buffer is not at the south-east corner"
}
set bays {}
foreach left [lrange $north 0 end-1] right [lrange $north 1 end] {
  if {[[$right getBBox] xMin] - [[$left getBBox] xMax] > 2 * $channel} {
    lappend bays [list [[$left getBBox] xMax] [[$right getBBox] xMin]]
  }
}
set stage ""
foreach inst $south {
  if {[string match *stage* [$inst getName]]} { set stage $inst }
}
if {[llength $bays] != 1} {
  fail "macro rows: the north row has [llength $bays] bays, not one"
} elseif {$stage eq ""} {
  fail "macro rows: no staging buffer in the south row"
} else {
  lassign [lindex $bays 0] bay_west bay_east
  set middle [expr {([[$stage getBBox] xMin] + [[$stage getBBox] xMax]) / 2}]
  if {$middle < $bay_west || $middle > $bay_east} {
    fail "macro rows: the staging buffer is not under the north row's bay"
  }
}
if {abs([llength $north] - [llength $south]) > 1} {
  fail "macro rows: [llength $north] macros north and [llength $south] south"
}

# KEEP-OUTS
# Each macro has a hard placement blockage over itself and its keep-out, no cell sits in it,
# and no met4 supply strap runs over a macro.
set blockages {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend blockages [$blockage getBBox]
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {max([$core xMin], [$box xMin] - $keepout)}]
  set y0 [expr {max([$core yMin], [$box yMin] - $keepout)}]
  set x1 [expr {min([$core xMax], [$box xMax] + $keepout)}]
  set y1 [expr {min([$core yMax], [$box yMax] + $keepout)}]
  set covered 0
  foreach other $blockages {
    if {[$other xMin] <= $x0 && [$other yMin] <= $y0 && [$other xMax] >= $x1 && [$other yMax] >= $y1} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "keep-outs: [$inst getName] has no hard blockage over its [um $keepout] um keep-out"
  }
  set keepout_box($inst) [list $x0 $y0 $x1 $y1]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    lassign $keepout_box($macro) x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      fail "keep-outs: [$inst getName] lies in the keep-out of [$macro getName]"
    }
  }
}
set crossings 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [$shape getWireShapeType] eq "DRCFILL"} continue
      set layer [[$shape getTechLayer] getName]
      if {$layer ni {met1 met4 met5}} {
        fail "routing layers: [$net getName] has a strap on $layer"
      }
      foreach macro $macros {
        set box [$macro getBBox]
        if {[$shape xMax] > [$box xMin] && [$shape xMin] < [$box xMax] && [$shape yMax] > [$box yMin] && [$shape yMin] < [$box yMax]} {
          if {$layer eq "met4"} {
            fail "keep-outs: a met4 strap of [$net getName] runs over [$macro getName]"
          } elseif {$layer eq "met5"} {
            incr crossings
          }
        }
      }
    }
  }
}
if {$crossings < 2 * [llength $macros]} {
  fail "power grid: only $crossings met5 straps cross the macros"
}

# PINS
# West and east pins stay in the band that both revisions share, at about the planned pitch,
# south pins in the mouths of the south row's channels, none on the north edge.
set band_low [lindex [lsort -integer [lmap inst $south { [$inst getBBox] yMax }]] end]
set band_high [lindex [lsort -integer [lmap inst $north { [$inst getBBox] yMin }]] 0]
set revision_a [expr {[dict get $settings REVISION_B_CUT] > 0 && $::env(REVISION) eq "A"}]
if {$revision_a} {
  set band_high [expr {$band_high - round([dict get $settings REVISION_B_CUT] * ([$die yMax] - [$die yMin]))}]
}
set sides {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    fail "pins: $name has [llength $pins] pins"
    continue
  }
  set box [[lindex $pins 0] getBBox]
  foreach shape [[lindex $pins 0] getBoxes] {
    set layer [[$shape getTechLayer] getName]
    if {[[$shape getTechLayer] getRoutingLevel] > [[[$block getTech] findLayer [dict get $settings MAX_ROUTING_LAYER]] getRoutingLevel]} {
      fail "routing layers: pin $name is on $layer"
    }
  }
  if {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  } elseif {[$box yMax] == [$die yMax]} {
    set side north
  } else {
    fail "pins: $name is not on the die edge"
    continue
  }
  set expected [expr {[string match s_axis_* $name] ? "west" : [string match m_axis_* $name] ? "east" : "south"}]
  if {$side ne $expected} {
    fail "pins: $name is on the $side edge, not the $expected"
  }
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$side in {west east}} {
    dict lappend sides $side $y
    if {$y < $band_low || $y > $band_high} {
      fail "pins: $name at y [um $y] is outside the shared band [um $band_low] to [um $band_high]"
    }
  } elseif {$side eq "south"} {
    foreach inst $south {
      set macro [$inst getBBox]
      if {$x > [$macro xMin] - $keepout && $x < [$macro xMax] + $keepout} {
        fail "pins: $name at x [um $x] is not in a channel mouth"
      }
    }
  }
}
# Pins on one edge stand at one pitch, no wider than planned and no tighter than 85% of it.
set pitch [expr {[dict get $settings PIN_PITCH] * $dbu}]
dict for {side ys} $sides {
  set ys [lsort -integer $ys]
  set gaps [lsort -integer -unique [lmap low [lrange $ys 0 end-1] high [lrange $ys 1 end] { expr {$high - $low} }]]
  if {[llength $gaps] != 1 || [lindex $gaps 0] > 1.05 * $pitch || [lindex $gaps 0] < 0.85 * $pitch} {
    fail "pins: $side pitches [lmap gap $gaps { um $gap }] um against a planned [um $pitch] um"
  }
}

# SCAN CHAINS
# Each chain is traced from its scan_in port through scan data pins, and through any buffers
# and inverters that repair put on the way, to the scan_out port of the same number.
proc is_buffer {inst} {
  regexp {__(buf|bufbuf|bufinv|clkbuf|clkdlybuf[0-9a-z]*|dlygate[0-9a-z]*|dlymetal[0-9a-z]*|inv|clkinv|clkinvlp)_[0-9]+$} [[$inst getMaster] getName]
}

proc next_scan_pin {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD"} {
      lappend found $iterm
    } elseif {[is_buffer $inst]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[next_scan_pin [$out getNet]]
        }
      }
    }
  }
  return $found
}

proc reaches_port {net name} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $name} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [is_buffer $inst]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [reaches_port [$out getNet] $name]} {
          return 1
        }
      }
    }
  }
  return 0
}

# Unused spare flops stay out of the chains. A spare flop in use is a register like any other.
set scan_flops {}
set spare_flops {}
set used_spares {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  if {[string match spare_* [$inst getName]]} {
    set use [spare_use $inst]
    if {$use eq ""} {
      lappend spare_flops [$inst getName]
      continue
    }
    dict set used_spares [$inst getName] $use
  }
  dict set scan_flops [$inst getName] 0
}
set chains [dict get $settings SCAN_CHAINS]
set lengths {}
set sync_regex [dict get $settings SYNC_REGEX]
for {set chain 0} {$chain < $chains} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL"} {
    fail "scan: no port scan_in\[$chain\]"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set last ""
  while 1 {
    set pins [next_scan_pin $net]
    if {[llength $pins] == 0} break
    if {[llength $pins] > 1} {
      fail "scan: chain $chain forks after [expr {$last eq {} ? {scan_in} : [$last getName]}]"
      break
    }
    set last [[lindex $pins 0] getInst]
    if {[dict get $scan_flops [$last getName]]} {
      fail "scan: [$last getName] is in a chain twice"
      break
    }
    dict set scan_flops [$last getName] 1
    incr length
    set net [[$last findITerm Q] getNet]
    if {$net eq "NULL"} {
      fail "scan: [$last getName] has no Q net"
      break
    }
  }
  if {$net eq "NULL" || ![reaches_port $net "scan_out\[$chain\]"]} {
    fail "scan: chain $chain does not end on scan_out\[$chain\]"
  }
  if {$last ne "" && [regexp $sync_regex [string map {\\ {}} [$last getName]]]} {
    foreach iterm [[[$last findITerm Q] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "D" && [regexp $sync_regex [string map {\\ {}} [[$iterm getInst] getName]]]} {
        fail "scan: chain $chain ends on the synchronizer first stage [$last getName]"
      }
    }
  }
  lappend lengths $length
}
set missed 0
dict for {name seen} $scan_flops {
  if {$seen} continue
  incr missed
  if {[dict exists $used_spares $name]} {
    fail "scan: spare $name is in use ([dict get $used_spares $name]) but in no chain"
  }
}
if {$missed > 0} {
  fail "scan: $missed scan flops are in no chain"
}
if {[llength $lengths] == $chains && $chains > 0} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  if {$longest > 1.05 * $shortest + 2} {
    fail "scan: chain lengths run from $shortest to $longest"
  }
  puts "scan_chains $chains, lengths $shortest to $longest, [dict size $scan_flops] scan flops,\
    [llength $spare_flops] unused spare flops left out"
}

# ROUTING LAYERS
if {[dict get $settings MIN_ROUTING_LAYER] ne "met1" || [dict get $settings MAX_ROUTING_LAYER] ne "met4"} {
  fail "routing layers: signals run on [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER], not met1 to met4"
}
# Routed signal wires, once there are any, are read from the DEF's NETS section.
set top_level [[[$block getTech] findLayer [dict get $settings MAX_ROUTING_LAYER]] getRoutingLevel]
set def [open $::env(DEF)]
set in_nets 0
set high {}
while {[gets $def line] >= 0} {
  if {[regexp {^NETS } $line]} {
    set in_nets 1
  } elseif {[regexp {^END NETS} $line]} {
    break
  } elseif {$in_nets} {
    foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)} $line] {
      set level [[[$block getTech] findLayer $layer] getRoutingLevel]
      if {$level > $top_level} {
        dict incr high $layer
      }
    }
  }
}
close $def
dict for {layer count} $high {
  fail "routing layers: $count signal wires on $layer"
}

if {$failed} {
  puts "FLOORPLAN CHECK FAILED"
} else {
  puts "FLOORPLAN CHECK PASSED"
}
exit $failed
