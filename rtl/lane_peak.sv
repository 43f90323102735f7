// Energy of every written accumulator word, the lane's best over the sweep and its drift order.
module lane_peak (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] write_data,
  input  logic        peak_valid,
  input  logic        peak_start,
  input  logic [2:0]  peak_drift,
  input  logic [5:0]  peak_tap,
  input  logic        order_fix,
  input  logic        peak_report,
  output logic [2:0]  order_best,
  output logic [31:0] best_energy,
  output logic [2:0]  best_drift,
  output logic [5:0]  best_tap
);

  // SQUARE PARTS
  // I * I = 2^16 * H * H + 2^9 * H * L + L * L, with H the signed upper and L the unsigned lower
  // byte. Bit 1 of a square is always zero, so it is not stored.
  logic signed [7:0]  i_high;
  logic signed [8:0]  i_low;
  logic signed [7:0]  q_high;
  logic signed [8:0]  q_low;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [14:0]        i_high_product;
  logic [15:0]        i_low_product;
  logic [14:0]        q_high_product;
  logic [15:0]        q_low_product;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [13:0]        i_high_square;
  logic signed [16:0] i_cross;
  logic [14:0]        i_low_square;
  logic [13:0]        q_high_square;
  logic signed [16:0] q_cross;
  logic [14:0]        q_low_square;

  assign i_high = write_data[31:24];
  assign i_low = {1'b0, write_data[23:16]};
  assign q_high = write_data[15:8];
  assign q_low = {1'b0, write_data[7:0]};
  assign i_high_product = i_high * i_high;
  assign i_low_product = 16'(i_low * i_low);
  assign q_high_product = q_high * q_high;
  assign q_low_product = 16'(q_low * q_low);

  always_ff @(posedge clk) begin
    i_high_square <= {i_high_product[14:2], i_high_product[0]};
    i_cross <= i_high * i_low;
    i_low_square <= {i_low_product[15:2], i_low_product[0]};
    q_high_square <= {q_high_product[14:2], q_high_product[0]};
    q_cross <= q_high * q_low;
    q_low_square <= {q_low_product[15:2], q_low_product[0]};
  end

  // ENERGY
  logic [31:0] i_parts;
  logic [31:0] q_parts;
  logic [31:0] cross_sum;
  logic [31:0] energy;

  assign i_parts = {1'b0, i_high_square[13:1], 1'b0, i_high_square[0], i_low_square[14:1], 1'b0, i_low_square[0]};
  assign q_parts = {1'b0, q_high_square[13:1], 1'b0, q_high_square[0], q_low_square[14:1], 1'b0, q_low_square[0]};
  assign cross_sum = (32'(i_cross) + 32'(q_cross)) << 9;

  always_ff @(posedge clk) begin
    energy <= i_parts + q_parts + cross_sum;
  end

  // RUNNING BEST
  // The key orders by energy, then lower drift, then lower tap, so the visit order never decides.
  logic [40:0] element_key;
  logic [40:0] best_key;

  assign element_key = {energy, ~peak_drift, ~peak_tap};

  always_ff @(posedge clk) begin
    if (peak_valid && (peak_start || element_key > best_key)) begin
      best_key <= element_key;
    end
  end

  // DRIFT ORDER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order_best <= 3'd6;
    end else if (order_fix) begin
      order_best <= ~best_key[8:6];
    end
  end

  // REPORT
  always_ff @(posedge clk) begin
    if (peak_report) begin
      best_energy <= best_key[40:9];
      best_drift <= ~best_key[8:6];
      best_tap <= ~best_key[5:0];
    end
  end

endmodule
