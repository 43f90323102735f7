// Staging FIFO of four aligned fragments in one SRAM, with cut-through into the tap file.
module stage_buffer (
  input  logic        clk,
  input  logic        rst_n,
  output logic        stage_ready,
  input  logic        tap_write,
  input  logic [5:0]  tap_index,
  input  logic [23:0] tap_data,
  input  logic        frag_start,
  input  logic [4:0]  frag_k,
  input  logic        frag_first,
  input  logic        frag_final,
  input  logic        frag_overflow,
  input  logic [7:0]  frag_drops,
  input  logic        frag_commit,
  input  logic        frag_drop,
  input  logic        load_ready,
  input  logic        discard_unmarked,
  output logic        load_start,
  output logic [4:0]  load_k,
  output logic        load_first,
  output logic        load_final,
  output logic        load_overflow,
  output logic [7:0]  load_drops,
  output logic        load_write,
  output logic [23:0] load_data,
  output logic        load_done,
  output logic        load_abort
);

  typedef struct packed {
    logic [4:0] k;
    logic       marker_first;
    logic       marker_final;
    logic       overflow;
    logic [7:0] drops;
  } header_t;

  // SLOT BOOKKEEPING
  // A slot is taken at the header of a stored fragment and given back when the fragment is
  // dropped, when its delivery ends, or when its header alone is sent. A cut-through fragment
  // takes no slot.
  logic [2:0] occupied;
  logic [2:0] occupied_next;
  logic [2:0] complete;
  logic [1:0] write_slot;
  logic [1:0] read_slot;
  logic       through;
  logic       start_through;
  logic       start_store;
  logic       store_commit;
  logic       store_drop;
  logic       start_delivery;
  logic       discard_head;
  logic       head_ready;
  logic       header_only;
  logic       header_loaded;
  logic       delivery_last;
  logic       delivery_end;
  logic       settle;
  logic       read_enable;
  logic       read_active;
  logic       delivering;
  logic       storing;
  logic       follow;
  logic       follow_start;
  logic       follow_commit;
  logic       follow_abort;
  logic [6:0] written;
  logic [5:0] read_tap;
  logic       read_pending;
  logic [5:0] pending_tap;
  logic       capture_valid;
  logic [5:0] capture_tap;

  // A delivery waits out the cycle of load_done or load_abort. A cut-through fragment need
  // not, since load_ready already names the bank it would take.
  assign settle = !load_done && !load_abort;
  assign start_through = frag_start && occupied == 3'd0 && load_ready;
  assign start_store = frag_start && !start_through;
  assign store_commit = frag_commit && !through;
  assign store_drop = frag_drop && !through;
  assign delivery_last = capture_valid && capture_tap == 6'd63;
  assign occupied_next = occupied + {2'b0, start_store} - {2'b0, store_drop} - {2'b0, delivery_end};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occupied <= 3'd0;
      complete <= 3'd0;
      write_slot <= 2'd0;
      read_slot <= 2'd0;
      through <= 1'b0;
      storing <= 1'b0;
      stage_ready <= 1'b0;
    end else begin
      occupied <= occupied_next;
      complete <= complete + {2'b0, store_commit && !follow} - {2'b0, start_delivery && !follow_start};
      if (store_commit) begin
        write_slot <= write_slot + 2'd1;
      end
      if (delivery_end) begin
        read_slot <= read_slot + 2'd1;
      end
      if (start_through) begin
        through <= 1'b1;
      end else if (frag_commit || frag_drop) begin
        through <= 1'b0;
      end
      if (start_store) begin
        storing <= 1'b1;
      end else if (store_commit || store_drop) begin
        storing <= 1'b0;
      end
      stage_ready <= occupied_next != 3'd4;
    end
  end

  // HEADER FIFO
  header_t header [4];
  header_t incoming;

  assign incoming.k = frag_k;
  assign incoming.marker_first = frag_first;
  assign incoming.marker_final = frag_final;
  assign incoming.overflow = frag_overflow;
  assign incoming.drops = frag_drops;

  always_ff @(posedge clk) begin
    if (start_store) begin
      header[write_slot] <= incoming;
    end
  end

  // DELIVERY START
  // A stored fragment that will be discarded sends its header alone, with load_done right after
  // its load_start, and its taps stay in the SRAM. It can go in the cycle of its own last tap, so
  // that a header right behind it finds the buffer empty and goes straight into the bank. No
  // fragment waits in the tap file then, so its bank is the sweep pointer's and the discard falls
  // in its load_done cycle, where the next load_start may meet it.
  // A fragment that is combined starts as soon as its bank is free, even while it still arrives,
  // and its reads then trail its writes (follow). Otherwise a bank that frees during a slow
  // fragment would wait for its last tap and then for the whole 64-word read. A fragment that
  // is dropped in the cycle at which its bank frees does not start, since follow_abort covers
  // only a drop after the start.
  assign discard_head = !header[read_slot].marker_first && discard_unmarked;
  assign follow_start = storing && !store_commit && !store_drop && complete == 3'd0 && !discard_head;
  assign head_ready = complete != 3'd0 || (store_commit && discard_head) || follow_start;
  assign start_delivery = head_ready && !delivering && load_ready && settle;
  assign header_only = start_delivery && discard_head;
  assign header_loaded = load_start && !delivering && !through;
  assign delivery_end = delivery_last || header_only;
  assign follow_abort = follow && store_drop && !follow_commit;

  // SRAM WRITE
  logic        ram_write_enable;
  logic [7:0]  ram_write_address;
  logic [23:0] ram_write_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_write_enable <= 1'b0;
    end else begin
      ram_write_enable <= tap_write && !through;
    end
  end

  always_ff @(posedge clk) begin
    ram_write_address <= {write_slot, tap_index};
    ram_write_data <= tap_data;
  end

  // Words of the fragment being stored that are in the SRAM. A word can be read from the cycle
  // after its write, since a read at the write's own edge returns unknown data.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written <= 7'd0;
    end else if (start_store) begin
      written <= 7'd0;
    end else if (ram_write_enable) begin
      written <= written + 7'd1;
    end
  end

  // SRAM READ
  // The macro latches the address at the end of the request cycle and its data arrives after the
  // next falling edge, so the capture register holds a tap two cycles after its request.
  // Taps use 24 of the 32 bits, so the upper read data is never looked at.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] ram_read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [23:0] capture_data;

  // A followed fragment's last word is written in the cycle after its commit, so the reads
  // are bounded by the write count until then. The count itself restarts with the next header.
  assign read_enable = read_active && (!follow || {1'b0, read_tap} < written);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delivering <= 1'b0;
      read_active <= 1'b0;
      follow <= 1'b0;
      follow_commit <= 1'b0;
      read_pending <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      if (start_delivery) begin
        delivering <= !discard_head;
      end else if (delivery_last || follow_abort) begin
        delivering <= 1'b0;
      end
      if (start_delivery) begin
        read_active <= !discard_head;
      end else if ((read_enable && read_tap == 6'd63) || follow_abort) begin
        read_active <= 1'b0;
      end
      if (start_delivery) begin
        follow <= follow_start;
      end else if (follow_commit || follow_abort) begin
        follow <= 1'b0;
      end
      follow_commit <= follow && store_commit;
      read_pending <= read_enable && !follow_abort;
      capture_valid <= read_pending && !follow_abort;
    end
  end

  always_ff @(posedge clk) begin
    if (start_delivery) begin
      read_tap <= 6'd0;
    end else if (read_enable) begin
      read_tap <= read_tap + 6'd1;
    end
    pending_tap <= read_tap;
    capture_tap <= pending_tap;
    capture_data <= ram_read_data[23:0];
  end

  sram_256x32 u_stage_ram (
    .clk           (clk),
    .write_enable  (ram_write_enable),
    .write_address (ram_write_address),
    .write_data    ({8'd0, ram_write_data}),
    .read_enable   (read_enable),
    .read_address  ({read_slot, read_tap}),
    .read_data     (ram_read_data)
  );

  // DELIVERY
  header_t delivered;

  assign delivered = start_through ? incoming : header[read_slot];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_start <= 1'b0;
      load_write <= 1'b0;
      load_done <= 1'b0;
      load_abort <= 1'b0;
    end else begin
      load_start <= start_through || start_delivery;
      load_write <= (through && tap_write) || (capture_valid && !follow_abort);
      load_done <= (through && frag_commit) || delivery_last || header_loaded;
      load_abort <= (through && frag_drop) || follow_abort;
    end
  end

  always_ff @(posedge clk) begin
    if (start_through || start_delivery) begin
      load_k <= delivered.k;
      load_first <= delivered.marker_first;
      load_final <= delivered.marker_final;
      load_overflow <= delivered.overflow;
      load_drops <= delivered.drops;
    end
    load_data <= capture_valid ? capture_data : tap_data;
  end

endmodule
