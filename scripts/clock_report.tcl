# LAYOUT AND VIEWS
foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_def $::env(DEF)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(RC_TCL)
source [file join [file dirname [info script]] spares.tcl]
# Extracted parasitics reach the timer only once they are read back from a SPEF.
if {$::env(PARASITICS) eq "extract"} {
  source $::env(CUT_RESISTANCE_TCL)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file rootname $::env(REPORT)].spef
  write_spef $spef
  read_spef $spef
} else {
  estimate_parasitics -placement
}

proc fail {message} {
  global failed
  puts "FAIL $message"
  set failed 1
}
set failed 0

# CLOCK ARRIVALS
# The latest rising-edge arrival at each clock pin, counted from the clock's edge, sorted by
# what the pin belongs to. Clock gates are branch points of the tree, not sinks.
proc late_arrival {pin} {
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    set time [sta::time_sta_ui [$path arrival]]
    if {$latest eq "" || $time > $latest} {
      set latest $time
    }
  }
  $paths finish
  return $latest
}

sta::worst_slack_cmd max
set groups {registers {} sram {} gates {}}
set sram_slews {}
set untimed 0
set unused_spares 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set master [get_property [$pin instance] ref_name]
  set time [late_arrival $pin]
  if {$time eq ""} {
    # An unused spare flop's clock pin is tied low, and it is no register of the design.
    set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
    if {$inst ne "NULL" && [string match spare_* [$inst getName]] && [spare_use $inst] eq ""} {
      incr unused_spares
    } else {
      incr untimed
    }
    continue
  }
  if {[[[ord::get_db] findMaster $master] isBlock]} {
    dict lappend groups sram $time
    dict set sram_slews [get_full_name $pin] [get_property $pin slew_max]
  } else {
    dict lappend groups registers $time
  }
}
foreach pin [get_pins -hierarchical */CLK -filter "direction == input"] {
  if {![string match *clkp* [get_property [$pin instance] ref_name]]} continue
  set time [late_arrival $pin]
  if {$time ne ""} {
    dict lappend groups gates $time
  }
}

# REPORT
set out [open $::env(REPORT) w]
puts $out [format "%-10s %7s %10s %10s %10s %10s" group pins min_ns mean_ns max_ns spread_ns]
dict for {group times} $groups {
  if {[llength $times] == 0} {
    puts $out [format "%-10s %7d" $group 0]
    continue
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  dict set summary $group [list $low $mean $high]
  puts $out [format "%-10s %7d %10.3f %10.3f %10.3f %10.3f" $group [llength $times] $low $mean $high [expr {$high - $low}]]
}

# SRAM clock pins' slew, in the SRAM Liberty's own 10-90% thresholds
puts $out ""
puts $out [format "%-48s %9s" sram_clock_pin slew_ns]
foreach pin [lsort [dict keys $sram_slews]] {
  puts $out [format "%-48s %9.3f" $pin [dict get $sram_slews $pin]]
}
close $out
puts [exec cat $::env(REPORT)]

# LIMITS
# Register skew is the spread of late arrivals. The SRAMs share the free-running tree and
# stand within their own limit of the registers' mean. Each limit applies where it is set:
# the tree's at the slow corner, the SRAM pins' slew at the typical one.
proc limit {name} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : ""}
}
puts "clock: $unused_spares unused spare flops left out"
if {$untimed > 0} {
  fail "clock: $untimed register clock pins see no clock"
}
foreach group {registers sram} {
  if {![info exists summary] || ![dict exists $summary $group]} {
    fail "clock: no $group clock pins found"
  }
}
if {!$failed} {
  lassign [dict get $summary registers] low mean high
  if {[limit SKEW_MAX] ne "" && $high - $low > [limit SKEW_MAX]} {
    fail [format "clock: register skew %.3f ns is over %.3f ns" [expr {$high - $low}] [limit SKEW_MAX]]
  }
  if {[limit INSERTION_MAX] ne "" && $high > [limit INSERTION_MAX]} {
    fail [format "clock: insertion delay %.3f ns is over %.3f ns" $high [limit INSERTION_MAX]]
  }
  if {[limit SRAM_OFFSET_MAX] ne ""} {
    foreach time [dict get $groups sram] {
      if {abs($time - $mean) > [limit SRAM_OFFSET_MAX]} {
        fail [format "clock: an SRAM clock pin at %.3f ns is %.3f ns from the registers' mean" $time [expr {$time - $mean}]]
        break
      }
    }
  }
  set worst_slew [tcl::mathfunc::max {*}[dict values $sram_slews]]
  if {[limit SRAM_SLEW_MAX] ne ""} {
    dict for {pin slew} $sram_slews {
      if {$slew > [limit SRAM_SLEW_MAX]} {
        fail [format "clock: SRAM clock pin %s has %.3f ns of slew, over %.3f ns" $pin $slew [limit SRAM_SLEW_MAX]]
      }
    }
  }
  puts [format "clock_skew_ns %.3f insertion_ns %.3f sram_clock_slew_ns %.3f" [expr {$high - $low}] $high $worst_slew]
}
exit $failed
