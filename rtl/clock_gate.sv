// Wrapper for the kit's integrated clock gate with scan override.
module clock_gate #(
  parameter int DRIVE = 1
) (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  if (DRIVE >= 4) begin : g_drive4
    sky130_fd_sc_hd__sdlclkp_4 u_cell (
      .CLK  (clk),
      .GATE (enable),
      .SCE  (scan_en),
      .GCLK (gated_clk)
    );
  end else if (DRIVE == 2) begin : g_drive2
    sky130_fd_sc_hd__sdlclkp_2 u_cell (
      .CLK  (clk),
      .GATE (enable),
      .SCE  (scan_en),
      .GCLK (gated_clk)
    );
  end else begin : g_drive1
    sky130_fd_sc_hd__sdlclkp_1 u_cell (
      .CLK  (clk),
      .GATE (enable),
      .SCE  (scan_en),
      .GCLK (gated_clk)
    );
  end

endmodule
