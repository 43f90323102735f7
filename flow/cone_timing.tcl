# Arrival times of the nets that a patch's cone reads and required times at the pins that it
# drives, on the base layout's own parasitics, for its mapping onto the spare masters.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DB)
read_sdc $::env(SDC)
source $::env(FLOW_DIR)/test_controls.tcl
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
set block [ord::get_db_block]

proc latest {pin} {
  set times {}
  foreach property {arrival_max_rise arrival_max_fall} {
    set value [get_property $pin $property]
    if {$value ne "" && $value ne "INF" && $value ne "-INF"} {
      lappend times $value
    }
  }
  if {$times eq ""} {
    error "cone timing: no arrival at [get_full_name $pin]"
  }
  return [tcl::mathfunc::max {*}$times]
}

proc earliest_required {pin} {
  set times {}
  foreach property {required_max_rise required_max_fall} {
    set value [get_property $pin $property]
    if {$value ne "" && $value ne "INF" && $value ne "-INF"} {
      lappend times $value
    }
  }
  if {$times eq ""} {
    return ""
  }
  return [tcl::mathfunc::min {*}$times]
}

set in [open $::env(CONE_PORTS)]
set out [open $::env(CONE_TIMING) w]
puts $out "period\t[get_property [get_clocks clk] period]"
while {[gets $in line] >= 0} {
  set fields [split $line "\t"]
  set kind [lindex $fields 0]
  set port [lindex $fields 1]
  set column [expr {2 + $::env(CONE_SIDE)}]
  set names [split [lindex $fields $column] " "]
  if {$kind eq "input"} {
    set net [$block findNet [lindex $names 0]]
    if {$net eq "NULL"} {
      error "cone timing: no net [lindex $names 0]"
    }
    set time ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set time [latest [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
      }
    }
    if {$time eq ""} {
      set bterm [lindex [$net getBTerms] 0]
      set time [latest [get_ports [$bterm getName]]]
    }
    puts $out "input\t$port\t$time"
  } else {
    # A pin with no timing check (an SRAM's data input at this corner) leaves its output free.
    set times {}
    foreach name $names {
      set time [earliest_required [get_pins $name]]
      if {$time ne ""} {
        lappend times $time
      }
    }
    if {$times ne ""} {
      puts $out "output\t$port\t[tcl::mathfunc::min {*}$times]"
    } else {
      puts "cone timing: no required time at $names"
    }
  }
}
close $in
close $out
