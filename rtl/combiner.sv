// Delay-Doppler fragment combiner, top level.
module combiner #(
  parameter int LANES = 9
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,
  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  // The layout flow stitches the scan chains, so the RTL leaves them open.
  assign scan_out = 16'd0;

  // RESET
  // One copy of the synchronized reset for each lane, one for the input side (ingest and
  // staging buffer), one for the sweep control and one for the output side (peak search,
  // first path, read-back chain and result buffer), so that no reset net spans the die.
  localparam int RESET_INPUT = LANES;
  localparam int RESET_SWEEP = LANES + 1;
  localparam int RESET_OUTPUT = LANES + 2;

  logic [LANES+2:0] reset_copies;

  reset_sync #(
    .COPIES (LANES + 3)
  ) u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (reset_copies)
  );

  // INGEST AND STAGING
  logic        stage_ready;
  logic        tap_write;
  logic [5:0]  tap_index;
  logic [23:0] tap_data;
  logic        frag_start;
  logic [4:0]  frag_k;
  logic        frag_first;
  logic        frag_final;
  logic        frag_overflow;
  logic [7:0]  frag_drops;
  logic        frag_commit;
  logic        frag_drop;
  logic        cfg_write;
  logic [7:0]  cfg_address;
  logic [15:0] cfg_data;
  logic        first_started;

  ingest u_ingest (
    .clk           (clk),
    .rst_n         (reset_copies[RESET_INPUT]),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .stage_ready   (stage_ready),
    .tap_write     (tap_write),
    .tap_index     (tap_index),
    .tap_data      (tap_data),
    .frag_start    (frag_start),
    .frag_k        (frag_k),
    .frag_first    (frag_first),
    .frag_final    (frag_final),
    .frag_overflow (frag_overflow),
    .frag_drops    (frag_drops),
    .frag_commit   (frag_commit),
    .frag_drop     (frag_drop),
    .cfg_write     (cfg_write),
    .cfg_address   (cfg_address),
    .cfg_data      (cfg_data),
    .first_started (first_started)
  );

  logic        load_ready;
  logic        discard_unmarked;
  logic        load_start;
  logic [4:0]  load_k;
  logic        load_first;
  logic        load_final;
  logic        load_overflow;
  logic [7:0]  load_drops;
  logic        load_write;
  logic [23:0] load_data;
  logic        load_done;
  logic        load_abort;

  stage_buffer u_stage_buffer (
    .clk              (clk),
    .rst_n            (reset_copies[RESET_INPUT]),
    .stage_ready      (stage_ready),
    .tap_write        (tap_write),
    .tap_index        (tap_index),
    .tap_data         (tap_data),
    .frag_start       (frag_start),
    .frag_k           (frag_k),
    .frag_first       (frag_first),
    .frag_final       (frag_final),
    .frag_overflow    (frag_overflow),
    .frag_drops       (frag_drops),
    .frag_commit      (frag_commit),
    .frag_drop        (frag_drop),
    .load_ready       (load_ready),
    .discard_unmarked (discard_unmarked),
    .load_start       (load_start),
    .load_k           (load_k),
    .load_first       (load_first),
    .load_final       (load_final),
    .load_overflow    (load_overflow),
    .load_drops       (load_drops),
    .load_write       (load_write),
    .load_data        (load_data),
    .load_done        (load_done),
    .load_abort       (load_abort)
  );

  // SWEEP CONTROL
  logic                report_room;
  logic                report_reserve;
  logic                best_valid;
  logic [7:0]          report_fraction;
  logic [7:0]          report_fragments;
  logic [7:0]          report_discards;
  logic [7:0]          report_restarts;
  logic [7:0]          report_drops;
  logic [7:0]          report_overflows;
  logic                load_bank;
  logic                sweep_bank;
  logic [5:0]          issue_tap;
  logic                offset_write;
  logic                offset_load;
  logic [3:0]          param_lane;
  logic [15:0]         param_value;
  logic                lane_clock_enable;
  logic                phase_advance;
  logic                read_valid;
  logic [2:0]          read_slot;
  logic [5:0]          read_tap;
  logic                write_valid;
  logic                write_first;
  logic [2:0]          write_slot;
  logic [5:0]          write_tap;
  logic                peak_valid;
  logic                peak_start;
  logic [2:0]          peak_slot;
  logic [5:0]          peak_tap;
  logic                order_fix;
  logic                peak_report;
  logic [2:0]          target_slot;
  logic                theta_write;
  logic                cordic_run;
  logic [3:0]          cordic_step;
  logic [LANES*3-1:0]  lane_target_drift;

  sweep_ctrl #(
    .LANES (LANES)
  ) u_sweep_ctrl (
    .clk               (clk),
    .rst_n             (reset_copies[RESET_SWEEP]),
    .cfg_write         (cfg_write),
    .cfg_address       (cfg_address),
    .cfg_data          (cfg_data),
    .first_started     (first_started),
    .load_ready        (load_ready),
    .load_start        (load_start),
    .load_k            (load_k),
    .load_first        (load_first),
    .load_final        (load_final),
    .load_overflow     (load_overflow),
    .load_drops        (load_drops),
    .load_done         (load_done),
    .load_abort        (load_abort),
    .load_bank         (load_bank),
    .discard_unmarked  (discard_unmarked),
    .report_room       (report_room),
    .report_reserve    (report_reserve),
    .best_valid        (best_valid),
    .report_fraction   (report_fraction),
    .report_fragments  (report_fragments),
    .report_discards   (report_discards),
    .report_restarts   (report_restarts),
    .report_drops      (report_drops),
    .report_overflows  (report_overflows),
    .sweep_bank        (sweep_bank),
    .issue_tap         (issue_tap),
    .offset_write      (offset_write),
    .offset_load       (offset_load),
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

  // TAP FILE AND CROSSBAR
  logic [64*24-1:0]    swept_taps;
  logic [LANES*24-1:0] lane_taps;

  tap_file u_tap_file (
    .clk        (clk),
    .scan_en    (scan_en),
    .load_write (load_write),
    .load_data  (load_data),
    .load_bank  (load_bank),
    .sweep_bank (sweep_bank),
    .swept_taps (swept_taps)
  );

  shift_xbar #(
    .LANES (LANES)
  ) u_shift_xbar (
    .clk          (clk),
    .swept_taps   (swept_taps),
    .issue_tap    (issue_tap),
    .offset_write (offset_write),
    .offset_load  (offset_load),
    .param_lane   (param_lane),
    .param_offset (param_value[12:0]),
    .lane_taps    (lane_taps)
  );

  // LANES
  // Lanes 0 to NORTH-1 have their banks in the north row, the others in the south row, each
  // row from west to east. The peak search and the read-back run through the lanes in one
  // order along the band, alternating between the rows: 0, NORTH, 1, NORTH+1 and so on.
  localparam int NORTH = (LANES + 1) / 2;

  function automatic int chain_lane(input int position);
    return (position % 2 == 0) ? position / 2 : NORTH + position / 2;
  endfunction

  function automatic int chain_position(input int lane);
    return (lane < NORTH) ? 2 * lane : 2 * (lane - NORTH) + 1;
  endfunction

  logic                readback_enable;
  logic [3:0]          readback_lane;
  logic [8:0]          readback_address;
  logic [31:0]         readback_data;
  logic [31:0]         lane_read_data [LANES];
  logic [LANES-1:0]       chain_enable;
  logic [LANES-1:0][8:0]  chain_address;
  logic [LANES*32-1:0] lane_energy;
  logic [LANES*3-1:0]  lane_drift;
  logic [LANES*6-1:0]  lane_tap;

  for (genvar l = 0; l < LANES; l++) begin : u_lane
    lane #(
      .INDEX (l)
    ) u_lane (
      .clk               (clk),
      .rst_n             (reset_copies[l]),
      .scan_en           (scan_en),
      .lane_clock_enable (lane_clock_enable),
      .xbar_tap          (lane_taps[l*24 +: 24]),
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
      .readback_enable   (chain_enable[chain_position(l)]),
      .readback_lane     (readback_lane),
      .readback_address  (chain_address[chain_position(l)]),
      .target_drift      (lane_target_drift[l*3 +: 3]),
      .read_data         (lane_read_data[l]),
      .best_energy       (lane_energy[l*32 +: 32]),
      .best_drift        (lane_drift[l*3 +: 3]),
      .best_tap          (lane_tap[l*6 +: 6])
    );
  end

  // READ-BACK CHAIN
  // The request runs along the lanes in the peak search's chain order, one position a cycle,
  // and the requested lane's word joins the data chain at its position, three cycles after
  // the request passed it. Requests and words move together, so every word leaves the chain
  // READ_DELAY cycles after first_path asked for it, wherever its lane lies. readback_lane is
  // set at best_found and stays for the whole read-back, so it is not carried along.
  localparam int READ_DELAY = LANES + 4;

  logic [LANES-1:0][31:0] chain_data;

  for (genvar position = 0; position < LANES; position++) begin : g_readback
    localparam int LANE = chain_lane(position);

    logic [2:0]  hit_delay;
    logic [31:0] own;

    if (position == 0) begin : g_head
      always_ff @(posedge clk or negedge reset_copies[LANE]) begin
        if (!reset_copies[LANE]) begin
          chain_enable[position] <= 1'b0;
        end else begin
          chain_enable[position] <= readback_enable;
        end
      end

      always_ff @(posedge clk) begin
        chain_address[position] <= readback_address;
      end
    end else begin : g_link
      always_ff @(posedge clk or negedge reset_copies[LANE]) begin
        if (!reset_copies[LANE]) begin
          chain_enable[position] <= 1'b0;
        end else begin
          chain_enable[position] <= chain_enable[position-1];
        end
      end

      always_ff @(posedge clk) begin
        chain_address[position] <= chain_address[position-1];
      end
    end

    always_ff @(posedge clk or negedge reset_copies[LANE]) begin
      if (!reset_copies[LANE]) begin
        hit_delay <= 3'd0;
      end else begin
        hit_delay <= {hit_delay[1:0], chain_enable[position] && readback_lane == 4'(LANE)};
      end
    end

    assign own = hit_delay[2] ? lane_read_data[LANE] : 32'd0;

    if (position == 0) begin : g_first_word
      always_ff @(posedge clk) begin
        chain_data[position] <= own;
      end
    end else begin : g_next_word
      always_ff @(posedge clk) begin
        chain_data[position] <= chain_data[position-1] | own;
      end
    end
  end

  assign readback_data = chain_data[LANES-1];

  // PEAK, FIRST PATH AND REPORT
  logic        best_found;
  logic [3:0]  best_lane;
  logic [2:0]  best_drift;
  logic [5:0]  best_tap;
  logic [31:0] best_energy;
  logic        report_write;
  logic [6:0]  report_address;
  logic [31:0] report_data;
  logic        report_complete;

  peak_search #(
    .LANES (LANES)
  ) u_peak_search (
    .clk         (clk),
    .rst_n       (reset_copies[RESET_OUTPUT]),
    .best_valid  (best_valid),
    .lane_energy (lane_energy),
    .lane_drift  (lane_drift),
    .lane_tap    (lane_tap),
    .best_found  (best_found),
    .best_lane   (best_lane),
    .best_drift  (best_drift),
    .best_tap    (best_tap),
    .best_energy (best_energy)
  );

  first_path #(
    .READ_DELAY (READ_DELAY)
  ) u_first_path (
    .clk              (clk),
    .rst_n            (reset_copies[RESET_OUTPUT]),
    .best_found       (best_found),
    .best_lane        (best_lane),
    .best_drift       (best_drift),
    .best_tap         (best_tap),
    .best_energy      (best_energy),
    .report_fraction  (report_fraction),
    .report_fragments (report_fragments),
    .report_discards  (report_discards),
    .report_restarts  (report_restarts),
    .report_drops     (report_drops),
    .report_overflows (report_overflows),
    .readback_enable  (readback_enable),
    .readback_lane    (readback_lane),
    .readback_address (readback_address),
    .readback_data    (readback_data),
    .report_write     (report_write),
    .report_address   (report_address),
    .report_data      (report_data),
    .report_complete  (report_complete)
  );

  result_buffer u_result_buffer (
    .clk             (clk),
    .rst_n           (reset_copies[RESET_OUTPUT]),
    .report_write    (report_write),
    .report_address  (report_address),
    .report_data     (report_data),
    .report_complete (report_complete),
    .report_room     (report_room),
    .report_reserve  (report_reserve),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tlast    (m_axis_tlast),
    .m_axis_tready   (m_axis_tready)
  );

endmodule
