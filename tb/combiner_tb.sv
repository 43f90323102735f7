module combiner_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // SIZES AND LIMITS
  localparam int STIM_DEPTH = 65536;
  localparam int EXPECT_DEPTH = 8192;
  localparam int REPORT_BEATS = 67;
  localparam int TAPS = 64;
  localparam int SWEEP_CYCLES = 512;
  localparam int LATENCY_LIMIT = 640;
  localparam int TAIL_CYCLES = 700;
  localparam int WATCHDOG_CYCLES = 6000;
  localparam int RUN_CYCLE_LIMIT = 600000;
  localparam int STEADY_STALL_CYCLES = 64;
  localparam int BLOCKED_STALL_CYCLES = 1200;
  localparam int EARLY_WRITES = 2;
  localparam int HOLD_AFTER_INPUT_CYCLES = 1200;
  localparam int LANE_PACE_CYCLES = 700;
  localparam int SLOT_PACE_CYCLES = 600;
  // Idle cycles that put the last recovery group's final fragment within the sweep before it, late
  // enough that a detour through the staging SRAM would delay its own sweep.
  localparam int RECOVERY_LATE_IDLE_CYCLES = 200;
  // Rows of discard_rows, each two one-fragment exchanges, the row's count of discarded fragments
  // and the final fragment whose latency is printed.
  localparam int STRAY_ROWS = 16;
  localparam int STRAY_REPORTS_PER_ROW = 3;
  // Cycles from the bench's earliest start of a sweep to the design's start_sweep, with every
  // fragment taken straight into the tap file.
  localparam int SWEEP_START_DELAY = 5;
  localparam int RELEASE_FIRST = 490;
  localparam int RELEASE_LAST = 530;
  // Cycles after the reset release in which the five discards of reset_discard fall, with the input
  // and the output never waiting. A stored fragment that is discarded sends its header alone two
  // cycles ahead of its discard.
  localparam int RESET_DISCARDS = 5;
  localparam int RESET_DISCARD_CYCLES [RESET_DISCARDS] = '{166, 618, 619, 2544, 2545};
  localparam int HEADER_ONLY_AHEAD = 2;
  // Resets in reset_store from the cycle after the last tap of its fourth and of its sixth fragment,
  // where the staging SRAM writes that fragment's last word, and around the release of A's bank 512
  // cycles after A's earliest sweep start, where the stored exchange behind B is delivered.
  localparam int STORE_RESET_CYCLES = 10;
  localparam int STORE_RESET_FRAGMENTS [2] = '{4, 6};
  localparam int DELIVERY_RESET_FIRST = -4;
  localparam int DELIVERY_RESET_LAST = 27;
  localparam int SLOW_TAP_SPACING = 20;
  // The stored fragment of the slow cases is the third, behind A's sweep and the waiting B.
  localparam int STORED_FRAGMENT = 2;
  localparam int PACED_BEATS = TAPS + 1;
  // Steps of the slow_free cases, each of four fragments of which the stored one is dropped. A's
  // sweep starts SWEEP_START_DELAY edges after its earliest start, so its last issue comes
  // SWEEP_START_DELAY - 1 edges after B's earliest start. The window of drop edges is centered
  // there and reaches FREE_REACH edges either way, so that it holds the drop that meets the
  // release of A's bank wherever the pipelines put that.
  localparam int FREE_STEP_FRAGMENTS = 4;
  localparam int FREE_STEP_ACCEPTED = 3;
  localparam int FREE_CENTER = SWEEP_START_DELAY - 1;
  localparam int FREE_REACH = 4;
  localparam int STORED_RESET_AFTER_TAP = 4;

  typedef enum int {
    READY_ALWAYS,
    READY_RANDOM,
    READY_HELD
  } ready_mode_t;

  typedef enum int {
    AFTER_OTHER,
    AFTER_COMBINED,
    AFTER_DISCARDED,
    AFTER_DROPPED,
    CUTS_SHORT
  } header_place_t;

  typedef struct {
    string name;
    int hold_tap;                          // tap held back, or -1 for the beat that ends the fragment
    int offset;                            // edge of that beat against the fragment's earliest start
  } stored_pause_t;

  typedef struct {
    int last_tap_edge;
    int start_edge;                        // earliest edge at which its sweep can start
    header_place_t header_place;
    int header_idle_cycles;
  } final_fragment_t;

  // PORTS
  logic clk;
  logic rst_n;
  logic [31:0] s_axis_tdata;
  logic s_axis_tvalid;
  logic s_axis_tlast;
  wire s_axis_tready;
  wire [31:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  logic m_axis_tready;
  logic scan_en;
  logic test_mode;
  logic [15:0] scan_in;
  wire [15:0] scan_out;

  combiner dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(m_axis_tready),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN SETTINGS
  string test_name;
  string case_dir;
  int unsigned seed;
  real period_ns;
  int reset_skew;                          // edges by which a part may leave reset late
  int latency_limit;

  // CASE DATA
  logic [35:0] stim_beats [STIM_DEPTH];
  logic [35:0] expect_beats [EXPECT_DEPTH];
  string case_name;
  int stim_count;
  int expect_count;

  // INPUT DRIVER
  bit input_enable;
  bit input_paced;
  int pace_cycles;
  bit pace_first_free;                     // first-marked headers go without waiting
  bit quiet_configuration;                 // configuration waits for the reports of closed exchanges
  bit input_fire;                          // transfer at the edge after the last sample
  int gap_permille;
  int header_idle;                         // idle cycles ahead of every header
  int beat_spacing;                        // cycles from one input beat to the next, or 0
  int pace_period;                         // cycles per fragment of an evenly paced source, or 0
  int pace_base;
  int pace_slots [STIM_DEPTH];             // header 0 and taps 1 to 64 of fragment n at n * 65, or -1
  int hold_index;                          // beat held back until hold_until, or -1
  int hold_until;
  int hold_gap;
  int mark_index;                          // beat whose transfer edge is kept in mark_edge, or -1
  int mark_edge;
  int stim_index;
  int next_fragment_edge;

  // READY DRIVER
  ready_mode_t ready_mode;
  int ready_permille;
  int burst_permille;
  int burst_max;
  int burst_left;

  // PORT MONITOR
  int edge_count;
  int release_edge;
  int case_start_edge;
  int expect_index;
  int report_beat;
  int reports_done;
  bit report_valid_seen;
  bit output_held;
  logic [32:0] held_output;
  bit input_held;
  logic [32:0] held_input;
  int stall_run;
  int longest_stall;
  int last_transfer_edge;
  int last_input_edge;
  int last_output_edge;
  int first_input_edge;

  // WORKLOAD FIGURES
  bit steady;
  int steady_headers;
  int steady_first_edge;
  int steady_last_edge;
  int steady_ends;
  int steady_first_end;
  int steady_last_end;
  bit fragment_open;
  bit fragment_final;
  int fragment_taps;
  final_fragment_t final_fragments [$];
  bit measure_latency;
  int latencies;
  int worst_latency;
  int latency_misses;
  string latency_miss;
  int place_counts [CUTS_SHORT + 1];
  int recovery_idle;                       // the idle count that every final fragment must show, or -1
  string latency_setting;
  int report_latencies [$];
  int accepted_edges [$];                  // last tap of every accepted fragment

  // WHAT A HEADER FOLLOWS
  bit fragment_packet;
  header_place_t packet_place;             // what a header would follow now
  header_place_t header_place;
  int header_idle_cycles;
  int sweep_free_edge;

  // CONFIGURATION STALL
  bit configuration_open;
  bit exchange_open;
  int closed_exchanges;
  bit fragment_first;
  int fragment_header_edge;
  int sweep_bound;
  int first_sweep_bound;
  int first_accepted_edge;
  int early_writes;

  event drive_point;
  event sample_point;
  event run_done;

  // AIMS INSIDE THE DESIGN
  // A directed case that aims at a cycle inside the design, which the ports do not show, states
  // here what it aims at. The bench build binds in a check that the design was in that cycle.
  typedef enum int {
    AIM_NONE,
    AIM_RESET_IN_DISCARD,
    AIM_RESET_AFTER_DISCARD,
    AIM_RELEASE_AFTER_START,
    AIM_RESET_NEAR_STORE,
    AIM_RESET_NEAR_DELIVERY,
    AIM_RESET_AT_HEADER_ONLY,
    AIM_HEADER_ONLY_AT_LOAD_DONE
  } aim_t;

  aim_t aim;
  int aim_count;
  int aims_set;
  bit rows_aimed;

  // FAILURE
  task automatic fail(input string message);
    $display("BENCH FAIL %s: %s (edge %0d)", case_name, message, edge_count + 1);
    $fatal(1, "combiner_tb failed");
  endtask

  function automatic string beat_text(input logic [32:0] beat);
    return $sformatf("%09h", {3'b000, beat});
  endfunction

  function automatic bit is_fragment_header(input logic [31:0] beat);
    return beat[31:24] == 8'h81;
  endfunction

  function automatic string idle_text(input int cycles);
    if (cycles == 1)
      return "1 idle cycle";
    return $sformatf("%0d idle cycles", cycles);
  endfunction

  function automatic string place_text(input header_place_t place);
    case (place)
      AFTER_COMBINED: return "behind a combined fragment";
      AFTER_DISCARDED: return "behind a discarded fragment";
      AFTER_DROPPED: return "behind a dropped fragment";
      CUTS_SHORT: return "cutting a fragment short";
      default: return "behind other beats";
    endcase
  endfunction

  // CLOCK
  task automatic run_clock();
    forever #(period_ns / 2.0) clk = ~clk;
  endtask

  // CYCLE ENGINE
  // Inputs change a quarter period after the rising edge and ports are sampled a quarter period before the
  // next one, so the bench never races the design or its cell models at the edge. In between, in one cycle
  // of about 256 and while the clock is still high and the clock gate latches are closed, each handshake
  // input is flipped and restored to show any combinational path to the other side's signals.
  task automatic run_cycles();
    void'($urandom(seed + 1));
    forever begin
      @(posedge clk);
      edge_count++;
      #(period_ns / 4.0);
      drive_input();
      drive_ready();
      ->drive_point;
      if ($urandom_range(255) == 0) begin
        #(period_ns / 16.0);
        probe_paths();
        #(period_ns * 25.0 / 64.0);
      end else begin
        #(period_ns / 2.0);
      end
      sample_ports();
      ->sample_point;
    end
  endtask

  task automatic probe_paths();
    logic valid_driven;
    logic ready_driven;
    logic ready_before;
    logic valid_before;
    logic [32:0] beat_before;
    bit ready_moved;
    bit output_moved;
    valid_driven = s_axis_tvalid;
    ready_driven = m_axis_tready;
    ready_before = s_axis_tready;
    valid_before = m_axis_tvalid;
    beat_before = {m_axis_tlast, m_axis_tdata};
    s_axis_tvalid = !valid_driven;
    #(period_ns / 64.0);
    ready_moved = s_axis_tready !== ready_before;
    s_axis_tvalid = valid_driven;
    m_axis_tready = !ready_driven;
    #(period_ns / 64.0);
    output_moved = m_axis_tvalid !== valid_before || (valid_before && {m_axis_tlast, m_axis_tdata} !== beat_before);
    m_axis_tready = ready_driven;
    #(period_ns / 64.0);
    if (rst_n === 1'b1 && ready_moved)
      fail("s_axis_tready follows s_axis_tvalid combinationally");
    if (rst_n === 1'b1 && output_moved)
      fail("m_axis_tvalid or its beat follows m_axis_tready combinationally");
  endtask

  // INPUT DRIVER
  function automatic int paced_offset(input int slot);
    return slot / PACED_BEATS * pace_period + slot % PACED_BEATS * pace_period / PACED_BEATS;
  endfunction

  function automatic bit may_present();
    logic [31:0] beat;
    beat = stim_beats[stim_index][31:0];
    if (stim_index == 0)
      return 1'b1;
    if (input_paced && is_fragment_header(beat) && !(pace_first_free && beat[23])
        && edge_count + 1 < next_fragment_edge)
      return 1'b0;
    if (quiet_configuration && beat[31:24] == 8'h82 && reports_done < closed_exchanges)
      return 1'b0;
    if (header_idle > 0 && beat[31] && edge_count < last_input_edge + header_idle)
      return 1'b0;
    if (beat_spacing > 0 && edge_count < last_input_edge + beat_spacing)
      return 1'b0;
    if (stim_index == hold_index && edge_count + 1 < hold_until)
      return 1'b0;
    if (pace_period > 0 && pace_slots[stim_index] >= 0) begin
      if (pace_base < 0)
        pace_base = edge_count + 1 - paced_offset(pace_slots[stim_index]);
      if (edge_count + 1 < pace_base + paced_offset(pace_slots[stim_index]))
        return 1'b0;
    end
    if (gap_permille > 0 && $urandom_range(999) < gap_permille)
      return 1'b0;
    return 1'b1;
  endfunction

  task automatic drive_input();
    if (input_fire) begin
      input_fire = 1'b0;
      stim_index++;
      s_axis_tvalid = 1'b0;
    end
    if (!s_axis_tvalid) begin
      if (input_enable && stim_index < stim_count && may_present()) begin
        s_axis_tvalid = 1'b1;
        s_axis_tdata = stim_beats[stim_index][31:0];
        s_axis_tlast = stim_beats[stim_index][32];
        if (is_fragment_header(s_axis_tdata))
          next_fragment_edge = edge_count + 1 + pace_cycles;
      end else begin
        s_axis_tdata = $urandom;
        s_axis_tlast = 1'($urandom_range(1));
      end
    end
  endtask

  // READY DRIVER
  task automatic drive_ready();
    case (ready_mode)
      READY_ALWAYS:
        m_axis_tready = 1'b1;
      READY_HELD:
        m_axis_tready = 1'b0;
      default: begin
        if (burst_left > 0) begin
          burst_left--;
          m_axis_tready = 1'b0;
        end else if (burst_permille > 0 && $urandom_range(999) < burst_permille) begin
          burst_left = $urandom_range(burst_max, 1);
          m_axis_tready = 1'b0;
        end else begin
          m_axis_tready = $urandom_range(999) < ready_permille;
        end
      end
    endcase
  endtask

  // PORT MONITOR
  function automatic bit case_busy();
    return (input_enable && stim_index < stim_count) || expect_index < expect_count;
  endfunction

  task automatic record_input(input int at_edge);
    logic [31:0] beat;
    beat = s_axis_tdata;
    if (beat[31]) begin
      header_place = fragment_open ? CUTS_SHORT : packet_place;
      header_idle_cycles = at_edge - last_input_edge - 1;
    end
    last_input_edge = at_edge;
    if (first_input_edge < 0)
      first_input_edge = at_edge;
    if (!beat[31] && configuration_open)
      check_configuration_write(at_edge);
    if (beat[31] || s_axis_tlast)
      configuration_open = beat[31:24] == 8'h82 && !s_axis_tlast;
    if (beat[31])
      early_writes = 0;

    // A fragment's place is set at its end, and the overlong tail of a dropped fragment keeps it.
    if (beat[31])
      packet_place = is_fragment_header(beat) && s_axis_tlast ? AFTER_DROPPED : AFTER_OTHER;
    else if (!fragment_packet)
      packet_place = AFTER_OTHER;
    if (beat[31] || s_axis_tlast)
      fragment_packet = is_fragment_header(beat) && !s_axis_tlast;

    if (beat[31]) begin
      fragment_open = is_fragment_header(beat) && !s_axis_tlast;
      fragment_first = beat[23];
      fragment_final = beat[22];
      fragment_header_edge = at_edge;
      fragment_taps = 0;
      if (is_fragment_header(beat)) begin
        if (steady) begin
          if (steady_headers == 0)
            steady_first_edge = at_edge;
          steady_last_edge = at_edge;
          steady_headers++;
        end
      end
    end else if (fragment_open) begin
      fragment_taps++;
      if (s_axis_tlast || fragment_taps == TAPS) begin
        if (s_axis_tlast && fragment_taps == TAPS)
          fragment_accepted(at_edge);
        else
          packet_place = AFTER_DROPPED;
        if (s_axis_tlast && fragment_taps == TAPS && steady) begin
          if (steady_ends == 0)
            steady_first_end = at_edge;
          steady_last_end = at_edge;
          steady_ends++;
        end
        fragment_open = 1'b0;
      end
    end
  endtask

  // Sweeps run one at a time in arrival order and each takes 512 cycles, and none starts before its
  // fragment's header is in, which bounds from below the edge at which each sweep can start. A fragment
  // discarded while the exchange is closed is given no sweep time, so the bound holds either way.
  // The latency bound uses the last tap in place of the header, since a bank is swept only once it
  // is loaded. A final fragment's latency counts from that bound, which is its own last tap unless
  // the sweep before it contends.
  task automatic fragment_accepted(input int at_edge);
    int start_bound;
    int sweep_start;
    bit combined;
    accepted_edges.push_back(at_edge);
    start_bound = fragment_header_edge > sweep_bound ? fragment_header_edge : sweep_bound;
    combined = fragment_first || exchange_open;
    sweep_bound = start_bound + (combined ? SWEEP_CYCLES : 0);
    sweep_start = at_edge > sweep_free_edge ? at_edge : sweep_free_edge;
    if (combined)
      sweep_free_edge = sweep_start + SWEEP_CYCLES;
    packet_place = combined ? AFTER_COMBINED : AFTER_DISCARDED;
    if (combined && fragment_final)
      final_fragments.push_back('{at_edge, sweep_start, header_place, header_idle_cycles});
    if (fragment_first) begin
      exchange_open = 1'b1;
      first_sweep_bound = start_bound;
      first_accepted_edge = at_edge;
    end
    if (combined && fragment_final) begin
      exchange_open = 1'b0;
      closed_exchanges++;
    end
  endtask

  // The input register holds two beats ahead of the decoder, so two beats of a waiting packet may go in.
  task automatic check_configuration_write(input int at_edge);
    if (first_sweep_bound > at_edge)
      early_writes++;
    if (early_writes > EARLY_WRITES)
      fail({$sformatf("configuration write beat %0d went in while the first-marked fragment accepted", stim_index),
            $sformatf(" at edge %0d cannot have started its sweep before edge %0d", first_accepted_edge,
                      first_sweep_bound)});
  endtask

  task automatic report_started(input int at_edge);
    final_fragment_t final_fragment;
    int latency;
    string contention;
    string header;
    if (!measure_latency)
      return;
    if (final_fragments.size() == 0)
      fail($sformatf("report %0d started without a final fragment to measure from", reports_done));
    final_fragment = final_fragments.pop_front();
    latency = at_edge - final_fragment.start_edge;
    contention = "";
    if (final_fragment.start_edge != final_fragment.last_tap_edge)
      contention = $sformatf(" after the sweep before it (%0d after its last tap)",
                             at_edge - final_fragment.last_tap_edge);
    header = $sformatf("header %s after %s", place_text(final_fragment.header_place),
                       idle_text(final_fragment.header_idle_cycles));
    $display("  report %0d latency %0d cycles%s, limit %0d, %s", reports_done, latency, contention, latency_limit,
             header);
    latencies++;
    report_latencies.push_back(latency);
    place_counts[final_fragment.header_place]++;
    if (recovery_idle >= 0 && (final_fragment.header_place == AFTER_OTHER
                               || final_fragment.header_idle_cycles != recovery_idle))
      fail($sformatf("report %0d: the final fragment's %s, not %s behind a fragment", reports_done, header,
                     idle_text(recovery_idle)));
    if (latency > worst_latency)
      worst_latency = latency;
    if (latency > latency_limit) begin
      $display("  latency miss: report %0d latency %0d cycles is over its limit of %0d, %s", reports_done, latency,
               latency_limit, header);
      if (latency_misses == 0)
        latency_miss = $sformatf("report %0d latency %0d cycles is over its limit of %0d", reports_done, latency,
                                 latency_limit);
      latency_misses++;
    end
  endtask

  task automatic check_output(input int at_edge);
    logic [32:0] expected;
    logic [32:0] got;
    expected = expect_beats[expect_index][32:0];
    got = {m_axis_tlast, m_axis_tdata};
    if (got !== expected)
      fail($sformatf("beat %0d (report %0d beat %0d) expected %s got %s", expect_index, reports_done,
                     report_beat, beat_text(expected), beat_text(got)));
    expect_index++;
    report_beat++;
    last_output_edge = at_edge;
    if (m_axis_tlast) begin
      reports_done++;
      report_beat = 0;
      report_valid_seen = 1'b0;
    end
  endtask

  task automatic sample_ports();
    int at_edge;
    int since_release;
    bit input_transfer;
    bit output_transfer;
    at_edge = edge_count + 1;
    since_release = at_edge - release_edge;
    if (at_edge > RUN_CYCLE_LIMIT)
      fail($sformatf("run watchdog, more than %0d cycles", RUN_CYCLE_LIMIT));

    // RESET
    if (rst_n !== 1'b1) begin
      if (s_axis_tready !== 1'b0)
        fail("s_axis_tready is not 0 while rst_n is 0");
      if (m_axis_tvalid !== 1'b0)
        fail("m_axis_tvalid is not 0 while rst_n is 0");
      output_held = 1'b0;
      input_held = 1'b0;
      input_fire = 1'b0;
      stall_run = 0;
      last_transfer_edge = at_edge;
      return;
    end
    if (since_release <= 3 && !test_mode) begin
      if (s_axis_tready !== 1'b0)
        fail($sformatf("s_axis_tready is not 0 at edge %0d after the reset release", since_release));
      if (m_axis_tvalid !== 1'b0)
        fail($sformatf("m_axis_tvalid is not 0 at edge %0d after the reset release", since_release));
    end
    if ($isunknown(s_axis_tready))
      fail("s_axis_tready is unknown");
    if ($isunknown(m_axis_tvalid))
      fail("m_axis_tvalid is unknown");
    if (since_release == 4 && !test_mode && reset_skew == 0 && s_axis_tvalid && s_axis_tready !== 1'b1)
      fail("the beat held valid across the reset release was not transferred at edge 4");
    if (since_release == 5 && !test_mode && reset_skew == 1 && input_held && s_axis_tready !== 1'b1)
      fail("the beat held valid across the reset release was not transferred at edge 4 or 5");

    // REPORT PORT RULES
    if (output_held) begin
      if (m_axis_tvalid !== 1'b1)
        fail($sformatf("m_axis_tvalid fell before beat %0d was transferred", expect_index));
      if ({m_axis_tlast, m_axis_tdata} !== held_output)
        fail($sformatf("beat %0d changed from %s to %s before it was transferred", expect_index,
                       beat_text(held_output), beat_text({m_axis_tlast, m_axis_tdata})));
    end
    if (m_axis_tvalid && $isunknown({m_axis_tlast, m_axis_tdata}))
      fail($sformatf("beat %0d is unknown: %s", expect_index, beat_text({m_axis_tlast, m_axis_tdata})));
    if (m_axis_tvalid && expect_index >= expect_count)
      fail($sformatf("unexpected beat %0d %s after the %0d expected beats", expect_index,
                     beat_text({m_axis_tlast, m_axis_tdata}), expect_count));
    output_transfer = m_axis_tvalid && m_axis_tready;
    output_held = m_axis_tvalid && !m_axis_tready;
    held_output = {m_axis_tlast, m_axis_tdata};

    // OWN INPUT RULES
    if (input_held && (!s_axis_tvalid || {s_axis_tlast, s_axis_tdata} !== held_input))
      fail("the bench changed an s_axis beat before it was transferred");
    input_transfer = s_axis_tvalid && s_axis_tready;
    input_held = s_axis_tvalid && !s_axis_tready;
    held_input = {s_axis_tlast, s_axis_tdata};

    // TRANSFERS
    if (m_axis_tvalid && report_beat == 0 && !report_valid_seen) begin
      report_valid_seen = 1'b1;
      report_started(at_edge);
    end
    if (output_transfer)
      check_output(at_edge);
    if (input_transfer) begin
      if (stim_index == hold_index)
        hold_gap = at_edge - last_input_edge;
      if (stim_index == mark_index)
        mark_edge = at_edge;
      record_input(at_edge);
      input_fire = 1'b1;
    end

    // STALLS AND WATCHDOG
    if (input_held && since_release > 4)
      stall_run++;
    else
      stall_run = 0;
    if (stall_run > longest_stall)
      longest_stall = stall_run;
    if (stall_run >= STEADY_STALL_CYCLES)
      steady = 1'b1;
    if (input_transfer || output_transfer)
      last_transfer_edge = at_edge;
    if (case_busy() && at_edge - last_transfer_edge > WATCHDOG_CYCLES)
      fail($sformatf("watchdog, no transfer for %0d cycles with %0d of %0d input and %0d of %0d report beats done",
                     WATCHDOG_CYCLES, stim_index, stim_count, expect_index, expect_count));
  endtask

  // CASE FILES
  task automatic read_beats(input string path, output int count, input bit is_stimulus);
    int file;
    int depth;
    logic [35:0] beat;
    file = $fopen(path, "r");
    if (file == 0)
      fail($sformatf("cannot read %s", path));
    $fclose(file);
    depth = is_stimulus ? STIM_DEPTH : EXPECT_DEPTH;
    count = -1;
    if (is_stimulus) begin
      foreach (stim_beats[i])
        stim_beats[i] = '0;
      $readmemh(path, stim_beats);
    end else begin
      foreach (expect_beats[i])
        expect_beats[i] = '0;
      $readmemh(path, expect_beats);
    end
    for (int i = 0; i < depth; i++) begin
      beat = is_stimulus ? stim_beats[i] : expect_beats[i];
      if ($isunknown(beat) || beat[34:33] != 2'b00)
        fail($sformatf("%s line %0d is not a beat", path, i + 2));
      if (beat[35]) begin
        count = i;
        break;
      end
    end
    if (count < 0)
      fail($sformatf("%s has no end marker within %0d beats", path, depth));
  endtask

  task automatic clear_case_state();
    stim_index = 0;
    input_fire = 1'b0;
    next_fragment_edge = 0;
    expect_index = 0;
    report_beat = 0;
    reports_done = 0;
    report_valid_seen = 1'b0;
    longest_stall = 0;
    steady = 1'b0;
    steady_headers = 0;
    steady_ends = 0;
    fragment_open = 1'b0;
    configuration_open = 1'b0;
    exchange_open = 1'b0;
    closed_exchanges = 0;
    sweep_bound = 0;
    first_sweep_bound = -1;
    final_fragments.delete();
    latencies = 0;
    worst_latency = 0;
    latency_misses = 0;
    latency_miss = "";
    report_latencies.delete();
    accepted_edges.delete();
    foreach (place_counts[i])
      place_counts[i] = 0;
    fragment_packet = 1'b0;
    packet_place = AFTER_OTHER;
    header_place = AFTER_OTHER;
    header_idle_cycles = 0;
    sweep_free_edge = 0;
    case_start_edge = edge_count;
    last_input_edge = edge_count;
    last_output_edge = edge_count;
    last_transfer_edge = edge_count;
    first_input_edge = -1;
    pace_base = -1;
    hold_index = -1;
    hold_until = 0;
    hold_gap = 0;
    mark_index = -1;
    mark_edge = -1;
  endtask

  task automatic load_case(input string name);
    case_name = name;
    read_beats({case_dir, "/", name, ".stim.hex"}, stim_count, 1'b1);
    read_beats({case_dir, "/", name, ".expect.hex"}, expect_count, 1'b0);
    if (expect_count % REPORT_BEATS != 0)
      fail($sformatf("expected stream has %0d beats, not whole reports", expect_count));
    for (int i = 0; i < expect_count; i++)
      if (expect_beats[i][32] != (i % REPORT_BEATS == REPORT_BEATS - 1))
        fail($sformatf("expected beat %0d has the wrong tlast", i));
    clear_case_state();
    map_paced_beats();
  endtask

  // Beats outside fragments go unpaced.
  task automatic map_paced_beats();
    int fragment;
    int beat;
    fragment = -1;
    beat = PACED_BEATS;
    for (int i = 0; i < stim_count; i++) begin
      if (is_fragment_header(stim_beats[i][31:0])) begin
        fragment++;
        beat = 0;
      end else if (stim_beats[i][31]) begin
        beat = PACED_BEATS;
      end
      pace_slots[i] = beat < PACED_BEATS ? fragment * PACED_BEATS + beat : -1;
      beat++;
    end
  endtask

  // RESET
  // Assertion falls at a random point between the path probe and the sample, away from both edges. Release
  // follows the fourth rising edge that samples rst_n low, which is the shortest reset the specification
  // allows.
  task automatic reset_begin();
    @(drive_point);
    #(period_ns * real'($urandom_range(45, 15)) / 100.0);
    rst_n = 1'b0;
    input_enable = 1'b0;
    s_axis_tvalid = 1'b0;
  endtask

  task automatic reset_end();
    repeat (4) @(sample_point);
    @(drive_point);
    rst_n = 1'b1;
    release_edge = edge_count;
    aim = AIM_NONE;
  endtask

  // CASE SEQUENCE
  task automatic start_case(input string name);
    reset_begin();
    load_case(name);
    input_enable = 1'b1;
    reset_end();
  endtask

  task automatic wait_case_done();
    while (case_busy())
      @(sample_point);
  endtask

  task automatic wait_tail();
    int end_edge;
    end_edge = last_input_edge > last_output_edge ? last_input_edge : last_output_edge;
    end_edge = (end_edge > release_edge ? end_edge : release_edge) + TAIL_CYCLES;
    while (edge_count + 1 < end_edge)
      @(sample_point);
  endtask

  task automatic finish_case();
    $display("case %s: %0d input beats, %0d report beats in %0d reports, %0d cycles", case_name, stim_count,
             expect_index, reports_done, edge_count - case_start_edge);
  endtask

  // Every final fragment is held to the latency limit in each case whose output is always ready.
  task automatic play_case(input string name);
    measure_latency = ready_mode == READY_ALWAYS;
    start_case(name);
    wait_case_done();
    wait_tail();
    finish_case();
  endtask

  task automatic run_case(input string name);
    play_case(name);
    if (measure_latency)
      check_latencies();
    measure_latency = 1'b0;
  endtask

  task automatic check_latencies();
    string header_gap;
    if (latencies != reports_done || latencies == 0)
      fail($sformatf("%0d latencies measured for %0d reports", latencies, reports_done));
    header_gap = "";
    if (recovery_idle >= 0)
      header_gap = {" with ", idle_text(recovery_idle), " ahead of each header"};
    if (latency_setting != "")
      header_gap = {header_gap, " in ", latency_setting};
    if (latency_misses > 0)
      fail($sformatf("%0d of %0d reports over the limit%s, the first: %s", latency_misses, latencies, header_gap,
                     latency_miss));
  endtask

  task automatic set_input(input int gap, input bit paced);
    gap_permille = gap;
    input_paced = paced;
    pace_cycles = SWEEP_CYCLES;
    pace_first_free = 1'b0;
    quiet_configuration = 1'b0;
  endtask

  task automatic set_pacing(input int cycles, input bit first_free, input bit quiet);
    pace_cycles = cycles;
    pace_first_free = first_free;
    quiet_configuration = quiet;
  endtask

  task automatic set_ready(input ready_mode_t mode, input int permille, input int bursts, input int longest);
    ready_mode = mode;
    ready_permille = permille;
    burst_permille = bursts;
    burst_max = longest;
    burst_left = 0;
  endtask

  // WORKLOAD
  // Fragments count for the rate only once the input has stalled, when the buffers are full and the sweeps
  // alone set the pace. Before that the buffers take fragments faster than one per sweep. Both the headers
  // and the last taps are timed, since a design may stall either, and the slower of the two is taken.
  function automatic int mean_tenths(input int first_edge, input int last_edge, input int count);
    if (count < 2)
      return -1;
    return ((last_edge - first_edge) * 10 + (count - 1) / 2) / (count - 1);
  endfunction

  function automatic string tenths_text(input int tenths);
    return $sformatf("%0d.%0d", tenths / 10, tenths % 10);
  endfunction

  task automatic measure_saturated(input string name, inout int worst_tenths);
    int header_tenths;
    int end_tenths;
    int tenths;
    run_case(name);
    header_tenths = mean_tenths(steady_first_edge, steady_last_edge, steady_headers);
    end_tenths = mean_tenths(steady_first_end, steady_last_end, steady_ends);
    tenths = header_tenths > end_tenths ? header_tenths : end_tenths;
    if (tenths < 0)
      fail($sformatf("the input stalled too late to measure the rate (%0d headers, %0d fragment ends)",
                     steady_headers, steady_ends));
    $display("  %s cycles_per_fragment %s (%0d headers and %0d fragment ends after the input stalled)", name,
             tenths_text(tenths), steady_headers, steady_ends);
    if (tenths > worst_tenths)
      worst_tenths = tenths;
  endtask

  task automatic test_workload();
    int worst_tenths;
    worst_tenths = 0;
    set_input(0, 1'b0);
    set_ready(READY_ALWAYS, 1000, 0, 1);
    measure_saturated("workload_sat1", worst_tenths);
    measure_saturated("workload_sat32", worst_tenths);
    set_input(0, 1'b1);
    run_case("workload_paced");
    $display("FIGURE cycles_per_fragment %s", tenths_text(worst_tenths));
    $display("FIGURE latency_cycles %0d", worst_latency);
    if (worst_tenths > SWEEP_CYCLES * 10)
      fail($sformatf("cycles_per_fragment %s is over %0d", tenths_text(worst_tenths), SWEEP_CYCLES));
  endtask

  // RECOVERY LATENCY
  // Every final fragment's header follows a fragment's end or cuts a fragment short. The stream goes
  // once for each idle count ahead of every header, and every final fragment must have been sent
  // with exactly that count.
  task automatic measure_recovery(input int idle);
    string places;
    header_idle = idle;
    recovery_idle = idle;
    run_case("latency_recovery");
    recovery_idle = -1;
    header_idle = 0;
    places = $sformatf("%0d %s", place_counts[AFTER_COMBINED], place_text(AFTER_COMBINED));
    for (int place = AFTER_DISCARDED; place <= CUTS_SHORT; place++)
      places = {places, $sformatf(", %0d %s", place_counts[place], place_text(header_place_t'(place)))};
    $display("  latency_recovery with %s ahead of each header: worst latency %0d cycles (%s)", idle_text(idle),
             worst_latency, places);
  endtask

  task automatic test_latency_recovery();
    int idle;
    int idle_counts [$];
    set_input(0, 1'b0);
    set_ready(READY_ALWAYS, 1000, 0, 1);
    if ($value$plusargs("idle_cycles=%d", idle))
      idle_counts = '{idle};
    else
      idle_counts = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 16, 64, RECOVERY_LATE_IDLE_CYCLES};
    foreach (idle_counts[i])
      measure_recovery(idle_counts[i]);
  endtask

  // DISCARDED FRAGMENTS
  task automatic measure_with_idle(input string name, input int idle);
    header_idle = idle;
    run_case(name);
    header_idle = 0;
    $display("  %s with %s ahead of each header: worst latency %0d cycles", name, idle_text(idle), worst_latency);
  endtask

  // Each row's final fragment follows two one-fragment exchanges and the row's count of discarded
  // fragments, all stored while A's sweep and the waiting B hold both banks.
  // In a row the load_done of one header-only discard finds the next stored discard ready, and
  // only that cycle holds it back. The first discard_rows case of a run is aimed at that cycle.
  task automatic measure_rows(input int idle);
    string figures;
    header_idle = idle;
    measure_latency = 1'b1;
    start_case("discard_rows");
    if (!rows_aimed) begin
      rows_aimed = 1'b1;
      aim = AIM_HEADER_ONLY_AT_LOAD_DONE;
      aims_set++;
    end
    wait_case_done();
    aim = AIM_NONE;
    wait_tail();
    finish_case();
    header_idle = 0;
    figures = "";
    for (int row = 0; row < STRAY_ROWS; row++) begin
      if (row > 0)
        figures = {figures, ", "};
      figures = {figures, $sformatf("%0d behind %0d", report_latencies[STRAY_REPORTS_PER_ROW * (row + 1) - 1],
                                    row + 1)};
    end
    $display("  discard_rows with %s ahead of each header: %s cycles", idle_text(idle), figures);
    check_latencies();
    measure_latency = 1'b0;
  endtask

  // The bound does not apply with the output stalled, so these check the reports alone. Stalls of up
  // to 900 cycles fill the result buffer, so that first-marked fragments wait among the stored ones.
  task automatic stall_stored(input string name);
    set_ready(READY_RANDOM, 600, 8, 900);
    run_case(name);
    $display("  %s with m_axis_tready stalled: %0d reports, longest input stall %0d cycles", name, reports_done,
             longest_stall);
    set_ready(READY_ALWAYS, 1000, 0, 1);
  endtask

  // With +idle_cycles the run sends discard_rows alone, with that idle count.
  task automatic test_latency_discard();
    int idle;
    set_input(0, 1'b0);
    set_ready(READY_ALWAYS, 1000, 0, 1);
    if ($value$plusargs("idle_cycles=%d", idle)) begin
      measure_rows(idle);
      return;
    end
    measure_with_idle("latency_discard", 0);
    measure_with_idle("latency_discard", 8);
    measure_with_idle("latency_discard_cycle", 0);
    measure_with_idle("latency_discard_cycle", 1);
    measure_with_idle("latency_paced_stray", 0);
    measure_with_idle("latency_paced_stray", 1);
    stall_stored("discard_mixed");
    stall_stored("discard_rows");
    measure_with_idle("discard_mixed", 0);
    measure_with_idle("discard_mixed", 8);
    measure_rows(0);
    measure_rows(8);
  endtask

  // RANDOM TRAFFIC
  task automatic test_random();
    set_input($urandom_range(500, 50), 1'b0);
    set_ready(READY_RANDOM, $urandom_range(950, 300), $urandom_range(20, 2), $urandom_range(800, 50));
    $display("  input gaps %0d/1000, ready %0d/1000, stall bursts %0d/1000 up to %0d cycles", gap_permille,
             ready_permille, burst_permille, burst_max);
    run_case($sformatf("random_%0d", seed));
  endtask

  // BACKPRESSURE
  // The output stays held until every input beat is in, or until the input has been blocked far longer
  // than two sweeps, which only a full result buffer explains. Pacing, where it is on, stops after the
  // given number of fragment headers.
  task automatic hold_output(input string name, input int paced_headers, input bit must_stall);
    int hold_until;
    int pace_end;
    set_ready(READY_HELD, 0, 0, 1);
    start_case(name);
    pace_end = header_position(paced_headers - 1);
    while (stim_index < stim_count && stall_run < BLOCKED_STALL_CYCLES) begin
      if (input_paced && stim_index > pace_end)
        input_paced = 1'b0;
      @(sample_point);
    end
    hold_until = edge_count + (stim_index < stim_count ? 0 : HOLD_AFTER_INPUT_CYCLES);
    while (edge_count < hold_until)
      @(sample_point);
    if (must_stall && longest_stall == 0)
      fail("s_axis_tready never went low while m_axis_tready was held low");
    if (!output_held)
      fail("no report beat was waiting on m_axis when m_axis_tready was released");
    $display("  m_axis_tready released after %0d of %0d input beats, longest input stall %0d cycles", stim_index,
             stim_count, longest_stall);
    set_ready(READY_ALWAYS, 1000, 0, 1);
    wait_case_done();
    wait_tail();
    finish_case();
  endtask

  // Three one-fragment exchanges fill the result buffer while the output is held, so a first-marked
  // fragment waits for room with a fragment that has neither marker loaded behind it. Releasing the
  // output around the cycle in which the waiting fragment can start moves that start across the
  // other fragment's load_done.
  task automatic release_after_start(input string name, input int delay);
    int release_cycle;
    set_input(0, 1'b0);
    set_ready(READY_HELD, 0, 0, 1);
    start_case(name);
    while (final_fragments.size() < 3)
      @(sample_point);
    release_cycle = final_fragments[2].start_edge + SWEEP_START_DELAY + delay;
    while (edge_count + 1 < release_cycle)
      @(sample_point);
    aim = AIM_RELEASE_AFTER_START;
    aim_count = delay;
    aims_set++;
    set_ready(READY_ALWAYS, 1000, 0, 1);
    @(sample_point);
    aim = AIM_NONE;
    wait_case_done();
    wait_tail();
    finish_case();
  endtask

  task automatic test_discard_release();
    string names [2] = '{"discard_release_final", "discard_release_open"};
    foreach (names[i])
      for (int delay = RELEASE_FIRST; delay <= RELEASE_LAST; delay++)
        release_after_start(names[i], delay);
    $display("  m_axis_tready released %0d to %0d cycles after the third sweep start", RELEASE_FIRST, RELEASE_LAST);
  endtask

  // With three reports held, the fourth one-fragment exchange waits in a loaded bank for a report slot
  // and the fifth loads the other bank. The sixth header follows the fifth's last tap at once and finds
  // the staging buffer empty, so it must be stored rather than loaded over the waiting fragment.
  // The third fragment of slow_first is stored behind A's sweep and the waiting B, and its taps
  // come SLOW_TAP_SPACING cycles apart, so it is complete only after B's sweep has ended. The
  // fragment without markers stored behind it must still be combined.
  task automatic slow_stored_fragment();
    int position;
    latency_setting = "slow_first";
    measure_latency = 1'b1;
    start_case("slow_first");
    position = header_position(2);
    if (position < 0)
      fail("slow_first has fewer than three fragments");
    while (stim_index <= position)
      @(sample_point);
    beat_spacing = SLOW_TAP_SPACING;
    while (stim_index <= position + TAPS)
      @(sample_point);
    beat_spacing = 0;
    $display("  taps of the stored first-marked fragment %0d cycles apart", SLOW_TAP_SPACING);
    wait_case_done();
    wait_tail();
    finish_case();
    $display("  slow_first: worst latency %0d cycles", worst_latency);
    check_latencies();
    measure_latency = 1'b0;
    latency_setting = "";
  endtask

  // SLOW STORED FRAGMENTS
  // The stored fragment's beat that ends it, which is its last tap or the beat that cuts it, is
  // aimed at an edge counted from the fragment's earliest sweep start. That start is known once
  // the fragments ahead of it are in. One beat up to the end is held back for the aim, and the
  // beats after it follow back to back.
  function automatic string signed_text(input int value);
    return value < 0 ? $sformatf("%0d", value) : $sformatf("+%0d", value);
  endfunction

  function automatic string pause_label(input stored_pause_t pause);
    return $sformatf("%s/%s/%s", pause.name, pause.hold_tap < 0 ? "end" : $sformatf("tap%0d", pause.hold_tap),
                     signed_text(pause.offset));
  endfunction

  task automatic start_stored(input stored_pause_t pause, output int start_bound);
    int header;
    int end_index;
    start_case(pause.name);
    header = header_position(STORED_FRAGMENT);
    if (header < 0)
      fail($sformatf("%s has fewer than %0d fragments", pause.name, STORED_FRAGMENT + 1));
    end_index = header + 1;
    while (end_index < stim_count && !stim_beats[end_index][32] && !stim_beats[end_index][31])
      end_index++;
    hold_index = pause.hold_tap < 0 ? end_index : header + 1 + pause.hold_tap;
    if (hold_index > end_index)
      fail($sformatf("tap %0d of fragment %0d comes after its end", pause.hold_tap, STORED_FRAGMENT));
    hold_until = RUN_CYCLE_LIMIT;
    mark_index = end_index;
    while (accepted_edges.size() < STORED_FRAGMENT)
      @(sample_point);
    if (stim_index >= hold_index)
      fail($sformatf("beat %0d went in before the fragments ahead of it", hold_index));
    start_bound = sweep_free_edge;
    hold_until = start_bound + pause.offset - (end_index - hold_index);
  endtask

  task automatic pause_stored(input stored_pause_t pause);
    int start_bound;
    latency_setting = pause_label(pause);
    measure_latency = 1'b1;
    start_stored(pause, start_bound);
    wait_case_done();
    wait_tail();
    finish_case();
    if (mark_edge != start_bound + pause.offset)
      fail($sformatf("fragment %0d ended at edge %0d, %s cycles from its earliest start, not %s", STORED_FRAGMENT,
                     mark_edge, signed_text(mark_edge - start_bound), signed_text(pause.offset)));
    $display("  %s: a pause of %0d cycles, the fragment ends %s cycles from its earliest start, worst latency %0d cycles",
             latency_setting, hold_gap, signed_text(pause.offset), worst_latency);
    check_latencies();
    measure_latency = 1'b0;
    latency_setting = "";
  endtask

  // Each fragment's 65 beats are spread evenly over the period, on a grid that a stall of the
  // input delays for the beats behind it only.
  task automatic paced_stored(input int period);
    string figures;
    latency_setting = $sformatf("slow_paced/%0d", period);
    pace_period = period;
    run_case("slow_paced");
    pace_period = 0;
    figures = "";
    foreach (report_latencies[i])
      figures = {figures, i > 0 ? ", " : "", $sformatf("%0d", report_latencies[i])};
    $display("  %s: latencies %s cycles, worst %0d, longest input stall %0d cycles", latency_setting, figures,
             worst_latency, longest_stall);
    latency_setting = "";
  endtask

  // STORED FRAGMENT DROPPED AS ITS BANK FREES
  // In each step of a slow_free case the stored fragment G is dropped by the beat found below:
  // its tlast, the header that cuts it, or its tap 63. That beat is held for an edge counted from
  // B's earliest start, which is A's last tap plus a sweep, one edge later in each step. The beats
  // before it go back to back, and so do those after it.
  function automatic int drop_position(input int header);
    int position;
    position = header + 1;
    while (position < stim_count && position < header + TAPS && !stim_beats[position][32]
           && !stim_beats[position][31])
      position++;
    return position;
  endfunction

  task automatic drop_at_free(input string name);
    int steps;
    int offset;
    int a_last_tap;
    int b_last_tap;
    int free_edge;
    steps = 2 * FREE_REACH + 1;
    latency_setting = name;
    measure_latency = 1'b1;
    start_case(name);
    if (header_position(FREE_STEP_FRAGMENTS * steps + STORED_FRAGMENT) < 0
        || header_position(FREE_STEP_FRAGMENTS * steps + STORED_FRAGMENT + 1) >= 0)
      fail($sformatf("%s is not %0d steps and a closing exchange", name, steps));
    for (int step = 0; step < steps; step++) begin
      offset = FREE_CENTER - FREE_REACH + step;
      hold_index = drop_position(header_position(FREE_STEP_FRAGMENTS * step + STORED_FRAGMENT));
      hold_until = RUN_CYCLE_LIMIT;
      mark_index = hold_index;
      mark_edge = -1;
      while (accepted_edges.size() < FREE_STEP_ACCEPTED * step + STORED_FRAGMENT)
        @(sample_point);
      if (stim_index >= hold_index)
        fail($sformatf("step %0d: beat %0d went in before A and B", step, hold_index));

      // A and B back to back, with both banks free for A
      a_last_tap = accepted_edges[FREE_STEP_ACCEPTED * step];
      b_last_tap = accepted_edges[FREE_STEP_ACCEPTED * step + 1];
      free_edge = sweep_free_edge - SWEEP_CYCLES;
      if (b_last_tap != a_last_tap + TAPS + 1 || free_edge != a_last_tap + SWEEP_CYCLES)
        fail($sformatf("step %0d: A's last tap at edge %0d, B's at %0d and B's earliest start at %0d", step, a_last_tap,
                       b_last_tap, free_edge));

      hold_until = free_edge + offset;
      while (mark_edge < 0)
        @(sample_point);
      if (mark_edge != hold_until)
        fail($sformatf("step %0d: the stored fragment was dropped at edge %0d, not %0d", step, mark_edge, hold_until));
      $display("  %s step %0d: stored fragment dropped at B's earliest start %s", name, step,
               signed_text(offset));
    end
    hold_index = -1;
    wait_case_done();
    wait_tail();
    finish_case();
    $display("  %s: drops %s to %s edges from B's earliest start, worst latency %0d cycles", name,
             signed_text(FREE_CENTER - FREE_REACH), signed_text(FREE_CENTER + FREE_REACH), worst_latency);
    check_latencies();
    measure_latency = 1'b0;
    latency_setting = "";
  endtask

  // With +stored only the settings whose label begins with it run.
  function automatic bit stored_selected(input string stored_only, input string label);
    return stored_only == "" || (label.len() >= stored_only.len()
                                 && label.substr(0, stored_only.len() - 1) == stored_only);
  endfunction

  task automatic test_latency_stored();
    string stored_only;
    stored_pause_t pauses [$];
    int offsets [$];
    string cuts [$];
    string frees [3] = '{"slow_free_header", "slow_free_tlast", "slow_free_overlong"};
    int periods [$];
    int selected;
    set_input(0, 1'b0);
    set_ready(READY_ALWAYS, 1000, 0, 1);
    if (!$value$plusargs("stored=%s", stored_only))
      stored_only = "";
    selected = 0;
    if (stored_selected(stored_only, "slow_first")) begin
      slow_stored_fragment();
      selected++;
    end

    // FINAL FRAGMENT STORED
    offsets = '{-94, -44, -19, -1, 0, 1, 50, 400};
    foreach (offsets[i])
      pauses.push_back('{"slow_pause", 32, offsets[i]});
    pauses.push_back('{"slow_pause", 1, 50});
    pauses.push_back('{"slow_pause", -1, -19});
    pauses.push_back('{"slow_pause", -1, 50});

    // STORED FRAGMENT WITHOUT MARKERS, FINAL FRAGMENT RIGHT BEHIND IT
    pauses.push_back('{"slow_pause_open", -1, 370});
    pauses.push_back('{"slow_pause_open", 32, -19});
    pauses.push_back('{"slow_pause_open", 32, 50});

    // STORED FRAGMENT CUT SHORT OR DROPPED
    // The cut comes while A's bank is free and B is swept, or once both banks are free, with the
    // pause before tap 16 or right before the cut.
    cuts = '{"slow_cut_header", "slow_cut_tlast", "slow_cut_overlong", "slow_cut_overlong_tail"};
    offsets = '{-324, 100};
    foreach (cuts[i])
      foreach (offsets[j]) begin
        pauses.push_back('{cuts[i], 16, offsets[j]});
        pauses.push_back('{cuts[i], -1, offsets[j]});
      end

    foreach (pauses[i])
      if (stored_selected(stored_only, pause_label(pauses[i]))) begin
        pause_stored(pauses[i]);
        selected++;
      end

    // STORED FRAGMENT DROPPED AS ITS BANK FREES
    foreach (frees[i])
      if (stored_selected(stored_only, frees[i])) begin
        drop_at_free(frees[i]);
        selected++;
      end

    // PACED SOURCE
    periods = '{511, 500, 487, 479, 478, 512};
    foreach (periods[i])
      if (stored_selected(stored_only, $sformatf("slow_paced/%0d", periods[i]))) begin
        paced_stored(periods[i]);
        selected++;
      end
    if (selected == 0)
      fail($sformatf("no slow stored case matches %s", stored_only));
  endtask

  task automatic test_backpressure();
    set_input(0, 1'b0);
    hold_output("backpressure", 0, 1'b1);
    set_input(0, 1'b1);
    set_pacing(SLOT_PACE_CYCLES, 1'b0, 1'b0);
    hold_output("workload_sat1", 4, 1'b0);
    test_discard_release();
    test_latency_stored();
  endtask

  // RESET TEST
  task automatic finish_reset_after();
    wait_case_done();
    wait_tail();
    finish_case();
  endtask

  task automatic restart_with_reset_after();
    reset_begin();
    load_case("reset_after");
    input_enable = 1'b1;
    reset_end();
    finish_reset_after();
  endtask

  task automatic append_beat(input logic [31:0] data, input bit last);
    if (stim_count >= STIM_DEPTH)
      fail("bench stream is too long");
    stim_beats[stim_count] = {3'b000, last, data};
    stim_count++;
  endtask

  task automatic append_configuration(input int writes);
    logic [7:0] address;
    append_beat(32'h8200_0000, writes == 0);
    for (int i = 0; i < writes; i++) begin
      case ($urandom_range(4))
        0: address = 8'h00;
        1: address = 8'h01;
        2: address = 8'h10 + 8'($urandom_range(11));
        3: address = 8'h20 + 8'($urandom_range(11));
        default: address = 8'h30 + 8'($urandom_range(7));
      endcase
      append_beat({8'h00, address, 16'($urandom)}, i == writes - 1);
    end
  endtask

  task automatic append_fragment_start(input bit first_marker, input bit final_marker, input int taps);
    logic [4:0] index;
    logic [3:0] exponent;
    index = 5'($urandom_range(31));
    exponent = 4'($urandom_range(15));
    append_beat({8'h81, first_marker, final_marker, 1'b0, index, 12'h000, exponent}, 1'b0);
    for (int i = 0; i < taps; i++)
      append_beat({8'h00, 12'($urandom), 12'($urandom)}, i == TAPS - 1);
  endtask

  function automatic int header_position(input int number);
    int found;
    found = 0;
    for (int i = 0; i < stim_count; i++)
      if (is_fragment_header(stim_beats[i][31:0])) begin
        if (found == number)
          return i;
        found++;
      end
    return -1;
  endfunction

  task automatic start_bench_stream();
    stim_count = 0;
    expect_count = 0;
    clear_case_state();
  endtask

  task automatic test_reset();
    int cut;
    int position;
    int remainder;
    set_input(150, 1'b0);
    set_ready(READY_RANDOM, 700, 10, 40);

    // FROM THE START STATE
    $display("  reset from the start state");
    finish_reset_after();

    // REPORT, FRAGMENTS AND A STALLED CONFIGURATION PACKET IN FLIGHT
    // Three one-fragment exchanges are followed by a configuration packet whose write beats wait for the
    // third sweep, and the reset falls inside the first report.
    cut = $urandom_range(REPORT_BEATS - 1, 1);
    $display("  reset at report beat %0d with fragments and a configuration packet in flight", cut);
    set_input(0, 1'b0);
    start_case("workload_sat1");
    position = header_position(3);
    if (position < 0)
      fail("workload_sat1 has fewer than four fragments");
    stim_count = position;
    append_configuration(8);
    while (reports_done == 0 && report_beat < cut)
      @(sample_point);
    set_input(150, 1'b0);
    restart_with_reset_after();

    // CONFIGURATION PACKET IN FLIGHT
    cut = $urandom_range(15, 1);
    $display("  reset after %0d cycles of a configuration packet", cut);
    start_bench_stream();
    case_name = "reset_configuration";
    append_configuration(16);
    input_enable = 1'b1;
    while (stim_index < 1)
      @(sample_point);
    repeat (cut)
      @(sample_point);
    restart_with_reset_after();

    // FRAGMENT IN FLIGHT, CONTINUED WITHOUT ITS HEADER
    load_case("reset_after");
    remainder = 0;
    while (remainder < stim_count && !stim_beats[remainder][31])
      remainder++;
    if (remainder == 0 || remainder > TAPS)
      fail($sformatf("reset_after begins with %0d untagged beats", remainder));
    cut = $urandom_range(3, 0);
    $display("  reset in a fragment after tap %0d, %0d untagged taps follow", TAPS - remainder - 1, remainder);
    start_bench_stream();
    case_name = "reset_fragment";
    append_fragment_start(1'b1, 1'b1, TAPS - remainder);
    input_enable = 1'b1;
    while (stim_index < stim_count)
      @(sample_point);
    repeat (cut)
      @(sample_point);
    restart_with_reset_after();

    // SYNCHRONIZER BYPASSED IN TEST MODE
    // With test_mode at 1 the release reaches the registers two edges sooner, so the beat held across it
    // must go in before edge 4.
    $display("  reset with test_mode at 1");
    test_mode = 1'b1;
    restart_with_reset_after();
    if (first_input_edge - release_edge >= 4)
      fail($sformatf("with test_mode at 1 the held beat was transferred at edge %0d after the release",
                     first_input_edge - release_edge));
    $display("  with test_mode at 1 the held beat was transferred at edge %0d", first_input_edge - release_edge);
    test_mode = 1'b0;

    // DISCARD CYCLE AND THE CYCLE AFTER
    // The first discard comes behind a sweep. The others are stored fragments that pass on their
    // header alone, in two pairs of consecutive discards. Where the next discard follows at once,
    // the second reset goes to the discard's header-only start instead of the cycle after.
    set_input(0, 1'b0);
    set_ready(READY_ALWAYS, 1000, 0, 1);
    for (int discard = 0; discard < RESET_DISCARDS; discard++)
      for (int after = 0; after < 2; after++) begin
        bit paired;
        int reset_cycle;
        aim_t reset_aim;
        paired = discard + 1 < RESET_DISCARDS && RESET_DISCARD_CYCLES[discard + 1] == RESET_DISCARD_CYCLES[discard] + 1;
        if (after == 0) begin
          reset_cycle = RESET_DISCARD_CYCLES[discard];
          reset_aim = AIM_RESET_IN_DISCARD;
        end else if (paired) begin
          reset_cycle = RESET_DISCARD_CYCLES[discard] - HEADER_ONLY_AHEAD;
          reset_aim = AIM_RESET_AT_HEADER_ONLY;
        end else begin
          reset_cycle = RESET_DISCARD_CYCLES[discard] + 1;
          reset_aim = AIM_RESET_AFTER_DISCARD;
        end
        $display("  reset in the %0s discard %0d of reset_discard",
                 reset_aim == AIM_RESET_IN_DISCARD ? "cycle of" : reset_aim == AIM_RESET_AFTER_DISCARD ? "cycle after" :
                 "header-only start of", discard);
        start_case("reset_discard");
        while (edge_count + 1 < release_edge + reset_cycle)
          @(sample_point);
        aim = reset_aim;
        aim_count = discard;
        aims_set++;
        restart_with_reset_after();
      end
    aim = AIM_NONE;

    // STORE AND DELIVERY
    // A window takes one reset in each of its cycles, so that one falls in the cycle of the store or
    // delivery that it holds, wherever the design puts that within the window.
    foreach (STORE_RESET_FRAGMENTS[window]) begin
      $display("  reset in each of %0d cycles from the last tap of fragment %0d of reset_store", STORE_RESET_CYCLES,
               STORE_RESET_FRAGMENTS[window]);
      aims_set++;
      for (int offset = 0; offset < STORE_RESET_CYCLES; offset++) begin
        start_case("reset_store");
        while (accepted_edges.size() < STORE_RESET_FRAGMENTS[window])
          @(sample_point);
        while (edge_count + 1 < accepted_edges[STORE_RESET_FRAGMENTS[window] - 1] + offset)
          @(sample_point);
        aim = AIM_RESET_NEAR_STORE;
        aim_count = window;
        restart_with_reset_after();
      end
    end
    $display("  reset in each cycle from %0d to %0d after the release of A's bank in reset_store",
             DELIVERY_RESET_FIRST, DELIVERY_RESET_LAST);
    aims_set++;
    for (int offset = DELIVERY_RESET_FIRST; offset <= DELIVERY_RESET_LAST; offset++) begin
      start_case("reset_store");
      while (final_fragments.size() == 0)
        @(sample_point);
      while (edge_count + 1 < final_fragments[0].start_edge + SWEEP_CYCLES + offset)
        @(sample_point);
      aim = AIM_RESET_NEAR_DELIVERY;
      aim_count = $size(STORE_RESET_FRAGMENTS);
      restart_with_reset_after();
    end
    aim = AIM_NONE;

    // SLOW STORED FRAGMENT
    // The final fragment of slow_pause is stored with its tap 32 held until 19 cycles before its
    // earliest start, so that A's bank frees while it arrives. Resets fall in the middle of the
    // pause and in each of the cycles just after tap 32 goes in.
    $display("  reset in the middle of a stored fragment's pause");
    stored_reset('{"slow_pause", 32, -19}, -1);
    $display("  reset in each of %0d cycles after the tap that ends a stored fragment's pause", STORED_RESET_AFTER_TAP);
    for (int offset = 0; offset < STORED_RESET_AFTER_TAP; offset++)
      stored_reset('{"slow_pause", 32, -19}, offset);
  endtask

  // With after_tap at -1 the reset falls halfway between the held tap's predecessor and its
  // release, and otherwise that many cycles after the edge that takes the held tap.
  task automatic stored_reset(input stored_pause_t pause, input int after_tap);
    int start_bound;
    int reset_edge;
    start_stored(pause, start_bound);
    mark_index = hold_index;
    while (stim_index < hold_index)
      @(sample_point);
    if (after_tap < 0) begin
      reset_edge = (last_input_edge + hold_until) / 2;
    end else begin
      while (mark_edge < 0)
        @(sample_point);
      reset_edge = mark_edge + after_tap;
    end
    while (edge_count + 1 < reset_edge)
      @(sample_point);
    if (after_tap < 0 && mark_edge >= 0)
      fail("the held tap went in before the reset");
    $display("  reset %0d cycles from the stored fragment's earliest start", reset_edge - start_bound);
    restart_with_reset_after();
  endtask

  // LANES
  // Fragments of one exchange come further apart than a sweep, so the lanes idle between its sweeps.
  // A first-marked fragment goes at once, so that a sweep can follow a final one directly, and a
  // configuration packet waits for the reports of the closed exchanges, so that the last read-back of a
  // report can end on idle lanes.
  task automatic test_lanes();
    set_input(0, 1'b1);
    set_pacing(LANE_PACE_CYCLES, 1'b1, 1'b1);
    set_ready(READY_ALWAYS, 1000, 0, 1);
    run_case("lane_config");
    set_input(0, 1'b0);
    run_case("lane_saturation");
    run_case("peak_lanes");
  endtask

  // MAIN
  initial begin
    clk = 1'b0;
    rst_n = 1'b1;
    s_axis_tdata = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    input_enable = 1'b0;
    input_paced = 1'b0;
    pace_cycles = SWEEP_CYCLES;
    pace_first_free = 1'b0;
    quiet_configuration = 1'b0;
    gap_permille = 0;
    beat_spacing = 0;
    pace_period = 0;
    header_idle = 0;
    ready_mode = READY_ALWAYS;
    measure_latency = 1'b0;
    recovery_idle = -1;
    latency_setting = "";
    aim = AIM_NONE;
    aim_count = 0;
    aims_set = 0;
    rows_aimed = 1'b0;
    stim_count = 0;
    expect_count = 0;
    edge_count = 0;
    release_edge = -1000;
    output_held = 1'b0;
    input_held = 1'b0;
    stall_run = 0;
    case_name = "start";
    clear_case_state();

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 9.09;
    if (!$value$plusargs("cases=%s", case_dir))
      case_dir = "tests/cases";
    if (!$value$plusargs("reset_skew=%d", reset_skew))
      reset_skew = 0;
    if (reset_skew != 0 && reset_skew != 1)
      fail($sformatf("reset_skew %0d is not 0 or 1", reset_skew));
    if (!$value$plusargs("latency_limit=%d", latency_limit))
      latency_limit = LATENCY_LIMIT;
    if (latency_limit != LATENCY_LIMIT)
      $display("latency limit %0d cycles", latency_limit);
    void'($urandom(seed));
    $display("run test=%s seed=%0d period_ns=%0.3f", test_name, seed, period_ns);
    fork
      run_clock();
      run_cycles();
    join_none

    case (test_name)
      "workload":
        test_workload();
      "random":
        test_random();
      "errors": begin
        set_input(200, 1'b0);
        set_ready(READY_RANDOM, 800, 5, 100);
        run_case("errors");
        set_input(0, 1'b0);
        set_ready(READY_ALWAYS, 1000, 0, 1);
        run_case("discard_saturate");
      end
      "latency_recovery":
        test_latency_recovery();
      "latency_discard":
        test_latency_discard();
      "arith": begin
        set_input(100, 1'b0);
        set_ready(READY_RANDOM, 900, 2, 50);
        run_case("arith_offset");
        run_case("arith_sat");
        run_case("arith_peak");
        run_case("peak_float");
        run_case("peak_lanes_top");
      end
      "drift": begin
        set_input(0, 1'b0);
        set_ready(READY_ALWAYS, 1000, 0, 1);
        run_case("drift_order");
      end
      "lanes":
        test_lanes();
      "config": begin
        set_input(0, 1'b0);
        set_ready(READY_ALWAYS, 1000, 0, 1);
        run_case("config");
      end
      "backpressure":
        test_backpressure();
      "latency_stored":
        test_latency_stored();
      "reset": begin
        start_case("reset_after");
        test_reset();
      end
      default:
        fail($sformatf("unknown test %s", test_name));
    endcase

    ->run_done;
    @(sample_point);
    $display("run test=%s took %0d cycles", test_name, edge_count);
    $display("BENCH PASS");
    $finish;
  end

endmodule
