# LAYOUT AND VIEWS
foreach lef $::env(LEFS) {
  read_lef $lef
}
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc fail {message} {
  global failed
  puts "FAIL $message"
  set failed 1
}
set failed 0

# UNROUTED NETS
# Every signal net with a driver and a load has wires.
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  fail "routing: [llength $unrouted] nets have no wires, first [lindex $unrouted 0]"
}

# ROUTER DRC
# The router's last report must exist and hold no marker.
if {![file exists $::env(DRC_REPORT)]} {
  fail "routing: no router report $::env(DRC_REPORT)"
} else {
  set report [open $::env(DRC_REPORT)]
  set markers [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
  if {$markers > 0} {
    fail "routing: $markers router DRC markers in $::env(DRC_REPORT)"
  }
}

# MACROS
# Inside the core, on the manufacturing grid, and overlapping no other macro.
set grid [expr {round(0.005 * $dbu)}]
set core [$block getCoreArea]
set macros [lsearch -all -inline -not [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : ""} }] ""]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "macros: [$inst getName] is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macros: [$inst getName] lies outside the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macros: [$inst getName] is [$inst getPlacementStatus], not fixed"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set far [$other getBBox]
    if {[$box xMin] < [$far xMax] && [$far xMin] < [$box xMax] && [$box yMin] < [$far yMax] && [$far yMin] < [$box yMax]} {
      fail "macros: [$inst getName] overlaps [$other getName]"
    }
  }
}
if {[llength $macros] == 0} {
  fail "macros: none found"
}

# SUPPLIES
# Every supply pin of every instance, macros included, is on a supply net.
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      incr loose
      if {$loose == 1} {
        puts "first loose supply pin: [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {$loose > 0} {
  fail "supplies: $loose supply pins are on no supply net"
}

# TIMING
# Routed parasitics at both corners, with the constraints as the tree left them. Negative
# slack fails unless the open list names slack for this design.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(RC_TCL)
# The extraction reaches both corners only through a SPEF file.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file rootname $::env(DEF)]_check.spef
write_spef $spef
read_spef $spef

with_output_to_variable setup_text { check_setup -verbose -unconstrained_endpoints }
set unconstrained [regexp -all -line {^\s+\S} $setup_text]
if {[regexp {[Uu]nconstrained} $setup_text] && $unconstrained > 0} {
  fail "constraints: $unconstrained unconstrained endpoints"
  puts [string range $setup_text 0 600]
}

set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set setup_ns [sta::time_sta_ui $setup]
set hold_ns [sta::time_sta_ui $hold]
puts [format "setup_slack_ns %.3f hold_slack_ns %.3f tns_ns %.3f" $setup_ns $hold_ns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
set pending {}
if {[file exists $::env(PENDING)]} {
  set file [open $::env(PENDING)]
  set pending [read $file]
  close $file
}
foreach {kind slack} [list setup $setup_ns hold $hold_ns] {
  if {$slack < 0 && ![regexp -line "^$::env(DESIGN_KEY)(-\[^ :\]+)?:slack" $pending]} {
    fail [format "timing: worst %s slack %.3f ns, and the open list has no slack row" $kind $slack]
  }
}

if {$failed} {
  puts "ROUTE CHECK FAILED"
} else {
  puts "ROUTE CHECK PASSED"
}
exit $failed
