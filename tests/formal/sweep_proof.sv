// The sweep control alone, with every input free, for the facts that the lane proofs assume.
module sweep_proof #(
  parameter int LANES = 9
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               cfg_write,
  input  logic [7:0]         cfg_address,
  input  logic [15:0]        cfg_data,
  input  logic               load_start,
  input  logic [4:0]         load_k,
  input  logic               load_first,
  input  logic               load_final,
  input  logic               load_overflow,
  input  logic [7:0]         load_drops,
  input  logic               load_done,
  input  logic               load_abort,
  input  logic               report_room,
  input  logic [LANES*3-1:0] lane_target_drift
);

  // START
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // SWEEP CONTROL
  logic        lane_clock_enable;
  logic        theta_write;
  logic [3:0]  param_lane;

  sweep_ctrl #(
    .LANES (LANES)
  ) u_sweep_ctrl (
    .clk               (clk),
    .rst_n             (rst_n),
    .cfg_write         (cfg_write),
    .cfg_address       (cfg_address),
    .cfg_data          (cfg_data),
    .first_started     (),
    .load_ready        (),
    .load_start        (load_start),
    .load_k            (load_k),
    .load_first        (load_first),
    .load_final        (load_final),
    .load_overflow     (load_overflow),
    .load_drops        (load_drops),
    .load_done         (load_done),
    .load_abort        (load_abort),
    .load_bank         (),
    .report_room       (report_room),
    .report_reserve    (),
    .best_valid        (),
    .report_fraction   (),
    .report_fragments  (),
    .report_discards   (),
    .report_restarts   (),
    .report_drops      (),
    .report_overflows  (),
    .sweep_bank        (),
    .issue_tap         (),
    .offset_write      (),
    .offset_load       (),
    .param_lane        (param_lane),
    .param_value       (),
    .lane_clock_enable (lane_clock_enable),
    .phase_advance     (),
    .read_valid        (),
    .read_slot         (),
    .read_tap          (),
    .write_valid       (),
    .write_first       (),
    .write_slot        (),
    .write_tap         (),
    .peak_valid        (),
    .peak_start        (),
    .peak_slot         (),
    .peak_tap          (),
    .order_fix         (),
    .peak_report       (),
    .target_slot       (),
    .theta_write       (theta_write),
    .cordic_run        (),
    .cordic_step       (),
    .lane_target_drift (lane_target_drift)
  );

  // FACTS
  sweep_facts #(
    .LANES (LANES),
    .PROVE (1'b1)
  ) u_facts (
    .lane_clock_enable (lane_clock_enable),
    .theta_write       (theta_write),
    .param_lane        (param_lane),
    .params_ready      (u_sweep_ctrl.params_ready),
    .issue_valid       (u_sweep_ctrl.issue_valid),
    .pipe_valid        (u_sweep_ctrl.pipe_valid),
    .batch_active      (u_sweep_ctrl.batch_active),
    .batch_count       (u_sweep_ctrl.batch_count),
    .batch_next        (u_sweep_ctrl.batch_next),
    .issue_index       (u_sweep_ctrl.issue_index),
    .order_fixed       (u_sweep_ctrl.order_fixed)
  );

endmodule
