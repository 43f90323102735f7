// One range-rate lane: phase, rotation, accumulation into its own bank, and its best hypothesis.
module lane #(
  parameter int INDEX = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        lane_clock_enable,
  input  logic [23:0] xbar_tap,
  input  logic        phase_advance,
  input  logic        read_valid,
  input  logic [2:0]  read_slot,
  input  logic [5:0]  read_tap,
  input  logic        write_valid,
  input  logic        write_first,
  input  logic [2:0]  write_slot,
  input  logic [5:0]  write_tap,
  input  logic        peak_valid,
  input  logic        peak_start,
  input  logic [2:0]  peak_slot,
  input  logic [5:0]  peak_tap,
  input  logic        order_fix,
  input  logic        peak_report,
  input  logic [2:0]  target_slot,
  input  logic        theta_write,
  input  logic [3:0]  param_lane,
  input  logic [15:0] param_value,
  input  logic        cordic_run,
  input  logic [3:0]  cordic_step,
  input  logic        readback_enable,
  input  logic [3:0]  readback_lane,
  input  logic [8:0]  readback_address,
  output logic [2:0]  target_drift,
  output logic [31:0] read_data,
  output logic [31:0] best_energy,
  output logic [2:0]  best_drift,
  output logic [5:0]  best_tap
);

  // DRIFT ORDER
  // Slots 0 to 5 visit the drifts below 7 other than b in ascending order, slot 6 visits b and
  // slot 7 visits drift 7. The last drift never changes, because each order ends with the last
  // drift of the one before and the order after reset ends with 7.
  logic [2:0] order_best;

  function automatic logic [2:0] slot_drift(input logic [2:0] slot, input logic [2:0] best);
    if (slot == 3'd7) begin
      return 3'd7;
    end else if (slot == 3'd6) begin
      return best;
    end
    return slot + 3'(slot >= best);
  endfunction

  assign target_drift = slot_drift(target_slot, order_best);

  // CLOCK GATE
  logic readback_hit;
  logic readback_delay1;
  logic readback_delay2;
  logic gate_enable;
  logic lane_clk;

  assign readback_hit = readback_enable && (readback_lane == 4'(INDEX));

  // The clock also runs in reset and for one cycle after it, so that the lane's reset takes
  // effect in every simulation model. A register beside the gate marks the end of reset, so
  // that the reset's long net ends at a register and not at the gate's enable, whose check
  // comes early in the cycle.
  logic reset_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_done <= 1'b0;
    end else begin
      reset_done <= 1'b1;
    end
  end

  assign gate_enable = lane_clock_enable || readback_hit || readback_delay1 || readback_delay2 || !reset_done;

  clock_gate #(
    .DRIVE (4)
  ) u_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .gated_clk (lane_clk)
  );

  // The read-back request keeps the clock on until its word is captured.
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      readback_delay1 <= 1'b0;
      readback_delay2 <= 1'b0;
    end else begin
      readback_delay1 <= readback_hit;
      readback_delay2 <= readback_delay1;
    end
  end

  // PEAK INDEX
  // The lanes at the ends of the band lie up to 2.5 mm from the sweep control, so each lane
  // registers the index of the element it compares.
  logic       local_peak_valid;
  logic       local_peak_start;
  logic [2:0] local_peak_slot;
  logic [5:0] local_peak_tap;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      local_peak_valid <= 1'b0;
    end else begin
      local_peak_valid <= peak_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    local_peak_start <= peak_start;
    local_peak_slot <= peak_slot;
    local_peak_tap <= peak_tap;
  end

  // TRANSPORT
  logic [23:0] tap;

  always_ff @(posedge lane_clk) begin
    tap <= xbar_tap;
  end

  // PHASE
  logic signed [15:0] cosine;
  logic signed [15:0] sine;

  phase_gen u_phase_gen (
    .clk           (lane_clk),
    .theta_load    (theta_write && (param_lane == 4'(INDEX))),
    .theta         (param_value),
    .cordic_run    (cordic_run),
    .cordic_step   (cordic_step),
    .phase_advance (phase_advance),
    .cosine        (cosine),
    .sine          (sine)
  );

  // ROTATION
  logic signed [10:0] rotated_i;
  logic signed [10:0] rotated_q;

  rotator u_rotator (
    .clk       (lane_clk),
    .tap       (tap),
    .cosine    (cosine),
    .sine      (sine),
    .rotated_i (rotated_i),
    .rotated_q (rotated_q)
  );

  // ACCUMULATION
  logic        bank_read_enable;
  logic [8:0]  bank_read_address;
  logic [31:0] bank_read_data;
  logic        bank_write_enable;
  logic [8:0]  bank_write_address;
  logic [31:0] bank_write_data;

  lane_acc u_lane_acc (
    .clk                (lane_clk),
    .rst_n              (rst_n),
    .read_valid         (read_valid),
    .read_address       ({slot_drift(read_slot, order_best), read_tap}),
    .readback_hit       (readback_hit),
    .readback_address   (readback_address),
    .write_valid        (write_valid),
    .write_first        (write_first),
    .write_address      ({slot_drift(write_slot, order_best), write_tap}),
    .rotated_i          (rotated_i),
    .rotated_q          (rotated_q),
    .bank_read_data     (bank_read_data),
    .bank_read_enable   (bank_read_enable),
    .bank_read_address  (bank_read_address),
    .bank_write_enable  (bank_write_enable),
    .bank_write_address (bank_write_address),
    .bank_write_data    (bank_write_data),
    .read_data          (read_data)
  );

  // The macro stays on the free-running clock and idles by chip select.
  sram_512x32 u_bank (
    .clk           (clk),
    .write_enable  (bank_write_enable),
    .write_address (bank_write_address),
    .write_data    (bank_write_data),
    .read_enable   (bank_read_enable),
    .read_address  (bank_read_address),
    .read_data     (bank_read_data)
  );

  // PEAK
  lane_peak u_lane_peak (
    .clk         (lane_clk),
    .rst_n       (rst_n),
    .write_data  (bank_write_data),
    .peak_valid  (local_peak_valid),
    .peak_start  (local_peak_start),
    .peak_drift  (slot_drift(local_peak_slot, order_best)),
    .peak_tap    (local_peak_tap),
    .order_fix   (order_fix),
    .peak_report (peak_report),
    .order_best  (order_best),
    .best_energy (best_energy),
    .best_drift  (best_drift),
    .best_tap    (best_tap)
  );

endmodule
