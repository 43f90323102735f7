// Facts of the sweep control that the lane proofs rest on, proved on their own or assumed.
module sweep_facts #(
  parameter int LANES = 9,
  parameter bit PROVE = 1'b1
) (
  input  logic        lane_clock_enable,
  input  logic        theta_write,
  input  logic [3:0]  param_lane,
  input  logic        params_ready,
  input  logic        issue_valid,
  input  logic [8:0]  issue_index,
  input  logic [10:1] pipe_valid,
  input  logic        batch_active,
  input  logic        batch_next,
  input  logic [5:0]  batch_count,
  input  logic        order_fixed
);

  // BATCHES
  // A batch runs 31 cycles. The next fragment's batch runs only once the drift order is fixed,
  // which is in a sweep's last slot or while no sweep runs, and its parameters are ready only
  // after it has ended.
  localparam logic [5:0] BATCH_LAST = 6'(LANES + 21);

  logic last_slot;
  logic batch_rules;

  assign last_slot = !issue_valid || issue_index[8:6] == 3'd7;
  assign batch_rules = (!batch_active || batch_count <= BATCH_LAST)
                       && (!(batch_active && batch_next) || (order_fixed && last_slot))
                       && (!order_fixed || last_slot)
                       && (!params_ready || (order_fixed && !batch_active));

  // PHASE WORDS
  // A phase word reaches the lanes six cycles after its job, in the order of the lanes, so
  // every batch loads lane l at batch count l + 6. A phase word that comes while the lanes are
  // off is left over from an aborted batch, and then no sweep runs or can start.
  logic reload_due;
  logic reload_seen;
  logic stray_word;
  logic idle;

  assign reload_due = batch_active && batch_count >= 6'd6 && batch_count <= 6'(LANES + 5);
  assign reload_seen = theta_write && param_lane == 4'(batch_count - 6'd6);
  assign stray_word = theta_write && !lane_clock_enable;
  assign idle = !params_ready && !issue_valid && pipe_valid == 10'd0;

  always_comb begin
    if (PROVE) begin
      assert (batch_rules);
      assert (!reload_due || reload_seen);
      assert (!stray_word || idle);
    end else begin
      assume (batch_rules);
      assume (!reload_due || reload_seen);
      assume (!stray_word || idle);
    end
  end

endmodule
