// A lane against its clock-gate mutant, both driven by one sweep control, compared at every pin.
module lane_gate #(
  parameter int LANES = 9,
  parameter int INDEX = 7,
  parameter bit LEMMAS = 1'b1  // off for the planted faults, so that an output shows them
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  cfg_write,
  input  logic [7:0]            cfg_address,
  input  logic [15:0]           cfg_data,
  input  logic                  load_start,
  input  logic [4:0]            load_k,
  input  logic                  load_first,
  input  logic                  load_final,
  input  logic                  load_overflow,
  input  logic [7:0]            load_drops,
  input  logic                  load_done,
  input  logic                  load_abort,
  input  logic                  report_room,
  input  logic [LANES*3-1:0]    other_target_drift,     // the other lanes' drifts
  input  logic [23:0]           xbar_tap,
  input  logic                  readback_enable,
  input  logic [3:0]            readback_lane,
  input  logic [8:0]            readback_address,
  input  logic [31:0]           bank_read_data,         // both banks' port 1 data
  input  logic                  sweep_late,             // the sweep control leaves reset a cycle late
  input  logic                  lane_late               // the lane leaves reset a cycle late
);

  // START
  // A proof step is a whole clock cycle and the gated registers take the gate's enable as a
  // load enable. The clock is held low in each step so that the gate's latch is open and
  // passes the enable of that cycle.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    assume (!clk);
    if (!started) begin
      assume (!rst_n);
    end
  end

  // RESET
  // Both parts are reset together and leave reset through their own synchronizer, each one
  // cycle late or not, so that either may start a cycle before the other.
  logic [2:0] release_sync;
  logic       sweep_rst_n;
  logic       lane_rst_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_sync <= 3'd0;
    end else begin
      release_sync <= {release_sync[1:0], 1'b1};
    end
  end

  assign sweep_rst_n = sweep_late ? release_sync[2] : release_sync[1];
  assign lane_rst_n = lane_late ? release_sync[2] : release_sync[1];

  always_comb begin
    assert (release_sync == 3'b000 || release_sync == 3'b001 || release_sync == 3'b011 || release_sync == 3'b111);
  end

  logic lane_out;  // the lane's end of reset, for the lemmas

  always_ff @(posedge clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      lane_out <= 1'b0;
    end else begin
      lane_out <= 1'b1;
    end
  end

  // SWEEP CONTROL
  // The sweep control's own facts are proved apart (sweep_proof) and assumed here.
  logic             lane_clock_enable;
  logic             phase_advance;
  logic             read_valid;
  logic [2:0]       read_slot;
  logic [5:0]       read_tap;
  logic             write_valid;
  logic             write_first;
  logic [2:0]       write_slot;
  logic [5:0]       write_tap;
  logic             peak_valid;
  logic             peak_start;
  logic [2:0]       peak_slot;
  logic [5:0]       peak_tap;
  logic             order_fix;
  logic             peak_report;
  logic [2:0]       target_slot;
  logic             theta_write;
  logic [3:0]       param_lane;
  logic [15:0]      param_value;
  logic             cordic_run;
  logic [3:0]       cordic_step;
  logic [2:0]       original_target_drift;
  logic [LANES*3-1:0] lane_target_drift;

  always_comb begin
    lane_target_drift = other_target_drift;
    lane_target_drift[INDEX*3 +: 3] = original_target_drift;
  end

  sweep_ctrl #(
    .LANES (LANES)
  ) u_sweep_ctrl (
    .clk               (clk),
    .rst_n             (sweep_rst_n),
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
    .param_value       (param_value),
    .lane_clock_enable (lane_clock_enable),
    .phase_advance     (phase_advance),
    .read_valid        (read_valid),
    .read_slot         (read_slot),
    .read_tap          (read_tap),
    .write_valid       (write_valid),
    .write_first       (write_first),
    .write_slot        (write_slot),
    .write_tap         (write_tap),
    .peak_valid        (peak_valid),
    .peak_start        (peak_start),
    .peak_slot         (peak_slot),
    .peak_tap          (peak_tap),
    .order_fix         (order_fix),
    .peak_report       (peak_report),
    .target_slot       (target_slot),
    .theta_write       (theta_write),
    .cordic_run        (cordic_run),
    .cordic_step       (cordic_step),
    .lane_target_drift (lane_target_drift)
  );

  sweep_facts #(
    .LANES (LANES),
    .PROVE (1'b0)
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

  // LANES
  logic [31:0] original_read_data;
  logic [31:0] original_best_energy;
  logic [2:0]  original_best_drift;
  logic [5:0]  original_best_tap;
  logic [2:0]  mutant_target_drift;
  logic [31:0] mutant_read_data;
  logic [31:0] mutant_best_energy;
  logic [2:0]  mutant_best_drift;
  logic [5:0]  mutant_best_tap;

  lane #(
    .INDEX (INDEX)
  ) u_original (
    .clk               (clk),
    .rst_n             (lane_rst_n),
    .scan_en           (scan_en),
    .lane_clock_enable (lane_clock_enable),
    .xbar_tap          (xbar_tap),
    .phase_advance     (phase_advance),
    .read_valid        (read_valid),
    .read_slot         (read_slot),
    .read_tap          (read_tap),
    .write_valid       (write_valid),
    .write_first       (write_first),
    .write_slot        (write_slot),
    .write_tap         (write_tap),
    .peak_valid        (peak_valid),
    .peak_start        (peak_start),
    .peak_slot         (peak_slot),
    .peak_tap          (peak_tap),
    .order_fix         (order_fix),
    .peak_report       (peak_report),
    .target_slot       (target_slot),
    .theta_write       (theta_write),
    .param_lane        (param_lane),
    .param_value       (param_value),
    .cordic_run        (cordic_run),
    .cordic_step       (cordic_step),
    .readback_enable   (readback_enable),
    .readback_lane     (readback_lane),
    .readback_address  (readback_address),
    .target_drift      (original_target_drift),
    .read_data         (original_read_data),
    .best_energy       (original_best_energy),
    .best_drift        (original_best_drift),
    .best_tap          (original_best_tap)
  );

  lane_mutant #(
    .INDEX (INDEX)
  ) u_mutant (
    .clk               (clk),
    .rst_n             (lane_rst_n),
    .scan_en           (scan_en),
    .lane_clock_enable (lane_clock_enable),
    .xbar_tap          (xbar_tap),
    .phase_advance     (phase_advance),
    .read_valid        (read_valid),
    .read_slot         (read_slot),
    .read_tap          (read_tap),
    .write_valid       (write_valid),
    .write_first       (write_first),
    .write_slot        (write_slot),
    .write_tap         (write_tap),
    .peak_valid        (peak_valid),
    .peak_start        (peak_start),
    .peak_slot         (peak_slot),
    .peak_tap          (peak_tap),
    .order_fix         (order_fix),
    .peak_report       (peak_report),
    .target_slot       (target_slot),
    .theta_write       (theta_write),
    .param_lane        (param_lane),
    .param_value       (param_value),
    .cordic_run        (cordic_run),
    .cordic_step       (cordic_step),
    .readback_enable   (readback_enable),
    .readback_lane     (readback_lane),
    .readback_address  (readback_address),
    .target_drift      (mutant_target_drift),
    .read_data         (mutant_read_data),
    .best_energy       (mutant_best_energy),
    .best_drift        (mutant_best_drift),
    .best_tap          (mutant_best_tap)
  );

  // READ-BACK CAPTURE
  // The read-back chain takes a lane's word only three cycles after the lane's request, as
  // the top level does, and sees zero otherwise.
  logic [2:0]  hit_delay;
  logic [31:0] original_word;
  logic [31:0] mutant_word;

  always_ff @(posedge clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      hit_delay <= 3'd0;
    end else begin
      hit_delay <= {hit_delay[1:0], readback_enable && readback_lane == 4'(INDEX)};
    end
  end

  assign original_word = hit_delay[2] ? original_read_data : 32'd0;
  assign mutant_word = hit_delay[2] ? mutant_read_data : 32'd0;

  // START STATE
  // Registers without a reset start from the same unknown value on both sides.
  always_comb begin
    if (!started) begin
      assume (u_original.u_gate.g_drive4.u_cell.enable_latched == u_mutant.u_gate.g_drive4.u_cell.enable_latched);
      assume (u_original.tap == u_mutant.tap);
      assume (u_original.local_peak_start == u_mutant.local_peak_start);
      assume (u_original.local_peak_slot == u_mutant.local_peak_slot);
      assume (u_original.local_peak_tap == u_mutant.local_peak_tap);
      assume (u_original.u_phase_gen.quadrant == u_mutant.u_phase_gen.quadrant);
      assume (u_original.u_phase_gen.x == u_mutant.u_phase_gen.x);
      assume (u_original.u_phase_gen.y == u_mutant.u_phase_gen.y);
      assume (u_original.u_phase_gen.z == u_mutant.u_phase_gen.z);
      assume (u_original.u_phase_gen.cosine == u_mutant.u_phase_gen.cosine);
      assume (u_original.u_phase_gen.sine == u_mutant.u_phase_gen.sine);
      assume (u_original.u_rotator.i_high_cos == u_mutant.u_rotator.i_high_cos);
      assume (u_original.u_rotator.i_low_cos == u_mutant.u_rotator.i_low_cos);
      assume (u_original.u_rotator.i_high_sin == u_mutant.u_rotator.i_high_sin);
      assume (u_original.u_rotator.i_low_sin == u_mutant.u_rotator.i_low_sin);
      assume (u_original.u_rotator.q_high_cos == u_mutant.u_rotator.q_high_cos);
      assume (u_original.u_rotator.q_low_cos == u_mutant.u_rotator.q_low_cos);
      assume (u_original.u_rotator.q_high_sin == u_mutant.u_rotator.q_high_sin);
      assume (u_original.u_rotator.q_low_sin == u_mutant.u_rotator.q_low_sin);
      assume (u_original.u_rotator.product_i == u_mutant.u_rotator.product_i);
      assume (u_original.u_rotator.product_q == u_mutant.u_rotator.product_q);
      assume (u_original.u_rotator.rotated_i == u_mutant.u_rotator.rotated_i);
      assume (u_original.u_rotator.rotated_q == u_mutant.u_rotator.rotated_q);
      assume (u_original.u_lane_acc.bank_read_address == u_mutant.u_lane_acc.bank_read_address);
      assume (u_original.u_lane_acc.read_data == u_mutant.u_lane_acc.read_data);
      assume (u_original.u_lane_acc.bank_write_address == u_mutant.u_lane_acc.bank_write_address);
      assume (u_original.u_lane_acc.bank_write_data == u_mutant.u_lane_acc.bank_write_data);
      assume (u_original.u_lane_peak.i_high_square == u_mutant.u_lane_peak.i_high_square);
      assume (u_original.u_lane_peak.i_cross == u_mutant.u_lane_peak.i_cross);
      assume (u_original.u_lane_peak.i_low_square == u_mutant.u_lane_peak.i_low_square);
      assume (u_original.u_lane_peak.q_high_square == u_mutant.u_lane_peak.q_high_square);
      assume (u_original.u_lane_peak.q_cross == u_mutant.u_lane_peak.q_cross);
      assume (u_original.u_lane_peak.q_low_square == u_mutant.u_lane_peak.q_low_square);
      assume (u_original.u_lane_peak.energy == u_mutant.u_lane_peak.energy);
      assume (u_original.u_lane_peak.best_key == u_mutant.u_lane_peak.best_key);
      assume (u_original.u_lane_peak.best_energy == u_mutant.u_lane_peak.best_energy);
      assume (u_original.u_lane_peak.best_drift == u_mutant.u_lane_peak.best_drift);
      assume (u_original.u_lane_peak.best_tap == u_mutant.u_lane_peak.best_tap);
    end
  end

  // LEMMAS
  // Registers with an enable from sweep control never part, and each pipeline register agrees
  // in every cycle in which its stage carries an issue. The CORDIC state may part only when an
  // aborted batch leaves a phase word for an idle lane, and then the next batch reloads it
  // before any sweep can start.
  logic [10:1] stage;
  logic        first6;
  logic        phase_parts;

  assign stage = u_sweep_ctrl.pipe_valid;
  assign first6 = u_sweep_ctrl.pipe_first[6];
  assign phase_parts = {u_mutant.u_phase_gen.quadrant, u_mutant.u_phase_gen.x, u_mutant.u_phase_gen.y,
                        u_mutant.u_phase_gen.z}
                       != {u_original.u_phase_gen.quadrant, u_original.u_phase_gen.x, u_original.u_phase_gen.y,
                           u_original.u_phase_gen.z};

  logic functional_enable;

  assign functional_enable = lane_clock_enable || u_original.readback_hit || u_original.readback_delay1
                             || u_original.readback_delay2;

  always_comb begin
    if (LEMMAS) begin
      assert (u_original.reset_done == lane_out);
      assert (!(functional_enable || lane_out) || u_mutant.gate_enable);
      if (release_sync != 3'b111) begin
        assert (stage == 10'd0);
        assert (!u_sweep_ctrl.issue_valid);
        assert (!u_sweep_ctrl.batch_active);
        assert (!u_sweep_ctrl.params_ready);
        assert (!u_sweep_ctrl.theta_write);
        assert ({u_sweep_ctrl.job0_valid, u_sweep_ctrl.job1_valid, u_sweep_ctrl.job2_valid, u_sweep_ctrl.job3_valid,
                 u_sweep_ctrl.job4_valid} == 5'd0);
      end
      assert (u_mutant.u_phase_gen.cosine == u_original.u_phase_gen.cosine);
      assert (u_mutant.u_phase_gen.sine == u_original.u_phase_gen.sine);
      assert (u_mutant.u_lane_peak.best_key == u_original.u_lane_peak.best_key);
      assert (u_mutant.u_lane_peak.order_best == u_original.u_lane_peak.order_best);
      assert (u_original.readback_delay1 == hit_delay[0]);
      assert (u_original.readback_delay2 == hit_delay[1]);
      assert (u_mutant.readback_delay1 == hit_delay[0]);
      assert (u_mutant.readback_delay2 == hit_delay[1]);
      if (phase_parts) begin
        assert (!u_sweep_ctrl.params_ready);
        assert (!u_sweep_ctrl.issue_valid);
        assert (stage == 10'd0);
        assert (!u_sweep_ctrl.batch_active || (u_sweep_ctrl.batch_next && u_sweep_ctrl.batch_count <= 6'(INDEX + 6)));
      end
      if (stage[3]) begin
        assert (u_mutant.tap == u_original.tap);
      end
      if (stage[4]) begin
        assert (u_mutant.u_rotator.i_high_cos == u_original.u_rotator.i_high_cos);
        assert (u_mutant.u_rotator.i_low_cos == u_original.u_rotator.i_low_cos);
        assert (u_mutant.u_rotator.i_high_sin == u_original.u_rotator.i_high_sin);
        assert (u_mutant.u_rotator.i_low_sin == u_original.u_rotator.i_low_sin);
        assert (u_mutant.u_rotator.q_high_cos == u_original.u_rotator.q_high_cos);
        assert (u_mutant.u_rotator.q_low_cos == u_original.u_rotator.q_low_cos);
        assert (u_mutant.u_rotator.q_high_sin == u_original.u_rotator.q_high_sin);
        assert (u_mutant.u_rotator.q_low_sin == u_original.u_rotator.q_low_sin);
      end
      if (stage[5]) begin
        assert (u_mutant.u_rotator.product_i == u_original.u_rotator.product_i);
        assert (u_mutant.u_rotator.product_q == u_original.u_rotator.product_q);
      end
      if (stage[6]) begin
        assert (u_mutant.u_rotator.rotated_i == u_original.u_rotator.rotated_i);
        assert (u_mutant.u_rotator.rotated_q == u_original.u_rotator.rotated_q);
      end
      if (stage[6] && !first6) begin
        assert (u_mutant.u_lane_acc.read_data == u_original.u_lane_acc.read_data);
      end
      if (stage[7]) begin
        assert (u_mutant.u_lane_acc.bank_write_data == u_original.u_lane_acc.bank_write_data);
      end
      if (stage[8]) begin
        assert (u_mutant.u_lane_peak.i_high_square == u_original.u_lane_peak.i_high_square);
        assert (u_mutant.u_lane_peak.i_cross == u_original.u_lane_peak.i_cross);
        assert (u_mutant.u_lane_peak.i_low_square == u_original.u_lane_peak.i_low_square);
        assert (u_mutant.u_lane_peak.q_high_square == u_original.u_lane_peak.q_high_square);
        assert (u_mutant.u_lane_peak.q_cross == u_original.u_lane_peak.q_cross);
        assert (u_mutant.u_lane_peak.q_low_square == u_original.u_lane_peak.q_low_square);
      end
      if (stage[9]) begin
        assert (u_mutant.u_lane_peak.energy == u_original.u_lane_peak.energy);
      end

      // The lane's copy of the peak index is stage 9's, and the clock runs until it is idle.
      assert (u_original.local_peak_valid == stage[9]);
      assert (u_mutant.local_peak_valid == stage[9]);
      if (stage[9]) begin
        assert (u_original.local_peak_start == (u_sweep_ctrl.pipe_index[9] == 9'd0));
        assert (u_original.local_peak_slot == u_sweep_ctrl.pipe_index[9][8:6]);
        assert (u_original.local_peak_tap == u_sweep_ctrl.pipe_index[9][5:0]);
        assert (u_mutant.local_peak_start == u_original.local_peak_start);
        assert (u_mutant.local_peak_slot == u_original.local_peak_slot);
        assert (u_mutant.local_peak_tap == u_original.local_peak_tap);
      end
    end
  end

  // SAME-FUNCTION HINTS
  // Both lanes are built from the same modules, so a register that both sides load from equal
  // inputs holds equal values after the edge. The hints state this for the arithmetic stages,
  // whose equality the solver would otherwise have to find again through the multipliers.
  logic original_clocked;
  logic mutant_clocked;
  logic both_clocked;
  logic rotator_hint = 1'b0;
  logic product_hint = 1'b0;
  logic rotated_hint = 1'b0;
  logic write_hint = 1'b0;
  logic square_hint = 1'b0;
  logic energy_hint = 1'b0;
  logic best_hint = 1'b0;
  logic phase_hint = 1'b0;
  logic output_hint = 1'b0;

  assign original_clocked = u_original.gate_enable || scan_en;
  assign mutant_clocked = u_mutant.gate_enable || scan_en;
  assign both_clocked = original_clocked && mutant_clocked;

  always_ff @(posedge clk) begin
    rotator_hint <= both_clocked && u_mutant.tap == u_original.tap
                    && u_mutant.u_phase_gen.cosine == u_original.u_phase_gen.cosine
                    && u_mutant.u_phase_gen.sine == u_original.u_phase_gen.sine;
    product_hint <= both_clocked
                    && {u_mutant.u_rotator.i_high_cos, u_mutant.u_rotator.i_low_cos, u_mutant.u_rotator.i_high_sin,
                        u_mutant.u_rotator.i_low_sin, u_mutant.u_rotator.q_high_cos, u_mutant.u_rotator.q_low_cos,
                        u_mutant.u_rotator.q_high_sin, u_mutant.u_rotator.q_low_sin}
                       == {u_original.u_rotator.i_high_cos, u_original.u_rotator.i_low_cos, u_original.u_rotator.i_high_sin,
                           u_original.u_rotator.i_low_sin, u_original.u_rotator.q_high_cos, u_original.u_rotator.q_low_cos,
                           u_original.u_rotator.q_high_sin, u_original.u_rotator.q_low_sin};
    rotated_hint <= both_clocked && u_mutant.u_rotator.product_i == u_original.u_rotator.product_i
                    && u_mutant.u_rotator.product_q == u_original.u_rotator.product_q;
    write_hint <= both_clocked && u_mutant.u_rotator.rotated_i == u_original.u_rotator.rotated_i
                  && u_mutant.u_rotator.rotated_q == u_original.u_rotator.rotated_q
                  && (write_first || u_mutant.u_lane_acc.read_data == u_original.u_lane_acc.read_data);
    square_hint <= both_clocked && u_mutant.u_lane_acc.bank_write_data == u_original.u_lane_acc.bank_write_data;
    energy_hint <= both_clocked
                   && {u_mutant.u_lane_peak.i_high_square, u_mutant.u_lane_peak.i_cross, u_mutant.u_lane_peak.i_low_square,
                       u_mutant.u_lane_peak.q_high_square, u_mutant.u_lane_peak.q_cross, u_mutant.u_lane_peak.q_low_square}
                      == {u_original.u_lane_peak.i_high_square, u_original.u_lane_peak.i_cross,
                          u_original.u_lane_peak.i_low_square, u_original.u_lane_peak.q_high_square,
                          u_original.u_lane_peak.q_cross, u_original.u_lane_peak.q_low_square};
    best_hint <= both_clocked && u_mutant.u_lane_peak.energy == u_original.u_lane_peak.energy
                 && u_mutant.u_lane_peak.order_best == u_original.u_lane_peak.order_best
                 && u_mutant.u_lane_peak.best_key == u_original.u_lane_peak.best_key
                 && {u_mutant.local_peak_valid, u_mutant.local_peak_start, u_mutant.local_peak_slot,
                     u_mutant.local_peak_tap}
                    == {u_original.local_peak_valid, u_original.local_peak_start, u_original.local_peak_slot,
                        u_original.local_peak_tap};
    phase_hint <= both_clocked && (u_original.u_phase_gen.theta_load || !phase_parts);
    output_hint <= both_clocked && u_mutant.u_phase_gen.cosine == u_original.u_phase_gen.cosine
                   && u_mutant.u_phase_gen.sine == u_original.u_phase_gen.sine
                   && (!phase_advance || !phase_parts);
  end

  always_comb begin
    if (rotator_hint) begin
      assume (u_mutant.u_rotator.i_high_cos == u_original.u_rotator.i_high_cos);
      assume (u_mutant.u_rotator.i_low_cos == u_original.u_rotator.i_low_cos);
      assume (u_mutant.u_rotator.i_high_sin == u_original.u_rotator.i_high_sin);
      assume (u_mutant.u_rotator.i_low_sin == u_original.u_rotator.i_low_sin);
      assume (u_mutant.u_rotator.q_high_cos == u_original.u_rotator.q_high_cos);
      assume (u_mutant.u_rotator.q_low_cos == u_original.u_rotator.q_low_cos);
      assume (u_mutant.u_rotator.q_high_sin == u_original.u_rotator.q_high_sin);
      assume (u_mutant.u_rotator.q_low_sin == u_original.u_rotator.q_low_sin);
    end
    if (product_hint) begin
      assume (u_mutant.u_rotator.product_i == u_original.u_rotator.product_i);
      assume (u_mutant.u_rotator.product_q == u_original.u_rotator.product_q);
    end
    if (rotated_hint) begin
      assume (u_mutant.u_rotator.rotated_i == u_original.u_rotator.rotated_i);
      assume (u_mutant.u_rotator.rotated_q == u_original.u_rotator.rotated_q);
    end
    if (write_hint) begin
      assume (u_mutant.u_lane_acc.bank_write_data == u_original.u_lane_acc.bank_write_data);
    end
    if (square_hint) begin
      assume (u_mutant.u_lane_peak.i_high_square == u_original.u_lane_peak.i_high_square);
      assume (u_mutant.u_lane_peak.i_cross == u_original.u_lane_peak.i_cross);
      assume (u_mutant.u_lane_peak.i_low_square == u_original.u_lane_peak.i_low_square);
      assume (u_mutant.u_lane_peak.q_high_square == u_original.u_lane_peak.q_high_square);
      assume (u_mutant.u_lane_peak.q_cross == u_original.u_lane_peak.q_cross);
      assume (u_mutant.u_lane_peak.q_low_square == u_original.u_lane_peak.q_low_square);
    end
    if (energy_hint) begin
      assume (u_mutant.u_lane_peak.energy == u_original.u_lane_peak.energy);
    end
    if (best_hint) begin
      assume (u_mutant.u_lane_peak.best_key == u_original.u_lane_peak.best_key);
    end
    if (phase_hint) begin
      assume (!phase_parts);
    end
    if (output_hint) begin
      assume (u_mutant.u_phase_gen.cosine == u_original.u_phase_gen.cosine);
      assume (u_mutant.u_phase_gen.sine == u_original.u_phase_gen.sine);
    end
  end

  // OUTPUTS
  // Bank address and data count only while their chip select is active.
  always_comb begin
    assert (mutant_target_drift == original_target_drift);
    assert (mutant_best_energy == original_best_energy);
    assert (mutant_best_drift == original_best_drift);
    assert (mutant_best_tap == original_best_tap);
    assert (mutant_word == original_word);
    assert (u_mutant.u_bank.u_macro.csb0 == u_original.u_bank.u_macro.csb0);
    assert (u_mutant.u_bank.u_macro.csb1 == u_original.u_bank.u_macro.csb1);
    if (!u_original.u_bank.u_macro.csb0) begin
      assert (u_mutant.u_bank.u_macro.addr0 == u_original.u_bank.u_macro.addr0);
      assert (u_mutant.u_bank.u_macro.din0 == u_original.u_bank.u_macro.din0);
    end
    if (!u_original.u_bank.u_macro.csb1) begin
      assert (u_mutant.u_bank.u_macro.addr1 == u_original.u_bank.u_macro.addr1);
    end
  end

endmodule
