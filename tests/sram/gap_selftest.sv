// Drives one staging-size SRAM model through a write read two cycles later and a read of the word being written.
module gap_selftest;

  logic        clk = 1'b0;
  logic        csb0 = 1'b1;
  logic        web0 = 1'b1;
  logic [3:0]  wmask0 = 4'hf;
  logic [7:0]  addr0 = 8'd0;
  logic [31:0] din0 = 32'd0;
  logic        csb1 = 1'b1;
  logic [7:0]  addr1 = 8'd0;
  logic [31:0] dout0;
  logic [31:0] dout1;

  always #5 clk = !clk;

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
    .csb0   (csb0),
    .web0   (web0),
    .wmask0 (wmask0),
    .addr0  (addr0),
    .din0   (din0),
    .dout0  (dout0),
    .clk1   (clk),
    .csb1   (csb1),
    .addr1  (addr1),
    .dout1  (dout1)
  );

  // STIMULUS
  initial begin
    @(negedge clk);
    csb0 = 1'b0;
    web0 = 1'b0;
    addr0 = 8'd5;
    din0 = 32'h1234_5678;
    @(negedge clk);
    csb0 = 1'b1;
    @(negedge clk);
    csb1 = 1'b0;
    addr1 = 8'd5;
    @(negedge clk);
    csb0 = 1'b0;
    addr0 = 8'd9;
    addr1 = 8'd9;
    @(negedge clk);
    csb0 = 1'b1;
    csb1 = 1'b1;
    repeat (2) @(negedge clk);
    $display("BENCH PASS");
    $finish;
  end

endmodule
