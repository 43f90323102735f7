# SRAM CLOCK DRIVERS
# The tree builder leaves each SRAM clock pin's leaf buffer where its cluster lies, up to
# 160 um from the pin, and a pin that faces the die margin is reached only round the macro's
# corner. Each leaf buffer, with the dummy loads of its net, is moved beside its pin, or to
# the macro corner on the band's side where the pin faces the margin, and takes the
# strongest buffer. A leaf that also clocks registers keeps its place, and the SRAM pin gets
# a buffer of its own instead. In the margin the clock wire runs beside the port 0 wires,
# which gave two thirds of its 0.1 pF, so these nets keep three times the spacing.
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set gap [expr {round(($::env(MACRO_KEEPOUT) + 1.0) * $dbu)}]
set driver_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_DRIVER)]

proc is_dummy_load {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

create_ndr -name sram_clock -spacing *3
set moved {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set box [$macro getBBox]
  foreach pin_name $::env(SRAM_CLOCK_PINS) {
    set iterm [$macro findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set width [$driver_master getWidth]
    set height [$driver_master getHeight]
    set toward_band_y [expr {[$box yMin] == [$core yMin] ? [$box yMax] + $gap : [$box yMin] - $gap - $height}]

    # Spot beside the pin, or at the corner where the pin faces the margin
    if {[$pin_box xMin] <= [$box xMin]} {
      if {[$box xMin] - [$core xMin] > 2 * $gap} {
        set target [list [expr {[$box xMin] - $gap - $width}] [expr {$pin_y - $height / 2}]]
      } else {
        set target [list [$box xMin] $toward_band_y]
      }
    } elseif {[$pin_box xMax] >= [$box xMax]} {
      if {[$core xMax] - [$box xMax] > 2 * $gap} {
        set target [list [expr {[$box xMax] + $gap}] [expr {$pin_y - $height / 2}]]
      } else {
        set target [list [expr {[$box xMax] - $width}] $toward_band_y]
      }
    } elseif {[$pin_box yMin] <= [$box yMin] && [$box yMin] - [$core yMin] > 2 * $gap} {
      set target [list [expr {$pin_x - $width / 2}] [expr {[$box yMin] - $gap - $height}]]
    } elseif {[$pin_box yMax] >= [$box yMax] && [$core yMax] - [$box yMax] > 2 * $gap} {
      set target [list [expr {$pin_x - $width / 2}] [expr {[$box yMax] + $gap}]]
    } else {
      set edge_y [expr {[$pin_box yMin] <= [$box yMin] ? [$core yMin] : [$core yMax] - $height}]
      if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
        set target [list [expr {[$box xMin] - $gap - $width}] $edge_y]
      } else {
        set target [list [expr {[$box xMax] + $gap}] $edge_y]
      }
    }

    # Leaf buffer, or a buffer of the pin's own
    set net [$iterm getNet]
    set driver ""
    set others {}
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        set driver [$load getInst]
      } elseif {$load ne $iterm && ![is_dummy_load [$load getInst]]} {
        lappend others $load
      }
    }
    if {$driver eq ""} {
      utl::error FLW 921 "[$macro getName]/$pin_name has no driver"
    }
    if {[llength $others] > 0} {
      set new [insert_buffer -buffer_cell $::env(SRAM_CLOCK_DRIVER) -load_pins [get_pins [$macro getName]/$pin_name] \
        -buffer_name sram_clock -net_name sram_clock]
      set driver [$block findInst [$new getName]]
      set net [$iterm getNet]
    } elseif {[$driver getMaster] ne $driver_master} {
      replace_cell [get_cells [$driver getName]] $::env(SRAM_CLOCK_DRIVER)
    }
    set from [$driver getLocation]
    $driver setLocation {*}$target
    $driver setPlacementStatus PLACED
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {$load ne $iterm && ![$load isOutputSignal] && [is_dummy_load $inst]} {
        $inst setLocation {*}$target
        $inst setPlacementStatus PLACED
      }
    }
    assign_ndr -ndr sram_clock -net [$net getName]
    lappend moved [list $driver $pin_x $pin_y $from [$macro getName]/$pin_name]
  }
}

detailed_placement
foreach entry $moved {
  lassign $entry driver pin_x pin_y from name
  lassign [$driver getLocation] x y
  puts [format "SRAM clock: %s driven by %s (%s), moved from %.1f %.1f to %.1f %.1f, %.1f um from the pin" \
    $name [$driver getName] [[$driver getMaster] getName] [expr {[lindex $from 0] / double($dbu)}] \
    [expr {[lindex $from 1] / double($dbu)}] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
    [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]]
}
