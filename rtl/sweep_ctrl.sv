// Sweep sequencing, fragment bookkeeping, configuration and the lanes' offset and phase words.
module sweep_ctrl #(
  parameter int LANES = 9
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               cfg_write,
  input  logic [7:0]         cfg_address,
  input  logic [15:0]        cfg_data,
  output logic               first_started,
  output logic               load_ready,
  input  logic               load_start,
  input  logic [4:0]         load_k,
  input  logic               load_first,
  input  logic               load_final,
  input  logic               load_overflow,
  input  logic [7:0]         load_drops,
  input  logic               load_done,
  input  logic               load_abort,
  output logic               load_bank,
  output logic               discard_unmarked,
  input  logic               report_room,
  output logic               report_reserve,
  output logic               best_valid,
  output logic [7:0]         report_fraction,
  output logic [7:0]         report_fragments,
  output logic [7:0]         report_discards,
  output logic [7:0]         report_restarts,
  output logic [7:0]         report_drops,
  output logic [7:0]         report_overflows,
  output logic               sweep_bank,
  output logic [5:0]         issue_tap,
  output logic               offset_write,
  output logic               offset_load,
  output logic [3:0]         param_lane,
  output logic [15:0]        param_value,
  output logic               lane_clock_enable,
  output logic               phase_advance,
  output logic               read_valid,
  output logic [2:0]         read_slot,
  output logic [5:0]         read_tap,
  output logic               write_valid,
  output logic               write_first,
  output logic [2:0]         write_slot,
  output logic [5:0]         write_tap,
  output logic               peak_valid,
  output logic               peak_start,
  output logic [2:0]         peak_slot,
  output logic [5:0]         peak_tap,
  output logic               order_fix,
  output logic               peak_report,
  output logic [2:0]         target_slot,
  output logic               theta_write,
  output logic               cordic_run,
  output logic [3:0]         cordic_step,
  input  logic [LANES*3-1:0] lane_target_drift
);

  typedef struct packed {
    logic [4:0] k;
    logic       marker_first;
    logic       marker_final;
    logic       overflow;
    logic [7:0] drops;
  } fragment_t;

  function automatic logic [7:0] add_saturate(input logic [7:0] count, input logic [7:0] term);
    logic [8:0] sum;
    sum = {1'b0, count} + {1'b0, term};
    return sum[8] ? 8'd255 : sum[7:0];
  endfunction

  // In stage 10 a lane's best includes every element up to the one issued 10 cycles earlier.
  localparam logic [8:0] LAST_ISSUE = 9'd511;
  localparam logic [8:0] ORDER_ISSUE = 9'd447;
  localparam int         JOB_PIPE = 6;
  localparam int         CORDIC_FIRST = LANES + JOB_PIPE;
  localparam int         BATCH_LAST = CORDIC_FIRST + 15;

  logic       start_sweep;
  logic       discard_now;
  logic       exchange_open;
  fragment_t  candidate;

  // CONFIGURATION
  logic [7:0]  fraction_shadow;
  logic [7:0]  fraction_active;
  logic [15:0] rate_shadow    [LANES];
  logic [15:0] rate_active    [LANES];
  logic [15:0] doppler_shadow [LANES];
  logic [15:0] doppler_active [LANES];
  logic [15:0] drift_shadow   [8];
  logic [15:0] drift_active   [8];
  logic        copy_config;

  // The copy lands one cycle after the first-marked sweep starts, so that its enable has a
  // whole cycle to reach every active register. Nothing reads the active set in that cycle:
  // the next parameter batch issues its first job two cycles after the start at the
  // earliest, a final sweep's fraction comes from the shadow set when it is also first,
  // and the input holds configuration writes until pending_first has counted the start.
  logic        copy_request;

  assign copy_request = start_sweep && candidate.marker_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fraction_shadow <= 8'd0;
      fraction_active <= 8'd0;
      copy_config <= 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        rate_shadow[lane] <= 16'd0;
        rate_active[lane] <= 16'd0;
        doppler_shadow[lane] <= 16'd0;
        doppler_active[lane] <= 16'd0;
      end
      for (int drift = 0; drift < 8; drift++) begin
        drift_shadow[drift] <= 16'd0;
        drift_active[drift] <= 16'd0;
      end
    end else begin
      copy_config <= copy_request;
      if (cfg_write && cfg_address == 8'h01) begin
        fraction_shadow <= cfg_data[7:0];
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (cfg_write && cfg_address == 8'h10 + 8'(lane)) begin
          rate_shadow[lane] <= cfg_data;
        end
        if (cfg_write && cfg_address == 8'h20 + 8'(lane)) begin
          doppler_shadow[lane] <= cfg_data;
        end
      end
      for (int drift = 0; drift < 8; drift++) begin
        if (cfg_write && cfg_address == 8'h30 + 8'(drift)) begin
          drift_shadow[drift] <= cfg_data;
        end
      end
      if (copy_config) begin
        fraction_active <= fraction_shadow;
        rate_active <= rate_shadow;
        doppler_active <= doppler_shadow;
        drift_active <= drift_shadow;
      end
    end
  end

  // TAP FILE BANKS
  // A bank is loaded from load_done until its fragment starts or is discarded, and held from
  // the start until the crossbar has read it for the last issue.
  logic       load_pointer;
  logic       sweep_pointer;
  logic [1:0] bank_loaded;
  logic [1:0] bank_held;
  logic       loading;
  fragment_t  bank_info [2];
  logic       candidate_known;
  logic       candidate_discard;
  logic       candidate_opens;
  logic       bank_release;
  logic       xbar_bank;
  logic       discard_done;

  // In the cycle of load_done the pointer still names the bank that has just been filled, so
  // readiness is read from the other bank, which the next load will take, unless the fragment
  // just loaded is discarded at once.
  logic next_bank;

  assign next_bank = load_pointer ^ (load_done && !discard_done);
  assign load_bank = load_pointer;
  assign load_ready = !bank_loaded[next_bank] && !bank_held[next_bank];
  assign candidate = bank_info[sweep_pointer];
  assign candidate_known = bank_loaded[sweep_pointer] || loading;
  assign candidate_discard = !candidate.marker_first && !exchange_open;
  assign candidate_opens = candidate.marker_first && !exchange_open;

  // A discarded fragment's bank is taken by the next load, and the sweep pointer stays on it,
  // since the running sweep can still hold the other bank. A fragment that the sweep takes next
  // and that is to be discarded goes in the cycle of its own load_done, unmarked, so a header in
  // that cycle already reads its bank free. The decision is registered one cycle ahead (doomed),
  // since the bank information lies at the far end of the band from the staging buffer.
  logic       doomed;
  logic [1:0] bank_loaded_next;
  logic       sweep_pointer_next;
  logic       first_next;
  logic       exchange_open_next;

  assign discard_done = load_done && doomed;

  always_comb begin
    bank_loaded_next = bank_loaded;
    if (load_done && !discard_done) begin
      bank_loaded_next[load_pointer] = 1'b1;
    end
    if (start_sweep || discard_now) begin
      bank_loaded_next[sweep_pointer] = 1'b0;
    end
    sweep_pointer_next = start_sweep ? !sweep_pointer : sweep_pointer;
    if (load_start && load_pointer == sweep_pointer_next) begin
      first_next = load_first;
    end else begin
      first_next = bank_info[sweep_pointer_next].marker_first;
    end
    exchange_open_next = exchange_open;
    if (start_sweep && !discard_now) begin
      exchange_open_next = !candidate.marker_final;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      doomed <= 1'b0;
    end else begin
      doomed <= !bank_loaded_next[sweep_pointer_next] && !first_next && !exchange_open_next;
    end
  end

  always_ff @(posedge clk) begin
    if (load_start) begin
      bank_info[load_pointer] <= {load_k, load_first, load_final, load_overflow, load_drops};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_pointer <= 1'b0;
      sweep_pointer <= 1'b0;
      bank_loaded <= 2'b00;
      bank_held <= 2'b00;
      loading <= 1'b0;
    end else begin
      if (load_start) begin
        loading <= 1'b1;
      end else if (load_done || load_abort) begin
        loading <= 1'b0;
      end
      if (load_done && !discard_done) begin
        bank_loaded[load_pointer] <= 1'b1;
        load_pointer <= !load_pointer;
      end else if (discard_now) begin
        load_pointer <= sweep_pointer;
      end
      if (start_sweep || discard_now) begin
        bank_loaded[sweep_pointer] <= 1'b0;
      end
      if (start_sweep) begin
        sweep_pointer <= !sweep_pointer;
        bank_held[sweep_pointer] <= 1'b1;
      end
      if (bank_release) begin
        bank_held[xbar_bank] <= 1'b0;
      end
    end
  end

  // ISSUE
  logic       issue_valid;
  logic [8:0] issue_index;
  logic [4:0] sweep_k;
  logic       sweep_first;
  logic       sweep_final;
  logic       params_ready;
  logic       sweep_free;

  assign sweep_free = !issue_valid || issue_index == LAST_ISSUE;
  assign start_sweep = bank_loaded[sweep_pointer] && !candidate_discard && params_ready && sweep_free
                       && (!candidate_opens || report_room);
  assign discard_now = (bank_loaded[sweep_pointer] && candidate_discard) || discard_done;
  assign offset_load = start_sweep;
  assign issue_tap = issue_index[5:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_index <= 9'd0;
    end else if (start_sweep) begin
      issue_valid <= 1'b1;
      issue_index <= 9'd0;
    end else if (issue_valid) begin
      issue_valid <= issue_index != LAST_ISSUE;
      issue_index <= issue_index + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start_sweep) begin
      sweep_bank <= sweep_pointer;
      sweep_k <= candidate.k;
      sweep_first <= candidate.marker_first;
      sweep_final <= candidate.marker_final;
    end
    xbar_bank <= sweep_bank;
  end

  // LANE PIPELINE CONTROL
  // Stage n carries the issue of n cycles earlier: 1 crossbar, 2 transport, 3 bank read,
  // 6 accumulate and write, 8 peak index to the lanes, 9 best update, 10 order and report.
  logic [10:1] pipe_valid;
  logic [6:1]  pipe_first;
  logic [10:1] pipe_final;
  logic [8:0]  pipe_index [11];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_valid <= '0;
    end else begin
      pipe_valid <= {pipe_valid[9:1], issue_valid};
    end
  end

  always_ff @(posedge clk) begin
    pipe_first <= {pipe_first[5:1], sweep_first};
    pipe_final <= {pipe_final[9:1], sweep_final};
    pipe_index[1] <= issue_index;
    for (int stage = 2; stage <= 10; stage++) begin
      pipe_index[stage] <= pipe_index[stage-1];
    end
  end

  assign bank_release = pipe_valid[1] && pipe_index[1] == LAST_ISSUE;
  assign phase_advance = pipe_valid[2] && pipe_index[2][5:0] == 6'd0;
  assign read_valid = pipe_valid[3] && !pipe_first[3];
  assign read_slot = pipe_index[3][8:6];
  assign read_tap = pipe_index[3][5:0];
  assign write_valid = pipe_valid[6];
  assign write_first = pipe_first[6];
  assign write_slot = pipe_index[6][8:6];
  assign write_tap = pipe_index[6][5:0];
  // The lanes register the peak index, so it leaves here at stage 8 for the update at 9.
  assign peak_valid = pipe_valid[8];
  assign peak_start = pipe_index[8] == 9'd0;
  assign peak_slot = pipe_index[8][8:6];
  assign peak_tap = pipe_index[8][5:0];
  assign order_fix = pipe_valid[10] && pipe_index[10] == ORDER_ISSUE;
  assign peak_report = pipe_valid[10] && pipe_index[10] == LAST_ISSUE && pipe_final[10];

  // PARAMETER BATCHES
  // A batch computes every lane's phase word for one slot, and for the next fragment also every
  // lane's offset, then runs the lanes' CORDIC steps in lockstep. The batch for slot s + 1 runs
  // during slot s. The next fragment's batch waits until the lanes have fixed their next drift
  // order, and it is thrown away when its fragment is aborted, started or discarded.
  logic       batch_active;
  logic       batch_next;
  logic       batch_shadow;
  logic [4:0] batch_k;
  logic [5:0] batch_count;
  logic       order_fixed;
  logic       sweep_batch_start;
  logic       next_batch_start;
  logic       invalidate;

  assign sweep_batch_start = issue_valid && issue_index[5:0] == 6'd0 && issue_index[8:6] != 3'd7;
  assign invalidate = start_sweep || discard_now || (load_abort && !bank_loaded[sweep_pointer]);
  assign next_batch_start = candidate_known && !candidate_discard && !params_ready && !batch_active
                            && order_fixed && !invalidate;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      batch_active <= 1'b0;
      batch_next <= 1'b0;
      batch_count <= 6'd0;
      params_ready <= 1'b0;
      order_fixed <= 1'b1;
      target_slot <= 3'd0;
    end else begin
      if (sweep_batch_start) begin
        batch_active <= 1'b1;
        batch_next <= 1'b0;
        batch_count <= 6'd0;
        target_slot <= issue_index[8:6] + 3'd1;
      end else if (next_batch_start) begin
        batch_active <= 1'b1;
        batch_next <= 1'b1;
        batch_count <= 6'd0;
        target_slot <= 3'd0;
      end else if (batch_active && batch_next && invalidate) begin
        batch_active <= 1'b0;
      end else if (batch_active) begin
        batch_active <= batch_count != 6'(BATCH_LAST);
        batch_count <= batch_count + 6'd1;
      end
      if (invalidate) begin
        params_ready <= 1'b0;
      end else if (batch_active && batch_next && batch_count == 6'(BATCH_LAST)) begin
        params_ready <= 1'b1;
      end
      if (start_sweep) begin
        order_fixed <= 1'b0;
      end else if (order_fix) begin
        order_fixed <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_batch_start) begin
      batch_shadow <= 1'b0;
      batch_k <= sweep_k;
    end else if (next_batch_start) begin
      batch_shadow <= candidate.marker_first;
      batch_k <= candidate.k;
    end
  end

  assign cordic_run = batch_active && batch_count >= 6'(CORDIC_FIRST);
  assign cordic_step = 4'(batch_count - 6'(CORDIC_FIRST));
  assign lane_clock_enable = (pipe_valid[10:2] != '0) || batch_active;

  // PARAMETER JOBS
  // Jobs 0 to LANES-1 give phase words, k * (DOPPLER + DRIFT) mod 2^16, and jobs LANES to
  // 2*LANES-1 give offsets, rne(k * RATE, 8). The lane's drift is registered first, because
  // it comes from the far end of the die.
  logic        job_valid;
  logic        job_theta;
  logic [3:0]  job_lane;
  logic [2:0]  job_drift;

  assign job_theta = batch_count < 6'(LANES);
  assign job_valid = batch_active && (job_theta || (batch_next && batch_count < 6'(2 * LANES)));
  assign job_lane = job_theta ? batch_count[3:0] : 4'(batch_count - 6'(LANES));

  always_comb begin
    job_drift = 3'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (job_lane == 4'(lane)) begin
        job_drift = lane_target_drift[lane*3 +: 3];
      end
    end
  end

  logic               job0_valid;
  logic               job0_theta;
  logic [3:0]         job0_lane;
  logic [2:0]         job0_drift;
  logic [15:0]        job0_rate;
  logic [15:0]        job0_doppler;
  logic [15:0]        job0_drift_step;
  logic               job1_valid;
  logic               job1_theta;
  logic [3:0]         job1_lane;
  logic [15:0]        job1_first;
  logic [15:0]        job1_second;
  logic               job2_valid;
  logic               job2_theta;
  logic [3:0]         job2_lane;
  logic signed [15:0] job2_sum;
  logic               job3_valid;
  logic               job3_theta;
  logic [3:0]         job3_lane;
  logic signed [18:0] job3_low;
  logic signed [17:0] job3_high;
  logic               job4_valid;
  logic               job4_theta;
  logic [3:0]         job4_lane;
  logic signed [20:0] job4_product;

  always_comb begin
    job0_rate = 16'd0;
    job0_doppler = 16'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (job0_lane == 4'(lane)) begin
        job0_rate = batch_shadow ? rate_shadow[lane] : rate_active[lane];
        job0_doppler = batch_shadow ? doppler_shadow[lane] : doppler_active[lane];
      end
    end
  end

  assign job0_drift_step = batch_shadow ? drift_shadow[job0_drift] : drift_active[job0_drift];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job0_valid <= 1'b0;
      job1_valid <= 1'b0;
      job2_valid <= 1'b0;
      job3_valid <= 1'b0;
      job4_valid <= 1'b0;
      theta_write <= 1'b0;
      offset_write <= 1'b0;
    end else begin
      job0_valid <= job_valid;
      job1_valid <= job0_valid;
      job2_valid <= job1_valid;
      job3_valid <= job2_valid;
      job4_valid <= job3_valid;
      theta_write <= job4_valid && job4_theta;
      offset_write <= job4_valid && !job4_theta;
    end
  end

  // OFFSET ROUNDING
  function automatic logic [12:0] offset_round(input logic signed [20:0] product);
    logic round_up;
    round_up = product[7] && ((product[6:0] != 7'd0) || product[8]);
    return product[20:8] + 13'(round_up);
  endfunction

  always_ff @(posedge clk) begin
    job0_theta <= job_theta;
    job0_lane <= job_lane;
    job0_drift <= job_drift;
    job1_theta <= job0_theta;
    job1_lane <= job0_lane;
    job1_first <= job0_theta ? job0_doppler : job0_rate;
    job1_second <= job0_theta ? job0_drift_step : 16'd0;
    job2_theta <= job1_theta;
    job2_lane <= job1_lane;
    job2_sum <= job1_first + job1_second;
    job3_theta <= job2_theta;
    job3_lane <= job2_lane;
    job3_low <= job2_sum * $signed({1'b0, batch_k[2:0]});
    job3_high <= job2_sum * $signed({1'b0, batch_k[4:3]});
    job4_theta <= job3_theta;
    job4_lane <= job3_lane;
    job4_product <= 21'(job3_low) + (21'(job3_high) <<< 3);
    param_lane <= job4_lane;
    param_value <= job4_theta ? job4_product[15:0] : {3'd0, offset_round(job4_product)};
  end

  // EXCHANGE AND COUNTS
  logic [7:0] fragment_count;
  logic [7:0] discard_count;
  logic [7:0] restart_count;
  logic [7:0] drop_count;
  logic [7:0] overflow_count;
  logic [7:0] drops_sum;
  logic [7:0] overflows_sum;
  logic [7:0] restarts_next;
  logic [7:0] fragments_next;
  logic [7:0] fraction_next;

  assign drops_sum = add_saturate(drop_count, candidate.drops);
  assign overflows_sum = add_saturate(overflow_count, {7'd0, candidate.overflow});
  assign restarts_next = exchange_open ? add_saturate(restart_count, 8'd1) : restart_count;
  assign fragments_next = candidate.marker_first ? 8'd1 : add_saturate(fragment_count, 8'd1);
  assign fraction_next = candidate.marker_first ? fraction_shadow : fraction_active;

  // With no fragment waiting in the tap file the exchange state is final for the next load, so a
  // fragment without the first marker loaded now is discarded at its load_done.
  assign discard_unmarked = !exchange_open && bank_loaded == 2'b00;

  // A final sweep's counts wait in the pending set until its last issue, then in the staged set
  // until best_valid, so a back-to-back final sweep can take its own counts at its start.
  logic [47:0] pending_report;
  logic [47:0] staged_report;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      exchange_open <= 1'b0;
      fragment_count <= 8'd0;
      discard_count <= 8'd0;
      restart_count <= 8'd0;
      drop_count <= 8'd0;
      overflow_count <= 8'd0;
    end else if (discard_now) begin
      discard_count <= add_saturate(discard_count, 8'd1);
      drop_count <= drops_sum;
      overflow_count <= overflows_sum;
    end else if (start_sweep) begin
      exchange_open <= !candidate.marker_final;
      fragment_count <= fragments_next;
      if (candidate.marker_final) begin
        discard_count <= 8'd0;
        restart_count <= 8'd0;
        drop_count <= 8'd0;
        overflow_count <= 8'd0;
      end else begin
        restart_count <= candidate.marker_first ? restarts_next : restart_count;
        drop_count <= drops_sum;
        overflow_count <= overflows_sum;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_sweep && candidate.marker_final) begin
      pending_report <= {fraction_next, fragments_next, discard_count,
                         candidate.marker_first ? restarts_next : restart_count, drops_sum, overflows_sum};
    end
    if (issue_valid && issue_index == LAST_ISSUE && sweep_final) begin
      staged_report <= pending_report;
    end
    if (peak_report) begin
      {report_fraction, report_fragments, report_discards, report_restarts, report_drops,
       report_overflows} <= staged_report;
    end
  end

  // PULSES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_started <= 1'b0;
      report_reserve <= 1'b0;
      best_valid <= 1'b0;
    end else begin
      first_started <= start_sweep && candidate.marker_first;
      report_reserve <= start_sweep && candidate_opens;
      best_valid <= peak_report;
    end
  end

endmodule
