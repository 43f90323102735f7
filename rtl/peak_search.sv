// Cross-lane maximum of the lane peaks as a registered chain along the band, ties going to
// the lowest lane.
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

  // CHAIN ORDER
  // Lanes 0 to NORTH-1 have their banks in the north row and the others in the south row,
  // each row from west to east. The chain visits the rows in turn, 0, NORTH, 1, NORTH+1 and
  // so on, so that each step crosses the band once and only one entry's wires cross any
  // point along it.
  localparam int NORTH = (LANES + 1) / 2;
  localparam int DATA = 45;

  function automatic int chain_lane(input int position);
    return (position % 2 == 0) ? position / 2 : NORTH + position / 2;
  endfunction

  // An entry holds energy, drift, tap and lane. The lane's entry replaces the one from the
  // chain on a larger energy, or on an equal energy from a lower lane.
  function automatic logic [DATA-1:0] better(input logic [DATA-1:0] held, input logic [DATA-1:0] lane);
    logic larger;
    logic lower;
    larger = lane[DATA-1 -: 32] > held[DATA-1 -: 32];
    lower = lane[DATA-1 -: 32] == held[DATA-1 -: 32] && lane[3:0] < held[3:0];
    return (larger || lower) ? lane : held;
  endfunction

  // CHAIN
  // The lane results stay stable from one final sweep's report to the next, 512 cycles or
  // more, so every stage can take its lane's result without an enable.
  logic [LANES-1:0][DATA-1:0] entry;

  for (genvar position = 0; position < LANES; position++) begin : g_stage
    localparam int LANE = chain_lane(position);

    logic [DATA-1:0] own;

    assign own = {lane_energy[LANE*32 +: 32], lane_drift[LANE*3 +: 3], lane_tap[LANE*6 +: 6], 4'(LANE)};

    if (position == 0) begin : g_head
      always_ff @(posedge clk) begin
        entry[position] <= own;
      end
    end else begin : g_link
      always_ff @(posedge clk) begin
        entry[position] <= better(entry[position-1], own);
      end
    end
  end

  assign best_energy = entry[LANES-1][DATA-1 -: 32];
  assign best_drift = entry[LANES-1][12:10];
  assign best_tap = entry[LANES-1][9:4];
  assign best_lane = entry[LANES-1][3:0];

  // VALID PIPELINE
  logic [LANES-1:0] valid_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_delay <= '0;
    end else begin
      valid_delay <= {valid_delay[LANES-2:0], best_valid};
    end
  end

  assign best_found = valid_delay[LANES-1];

endmodule
