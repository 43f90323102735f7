// Iterative CORDIC giving one lane's cosine and sine, one rotation step per cycle.
module phase_gen (
  input  logic               clk,
  input  logic               theta_load,
  input  logic [15:0]        theta,
  input  logic               cordic_run,
  input  logic [3:0]         cordic_step,
  input  logic               phase_advance,
  output logic signed [15:0] cosine,
  output logic signed [15:0] sine
);

  localparam logic signed [17:0] START_X = 18'sd39797;

  function automatic logic signed [18:0] step_angle(input logic [3:0] step);
    case (step)
      4'd0:    return 19'sd131072;
      4'd1:    return 19'sd77376;
      4'd2:    return 19'sd40884;
      4'd3:    return 19'sd20753;
      4'd4:    return 19'sd10417;
      4'd5:    return 19'sd5213;
      4'd6:    return 19'sd2607;
      4'd7:    return 19'sd1304;
      4'd8:    return 19'sd652;
      4'd9:    return 19'sd326;
      4'd10:   return 19'sd163;
      4'd11:   return 19'sd81;
      4'd12:   return 19'sd41;
      4'd13:   return 19'sd20;
      4'd14:   return 19'sd10;
      default: return 19'sd5;
    endcase
  endfunction

  logic [1:0]          quadrant;
  logic signed [17:0]  x;
  logic signed [17:0]  y;
  logic signed [18:0]  z;
  logic signed [17:0]  x_shifted;
  logic signed [17:0]  y_shifted;
  logic signed [18:0]  angle;

  // ROTATION STEPS
  assign x_shifted = x >>> cordic_step;
  assign y_shifted = y >>> cordic_step;
  assign angle = step_angle(cordic_step);

  always_ff @(posedge clk) begin
    if (theta_load) begin
      quadrant <= theta[15:14];
      x <= START_X;
      y <= 18'sd0;
      z <= {1'b0, theta[13:0], 4'd0};
    end else if (cordic_run) begin
      if (!z[18]) begin
        x <= x - y_shifted;
        y <= y + x_shifted;
        z <= z - angle;
      end else begin
        x <= x + y_shifted;
        y <= y - x_shifted;
        z <= z + angle;
      end
    end
  end

  // QUADRANT AND ROUNDING
  // The output is (v + 2) >>> 2, taken as v[17:2] + v[1], and bit 0 of v never matters. A negated
  // output uses v = ~x, since (~x + 2) >>> 2 equals -((x + 2) >>> 2), so no negator is needed.
  logic [16:0] cosine_source;
  logic [16:0] sine_source;

  always_comb begin
    case (quadrant)
      2'd0: begin
        cosine_source = x[17:1];
        sine_source = y[17:1];
      end
      2'd1: begin
        cosine_source = ~y[17:1];
        sine_source = x[17:1];
      end
      2'd2: begin
        cosine_source = ~x[17:1];
        sine_source = ~y[17:1];
      end
      default: begin
        cosine_source = y[17:1];
        sine_source = ~x[17:1];
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (phase_advance) begin
      cosine <= cosine_source[16:1] + 16'(cosine_source[0]);
      sine <= sine_source[16:1] + 16'(sine_source[0]);
    end
  end

endmodule
