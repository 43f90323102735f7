 wire spare_planted_zero;
 sky130_fd_sc_hd__conb_1 spare_planted_tie (.LO(spare_planted_zero));
 sky130_fd_sc_hd__sdfxtp_1 spare_planted_sdfxtp_1_0 (.CLK(spare_planted_zero),
    .D(spare_planted_zero),
    .SCD(spare_planted_zero),
    .SCE(spare_planted_zero));
 sky130_fd_sc_hd__sdfrtp_1 spare_planted_sdfrtp_1_0 (.CLK(@CLOCK@),
    .D(spare_planted_zero),
    .RESET_B(spare_planted_zero),
    .SCD(spare_planted_zero),
    .SCE(spare_planted_zero));
 sky130_fd_sc_hd__nand2_2 spare_planted_nand2_2_0 (.A(spare_planted_zero),
    .B(spare_planted_zero));
