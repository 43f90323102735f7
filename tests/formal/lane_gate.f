cells.sv
clock_gate.sv
phase_gen.sv
rotator.sv
lane_acc.sv
sram_512x32.sv
sweep_ctrl.sv
sweep_facts.sv
lane_gate.sv
