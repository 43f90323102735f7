# LAYOUT AND VIEWS
foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_def $::env(DEF)

# PARASITICS
# Extracted parasitics reach the timer only once they are read back from a SPEF.
source $::env(CUT_RESISTANCE_TCL)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF)
read_spef $::env(SPEF)

# CONSTRAINTS
# The port budgets take the register nearest the tree's mean arrival as their reference, so
# the constraints are read once the parasitics are in, and the SPEF is read again after them
# because their port loads come later.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# MACROS
set block [ord::get_db_block]
puts "DBU [$block getDbUnitsPerMicron]"
set die [$block getDieArea]
puts "DIE [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts "MACRO [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}

proc timing_object {name} {
  if {[string first / $name] >= 0} {
    set object [get_pins -quiet $name]
  } else {
    set object [get_ports -quiet $name]
  }
  if {[llength $object] != 1} {
    error "worst paths: no single pin or port named $name"
  }
  return $object
}

# Driver, loads and routed segments of the net on one pin
proc net_geometry {name} {
  set object [timing_object $name]
  if {[string first / $name] >= 0} {
    set net [[sta::sta_to_db_pin $object] getNet]
  } else {
    set net [[sta::sta_to_db_port $object] getNet]
  }
  if {$net eq "NULL"} {
    error "worst paths: $name has no net"
  }
  puts "NET $name [$net getName]"
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      error "worst paths: pin [$iterm getName] has no shape"
    }
    puts "TERM [$iterm getName] [$iterm getIoType] $x $y"
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    puts "TERM [$bterm getName] [$bterm getIoType] $x $y"
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "worst paths: net [$net getName] is not routed"
  }
  set walker [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $walker begin $wire
  while {[$walker getNextPath $path]} {
    while {[$walker getNextShape $shape]} {
      set segment [$shape cget -shape]
      if {[$segment isVia]} continue
      puts "SEGMENT [$segment xMin] [$segment yMin] [$segment xMax] [$segment yMax]"
    }
  }
  puts "END NET"
}

# PATHS
# Each line holds an id, max or min, the start, the end with its edge, and the pins the
# path passes with their edges, all as sign-off reported them.
set paths [open $::env(PATHS)]
while {[gets $paths line] >= 0} {
  lassign $line id check from to to_edge throughs
  set options [list -path_delay $check -from [timing_object $from] -${to_edge}_to [timing_object $to]]
  foreach {pin edge} $throughs {
    lappend options -${edge}_through [timing_object $pin]
  }
  puts "BEGIN PATH $id"
  report_checks {*}$options -format full_clock_expanded -fields {input_pin cap slew fanout} -digits 4
  puts "END PATH $id"
  if {[string first / $from] < 0} {
    net_geometry $from
  }
  foreach {pin edge} $throughs {
    net_geometry $pin
  }
}
close $paths
puts "WORST PATHS DONE"
