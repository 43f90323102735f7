# GROUPS
# Regions would fence out every other cell, so lanes and crossbar bit slices are soft
# clusters instead. Their cells are placed together, and wire length to the bank pins and
# the tap file decides where. A crossbar slice holds bit b of every tap word and of every
# lane's select output.
set block [ord::get_db_block]
set members {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set name [string map {\\ {}} [$inst getName]]
  set bit ""
  foreach pattern [split $::env(XBAR_REGEX) " "] {
    regexp $pattern $name -> bit
  }
  if {$bit ne ""} {
    dict lappend members xbar_slice_$bit $inst
  } elseif {[regexp $::env(LANE_REGEX) $name -> lane]} {
    dict lappend members lane_$lane $inst
  }
}
dict for {group insts} $members {
  placement_cluster $insts
  puts "Groups: $group holds [llength $insts] cells"
}
