foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design combiner
read_spef $::env(SPEF)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# PATHS
# An output is timed to its port, as sign-off records the worst path there. An input is
# timed from its port to the endpoint of each path that sign-off recorded from it.
proc port_or_pin {name} {
  set ports [get_ports -quiet $name]
  if {[llength $ports]} {
    return $ports
  }
  return [get_pins $name]
}

set paths [open $::env(PATHS)]
set figures [open $::env(FIGURES) w]
while {[gets $paths line] >= 0} {
  lassign [split $line "\t"] side kind endpoint startpoint
  if {$kind in {output_setup output_hold}} {
    set ends [find_timing_paths -to [get_ports $endpoint] -path_delay $side -group_path_count 1]
  } else {
    set ends [find_timing_paths -from [get_ports $startpoint] -to [port_or_pin $endpoint] \
      -path_delay $side -group_path_count 1]
  }
  set slack none
  if {[llength $ends] == 1 && ![[lindex $ends 0] is_unconstrained]} {
    set slack [format %.6f [sta::time_sta_ui [[lindex $ends 0] slack]]]
  }
  puts $figures [join [list $side $kind $endpoint $startpoint $slack] "\t"]
}
close $paths
puts $figures "end"
close $figures
