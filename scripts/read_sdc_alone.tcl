# The delivered constraints must read on a machine without the sign-off command, so this
# session refuses every source command, and the helper's procedures do not exist.
proc source {args} {
  error "sources [lindex $args end]"
}

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design combiner

# READ EACH MODE
# Every warning fails, a name that matches nothing among them.
set failed 0
foreach sdc $::env(SDC_FILES) {
  set name [file tail $sdc]
  sta::redirect_string_begin
  set code [catch {read_sdc -mode [file rootname $name] $sdc} message]
  set text [sta::redirect_string_end]
  set problems [expr {$code ? [list $message] : {}}]
  foreach line [split $text "\n"] {
    if {[regexp -nocase {warning|error|not found|matches no} $line]} {
      lappend problems $line
    }
  }
  foreach problem $problems {
    puts "FAIL sdc: $name: $problem"
    set failed 1
  }
  if {![llength $problems]} {
    puts "PASS sdc: $name read alone, without a warning"
  }
}
if {$failed} {
  exit 1
}
