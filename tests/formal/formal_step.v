// Previous-step values for proofs that see both clock edges.
module formal_step (
  input         clk,
  input  [63:0] watched,
  output        started,
  output        clk_past,
  output [63:0] watched_past
);

  reg        started_reg = 1'b0;
  reg        clk_reg = 1'b0;
  reg [63:0] watched_reg;

  always @($global_clock) begin
    started_reg <= 1'b1;
    clk_reg <= clk;
    watched_reg <= watched;
  end

  assign started = started_reg;
  assign clk_past = clk_reg;
  assign watched_past = watched_reg;

endmodule
