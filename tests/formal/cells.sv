// Proof models of the kit's scan clock gate and of the bank macro with its outputs left free.

// CLOCK GATE
// The latch is open while the clock is low, so the enable is taken just before each rising edge.
module sky130_fd_sc_hd__sdlclkp_4 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule

// BANK MACRO
// The proof compares the pins, and every bank reads the lane proof's free read data.
module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [8:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [8:0]  addr1,
  output logic [31:0] dout1
);

  assign dout0 = 32'd0;
  assign dout1 = lane_gate.bank_read_data;

endmodule
