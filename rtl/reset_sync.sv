// Two-stage reset synchronizer with asynchronous assertion and a test-mode bypass. The second
// stage is built COPIES times, each copy for one part of the die, and every copy samples the
// one first stage, so that all copies release in the same cycle.
module reset_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,
  output logic [COPIES-1:0] rst_n_out
);

  logic              stage_first;
  logic [COPIES-1:0] stage_second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_first <= 1'b0;
      stage_second <= '0;
    end else begin
      stage_first <= 1'b1;
      stage_second <= {COPIES{stage_first}};
    end
  end

  // Scan needs the pin to reach every register directly.
  assign rst_n_out = test_mode ? {COPIES{rst_n}} : stage_second;

endmodule
