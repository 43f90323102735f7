// Reset synchronizers for simulation, with chosen copies leaving reset later than the others.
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
  logic [63:0]       late_mask;        // bit i holds copy i back
  int                late_edges;
  int                edges_left [COPIES];

  // SKEW SETTINGS
  initial begin
    if (!$value$plusargs("late_mask=%h", late_mask))
      late_mask = '0;
    if (!$value$plusargs("late_edges=%d", late_edges))
      late_edges = 1;
    if (COPIES < 64 && (late_mask >> COPIES) != 0) begin
      $display("BENCH FAIL reset skew: late_mask %0h names copies beyond the %0d that exist", late_mask, COPIES);
      $fatal(1, "reset_sync stand-in");
    end
    if (late_edges < 1) begin
      $display("BENCH FAIL reset skew: late_edges %0d is below 1", late_edges);
      $fatal(1, "reset_sync stand-in");
    end
    $display("reset skew: %0d copies, late_mask %0h, %0d edges late", COPIES, late_mask, late_edges);
  end

  // SYNCHRONIZERS
  // A late copy's first stage keeps sampling 0 for late_edges edges after rst_n rises, as a first
  // stage does whose setup and hold window the release has hit. The second stage is unchanged.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_first <= '0;
      stage_second <= '0;
      for (int i = 0; i < COPIES; i++)
        edges_left[i] <= late_mask[i] ? late_edges : 0;
    end else begin
      for (int i = 0; i < COPIES; i++) begin
        if (edges_left[i] > 0)
          edges_left[i] <= edges_left[i] - 1;
        stage_first[i] <= edges_left[i] == 0;
      end
      stage_second <= stage_first;
    end
  end

  assign rst_n_out = test_mode ? {COPIES{rst_n}} : stage_second;

endmodule
