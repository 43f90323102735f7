// The hints of the lane proof, each shown on a pair of copies of its module with common inputs.
module same_function #(
  parameter bit PLANTED = 1'b0  // drops the read word from the written word's condition
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [23:0] tap,
  input  logic [15:0] cosine,
  input  logic [15:0] sine,
  input  logic        read_valid,
  input  logic [8:0]  read_address,
  input  logic        readback_hit,
  input  logic [8:0]  readback_address,
  input  logic        write_valid,
  input  logic        write_first,
  input  logic [8:0]  write_address,
  input  logic [10:0] rotated_i,
  input  logic [10:0] rotated_q,
  input  logic [31:0] bank_read_data,
  input  logic [31:0] write_data,
  input  logic        peak_valid,
  input  logic        peak_start,
  input  logic [2:0]  peak_drift,
  input  logic [5:0]  peak_tap,
  input  logic        order_fix,
  input  logic        peak_report,
  input  logic        theta_load,
  input  logic [15:0] theta,
  input  logic        cordic_run,
  input  logic [3:0]  cordic_step,
  input  logic        phase_advance
);

  // STEPS
  // The registers start anywhere. Each hint's condition is taken in the first step and its
  // conclusion checked in the next.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // ROTATOR
  // Pairs 0 and 1 for the partial products, 2 and 3 for the sums, 4 and 5 for the rounding.
  rotator u_rotator [6] (
    .clk       (clk),
    .tap       (tap),
    .cosine    (cosine),
    .sine      (sine),
    .rotated_i (),
    .rotated_q ()
  );

  logic [167:0] partial [6];

  for (genvar copy = 0; copy < 6; copy++) begin : g_partial
    assign partial[copy] = {u_rotator[copy].i_high_cos, u_rotator[copy].i_low_cos, u_rotator[copy].i_high_sin,
                            u_rotator[copy].i_low_sin, u_rotator[copy].q_high_cos, u_rotator[copy].q_low_cos,
                            u_rotator[copy].q_high_sin, u_rotator[copy].q_low_sin};
  end

  always_comb begin
    if (!started) begin
      assume (partial[2] == partial[3]);
      assume (u_rotator[4].product_i == u_rotator[5].product_i);
      assume (u_rotator[4].product_q == u_rotator[5].product_q);
    end else begin
      assert (partial[0] == partial[1]);
      assert (u_rotator[2].product_i == u_rotator[3].product_i);
      assert (u_rotator[2].product_q == u_rotator[3].product_q);
      assert (u_rotator[4].rotated_i == u_rotator[5].rotated_i);
      assert (u_rotator[4].rotated_q == u_rotator[5].rotated_q);
    end
  end

  // ACCUMULATION
  lane_acc u_lane_acc [2] (
    .clk                (clk),
    .rst_n              (rst_n),
    .read_valid         (read_valid),
    .read_address       (read_address),
    .readback_hit       (readback_hit),
    .readback_address   (readback_address),
    .write_valid        (write_valid),
    .write_first        (write_first),
    .write_address      (write_address),
    .rotated_i          (rotated_i),
    .rotated_q          (rotated_q),
    .bank_read_data     (bank_read_data),
    .bank_read_enable   (),
    .bank_read_address  (),
    .bank_write_enable  (),
    .bank_write_address (),
    .bank_write_data    (),
    .read_data          ()
  );

  always_comb begin
    if (!started) begin
      assume (write_first || u_lane_acc[0].read_data == u_lane_acc[1].read_data || PLANTED);
    end else begin
      assert (u_lane_acc[0].bank_write_data == u_lane_acc[1].bank_write_data);
    end
  end

  // PEAK
  // Pairs 0 and 1 for the squares, 2 and 3 for the energy, 4 and 5 for the running best.
  lane_peak u_lane_peak [6] (
    .clk         (clk),
    .rst_n       (rst_n),
    .write_data  (write_data),
    .peak_valid  (peak_valid),
    .peak_start  (peak_start),
    .peak_drift  (peak_drift),
    .peak_tap    (peak_tap),
    .order_fix   (order_fix),
    .peak_report (peak_report),
    .order_best  (),
    .best_energy (),
    .best_drift  (),
    .best_tap    ()
  );

  logic [91:0] square [6];

  for (genvar copy = 0; copy < 6; copy++) begin : g_square
    assign square[copy] = {u_lane_peak[copy].i_high_square, u_lane_peak[copy].i_cross, u_lane_peak[copy].i_low_square,
                           u_lane_peak[copy].q_high_square, u_lane_peak[copy].q_cross, u_lane_peak[copy].q_low_square};
  end

  always_comb begin
    if (!started) begin
      assume (square[2] == square[3]);
      assume (u_lane_peak[4].energy == u_lane_peak[5].energy);
      assume (u_lane_peak[4].best_key == u_lane_peak[5].best_key);
    end else begin
      assert (square[0] == square[1]);
      assert (u_lane_peak[2].energy == u_lane_peak[3].energy);
      assert (u_lane_peak[4].best_key == u_lane_peak[5].best_key);
    end
  end

  // PHASE
  // Pair 0 and 1 for the CORDIC state, 2 and 3 for the cosine and sine.
  phase_gen u_phase_gen [4] (
    .clk           (clk),
    .theta_load    (theta_load),
    .theta         (theta),
    .cordic_run    (cordic_run),
    .cordic_step   (cordic_step),
    .phase_advance (phase_advance),
    .cosine        (),
    .sine          ()
  );

  logic [56:0] state [4];

  for (genvar copy = 0; copy < 4; copy++) begin : g_state
    assign state[copy] = {u_phase_gen[copy].quadrant, u_phase_gen[copy].x, u_phase_gen[copy].y, u_phase_gen[copy].z};
  end

  always_comb begin
    if (!started) begin
      assume (theta_load || state[0] == state[1]);
      assume (u_phase_gen[2].cosine == u_phase_gen[3].cosine);
      assume (u_phase_gen[2].sine == u_phase_gen[3].sine);
      assume (!phase_advance || state[2] == state[3]);
    end else begin
      assert (state[0] == state[1]);
      assert (u_phase_gen[2].cosine == u_phase_gen[3].cosine);
      assert (u_phase_gen[2].sine == u_phase_gen[3].sine);
    end
  end

endmodule
