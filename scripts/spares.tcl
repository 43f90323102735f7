# SPARE CELLS
# A cell named spare_* is unused while every input sits on a net that a tie cell alone
# drives and its outputs drive nothing but unused spares (a group's tie cell drives its own
# spares). spare_use names the first connection that breaks this, or gives nothing for an
# unused spare, because a patch may have wired a spare into the logic. Inputs are read
# before outputs, so that a tie cell is the only spare whose loads are looked at.
proc tie_driven {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 0
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  if {[llength $drivers] != 1} {
    return 0
  }
  foreach mterm [[[lindex $drivers 0] getMaster] getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
      return 0
    }
  }
  return 1
}

proc spare_use {inst} {
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} {
        lappend outputs $pin $net
      }
    } elseif {$net eq "NULL"} {
      return "$pin is open"
    } elseif {![tie_driven $net]} {
      return "$pin is on [$net getName]"
    }
  }
  foreach {pin net} $outputs {
    if {[llength [$net getBTerms]] > 0} {
      return "$pin drives [$net getName]"
    }
    foreach load [$net getITerms] {
      set other [$load getInst]
      if {$other eq $inst} continue
      if {![string match spare_* [$other getName]] || [spare_use $other] ne ""} {
        return "$pin drives [$net getName]"
      }
    }
  }
  return ""
}
