# TEST CONTROLS
# The layout is timed with scan_en and test_mode free, so that shift paths get hold repair
# too. The saved constraints of later steps keep them free.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_input_delay -clock clk 0.0 [get_ports {scan_en test_mode}]
