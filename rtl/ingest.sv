// Input stream parser with fragment checks, tap alignment and configuration decode.
module ingest (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,
  input  logic        stage_ready,
  output logic        tap_write,
  output logic [5:0]  tap_index,
  output logic [23:0] tap_data,
  output logic        frag_start,
  output logic [4:0]  frag_k,
  output logic        frag_first,
  output logic        frag_final,
  output logic        frag_overflow,
  output logic [7:0]  frag_drops,
  output logic        frag_commit,
  output logic        frag_drop,
  output logic        cfg_write,
  output logic [7:0]  cfg_address,
  output logic [15:0] cfg_data,
  input  logic        first_started
);

  typedef struct packed {
    logic        last;
    logic        header;
    logic        fragment;
    logic        configuration;
    logic [23:0] data;
  } beat_t;

  typedef enum logic [1:0] {
    EXPECT,
    FRAGMENT,
    CONFIGURE,
    SKIP
  } parse_t;

  // PORT REGISTERS
  logic [31:0] port_data;
  logic        port_last;
  logic        port_valid;
  beat_t       port_beat;

  always_ff @(posedge clk) begin
    port_data <= s_axis_tdata;
    port_last <= s_axis_tlast;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= s_axis_tvalid && s_axis_tready;
    end
  end

  assign port_beat.last = port_last;
  assign port_beat.header = port_data[31];
  assign port_beat.fragment = port_data[31] && port_data[30:24] == 7'h01;
  assign port_beat.configuration = port_data[31] && port_data[30:24] == 7'h02;
  assign port_beat.data = port_data[23:0];

  // HOLD BUFFER
  // The parser can stall on a beat that has already been transferred, and s_axis_tready is a
  // register, so two more beats can arrive before it falls. They wait here in order.
  beat_t      hold [2];
  logic [1:0] hold_count;
  logic [1:0] hold_count_next;
  beat_t      head;
  logic       head_valid;
  logic       take;
  logic       hold_push;
  logic       hold_pop;

  assign head = hold_count != 2'd0 ? hold[0] : port_beat;
  assign head_valid = hold_count != 2'd0 || port_valid;
  assign hold_pop = take && hold_count != 2'd0;
  assign hold_push = port_valid && !(take && hold_count == 2'd0);
  assign hold_count_next = hold_count + {1'b0, hold_push} - {1'b0, hold_pop};

  always_ff @(posedge clk) begin
    if (hold_pop) begin
      hold[0] <= hold[1];
    end
    if (hold_push && hold_count_next == 2'd1) begin
      hold[0] <= port_beat;
    end
    if (hold_push && hold_count_next == 2'd2) begin
      hold[1] <= port_beat;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_count <= 2'd0;
      s_axis_tready <= 1'b0;
    end else begin
      hold_count <= hold_count_next;
      s_axis_tready <= hold_count_next == 2'd0 || (hold_count_next == 2'd1 && !s_axis_tready);
    end
  end

  // PARSER
  parse_t     state;
  parse_t     state_next;
  logic [5:0] tap_count;
  logic       event_start;
  logic       event_tap;
  logic       event_commit;
  logic       event_drop;
  logic       event_config;
  logic       count_drop;
  logic [2:0] pending_first;

  // A header inside a packet is not taken in the cycle that ends the packet. It is parsed in
  // the next cycle, after the dropped fragment has released its staging slot.
  always_comb begin
    state_next = state;
    take = 1'b0;
    event_start = 1'b0;
    event_tap = 1'b0;
    event_commit = 1'b0;
    event_drop = 1'b0;
    event_config = 1'b0;
    count_drop = 1'b0;
    if (head_valid) begin
      case (state)
        EXPECT: begin
          if (!head.header) begin
            take = 1'b1;
          end else if (head.fragment) begin
            if (stage_ready) begin
              take = 1'b1;
              if (head.last) begin
                count_drop = 1'b1;
              end else begin
                event_start = 1'b1;
                state_next = FRAGMENT;
              end
            end
          end else if (head.configuration) begin
            take = 1'b1;
            if (!head.last) begin
              state_next = CONFIGURE;
            end
          end else begin
            take = 1'b1;
            count_drop = 1'b1;
            if (!head.last) begin
              state_next = SKIP;
            end
          end
        end
        FRAGMENT: begin
          if (head.header) begin
            event_drop = 1'b1;
            count_drop = 1'b1;
            state_next = EXPECT;
          end else if (tap_count == 6'd63) begin
            take = 1'b1;
            if (head.last) begin
              event_tap = 1'b1;
              event_commit = 1'b1;
              state_next = EXPECT;
            end else begin
              event_drop = 1'b1;
              count_drop = 1'b1;
              state_next = SKIP;
            end
          end else begin
            take = 1'b1;
            if (head.last) begin
              event_drop = 1'b1;
              count_drop = 1'b1;
              state_next = EXPECT;
            end else begin
              event_tap = 1'b1;
            end
          end
        end
        CONFIGURE: begin
          if (head.header) begin
            state_next = EXPECT;
          end else if (pending_first == 3'd0) begin
            take = 1'b1;
            event_config = 1'b1;
            if (head.last) begin
              state_next = EXPECT;
            end
          end
        end
        default: begin
          if (head.header) begin
            state_next = EXPECT;
          end else begin
            take = 1'b1;
            if (head.last) begin
              state_next = EXPECT;
            end
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= EXPECT;
      tap_count <= 6'd0;
    end else begin
      state <= state_next;
      if (event_start) begin
        tap_count <= 6'd0;
      end else if (event_tap) begin
        tap_count <= tap_count + 6'd1;
      end
    end
  end

  // EXPONENT REFERENCE
  logic [3:0] shadow_reference;
  logic [3:0] exchange_reference;
  logic       fragment_first;
  logic [3:0] header_reference;
  logic [3:0] header_exponent;
  logic       shift_left;
  logic [3:0] shift_amount;

  assign header_exponent = head.data[3:0];
  assign header_reference = head.data[23] ? shadow_reference : exchange_reference;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_reference <= 4'd0;
      exchange_reference <= 4'd0;
      fragment_first <= 1'b0;
      shift_left <= 1'b0;
      shift_amount <= 4'd0;
    end else begin
      if (event_config && head.data[23:16] == 8'h00) begin
        shadow_reference <= head.data[3:0];
      end
      if (event_start) begin
        fragment_first <= head.data[23];
        shift_left <= header_exponent > header_reference;
        if (header_exponent > header_reference) begin
          shift_amount <= header_exponent - header_reference;
        end else begin
          shift_amount <= header_reference - header_exponent;
        end
      end
      // No configuration write can come between a header and its last tap, so the shadow still
      // holds the value that a first-marked fragment was aligned with.
      if (event_commit && fragment_first) begin
        exchange_reference <= shadow_reference;
      end
    end
  end

  // DROP COUNT AND CONFIGURATION STALL
  logic [7:0] drop_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count <= 8'd0;
      pending_first <= 3'd0;
    end else begin
      if (event_commit) begin
        drop_count <= 8'd0;
      end else if (count_drop && drop_count != 8'hff) begin
        drop_count <= drop_count + 8'd1;
      end
      pending_first <= pending_first + {2'b0, event_commit && fragment_first} - {2'b0, first_started};
    end
  end

  // ALIGNMENT STAGE 1
  // Beats other than taps travel down the same pipeline with a zero right shift, so headers and
  // configuration writes come out unchanged and in order with the taps.
  logic        align1_start;
  logic        align1_tap;
  logic        align1_commit;
  logic        align1_drop;
  logic        align1_config;
  logic [5:0]  align1_index;
  logic [23:0] align1_data;
  logic        align1_left;
  logic [3:0]  align1_amount;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      align1_start <= 1'b0;
      align1_tap <= 1'b0;
      align1_commit <= 1'b0;
      align1_drop <= 1'b0;
      align1_config <= 1'b0;
    end else begin
      align1_start <= event_start;
      align1_tap <= event_tap;
      align1_commit <= event_commit;
      align1_drop <= event_drop;
      align1_config <= event_config;
    end
  end

  always_ff @(posedge clk) begin
    align1_index <= tap_count;
    align1_data <= head.data;
    align1_left <= event_tap && shift_left;
    align1_amount <= event_tap ? shift_amount : 4'd0;
  end

  // ALIGNMENT STAGE 2
  // Right shifts keep 15 fraction bits for rounding, left shifts keep 15 bits above the tap
  // for the saturation test.
  logic        align2_start;
  logic        align2_tap;
  logic        align2_commit;
  logic        align2_drop;
  logic        align2_config;
  logic [5:0]  align2_index;
  logic        align2_left;
  logic [26:0] align2_i;
  logic [26:0] align2_q;
  logic [26:0] right_i;
  logic [26:0] right_q;
  logic [26:0] left_i;
  logic [26:0] left_q;

  assign right_i = $signed({align1_data[23:12], 15'd0}) >>> align1_amount;
  assign right_q = $signed({align1_data[11:0], 15'd0}) >>> align1_amount;
  assign left_i = {{15{align1_data[23]}}, align1_data[23:12]} << align1_amount;
  assign left_q = {{15{align1_data[11]}}, align1_data[11:0]} << align1_amount;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      align2_start <= 1'b0;
      align2_tap <= 1'b0;
      align2_commit <= 1'b0;
      align2_drop <= 1'b0;
      align2_config <= 1'b0;
    end else begin
      align2_start <= align1_start;
      align2_tap <= align1_tap;
      align2_commit <= align1_commit;
      align2_drop <= align1_drop;
      align2_config <= align1_config;
    end
  end

  always_ff @(posedge clk) begin
    align2_index <= align1_index;
    align2_left <= align1_left;
    align2_i <= align1_left ? left_i : right_i;
    align2_q <= align1_left ? left_q : right_q;
  end

  // ROUND AND SATURATE
  function automatic logic [11:0] finish(input logic left, input logic [26:0] value);
    logic        round_up;
    logic [11:0] rounded;
    logic        fits;
    round_up = value[14] && (value[13:0] != 14'd0 || value[15]);
    rounded = value[26:15] + {11'd0, round_up};
    fits = value[26:11] == {16{1'b0}} || value[26:11] == {16{1'b1}};
    if (!left) begin
      finish = rounded;
    end else if (fits) begin
      finish = value[11:0];
    end else if (value[26]) begin
      finish = 12'h800;
    end else begin
      finish = 12'h7ff;
    end
  endfunction

  logic [23:0] aligned;

  assign aligned = {finish(align2_left, align2_i), finish(align2_left, align2_q)};

  // OUTPUT REGISTERS
  // frag_commit is issued in the same cycle as the tap_write of tap 63.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_write <= 1'b0;
      frag_start <= 1'b0;
      frag_commit <= 1'b0;
      frag_drop <= 1'b0;
      cfg_write <= 1'b0;
    end else begin
      tap_write <= align2_tap;
      frag_start <= align2_start;
      frag_commit <= align2_commit;
      frag_drop <= align2_drop;
      cfg_write <= align2_config;
    end
  end

  always_ff @(posedge clk) begin
    tap_index <= align2_index;
    tap_data <= aligned;
    if (align2_start) begin
      frag_first <= aligned[23];
      frag_final <= aligned[22];
      frag_k <= aligned[20:16];
      frag_overflow <= shift_left;
      frag_drops <= drop_count;
    end
  end

  assign cfg_address = tap_data[23:16];
  assign cfg_data = tap_data[15:0];

endmodule
