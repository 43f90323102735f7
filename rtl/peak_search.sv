// Pipelined cross-lane maximum of the lane peaks, ties going to the lowest lane.
module peak_search #(
  parameter int LANES = 9
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                best_valid,
  input  logic [LANES*32-1:0] lane_energy,
  input  logic [LANES*3-1:0]  lane_drift,
  input  logic [LANES*6-1:0]  lane_tap,
  output logic                best_found,
  output logic [3:0]          best_lane,
  output logic [2:0]          best_drift,
  output logic [5:0]          best_tap,
  output logic [31:0]         best_energy
);

  localparam int LEVELS = $clog2(LANES);
  localparam int DATA = 41;

  // COMPARE TREE
  // An entry of level n holds energy, drift and tap in its upper 41 bits and, below them, the
  // lane's offset inside its group of 2^n lanes, one decision bit per level. The right child
  // always holds the higher lanes, so it wins only on a strictly larger energy. An entry with
  // no right child is a plain wire, and the lane results stay stable long after best_valid,
  // so a wire that skips a stage and the stages without enables are both exact.
  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = (LANES + (1 << level) - 1) >> level;
    localparam int BELOW = (LANES + (1 << (level - 1)) - 1) >> (level - 1);

    logic [DATA+level-1:0] entry [COUNT];
    logic [DATA+level-2:0] child [BELOW];

    if (level == 1) begin : g_inputs
      for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        assign child[lane] = {lane_energy[lane*32 +: 32], lane_drift[lane*3 +: 3], lane_tap[lane*6 +: 6]};
      end
    end else begin : g_below
      for (genvar index = 0; index < BELOW; index++) begin : g_index
        assign child[index] = g_level[level-1].entry[index];
      end
    end

    for (genvar index = 0; index < COUNT; index++) begin : g_entry
      logic [DATA+level-1:0] left;
      logic [DATA+level-1:0] winner;

      if (level == 1) begin : g_first
        assign left = {child[2*index], 1'b0};
      end else begin : g_later
        assign left = {child[2*index][DATA+level-2 -: DATA], 1'b0, child[2*index][level-2:0]};
      end

      if (2 * index + 1 < BELOW) begin : g_compare
        logic [DATA+level-1:0] right;

        if (level == 1) begin : g_first
          assign right = {child[2*index+1], 1'b1};
        end else begin : g_later
          assign right = {child[2*index+1][DATA+level-2 -: DATA], 1'b1, child[2*index+1][level-2:0]};
        end

        always_ff @(posedge clk) begin
          if (right[DATA+level-1 -: 32] > left[DATA+level-1 -: 32]) begin
            winner <= right;
          end else begin
            winner <= left;
          end
        end
      end else begin : g_pass
        assign winner = left;
      end

      assign entry[index] = winner;
    end
  end

  logic [DATA+LEVELS-1:0] root;

  assign root = g_level[LEVELS].entry[0];
  assign best_energy = root[DATA+LEVELS-1 -: 32];
  assign best_drift = root[LEVELS+8 -: 3];
  assign best_tap = root[LEVELS+5 -: 6];
  assign best_lane = 4'(root[LEVELS-1:0]);

  // VALID PIPELINE
  logic [LEVELS-1:0] valid_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_delay <= '0;
    end else begin
      valid_delay <= {valid_delay[LEVELS-2:0], best_valid};
    end
  end

  assign best_found = valid_delay[LEVELS-1];

endmodule
