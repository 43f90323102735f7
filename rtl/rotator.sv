// Complex rotation of a tap by the lane's phase, rounded to nearest even and saturated to 11 bits.
module rotator (
  input  logic               clk,
  input  logic [23:0]        tap,
  input  logic signed [15:0] cosine,
  input  logic signed [15:0] sine,
  output logic signed [10:0] rotated_i,
  output logic signed [10:0] rotated_q
);

  // PARTIAL PRODUCTS
  // Each 12-bit component is split into a signed upper and an unsigned lower 6 bits,
  // which keeps every multiplier of this stage at six rows.
  logic signed [5:0]  i_high;
  logic signed [6:0]  i_low;
  logic signed [5:0]  q_high;
  logic signed [6:0]  q_low;
  logic signed [20:0] i_high_cos;
  logic signed [20:0] i_low_cos;
  logic signed [20:0] i_high_sin;
  logic signed [20:0] i_low_sin;
  logic signed [20:0] q_high_cos;
  logic signed [20:0] q_low_cos;
  logic signed [20:0] q_high_sin;
  logic signed [20:0] q_low_sin;

  assign i_high = tap[23:18];
  assign i_low = {1'b0, tap[17:12]};
  assign q_high = tap[11:6];
  assign q_low = {1'b0, tap[5:0]};

  always_ff @(posedge clk) begin
    i_high_cos <= i_high * cosine;
    i_low_cos <= i_low * cosine;
    i_high_sin <= i_high * sine;
    i_low_sin <= i_low * sine;
    q_high_cos <= q_high * cosine;
    q_low_cos <= q_low * cosine;
    q_high_sin <= q_high * sine;
    q_low_sin <= q_low * sine;
  end

  // PRODUCT SUMS
  logic signed [27:0] product_i;
  logic signed [27:0] product_q;

  always_ff @(posedge clk) begin
    product_i <= ((28'(i_high_cos) + 28'(q_high_sin)) <<< 6) + 28'(i_low_cos) + 28'(q_low_sin);
    product_q <= ((28'(q_high_cos) - 28'(i_high_sin)) <<< 6) + 28'(q_low_cos) - 28'(i_low_sin);
  end

  // ROUND AND SATURATE
  function automatic logic signed [10:0] round_saturate(input logic signed [27:0] value);
    logic signed [12:0] quotient;
    logic               round_up;
    logic signed [13:0] rounded;
    quotient = value[27:15];
    round_up = value[14] && ((value[13:0] != 14'd0) || value[15]);
    rounded = 14'(quotient) + 14'(round_up);
    if (rounded > 14'sd1023) begin
      return 11'sd1023;
    end else if (rounded < -14'sd1024) begin
      return -11'sd1024;
    end
    return rounded[10:0];
  endfunction

  always_ff @(posedge clk) begin
    rotated_i <= round_saturate(product_i);
    rotated_q <= round_saturate(product_q);
  end

endmodule
