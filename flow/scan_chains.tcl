# SCAN FLOPS
# A synchronizer's first stage travels as one element with the nearest of its second stages,
# first stage ahead, so that no chain ends on a first stage and its scan output feeds only a
# second stage. Further second stages of the same first stage are chained as plain flops.
set block [ord::get_db_block]
set flops {}
set sync {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  if {[regexp $::env(SYNC_REGEX) [string map {\\ {}} [$inst getName]]]} {
    lappend sync $inst
  } else {
    lappend flops $inst
  }
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set paired {}
set pairs {}
foreach first $sync {
  set q_net [[$first findITerm Q] getNet]
  lassign [center $first] first_x first_y
  set nearest {}
  set nearest_distance inf
  foreach second $sync {
    if {$second ne $first && $q_net ne "NULL" && [[$second findITerm D] getNet] eq $q_net} {
      lassign [center $second] x y
      set distance [expr {abs($x - $first_x) + abs($y - $first_y)}]
      if {$distance < $nearest_distance} {
        set nearest $second
        set nearest_distance $distance
      }
    }
  }
  if {$nearest ne {}} {
    lappend pairs [list {*}[center $first] [list $first $nearest]]
    lappend paired $first $nearest
  }
}
foreach inst $sync {
  if {$inst ni $paired} {
    lappend flops $inst
  }
}
set elements [concat [lmap inst $flops { list {*}[center $inst] [list $inst] }] $pairs]
set stages [tcl::mathop::+ {*}[lmap element $elements { llength [lindex $element 2] }]]
if {[llength $sync] > 0 && [llength $pairs] == 0} {
  utl::error FLW 951 "synchronizer flops [lmap inst $sync { $inst getName }] have no first stage feeding a second"
}

# ORDER BY LOCATION
# The die is cut into vertical strips of equal flop count, one chain each, taken west to east
# like the scan pins. A chain climbs the west half of its strip row by row and comes down the
# east half, so that both of its ends lie near the south edge.
set chains $::env(SCAN_CHAINS)
set row_pitch [expr {round($::env(SCAN_ROW_PITCH) * [$block getDbUnitsPerMicron])}]
set elements [lsort -integer -index 0 $elements]
set per_chain [expr {double($stages) / $chains}]
set count 0
foreach element $elements {
  lappend members([expr {min($chains - 1, int($count / $per_chain))}]) $element
  incr count [llength [lindex $element 2]]
}

proc serpentine {elements row_pitch upward} {
  set keyed {}
  foreach element $elements {
    lassign $element x y
    set row [expr {$y / $row_pitch}]
    set along [expr {$row % 2 == $upward ? 1e7 - $x : $x}]
    set rank [expr {$upward ? $row : 1e6 - $row}]
    lappend keyed [list [expr {$rank * 1e8 + $along}] $element]
  }
  lmap pair [lsort -real -index 0 $keyed] { lindex $pair 1 }
}

# STITCH
# Each chain's ports get a buffer of their own beside the pin, and repair buffers the wire
# between it and the chain's end. Left to repair, a scan input whose first flop met hold
# reached the flop's pin directly, which sign-off's port check fails.
proc port_buffer {name port input output} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)] $name]
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  set pin [$port getBBox]
  set core [$block getCoreArea]
  $inst setLocation [expr {max([$core xMin], min([$core xMax], [$pin xMin]))}] \
    [expr {max([$core yMin], min([$core yMax], [$pin yMin]))}]
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 1
}
set made 0
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set strip $members($chain)
  set half [expr {[llength $strip] / 2}]
  set order [concat [serpentine [lrange $strip 0 $half-1] $row_pitch 1] [serpentine [lrange $strip $half end] $row_pitch 0]]
  set net [odb::dbNet_create $block scan_in_buffered_$chain]
  set port [$block findBTerm "scan_in\[$chain\]"]
  port_buffer scan_in_buffer_$chain $port [$port getNet] $net
  set length 0
  foreach element $order {
    foreach inst [lindex $element 2] {
      [$inst findITerm SCD] connect $net
      set q [$inst findITerm Q]
      set net [$q getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block scan_q_[incr made]]
        $q connect $net
      }
      incr length
    }
  }
  set out [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$out getNet]
  set port_net [odb::dbNet_create $block scan_out_buffered_$chain]
  $out connect $port_net
  port_buffer scan_out_buffer_$chain $out $net $port_net
  puts $report "chain $chain length $length first [[lindex $order 0 2 0] getName] last [[lindex $order end 2 end] getName]"
}
close $report

# TIES LEFT BY THE RTL'S SCAN OUTPUTS
foreach inst [$block getInsts] {
  if {![string match $::env(TIE_PATTERN) [[$inst getMaster] getName]]} continue
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
  }
  if {$loads == 0} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $inst
  }
}
puts "Scan: $stages flops in $chains chains, [llength $pairs] synchronizer pairs kept in order"
global_connect
