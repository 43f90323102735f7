# MASTERS
# For spares the cone is mapped onto the spare masters alone, with every other library cell
# barred; otherwise onto the library less the flow's barred cells.
set_thread_count 1
read_liberty $::env(SLOW_LIB)
if {$::env(SPARE_MASTERS) ne ""} {
  set barred {}
  foreach cell [get_lib_cells *] {
    if {[get_name $cell] ni $::env(SPARE_MASTERS)} {
      lappend barred [get_name $cell]
    }
  }
  set_dont_use $barred
} else {
  set_dont_use -quiet $::env(CONE_DONT_USE)
}
set_tie_cells -low {sky130_fd_sc_hd__conb_1 LO} -high {sky130_fd_sc_hd__conb_1 HI}
set_port_buffer -none

# CONE
read_verilog $::env(CONE_RTL)
link_design cone
read_sdc $::env(CONE_SDC)
synthesize
write_netlist $::env(CONE_NETLIST)
