# LIBRARIES
set_thread_count $::env(THREADS)
read_liberty $::env(SLOW_LIB)
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

# CELL CHOICE
# Enable flops have a slow scan twin, and scan flops and clock gates come only from the
# scan swap and the RTL.
set_dont_use [concat $::env(DONT_USE_CELLS) {
  sky130_fd_sc_hd__edf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__dlclkp*
  sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr* sky130_fd_sc_hd__dfbb* sky130_fd_sc_hd__dfrtn*
}]

# REGISTERS
# Registers keep their names and their number, so equal pipeline registers of different
# lanes stay apart and the netlist checks register by register against the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
read_rtl -top $::env(TOP) -parameter LANES=$::env(LANES) {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC)

# WIRE
# At the specification's utilization the crossbar's wide reads set the routing, so wire is
# priced against area: the priced build has 8% less wire after global routing for 4% more
# cell area (runs/utilization_50.rst).
set_layout_estimate -figures {wire_price 0.5}

synthesize
set out $::env(OUT_DIR)
write_netlist $out/$::env(TOP).v
write_register_record $out/registers.tsv
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 > $out/paths.rpt
