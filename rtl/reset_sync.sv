// Two-stage reset synchronizers with asynchronous assertion and a test-mode bypass, one for
// each part of the die (COPIES), so that no reset net spans the die. Each first stage feeds
// only its own second stage.
module reset_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,
  output logic [COPIES-1:0] rst_n_out
);

  logic [COPIES-1:0] stage_first;
  logic [COPIES-1:0] stage_second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_first <= '0;
      stage_second <= '0;
    end else begin
      stage_first <= '1;
      stage_second <= stage_first;
    end
  end

  // Scan needs the pin to reach every register directly.
  assign rst_n_out = test_mode ? {COPIES{rst_n}} : stage_second;

endmodule
