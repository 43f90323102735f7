# The platform's technology LEF prices the cuts by sheet resistance, a via3 at about a tenth
# of an ohm. Each cut layer takes the kit's resistance per cut from its technology LEF.
set tech [ord::get_db_tech]
set cuts 0
set layer ""
set lef [open $::env(CUT_LEF)]
while {[gets $lef line] >= 0} {
  if {[regexp {^LAYER\s+(\S+)} $line -> layer]} continue
  if {![regexp {^\s+RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} continue
  set tech_layer [$tech findLayer $layer]
  if {$tech_layer ne "NULL" && [$tech_layer getType] eq "CUT"} {
    $tech_layer setResistance $ohms
    incr cuts
  }
}
close $lef
if {$cuts == 0} {
  error "no cut resistance found in $::env(CUT_LEF)"
}
puts "Extraction: resistance of $cuts cut layers from $::env(CUT_LEF)"
