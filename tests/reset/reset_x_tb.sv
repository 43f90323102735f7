`timescale 1ns / 1ps

module reset_x_tb;

  localparam real PERIOD_NS = 9.09;
  localparam int RESET_EDGES = 4;
  localparam int IDLE_CYCLES = 40;
  localparam int REPORT_CYCLE_LIMIT = 3000;
  localparam int WATCHDOG_CYCLES = 6000;

  logic        clk = 1'b0;
  logic        rst_n = 1'bx;
  logic [31:0] s_axis_tdata = 'x;
  logic        s_axis_tvalid = 1'bx;
  logic        s_axis_tlast = 1'bx;
  wire         s_axis_tready;
  wire  [31:0] m_axis_tdata;
  wire         m_axis_tvalid;
  wire         m_axis_tlast;
  logic        m_axis_tready = 1'bx;
  logic        scan_en = 1'bx;
  logic        test_mode = 1'bx;
  logic [15:0] scan_in = 'x;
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

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // PHASES
  typedef enum int {POWER_UP, IN_RESET, LEAVING, IDLE, STIMULUS} phase_t;
  phase_t phase = POWER_UP;
  int     errors = 0;
  int     phase_cycles [5] = '{0, 0, 0, 0, 0};
  int     report_beats = 0;
  bit     report_done = 1'b0;

  task automatic fail(input string message);
    if (errors < 10)
      $display("RESET X MISMATCH %s at %0.2f ns: %s", phase.name(), $realtime, message);
    errors++;
  endtask

  // OUTPUT CHECKS
  // Outputs are sampled at the falling edge, half a cycle away from any change.
  always @(negedge clk) begin
    phase_cycles[phase]++;
    if (phase == IN_RESET) begin
      if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0)
        fail($sformatf("s_axis_tready %b and m_axis_tvalid %b must be 0 in reset", s_axis_tready, m_axis_tvalid));
    end
    if (phase >= LEAVING) begin
      if ($isunknown({s_axis_tready, m_axis_tvalid, m_axis_tlast, scan_out}))
        fail($sformatf("control output unknown: s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b scan_out %h",
                       s_axis_tready, m_axis_tvalid, m_axis_tlast, scan_out));
      if (m_axis_tvalid === 1'b1 && $isunknown(m_axis_tdata))
        fail($sformatf("m_axis_tdata %h unknown in a valid beat", m_axis_tdata));
    end
    if (phase >= LEAVING && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      report_beats++;
      if (m_axis_tlast === 1'b1)
        report_done = 1'b1;
    end
  end

  // INPUT BEATS
  // s_axis_tready does not depend on s_axis_tvalid, so its value at the falling edge is the
  // one that the next rising edge sees.
  task automatic send(input logic [31:0] data, input logic last);
    logic ready;
    s_axis_tdata = data;
    s_axis_tlast = last;
    s_axis_tvalid = 1'b1;
    do begin
      @(negedge clk);
      ready = s_axis_tready;
      @(posedge clk);
    end while (ready !== 1'b1);
    #1.0;
    s_axis_tdata = 'x;
    s_axis_tlast = 1'b0;
    s_axis_tvalid = 1'b0;
  endtask

  task automatic configure(input logic [7:0] address, input logic [15:0] data, input logic last);
    send({8'h00, address, data}, last);
  endtask

  // WATCHDOG
  // An unknown s_axis_tready would hold a beat for ever.
  initial begin
    #(PERIOD_NS * WATCHDOG_CYCLES);
    $fatal(1, "RESET X FAIL watchdog in phase %s after %0d mismatches", phase.name(), errors);
  end

  // SEQUENCE
  initial begin
    // Two cycles with every input unknown, then reset at its minimum length.
    repeat (2) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b1;
    #1.0 phase = IN_RESET;
    repeat (RESET_EDGES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // The synchronizer holds both ports idle through the third edge after release.
    phase = LEAVING;
    for (int edge_index = 1; edge_index <= 3; edge_index++) begin
      @(posedge clk);
      @(negedge clk);
      if (edge_index < 3 && s_axis_tready !== 1'b0)
        fail($sformatf("s_axis_tready %b after edge %0d of release", s_axis_tready, edge_index));
    end
    if (s_axis_tready !== 1'b1)
      fail($sformatf("s_axis_tready %b before edge 4 of release with the input idle", s_axis_tready));

    phase = IDLE;
    repeat (IDLE_CYCLES) @(negedge clk);

    // A configuration packet, then an exchange of one fragment and its report.
    phase = STIMULUS;
    @(posedge clk);
    #1.0;
    send(32'h8200_0000, 1'b0);
    configure(8'h00, 16'h0003, 1'b0);
    configure(8'h01, 16'h0040, 1'b0);
    configure(8'h10, 16'h0180, 1'b0);
    configure(8'h20, 16'h1234, 1'b0);
    configure(8'h31, 16'h0800, 1'b1);
    send({8'h81, 1'b1, 1'b1, 1'b0, 5'd3, 12'h000, 4'd2}, 1'b0);
    for (int tap = 0; tap < 64; tap++)
      send({8'h00, 12'(tap * 29 - 700), 12'(300 - tap * 11)}, tap == 63);

    for (int cycle = 0; cycle < REPORT_CYCLE_LIMIT && !report_done; cycle++)
      @(negedge clk);
    if (!report_done)
      fail($sformatf("no report within %0d cycles of the fragment", REPORT_CYCLE_LIMIT));
    repeat (20) @(negedge clk);

    $display("cycles: %0d before reset, %0d in reset, %0d leaving reset, %0d idle, %0d with stimulus; %0d report beats",
             phase_cycles[POWER_UP], phase_cycles[IN_RESET], phase_cycles[LEAVING], phase_cycles[IDLE],
             phase_cycles[STIMULUS], report_beats);
    if (errors != 0)
      $fatal(1, "RESET X FAIL %0d mismatches", errors);
    $display("RESET X PASS");
    $finish;
  end

endmodule
