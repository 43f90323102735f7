`timescale 1ns / 1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam real PERIOD_NS = 40.0;
  localparam int EXTRA_BITS = 256;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic [31:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tlast = 1'b0;
  wire         s_axis_tready;
  wire  [31:0] m_axis_tdata;
  wire         m_axis_tvalid;
  wire         m_axis_tlast;
  logic        m_axis_tready = 1'b0;
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  combiner dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // PATTERN
  // Each chain gets its own pseudo-random sequence, so that a bit that crosses into another
  // chain or arrives a cycle early or late is seen.
  function automatic logic pattern_bit(input int chain, input int index);
    logic [31:0] state;
    state = 32'h9e3779b9 * (chain + 1) + 32'h7f4a7c15 * (index + 1);
    state = state ^ (state >> 16);
    state = state * 32'h45d9f3b;
    state = state ^ (state >> 16);
    return state[7];
  endfunction

  int longest;
  int cycles;
  int mismatches [CHAINS];
  int compared [CHAINS];
  int ones [CHAINS];
  int failed_chains;
  logic expected;

  // SHIFT
  // Inputs change at the falling edge, and scan_out is sampled just before the rising edge,
  // where it holds the bit that entered CHAIN_LENGTH edges earlier.
  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = CHAIN_LENGTH[chain] > longest ? CHAIN_LENGTH[chain] : longest;
      mismatches[chain] = 0;
      compared[chain] = 0;
      ones[chain] = 0;
    end
    cycles = longest + EXTRA_BITS;

    for (int edge_index = 0; edge_index < cycles; edge_index++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern_bit(chain, edge_index);
      #(PERIOD_NS / 2.0 - 1.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_index >= CHAIN_LENGTH[chain]) begin
          expected = pattern_bit(chain, edge_index - CHAIN_LENGTH[chain]) ^ CHAIN_INVERTS[chain];
          compared[chain]++;
          ones[chain] += int'(expected);
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] < 4)
              $display("SCAN MISMATCH chain %0d edge %0d: expected %b, got %b", chain, edge_index, expected,
                       scan_out[chain]);
            mismatches[chain]++;
          end
        end
      end
      #1.0 clk = 1'b1;
      #(PERIOD_NS / 2.0) clk = 1'b0;
    end

    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d length %4d %s: %0d bits compared, %0d ones, %0d mismatches", chain, CHAIN_LENGTH[chain],
               CHAIN_INVERTS[chain] ? "inverting" : "non-inverting", compared[chain], ones[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || compared[chain] < EXTRA_BITS || ones[chain] == 0 || ones[chain] == compared[chain])
        failed_chains++;
    end
    if (failed_chains != 0)
      $fatal(1, "SCAN FAIL %0d of %0d chains", failed_chains, CHAINS);
    $display("SCAN PASS %0d chains, %0d shift cycles at %0.1f ns", CHAINS, cycles, PERIOD_NS);
    $finish;
  end

endmodule
