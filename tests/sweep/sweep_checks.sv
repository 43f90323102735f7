// Checks on the sweep control's own registers, bound into the top-level testbench.
module sweep_checks;

  // AIMS, NUMBERED AS THE TESTBENCH NUMBERS THEM
  localparam int AIM_RESET_IN_DISCARD = 1;
  localparam int AIM_RESET_AFTER_DISCARD = 2;
  localparam int AIM_RELEASE_AFTER_START = 3;
  localparam int AIM_RESET_NEAR_STORE = 4;
  localparam int AIM_RESET_NEAR_DELIVERY = 5;
  localparam int AIM_RESET_AT_HEADER_ONLY = 6;
  localparam int AIM_HEADER_ONLY_AT_LOAD_DONE = 7;

  // SWEEP CONTROL
  wire sweep_reset_n = combiner_tb.dut.u_sweep_ctrl.rst_n;
  wire load_done = combiner_tb.dut.u_sweep_ctrl.load_done;
  wire doomed = combiner_tb.dut.u_sweep_ctrl.doomed;
  wire [1:0] bank_loaded = combiner_tb.dut.u_sweep_ctrl.bank_loaded;
  wire sweep_pointer = combiner_tb.dut.u_sweep_ctrl.sweep_pointer;
  wire candidate_discard = combiner_tb.dut.u_sweep_ctrl.candidate_discard;
  wire discard_now = combiner_tb.dut.u_sweep_ctrl.discard_now;
  wire start_sweep = combiner_tb.dut.u_sweep_ctrl.start_sweep;

  // STAGING SRAM
  wire stage_write = combiner_tb.dut.u_stage_buffer.u_stage_ram.write_enable;
  wire [7:0] stage_write_address = combiner_tb.dut.u_stage_buffer.u_stage_ram.write_address;
  wire stage_read = combiner_tb.dut.u_stage_buffer.u_stage_ram.read_enable;
  wire [7:0] stage_read_address = combiner_tb.dut.u_stage_buffer.u_stage_ram.read_address;
  wire header_only = combiner_tb.dut.u_stage_buffer.header_only;
  wire stage_load_done = combiner_tb.dut.u_stage_buffer.load_done;
  wire head_ready = combiner_tb.dut.u_stage_buffer.head_ready;
  wire discard_head = combiner_tb.dut.u_stage_buffer.discard_head;
  wire stage_load_ready = combiner_tb.dut.u_stage_buffer.load_ready;
  wire read_busy = combiner_tb.dut.u_stage_buffer.read_enable || combiner_tb.dut.u_stage_buffer.read_pending
                   || combiner_tb.dut.u_stage_buffer.capture_valid;

  int load_done_cycles;
  int aims_met;
  int cycle;
  bit discard_in_cycle;
  bit discard_in_cycle_before;
  int discards;
  int start_cycles [$];
  bit release_checked;
  bit store_in_cycle;                      // the last word of a stored fragment is written
  bit delivery_in_cycle;                   // the first word of a delivery is read
  bit read_before;
  bit header_only_in_cycle;                // a stored fragment starts with its header alone
  bit header_only_in_cycle_before;
  bit windows_met [int];
  bit load_done_start_met;

  task automatic fail(input string message);
    $display("BENCH FAIL %s: %s (edge %0d)", combiner_tb.case_name, message, combiner_tb.edge_count + 1);
    $fatal(1, "sweep_checks failed");
  endtask

  initial begin
    load_done_cycles = 0;
    aims_met = 0;
    discards = 0;
    release_checked = 1'b0;
    header_only_in_cycle = 1'b0;
    discard_in_cycle = 1'b0;
    discard_in_cycle_before = 1'b0;
    read_before = 1'b0;
    load_done_start_met = 1'b0;
  end

  // Signals are read a quarter period after the rising edge, with the registers settled.
  always @(combiner_tb.drive_point) begin
    cycle = combiner_tb.edge_count;
    discard_in_cycle_before = discard_in_cycle;
    discard_in_cycle = sweep_reset_n === 1'b1 && discard_now === 1'b1;
    store_in_cycle = stage_write === 1'b1 && stage_write_address[5:0] === 6'd63;
    delivery_in_cycle = stage_read === 1'b1 && !read_before && stage_read_address[5:0] === 6'd0;
    read_before = stage_read === 1'b1;
    header_only_in_cycle_before = header_only_in_cycle;
    header_only_in_cycle = sweep_reset_n === 1'b1 && header_only === 1'b1;

    // DISCARD DECISION
    // doomed is the discard of the load_done cycle, decided and registered one cycle ahead.
    if (sweep_reset_n === 1'b1 && load_done === 1'b1) begin
      load_done_cycles++;
      if (doomed !== (!bank_loaded[sweep_pointer] && candidate_discard))
        fail($sformatf("doomed is %b in a load_done cycle, with bank_loaded %b, sweep_pointer %b, candidate_discard %b",
                       doomed, bank_loaded, sweep_pointer, candidate_discard));
    end

    // EVENTS SINCE THE LAST RESET
    if (discard_in_cycle)
      discards++;
    if (sweep_reset_n === 1'b1 && start_sweep === 1'b1)
      start_cycles.push_back(cycle);

    // HEADER-ONLY START HELD BY LOAD_DONE
    // A stored fragment to be discarded is ready to go on its header alone in a load_done cycle,
    // where only that cycle holds it back. The sweep control reads no loaded bank there yet.
    if (combiner_tb.aim == AIM_HEADER_ONLY_AT_LOAD_DONE && !load_done_start_met && sweep_reset_n === 1'b1
        && stage_load_done === 1'b1 && head_ready === 1'b1 && discard_head === 1'b1 && stage_load_ready === 1'b1
        && read_busy === 1'b0) begin
      load_done_start_met = 1'b1;
      aims_met++;
    end

    // RELEASE OF THE OUTPUT
    if (combiner_tb.aim == AIM_RELEASE_AFTER_START && !release_checked && combiner_tb.m_axis_tready === 1'b1) begin
      release_checked = 1'b1;
      if (start_cycles.size() < 3)
        fail($sformatf("m_axis_tready released after %0d sweep starts, not 3", start_cycles.size()));
      if (cycle - start_cycles[2] != combiner_tb.aim_count)
        fail($sformatf("m_axis_tready released %0d cycles after the third sweep start, not %0d",
                       cycle - start_cycles[2], combiner_tb.aim_count));
      aims_met++;
    end
  end

  // RESET AT A DISCARD
  always @(negedge combiner_tb.rst_n) begin
    if (combiner_tb.aim == AIM_RESET_IN_DISCARD) begin
      if (!discard_in_cycle || discards != combiner_tb.aim_count + 1)
        fail($sformatf("rst_n fell in cycle %0d, not in the cycle of discard %0d (%0d discards, in this cycle %b)",
                       cycle, combiner_tb.aim_count, discards, discard_in_cycle));
      aims_met++;
    end
    if (combiner_tb.aim == AIM_RESET_AFTER_DISCARD) begin
      if (!discard_in_cycle_before || discard_in_cycle || discards != combiner_tb.aim_count + 1)
        fail($sformatf("rst_n fell in cycle %0d, not in the cycle after discard %0d (%0d discards, before %b)",
                       cycle, combiner_tb.aim_count, discards, discard_in_cycle_before));
      aims_met++;
    end
    // A header-only load ends in its discard two cycles after its start, so a start in the cycle
    // before is still to be counted.
    if (combiner_tb.aim == AIM_RESET_AT_HEADER_ONLY) begin
      if (!header_only_in_cycle || discards + int'(header_only_in_cycle_before) != combiner_tb.aim_count)
        fail($sformatf("rst_n fell in cycle %0d, not at the header-only start of discard %0d (%0d discards, header-only start %b, in the cycle before %b)",
                       cycle, combiner_tb.aim_count, discards, header_only_in_cycle, header_only_in_cycle_before));
      aims_met++;
    end
    if ((combiner_tb.aim == AIM_RESET_NEAR_STORE && store_in_cycle)
        || (combiner_tb.aim == AIM_RESET_NEAR_DELIVERY && delivery_in_cycle)) begin
      if (!windows_met.exists(combiner_tb.aim_count))
        aims_met++;
      windows_met[combiner_tb.aim_count] = 1'b1;
    end
    discards = 0;
    start_cycles.delete();
    release_checked = 1'b0;
  end

  // SUMMARY
  always @(combiner_tb.run_done) begin
    if (load_done_cycles == 0)
      fail("no load_done cycle was checked");
    if (aims_met != combiner_tb.aims_set)
      fail($sformatf("%0d of %0d aims inside the design were met", aims_met, combiner_tb.aims_set));
    $display("sweep checks: doomed equal to its decision in %0d load_done cycles, %0d aims met", load_done_cycles,
             aims_met);
  end

endmodule

bind combiner_tb sweep_checks u_sweep_checks ();
