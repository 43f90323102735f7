// Ingest against a copy whose tap_count has no reset, with the same inputs, compared at every output.
module ingest_reset #(
  parameter bit QUALIFIED = 1'b1,  // compare tap_index only with tap_write, as the staging buffer reads it
  parameter bit LEMMAS = 1'b1      // off for the planted fault, so that an output shows it
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  input  logic        stage_ready,
  input  logic        first_started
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

  // UNITS
  logic        original_ready;
  logic        original_tap_write;
  logic [5:0]  original_tap_index;
  logic [23:0] original_tap_data;
  logic        original_frag_start;
  logic [4:0]  original_frag_k;
  logic        original_frag_first;
  logic        original_frag_final;
  logic        original_frag_overflow;
  logic [7:0]  original_frag_drops;
  logic        original_frag_commit;
  logic        original_frag_drop;
  logic        original_cfg_write;
  logic [7:0]  original_cfg_address;
  logic [15:0] original_cfg_data;
  logic        mutant_ready;
  logic        mutant_tap_write;
  logic [5:0]  mutant_tap_index;
  logic [23:0] mutant_tap_data;
  logic        mutant_frag_start;
  logic [4:0]  mutant_frag_k;
  logic        mutant_frag_first;
  logic        mutant_frag_final;
  logic        mutant_frag_overflow;
  logic [7:0]  mutant_frag_drops;
  logic        mutant_frag_commit;
  logic        mutant_frag_drop;
  logic        mutant_cfg_write;
  logic [7:0]  mutant_cfg_address;
  logic [15:0] mutant_cfg_data;

  ingest u_original (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (original_ready),
    .stage_ready   (stage_ready),
    .tap_write     (original_tap_write),
    .tap_index     (original_tap_index),
    .tap_data      (original_tap_data),
    .frag_start    (original_frag_start),
    .frag_k        (original_frag_k),
    .frag_first    (original_frag_first),
    .frag_final    (original_frag_final),
    .frag_overflow (original_frag_overflow),
    .frag_drops    (original_frag_drops),
    .frag_commit   (original_frag_commit),
    .frag_drop     (original_frag_drop),
    .cfg_write     (original_cfg_write),
    .cfg_address   (original_cfg_address),
    .cfg_data      (original_cfg_data),
    .first_started (first_started)
  );

  ingest_mutant u_mutant (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (mutant_ready),
    .stage_ready   (stage_ready),
    .tap_write     (mutant_tap_write),
    .tap_index     (mutant_tap_index),
    .tap_data      (mutant_tap_data),
    .frag_start    (mutant_frag_start),
    .frag_k        (mutant_frag_k),
    .frag_first    (mutant_frag_first),
    .frag_final    (mutant_frag_final),
    .frag_overflow (mutant_frag_overflow),
    .frag_drops    (mutant_frag_drops),
    .frag_commit   (mutant_frag_commit),
    .frag_drop     (mutant_frag_drop),
    .cfg_write     (mutant_cfg_write),
    .cfg_address   (mutant_cfg_address),
    .cfg_data      (mutant_cfg_data),
    .first_started (first_started)
  );

  // START STATE
  // Registers without a reset start from the same unknown value on both sides. The mutant's
  // tap_count starts anywhere.
  always_comb begin
    if (!started) begin
      assume (u_mutant.port_data == u_original.port_data);
      assume (u_mutant.port_last == u_original.port_last);
      assume (u_mutant.hold[0] == u_original.hold[0]);
      assume (u_mutant.hold[1] == u_original.hold[1]);
      assume (u_mutant.align1_index == u_original.align1_index);
      assume (u_mutant.align1_data == u_original.align1_data);
      assume (u_mutant.align1_left == u_original.align1_left);
      assume (u_mutant.align1_amount == u_original.align1_amount);
      assume (u_mutant.align2_index == u_original.align2_index);
      assume (u_mutant.align2_left == u_original.align2_left);
      assume (u_mutant.align2_i == u_original.align2_i);
      assume (u_mutant.align2_q == u_original.align2_q);
      assume (u_mutant.tap_index == u_original.tap_index);
      assume (u_mutant.tap_data == u_original.tap_data);
      assume (u_mutant.frag_first == u_original.frag_first);
      assume (u_mutant.frag_final == u_original.frag_final);
      assume (u_mutant.frag_k == u_original.frag_k);
      assume (u_mutant.frag_overflow == u_original.frag_overflow);
      assume (u_mutant.frag_drops == u_original.frag_drops);
    end
  end

  // LEMMAS
  // Every register agrees except the tap count and its copies down the alignment pipeline,
  // which agree wherever a tap is counted or carried.
  localparam logic [1:0] FRAGMENT = 2'd1;  // parser state while taps arrive

  always_comb begin
    if (LEMMAS) begin
      assert (u_mutant.port_data == u_original.port_data);
      assert (u_mutant.port_last == u_original.port_last);
      assert (u_mutant.port_valid == u_original.port_valid);
      assert (u_mutant.hold_count == u_original.hold_count);
      assert (u_original.hold_count != 2'd3);
      assert (u_mutant.hold_count == 2'd0 || u_mutant.hold[0] == u_original.hold[0]);
      assert (u_mutant.hold_count != 2'd2 || u_mutant.hold[1] == u_original.hold[1]);
      assert (u_mutant.state == u_original.state);
      assert (u_mutant.state != FRAGMENT || u_mutant.tap_count == u_original.tap_count);
      assert (u_mutant.shadow_reference == u_original.shadow_reference);
      assert (u_mutant.exchange_reference == u_original.exchange_reference);
      assert (u_mutant.fragment_first == u_original.fragment_first);
      assert (u_mutant.shift_left == u_original.shift_left);
      assert (u_mutant.shift_amount == u_original.shift_amount);
      assert (u_mutant.drop_count == u_original.drop_count);
      assert (u_mutant.pending_first == u_original.pending_first);
      assert (u_mutant.align1_start == u_original.align1_start);
      assert (u_mutant.align1_tap == u_original.align1_tap);
      assert (u_mutant.align1_commit == u_original.align1_commit);
      assert (u_mutant.align1_drop == u_original.align1_drop);
      assert (u_mutant.align1_config == u_original.align1_config);
      assert (!u_mutant.align1_tap || u_mutant.align1_index == u_original.align1_index);
      assert (u_mutant.align1_data == u_original.align1_data);
      assert (u_mutant.align1_left == u_original.align1_left);
      assert (u_mutant.align1_amount == u_original.align1_amount);
      assert (u_mutant.align2_start == u_original.align2_start);
      assert (u_mutant.align2_tap == u_original.align2_tap);
      assert (u_mutant.align2_commit == u_original.align2_commit);
      assert (u_mutant.align2_drop == u_original.align2_drop);
      assert (u_mutant.align2_config == u_original.align2_config);
      assert (!u_mutant.align2_tap || u_mutant.align2_index == u_original.align2_index);
      assert (u_mutant.align2_left == u_original.align2_left);
      assert (u_mutant.align2_i == u_original.align2_i);
      assert (u_mutant.align2_q == u_original.align2_q);
    end
  end

  // OUTPUTS
  always_comb begin
    assert (mutant_ready == original_ready);
    assert (mutant_tap_write == original_tap_write);
    if (!QUALIFIED || original_tap_write) begin
      assert (mutant_tap_index == original_tap_index);
    end
    assert (mutant_tap_data == original_tap_data);
    assert (mutant_frag_start == original_frag_start);
    assert (mutant_frag_k == original_frag_k);
    assert (mutant_frag_first == original_frag_first);
    assert (mutant_frag_final == original_frag_final);
    assert (mutant_frag_overflow == original_frag_overflow);
    assert (mutant_frag_drops == original_frag_drops);
    assert (mutant_frag_commit == original_frag_commit);
    assert (mutant_frag_drop == original_frag_drop);
    assert (mutant_cfg_write == original_cfg_write);
    assert (mutant_cfg_address == original_cfg_address);
    assert (mutant_cfg_data == original_cfg_data);
  end

endmodule
