// The staging RAM wrapper against its copy with clk0 inverted, with free pins, seen at both clock edges.
module stage_clock #(
  parameter bit LEMMAS = 1'b1  // off for the planted fault, so that the read data shows it
) (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  input  logic [7:0]  tracked_address,  // the word that the proof follows, any but fixed
  input  logic [31:0] other_word,       // read data of every other word
  input  logic [31:0] unknown_word      // read data that the model leaves unknown
);

  // STEPS
  // The clock changes at every step. The pins change only at a rising edge, as the staging
  // buffer drives them from registers, and no write is under way when the proof starts.
  logic        started;
  logic        clk_past;
  logic [49:0] pins;
  logic [63:0] watched_past;
  logic        rising;

  assign pins = {write_enable, write_address, write_data, read_enable, read_address};

  formal_step u_step (
    .clk          (clk),
    .watched      ({6'd0, tracked_address, pins}),
    .started      (started),
    .clk_past     (clk_past),
    .watched_past (watched_past)
  );

  assign rising = clk && !clk_past;

  always_comb begin
    if (!started) begin
      assume (!clk);
      assume (!write_enable);
      assume (u_original.u_macro.tracked_word == u_mutant.u_macro.tracked_word);
    end else begin
      assume (clk != clk_past);
      assume (tracked_address == watched_past[57:50]);
      if (!rising) begin
        assume (pins == watched_past[49:0]);
      end
    end
  end

  // WRAPPERS
  logic [31:0] original_read_data;
  logic [31:0] mutant_read_data;

  sram_256x32 u_original (
    .clk           (clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (original_read_data)
  );

  sram_256x32_mutant u_mutant (
    .clk           (clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (mutant_read_data)
  );

  // LEMMAS
  // While the clock is low both sides hold the same tracked word and the mutant's write latch
  // holds the pins. While it is high both latches hold the same write, which the mutant has
  // already made.
  function automatic logic same_write(input logic active_a, input logic [7:0] address_a, input logic [31:0] data_a,
                                      input logic [3:0] mask_a, input logic active_b, input logic [7:0] address_b,
                                      input logic [31:0] data_b, input logic [3:0] mask_b);
    return active_a == active_b && (!active_a || (address_a == address_b && data_a == data_b && mask_a == mask_b));
  endfunction

  function automatic logic [31:0] written(input logic [31:0] word, input logic active, input logic [7:0] address,
                                          input logic [31:0] data, input logic [3:0] mask);
    logic [31:0] result;
    result = word;
    if (active && address == tracked_address) begin
      for (int byte_lane = 0; byte_lane < 4; byte_lane++) begin
        if (mask[byte_lane]) begin
          result[byte_lane*8 +: 8] = data[byte_lane*8 +: 8];
        end
      end
    end
    return result;
  endfunction

  logic original_active;
  logic mutant_active;

  assign original_active = u_original.u_macro.writing;
  assign mutant_active = u_mutant.u_macro.writing;

  always_comb begin
    if (LEMMAS) begin
      if (!clk) begin
        assert (u_mutant.u_macro.tracked_word == u_original.u_macro.tracked_word);
        assert (same_write(mutant_active, u_mutant.u_macro.addr0_reg, u_mutant.u_macro.din0_reg,
                           u_mutant.u_macro.wmask0_reg, write_enable, write_address, write_data, 4'hf));
      end else begin
        assert (same_write(mutant_active, u_mutant.u_macro.addr0_reg, u_mutant.u_macro.din0_reg,
                           u_mutant.u_macro.wmask0_reg, original_active, u_original.u_macro.addr0_reg,
                           u_original.u_macro.din0_reg, u_original.u_macro.wmask0_reg));
        assert (u_mutant.u_macro.tracked_word
                == written(u_original.u_macro.tracked_word, original_active, u_original.u_macro.addr0_reg,
                           u_original.u_macro.din0_reg, u_original.u_macro.wmask0_reg));
      end
      assert (u_mutant.u_macro.csb1_reg == u_original.u_macro.csb1_reg);
      assert (u_mutant.u_macro.addr1_reg == u_original.u_macro.addr1_reg);
      assert (u_mutant.u_macro.read_done == u_original.u_macro.read_done);
      assert (!u_original.u_macro.read_done || u_mutant.u_macro.read_word == u_original.u_macro.read_word);
    end
  end

  // OUTPUT
  always_comb begin
    assert (mutant_read_data == original_read_data);
  end

endmodule
