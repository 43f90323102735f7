// Report buffer of three 67-word slots in one SRAM, sent in order on the AXI4-Stream master.
module result_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        report_write,
  input  logic [6:0]  report_address,
  input  logic [31:0] report_data,
  input  logic        report_complete,
  output logic        report_room,
  input  logic        report_reserve,
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready
);

  localparam logic [7:0] SLOT_WORDS = 8'd67;
  localparam logic [7:0] LAST_SLOT_BASE = 8'd134;
  localparam logic [7:0] LAST_WORD = 8'd200;

  // RESERVATIONS
  // A reservation is released one cycle after the last beat of a report is transferred.
  logic [1:0] reserved;
  logic [1:0] reserved_next;
  logic       ready_seen;
  logic       last_presented;
  logic       release_slot;

  assign release_slot = ready_seen && last_presented;
  assign reserved_next = reserved + {1'b0, report_reserve} - {1'b0, release_slot};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_seen <= 1'b0;
      last_presented <= 1'b0;
      reserved <= 2'd0;
      report_room <= 1'b0;
    end else begin
      ready_seen <= m_axis_tready;
      last_presented <= m_axis_tvalid && m_axis_tlast;
      reserved <= reserved_next;
      report_room <= reserved_next != 2'd3;
    end
  end

  // SRAM WRITE
  logic [7:0]  write_base;
  logic        ram_write_enable;
  logic [7:0]  ram_write_address;
  logic [31:0] ram_write_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_base <= 8'd0;
      ram_write_enable <= 1'b0;
    end else begin
      if (report_complete) begin
        write_base <= write_base == LAST_SLOT_BASE ? 8'd0 : write_base + SLOT_WORDS;
      end
      ram_write_enable <= report_write;
    end
  end

  always_ff @(posedge clk) begin
    ram_write_address <= write_base + {1'b0, report_address};
    ram_write_data <= report_data;
  end

  // READ ISSUE
  // A read is issued only when every beat already on its way, and this one, still fits in the
  // output register and the skid queue should the sink stop at once.
  localparam logic [3:0] QUEUE_DEPTH = 4'd4;

  logic [1:0]  waiting;
  logic [7:0]  read_pointer;
  logic [6:0]  read_beat;
  logic        read_enable;
  logic [7:0]  read_address;
  logic        read_last;
  logic        read_pending;
  logic        pending_last;
  logic        issue;
  logic        capture_valid;
  logic        capture_last;
  logic [31:0] capture_data;
  logic [31:0] ram_read_data;
  logic [2:0]  queue_count;
  logic [3:0]  in_flight;

  assign in_flight = {3'd0, read_enable} + {3'd0, read_pending} + {3'd0, capture_valid} + {3'd0, m_axis_tvalid} + {1'b0, queue_count};
  assign issue = waiting != 2'd0 && in_flight <= QUEUE_DEPTH;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= 2'd0;
      read_pointer <= 8'd0;
      read_beat <= 7'd0;
      read_enable <= 1'b0;
    end else begin
      waiting <= waiting + {1'b0, report_complete} - {1'b0, issue && read_beat == 7'd66};
      read_enable <= issue;
      if (issue) begin
        read_pointer <= read_pointer == LAST_WORD ? 8'd0 : read_pointer + 8'd1;
        read_beat <= read_beat == 7'd66 ? 7'd0 : read_beat + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    read_address <= read_pointer;
    read_last <= read_beat == 7'd66;
  end

  sram_256x32 u_result_ram (
    .clk           (clk),
    .write_enable  (ram_write_enable),
    .write_address (ram_write_address),
    .write_data    (ram_write_data),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (ram_read_data)
  );

  // CAPTURE
  // Read data arrives after the falling edge that follows the address latch, so a word reaches
  // the capture register two cycles after its request.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      read_pending <= read_enable;
      capture_valid <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    pending_last <= read_last;
    capture_data <= ram_read_data;
    capture_last <= pending_last;
  end

  // SKID QUEUE
  logic [31:0] queue_data [4];
  logic        queue_last [4];
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic        output_load;
  logic        queue_push;
  logic        queue_pop;

  // The output register must know in the same cycle whether its beat leaves, so m_axis_tready
  // drives only this load enable before the first register.
  assign output_load = !m_axis_tvalid || m_axis_tready;
  assign queue_pop = output_load && queue_count != 3'd0;
  assign queue_push = capture_valid && !(output_load && queue_count == 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= 3'd0;
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
    end else begin
      queue_count <= queue_count + {2'b0, queue_push} - {2'b0, queue_pop};
      if (queue_push) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_data[queue_tail] <= capture_data;
      queue_last[queue_tail] <= capture_last;
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tdata <= 32'd0;
      m_axis_tlast <= 1'b0;
    end else if (output_load) begin
      if (queue_count != 3'd0) begin
        m_axis_tvalid <= 1'b1;
        m_axis_tdata <= queue_data[queue_head];
        m_axis_tlast <= queue_last[queue_head];
      end else if (capture_valid) begin
        m_axis_tvalid <= 1'b1;
        m_axis_tdata <= capture_data;
        m_axis_tlast <= capture_last;
      end else begin
        m_axis_tvalid <= 1'b0;
      end
    end
  end

endmodule
