# SPARE MASTERS
# The patch's gates are mapped again onto the masters that the spare cells offer, and every
# other library cell is barred.
set_thread_count 1
read_liberty $::env(SLOW_LIB)
set barred {}
foreach cell [get_lib_cells *] {
  if {[get_name $cell] ni $::env(SPARE_MASTERS)} {
    lappend barred [get_name $cell]
  }
}
set_dont_use $barred
set_tie_cells -low {sky130_fd_sc_hd__conb_1 LO} -high {sky130_fd_sc_hd__conb_1 HI}
set_port_buffer -none

# CONE
read_verilog $::env(CONE_RTL)
link_design cone
read_sdc $::env(CONE_SDC)
synthesize
write_netlist $::env(CONE_NETLIST)
