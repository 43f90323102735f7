// Proof model of the 256x32 macro as the bench's model behaves, keeping the one word that the proof tracks.
module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [7:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [7:0]  addr1,
  output logic [31:0] dout1
);

  // PORT 0
  // Inputs are latched at the rising edge and the write lands at the falling edge. The latch
  // starts idle, as after any edge in reset.
  logic        csb0_reg = 1'b1;
  logic        web0_reg = 1'b1;
  logic [3:0]  wmask0_reg = 4'd0;
  logic [7:0]  addr0_reg = 8'd0;
  logic [31:0] din0_reg = 32'd0;
  logic [31:0] tracked_word;
  logic        writing;

  always_ff @(posedge clk0) begin
    csb0_reg <= csb0;
    web0_reg <= web0;
    wmask0_reg <= wmask0;
    addr0_reg <= addr0;
    din0_reg <= din0;
  end

  assign writing = !csb0_reg && !web0_reg && wmask0_reg != 4'd0;

  always_ff @(negedge clk0) begin
    if (writing && addr0_reg == stage_clock.tracked_address) begin
      for (int byte_lane = 0; byte_lane < 4; byte_lane++) begin
        if (wmask0_reg[byte_lane]) begin
          tracked_word[byte_lane*8 +: 8] <= din0_reg[byte_lane*8 +: 8];
        end
      end
    end
  end

  assign dout0 = stage_clock.unknown_word;

  // PORT 1
  // Read data is unknown from the rising edge until the read at the falling edge, and a read
  // of the word that port 0 writes in the same cycle is unknown too. Words other than the
  // tracked one read as free data, the same on both sides.
  logic        csb1_reg = 1'b1;
  logic [7:0]  addr1_reg = 8'd0;
  logic        read_done = 1'b0;
  logic [31:0] read_word;

  always_ff @(posedge clk1) begin
    csb1_reg <= csb1;
    addr1_reg <= addr1;
  end

  always_ff @(negedge clk1) begin
    read_done <= !csb1_reg;
    if (writing && addr0_reg == addr1_reg) begin
      read_word <= stage_clock.unknown_word;
    end else if (addr1_reg == stage_clock.tracked_address) begin
      read_word <= tracked_word;
    end else begin
      read_word <= stage_clock.other_word;
    end
  end

  assign dout1 = (!clk1 && read_done) ? read_word : stage_clock.unknown_word;

endmodule
