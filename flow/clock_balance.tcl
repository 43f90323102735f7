# CLOCK TREE BALANCE ON THE ROUTED LAYOUT
# The tree builder balances on estimated wires, which price every clock wire alike. Once
# routed, trunks that cross the crowded crossbar extract more capacitance per micron than
# the other branches, so some branches reach their registers up to 0.4 ns before the rest.
# Each early subtree gets a delay cell ahead of its top cell, chosen on extracted arrivals,
# so that every register and SRAM clock pin lies in one window below the latest arrival.

# Delay cells from the fastest, with the delay that each roughly adds ahead of a tree cell
# at the slow corner. The timer then judges each choice.
set ::clock_delay_cells {
  sky130_fd_sc_hd__clkbuf_16 0.22
  sky130_fd_sc_hd__clkbuf_4 0.28
  sky130_fd_sc_hd__clkdlybuf4s15_2 0.42
  sky130_fd_sc_hd__clkdlybuf4s25_2 0.55
  sky130_fd_sc_hd__clkdlybuf4s50_2 0.95
}
set ::clock_delay_prefix clock_skew
set ::clock_trimmed {}

# Worst slew at the pins that a cell drives, at the slow corner.
proc clock_load_slew {inst} {
  set worst 0.0
  foreach output [get_pins -of_objects $inst -filter "direction == output"] {
    foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
      set worst [expr {max($worst, [get_property $load slew_max])}]
    }
  }
  return $worst
}

proc clock_late_arrival {pin} {
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set time [sta::time_sta_ui [[$paths next] arrival]]
    if {$latest eq "" || $time > $latest} {
      set latest $time
    }
  }
  $paths finish
  return $latest
}

# The clock input of the cell that drives a pin's net, or "" where the clock port drives it.
proc clock_driver_input {pin} {
  foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    foreach input [get_pins -of_objects [$driver instance] -filter "direction == input"] {
      if {[get_property $input lib_pin_name] in {A CLK}} {
        return $input
      }
    }
  }
  return ""
}

# The tree above every register and SRAM clock pin, with the earliest and latest arrival
# below each tree cell. A tree cell is known by its clock input pin.
proc clock_tree_map {} {
  global clock_parent clock_low clock_high clock_sinks clock_children
  array unset clock_parent
  array unset clock_low
  array unset clock_high
  array unset clock_sinks
  array unset clock_children
  array unset ::clock_low_pin
  array unset ::clock_high_pin
  sta::worst_slack_cmd max
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set time [clock_late_arrival $pin]
    if {$time eq ""} continue
    set node [clock_driver_input $pin]
    lappend clock_sinks($node) [list $pin $time]
    set child ""
    while {$node ne ""} {
      if {![info exists clock_low($node)] || $time < $clock_low($node)} {
        set clock_low($node) $time
        set ::clock_low_pin($node) $pin
      }
      if {![info exists clock_high($node)] || $time > $clock_high($node)} {
        set clock_high($node) $time
        set ::clock_high_pin($node) $pin
      }
      if {$child ne ""} {
        dict set clock_children($node) $child 1
      }
      if {![info exists clock_parent($node)]} {
        set clock_parent($node) [clock_driver_input $node]
      }
      set child $node
      set node $clock_parent($node)
    }
  }
  set ::clock_range_low ""
  set ::clock_range_high ""
  foreach node [array names clock_parent] {
    if {$clock_parent($node) ne ""} continue
    set ::clock_range_low [expr {$::clock_range_low eq "" ? $clock_low($node) : min($::clock_range_low, $clock_low($node))}]
    set ::clock_range_high [expr {$::clock_range_high eq "" ? $clock_high($node) : max($::clock_range_high, $clock_high($node))}]
  }
}

# A delay cell ahead of the given pins, tried from the one whose rough delay lies nearest
# the middle of what is needed and allowed, and changed while the timer shows the earliest
# pin still below the window, or the latest over its top or its loads over the slew bound.
# It comes out again if even the fastest takes the latest pin over the top.
proc clock_delay_ahead {pins low_pin high_pin low high} {
  set need [expr {$low - [clock_late_arrival $low_pin]}]
  set allow [expr {$high - [clock_late_arrival $high_pin]}]
  set cells [dict keys $::clock_delay_cells]
  set delays [dict values $::clock_delay_cells]
  if {$allow < [lindex $delays 0]} {
    return 0
  }
  set target [expr {($need + $allow) / 2.0}]
  set index 0
  foreach delay $delays {
    if {$delay <= $allow && abs($delay - $target) < abs([lindex $delays $index] - $target)} {
      set index [lsearch -exact $delays $delay]
    }
  }
  set inst [insert_buffer -buffer_cell [lindex $cells $index] -load_pins $pins \
    -buffer_name $::clock_delay_prefix -net_name $::clock_delay_prefix -load_pins_on_diff_nets]
  set inst [get_cells [$inst getName]]
  set tried [list $index]
  while 1 {
    sta::worst_slack_cmd max
    set early [expr {[clock_late_arrival $low_pin] < $low}]
    set late [expr {[clock_late_arrival $high_pin] > $high || [clock_load_slew $inst] > $::env(ECO_CLOCK_SLEW_MAX)}]
    if {$late && $index == 0} {
      remove_buffers $inst
      return 0
    }
    if {$late} {
      incr index -1
    } elseif {$early && $index < [llength $cells] - 1} {
      incr index
    } else {
      break
    }
    if {$index in $tried} {
      # Back and forth: the faster of the two stays.
      set index [expr {min($index, [lindex $tried end])}]
      replace_cell $inst [lindex $cells $index]
      break
    }
    lappend tried $index
    replace_cell $inst [lindex $cells $index]
  }
  incr ::clock_delays
  return 1
}

# Top-down: a subtree that fits the window as a whole is delayed as a whole, else its parts.
proc clock_balance_node {node low high} {
  global clock_low clock_high clock_children clock_sinks
  if {$clock_low($node) >= $low} return
  if {$clock_high($node) - $clock_low($node) <= $high - $low} {
    if {[clock_delay_ahead [list $node] $::clock_low_pin($node) $::clock_high_pin($node) $low $high]} return
  }
  if {[info exists clock_children($node)]} {
    foreach child [dict keys $clock_children($node)] {
      clock_balance_node $child $low $high
    }
  }
  if {![info exists clock_sinks($node)]} return

  # Pins on this cell's own net that sit below the window.
  set pins {}
  set low_pin ""
  set high_pin ""
  foreach sink $clock_sinks($node) {
    lassign $sink pin time
    if {$time >= $low} continue
    lappend pins $pin
    if {$low_pin eq "" || $time < $early_low} {
      set low_pin $pin
      set early_low $time
    }
    if {$high_pin eq "" || $time > $early_high} {
      set high_pin $pin
      set early_high $time
    }
  }
  if {[llength $pins] > 0} {
    clock_delay_ahead $pins $low_pin $high_pin $low $high
  }
}

# The same cell in its next weaker or stronger size, or "" where there is none.
proc clock_next_size {cell step} {
  if {![regexp {^(.*)_([0-9]+)$} $cell -> base size]} {
    return ""
  }
  set next ""
  set next_size 0
  foreach lib_cell [get_lib_cells */${base}_*] {
    set name [get_name $lib_cell]
    if {![regexp "^${base}_(\[0-9\]+)\$" $name -> other]} continue
    if {$step < 0 && $other < $size && $other > $next_size} {
      set next $name
      set next_size $other
    } elseif {$step > 0 && $other > $size && ($next eq "" || $other < $next_size)} {
      set next $name
      set next_size $other
    }
  }
  return $next
}

# Fine trim: a subtree that is still early but cannot take a whole delay cell gets its top
# cell made weaker, one size at a time, while its latest pin stays below the window's top
# and its loads' slew within the bound.
proc clock_trim_node {node low high} {
  global clock_low clock_high clock_children
  if {$clock_low($node) >= $low} return
  if {$clock_high($node) - $clock_low($node) <= $high - $low} {
    set inst [$node instance]
    set name [get_full_name $inst]
    while 1 {
      set cell [get_property $inst ref_name]
      set weaker [clock_next_size $cell -1]
      if {$weaker eq ""} break
      if {![dict exists $::clock_trimmed $name]} {
        dict set ::clock_trimmed $name $cell
      }
      replace_cell $inst $weaker
      sta::worst_slack_cmd max
      if {[clock_late_arrival $::clock_high_pin($node)] > $high || [clock_load_slew $inst] > $::env(ECO_CLOCK_SLEW_MAX)} {
        replace_cell $inst $cell
        break
      }
      incr ::clock_trims
      if {[clock_late_arrival $::clock_low_pin($node)] >= $low} return
    }
  }
  if {[info exists clock_children($node)]} {
    foreach child [dict keys $clock_children($node)] {
      clock_trim_node $child $low $high
    }
  }
}

# Rerouting after the balance can take a changed subtree over the top, mostly where a cell
# was made weaker. For each pin over the top, the changed cell nearest to it goes back one
# step: a weakened cell one size stronger, a delay cell one step faster, or out.
proc clock_restore {high} {
  set cells [dict keys $::clock_delay_cells]
  for {set pass 1} {$pass <= 4} {incr pass} {
    clock_tree_map
    set changes {}
    foreach node [array names ::clock_sinks] {
      if {$::clock_high($node) <= $high} continue
      for {set cell_pin $node} {$cell_pin ne ""} {set cell_pin $::clock_parent($cell_pin)} {
        set name [get_full_name [$cell_pin instance]]
        if {[dict exists $::clock_trimmed $name] || [string match $::clock_delay_prefix* $name]} {
          dict set changes $name 1
          break
        }
      }
    }
    foreach name [dict keys $changes] {
      set inst [get_cells $name]
      set cell [get_property $inst ref_name]
      if {[string match $::clock_delay_prefix* $name]} {
        set index [lsearch -exact $cells $cell]
        if {$index > 0} {
          replace_cell $inst [lindex $cells [expr {$index - 1}]]
        } else {
          remove_buffers $inst
        }
      } elseif {$cell ne [dict get $::clock_trimmed $name]} {
        replace_cell $inst [clock_next_size $cell 1]
      } else {
        dict unset ::clock_trimmed $name
      }
    }
    puts "Clock: restore $pass, [dict size $changes] changed cells taken back one step"
    if {[dict size $changes] == 0} break
  }
}

# The top of the window stays at the latest arrival before the first balance. Passes go on
# while they change something, each on arrivals that the timer reads again.
proc balance_clock_tree {window} {
  if {[info exists ::clock_top]} {
    clock_restore [expr {$::clock_top + 0.005}]
  } else {
    clock_tree_map
    set ::clock_top $::clock_range_high
  }
  clock_tree_map
  set high $::clock_top
  set low [expr {$high - $window}]
  puts [format "Clock: sinks from %.3f to %.3f ns before balancing, window top %.3f ns" \
    $::clock_range_low $::clock_range_high $high]
  set inserted 0
  for {set pass 1} {$pass <= 6} {incr pass} {
    set ::clock_delays 0
    foreach node [array names ::clock_parent] {
      if {$::clock_parent($node) eq ""} {
        clock_balance_node $node $low $high
      }
    }
    incr inserted $::clock_delays
    clock_tree_map
    set ::clock_trims 0
    foreach node [array names ::clock_parent] {
      if {$::clock_parent($node) eq ""} {
        clock_trim_node $node $low $high
      }
    }
    clock_tree_map
    puts [format "Clock: pass %d, %d delay cells inserted, %d cells made weaker, sinks from %.3f to %.3f ns" \
      $pass $::clock_delays $::clock_trims $::clock_range_low $::clock_range_high]
    if {$::clock_delays == 0 && $::clock_trims == 0} break
  }
  clock_restore [expr {$high + 0.005}]
  return $inserted
}

# Register and SRAM clock pins outside the window: more than its width below the top, or
# over the top. The top is the latest arrival until the first balance fixes it.
proc clock_outside_count {window} {
  clock_tree_map
  set high [expr {[info exists ::clock_top] ? $::clock_top : $::clock_range_high}]
  set early 0
  set late 0
  foreach node [array names ::clock_sinks] {
    foreach sink $::clock_sinks($node) {
      set time [lindex $sink 1]
      if {$time < $high - $window} {
        incr early
      } elseif {$time > $high + 0.005} {
        incr late
      }
    }
  }
  puts [format "Clock: sinks from %.3f to %.3f ns, %d more than %.2f ns below %.3f ns and %d over it" \
    $::clock_range_low $::clock_range_high $early $window $high $late]
  return [expr {$early + $late}]
}
