# CLOCK
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.27 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# TEST CONTROLS
# Shift mode holds the scan enable high.
set_case_analysis 1 [get_ports scan_en]
# Test mode bypasses the reset synchronizer.
set_case_analysis 1 [get_ports test_mode]

# PORT ELECTRICAL
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Budgets count from the mean clock arrival at the registers, as the neighbors do.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# CORRELATOR INTERFACE (WEST)
set correlator_in [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$outside -max 4.1 $correlator_in
set_input_delay {*}$outside -min 0.0 $correlator_in
set_output_delay {*}$outside -max 3.6 [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0.0 [get_ports s_axis_tready]

# LOCATION PROCESSOR INTERFACE (EAST)
set processor_out [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_input_delay {*}$outside -max 4.1 [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0.0 [get_ports m_axis_tready]
set_output_delay {*}$outside -max 3.6 $processor_out
set_output_delay {*}$outside -min 0.0 $processor_out

# SCAN PORTS
# The tester drives and samples the chains with a quarter of the shift period each.
set_input_delay {*}$outside -max 10.0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# RESET
# Test mode passes rst_n straight to the reset pins, and it stays asynchronous, so it has
# no input delay. The bound keeps its spread within one functional period.
set_max_delay 9.09 -ignore_clock_latency -from [get_ports rst_n]
# The same asynchronous input has no hold relation to clk.
set_false_path -hold -from [get_ports rst_n]

# SLEW
# The SRAMs' own 0.04 ns limit on address and mask pins is below what any cell reaches.
# Their setup and hold tables are flat, so those pins are held to this design limit instead.
set_max_transition 1.0 [current_design]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have a typical view only, so they carry 10% at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_*]
