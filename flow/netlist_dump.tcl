# NETLIST
if {[info exists ::env(DB)]} {
  read_db $::env(DB)
} else {
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
  read_verilog $::env(VERILOG)
  link_design $::env(TOP)
}
set block [ord::get_db_block]

# CONNECTIONS
# One line for each port, instance and signal pin, tab-separated.
set out [open $::env(DUMP) w]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  puts $out "B\t[$bterm getName]\t[$bterm getIoType]\t[$net getName]"
}
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  puts $out "I\t[$inst getName]\t[[$inst getMaster] getName]\t$x\t$y\t[$inst getPlacementStatus]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    puts $out "C\t[$inst getName]\t[[$iterm getMTerm] getName]\t[$net getName]"
  }
}
close $out
