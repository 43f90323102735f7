// Registered per-lane 64-way tap select at the lane's offset, built as one slice per tap bit.
module shift_xbar #(
  parameter int LANES = 9
) (
  input  logic                 clk,
  input  logic [64*24-1:0]     swept_taps,
  input  logic [5:0]           issue_tap,
  input  logic                 offset_write,
  input  logic                 offset_load,
  input  logic [3:0]           param_lane,
  input  logic [12:0]          param_offset,
  output logic [LANES*24-1:0]  lane_taps
);

  function automatic logic mux4(input logic [3:0] data, input logic [1:0] select);
    return data[select];
  endfunction

  // OFFSETS AND SELECTS
  logic [12:0]            offset_next [LANES];
  logic [12:0]            offset      [LANES];
  // The 24 bit slices lie side by side across the crossbar, so each group of six slices
  // registers its own copy of the selects.
  localparam int GROUPS = 4;
  localparam int GROUP_SLICES = 24 / GROUPS;

  logic [12:0]            source      [LANES];
  logic [5:0]             select      [GROUPS][LANES];
  logic [LANES-1:0]       select_hit  [GROUPS];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (offset_write && param_lane == 4'(lane)) begin
        offset_next[lane] <= param_offset;
      end
      if (offset_load) begin
        offset[lane] <= offset_next[lane];
      end
    end
  end

  // Tap j reads x[j - off], and a source outside 0..63 reads zero at any offset width.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      source[lane] = {7'd0, issue_tap} - offset[lane];
    end
  end

  always_ff @(posedge clk) begin
    for (int group = 0; group < GROUPS; group++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        select[group][lane] <= source[lane][5:0];
        select_hit[group][lane] <= source[lane][12:6] == 7'd0;
      end
    end
  end

  // BIT SLICES
  for (genvar b = 0; b < 24; b++) begin : g_bit
    localparam int GROUP = b / GROUP_SLICES;

    logic [63:0]      column;
    logic [LANES-1:0] slice_out;

    for (genvar tap = 0; tap < 64; tap++) begin : g_column
      assign column[tap] = swept_taps[tap*24 + b];
    end

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      logic [15:0] level1;
      logic [3:0]  level2;
      logic        level3;

      for (genvar m = 0; m < 16; m++) begin : g_level1
        assign level1[m] = mux4(column[m*4 +: 4], select[GROUP][lane][1:0]);
      end

      for (genvar m = 0; m < 4; m++) begin : g_level2
        assign level2[m] = mux4(level1[m*4 +: 4], select[GROUP][lane][3:2]);
      end

      assign level3 = mux4(level2, select[GROUP][lane][5:4]);

      always_ff @(posedge clk) begin
        slice_out[lane] <= level3 && select_hit[GROUP][lane];
      end

      assign lane_taps[lane*24 + b] = slice_out[lane];
    end
  end

endmodule
