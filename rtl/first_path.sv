// Read-back of the best hypothesis, first-path threshold search and report assembly.
module first_path #(
  // Cycles from a read-back request to its word on readback_data.
  parameter int READ_DELAY = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        best_found,
  input  logic [3:0]  best_lane,
  input  logic [2:0]  best_drift,
  input  logic [5:0]  best_tap,
  input  logic [31:0] best_energy,
  input  logic [7:0]  report_fraction,
  input  logic [7:0]  report_fragments,
  input  logic [7:0]  report_discards,
  input  logic [7:0]  report_restarts,
  input  logic [7:0]  report_drops,
  input  logic [7:0]  report_overflows,
  output logic        readback_enable,
  output logic [3:0]  readback_lane,
  output logic [8:0]  readback_address,
  input  logic [31:0] readback_data,
  output logic        report_write,
  output logic [6:0]  report_address,
  output logic [31:0] report_data,
  output logic        report_complete
);

  // READ-BACK REQUESTS
  logic [5:0] peak_tap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readback_enable <= 1'b0;
    end else begin
      if (best_found) begin
        readback_enable <= 1'b1;
      end else if (readback_address[5:0] == 6'd63) begin
        readback_enable <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (best_found) begin
      readback_lane <= best_lane;
      readback_address <= {best_drift, 6'd0};
      peak_tap <= best_tap;
    end else if (readback_enable) begin
      readback_address[5:0] <= readback_address[5:0] + 6'd1;
    end
  end

  // STEP PIPELINE
  // Bit READ_DELAY-1 marks read-back data on readback_data, READ_DELAY cycles after its
  // request, and the three bits above it the partial squares, the squares and the threshold
  // result.
  localparam int DATA_STEP = READ_DELAY - 1;

  logic [DATA_STEP+3:0] step;
  logic       data_valid;
  logic       qualify_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
    end else begin
      step <= {step[DATA_STEP+2:0], readback_enable};
    end
  end

  assign data_valid = step[DATA_STEP];
  assign qualify_valid = step[DATA_STEP+3];

  // THRESHOLD
  // 256 * E > F * P holds exactly when E > floor(F * P / 256). The peak inputs stay stable
  // for the whole read-back, so these stages run without enables.
  logic [15:0] fraction_product [4];
  logic [31:0] threshold;

  always_ff @(posedge clk) begin
    for (int part = 0; part < 4; part++) begin
      fraction_product[part] <= report_fraction * best_energy[part*8 +: 8];
    end
    threshold <= {fraction_product[3], fraction_product[1]} + {8'd0, fraction_product[2], fraction_product[0][15:8]};
  end

  // ENERGY AND COMPARE
  // Each square is split into 8-bit halves, a signed high byte and an unsigned low byte, so
  // that one stage forms the partial products and the next adds them. Bit 1 of a square is
  // always zero, so the square registers leave it out.
  logic [14:0] high_high_full [2];
  logic [15:0] low_low_full [2];
  logic [30:0] square_full [2];
  logic [13:0] high_high [2];
  logic [16:0] high_low [2];
  logic [14:0] low_low [2];
  logic [29:0] square [2];
  logic        qualify;
  logic        qualify_carry;

  for (genvar part = 0; part < 2; part++) begin : g_square
    assign high_high_full[part] = 15'($signed(readback_data[part*16+8 +: 8]) * $signed(readback_data[part*16+8 +: 8]));
    assign low_low_full[part] = readback_data[part*16 +: 8] * readback_data[part*16 +: 8];
    assign square_full[part] = {high_high[part][13:1], 1'b0, high_high[part][0], 16'd0} + {{5{high_low[part][16]}}, high_low[part], 9'd0} + {15'd0, low_low[part][14:1], 1'b0, low_low[part][0]};
  end

  always_ff @(posedge clk) begin
    for (int part = 0; part < 2; part++) begin
      high_high[part] <= {high_high_full[part][14:2], high_high_full[part][0]};
      high_low[part] <= 17'($signed(readback_data[part*16+8 +: 8]) * $signed({1'b0, readback_data[part*16 +: 8]}));
      low_low[part] <= {low_low_full[part][15:2], low_low_full[part][0]};
      square[part] <= {square_full[part][30:2], square_full[part][0]};
    end
    qualify <= qualify_carry;
  end

  // I^2 + Q^2 + ~T carries out of 32 bits exactly when I^2 + Q^2 > T, and with both squares at
  // most 2^30 the sum stays below 2^33.
  assign qualify_carry = 1'(({2'd0, square[0][29:1], 1'b0, square[0][0]} + {2'd0, square[1][29:1], 1'b0, square[1][0]} + {1'd0, ~threshold}) >> 32);

  // FIRST PATH
  logic [5:0] qualify_index;
  logic       found;
  logic [5:0] first_tap;
  logic       found_final;
  logic [5:0] first_tap_final;
  logic       last_qualify;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      qualify_index <= 6'd0;
      found <= 1'b0;
      first_tap <= 6'd0;
    end else begin
      if (best_found) begin
        qualify_index <= 6'd0;
        found <= 1'b0;
        first_tap <= 6'd0;
      end else if (qualify_valid) begin
        qualify_index <= qualify_index + 6'd1;
        if (qualify && !found) begin
          found <= 1'b1;
          first_tap <= qualify_index;
        end
      end
    end
  end

  assign last_qualify = qualify_valid && qualify_index == 6'd63;
  assign found_final = found || qualify;
  assign first_tap_final = found ? first_tap : (qualify ? 6'd63 : 6'd0);

  // SHORT FLOAT OF THE PEAK
  // Stage 1 finds the leading nonzero nibble, stage 2 shifts by whole nibbles, stage 3 finds
  // the leading one inside the top nibble and finishes the shift, stage 4 rounds to nearest even.
  logic [7:0]  nibble_set;
  logic [2:0]  nibble_zeros;
  logic [31:0] float_value1;
  logic [2:0]  float_nibbles1;
  logic        float_zero1;
  logic [31:0] float_value2;
  logic [2:0]  float_nibbles2;
  logic        float_zero2;
  logic [1:0]  bit_zeros;
  logic [30:0] float_value3;
  logic [4:0]  float_shift3;
  logic        float_zero3;
  logic        float_round;
  logic [7:0]  float_fraction;
  logic [14:0] short_float;

  for (genvar nibble = 0; nibble < 8; nibble++) begin : g_nibble
    assign nibble_set[nibble] = best_energy[nibble*4 +: 4] != 4'd0;
  end

  always_comb begin
    nibble_zeros = 3'd7;
    for (int nibble = 0; nibble < 8; nibble++) begin
      if (nibble_set[nibble]) begin
        nibble_zeros = 3'(7 - nibble);
      end
    end
  end

  // Leading zeros inside the top nibble n3..n0, as two small functions of its bits.
  assign bit_zeros[0] = !float_value2[31] && (float_value2[30] || !float_value2[29]);
  assign bit_zeros[1] = !float_value2[31] && !float_value2[30];

  assign float_round = float_value3[23] && (float_value3[22:0] != 23'd0 || float_value3[24]);
  assign float_fraction = {1'b0, float_value3[30:24]} + {7'd0, float_round};

  always_ff @(posedge clk) begin
    float_value1 <= best_energy;
    float_nibbles1 <= nibble_zeros;
    float_zero1 <= nibble_set == 8'd0;
    float_value2 <= float_value1 << {float_nibbles1, 2'd0};
    float_nibbles2 <= float_nibbles1;
    float_zero2 <= float_zero1;
    float_value3 <= float_value2[30:0] << bit_zeros;
    float_shift3 <= {float_nibbles2, bit_zeros};
    float_zero3 <= float_zero2;
    if (float_zero3) begin
      short_float <= 15'd0;
    end else begin
      short_float <= {8'd158 - {3'd0, float_shift3} + {7'd0, float_fraction[7]}, float_fraction[6:0]};
    end
  end

  // REPORT WORDS
  // Taps go to words 3 to 66 as they arrive, then words 2, 1 and 0 follow while the last
  // thresholds finish. report_complete comes with the write of word 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_write <= 1'b0;
      report_complete <= 1'b0;
    end else begin
      report_write <= data_valid || (qualify_valid && qualify_index >= 6'd61);
      report_complete <= last_qualify;
    end
  end

  always_ff @(posedge clk) begin
    if (data_valid) begin
      report_address <= step[DATA_STEP+1] ? report_address + 7'd1 : 7'd3;
      report_data <= readback_data;
    end else if (qualify_index == 6'd61) begin
      report_address <= 7'd2;
      report_data <= {report_discards, report_restarts, report_drops, report_overflows};
    end else if (qualify_index == 6'd62) begin
      report_address <= 7'd1;
      report_data <= {1'b0, short_float, report_fraction, report_fragments};
    end else begin
      report_address <= 7'd0;
      report_data <= {8'h83, readback_lane, readback_address[8:6], peak_tap, first_tap_final, found_final, 4'd0};
    end
  end

endmodule
