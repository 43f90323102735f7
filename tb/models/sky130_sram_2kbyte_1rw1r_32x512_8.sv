module sky130_sram_2kbyte_1rw1r_32x512_8 (
  clk0, csb0, web0, wmask0, addr0, din0, dout0,
  clk1, csb1, addr1, dout1
);

  input clk0;
  input csb0;
  input web0;
  input [3:0] wmask0;
  input [8:0] addr0;
  input [31:0] din0;
  output reg [31:0] dout0;
  input clk1;
  input csb1;
  input [8:0] addr1;
  output reg [31:0] dout1;

  reg [31:0] memory [0:511];
  reg csb0_reg;
  reg web0_reg;
  reg [3:0] wmask0_reg;
  reg [8:0] addr0_reg;
  reg [31:0] din0_reg;
  reg csb1_reg;
  reg [8:0] addr1_reg;

  // Inputs are latched at the rising edge, and writes and reads happen at the falling edge. Read data is
  // unknown from the rising edge on, as in the macro, so a read that is not captured at the next rising
  // edge shows as X. A port 1 read of the word that port 0 writes in the same cycle is X too.

  // PORT 0
  always @(posedge clk0 or negedge clk0) begin
    if (clk0) begin
      csb0_reg <= csb0;
      web0_reg <= web0;
      wmask0_reg <= wmask0;
      addr0_reg <= addr0;
      din0_reg <= din0;
      dout0 <= 32'bx;
    end else if (!csb0_reg) begin
      if (web0_reg) begin
        dout0 <= memory[addr0_reg];
      end else begin
        if (wmask0_reg[0])
          memory[addr0_reg][7:0] <= din0_reg[7:0];
        if (wmask0_reg[1])
          memory[addr0_reg][15:8] <= din0_reg[15:8];
        if (wmask0_reg[2])
          memory[addr0_reg][23:16] <= din0_reg[23:16];
        if (wmask0_reg[3])
          memory[addr0_reg][31:24] <= din0_reg[31:24];
      end
    end
  end

  // PORT 1
  always @(posedge clk1 or negedge clk1) begin
    if (clk1) begin
      csb1_reg <= csb1;
      addr1_reg <= addr1;
      dout1 <= 32'bx;
    end else if (!csb1_reg) begin
      if (!csb0_reg && !web0_reg && wmask0_reg != 4'b0000 && addr0_reg == addr1_reg)
        dout1 <= 32'bx;
      else
        dout1 <= memory[addr1_reg];
    end
  end

endmodule
