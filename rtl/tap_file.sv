// Double-buffered tap register file, one bank loading while the other is swept.
module tap_file (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             load_write,
  input  logic [23:0]      load_data,
  input  logic             load_bank,
  input  logic             sweep_bank,
  output logic [64*24-1:0] swept_taps
);

  // Taps arrive in order 0 to 63, and every tap shifts the loading bank down by one word, so
  // tap j sits in word j once the 64th is in. A bank's bit b lies in crossbar slice b with its
  // own clock gate, so no gated clock leaves its slice.
  logic load0;
  logic load1;

  assign load0 = load_write && !load_bank;
  assign load1 = load_write && load_bank;

  for (genvar b = 0; b < 24; b++) begin : g_slice
    logic        clock0;
    logic        clock1;
    logic [63:0] bits0;
    logic [63:0] bits1;
    logic        slice_bank;

    clock_gate u_gate0 (
      .clk       (clk),
      .enable    (load0),
      .scan_en   (scan_en),
      .gated_clk (clock0)
    );

    clock_gate u_gate1 (
      .clk       (clk),
      .enable    (load1),
      .scan_en   (scan_en),
      .gated_clk (clock1)
    );

    always_ff @(posedge clock0) begin
      bits0 <= {load_data[b], bits0[63:1]};
    end

    always_ff @(posedge clock1) begin
      bits1 <= {load_data[b], bits1[63:1]};
    end

    // The swept bank is sweep_bank one cycle late, registered in each slice.
    always_ff @(posedge clk) begin
      slice_bank <= sweep_bank;
    end

    // BANK SELECT
    for (genvar tap = 0; tap < 64; tap++) begin : g_word
      assign swept_taps[tap*24 + b] = slice_bank ? bits1[tap] : bits0[tap];
    end
  end

endmodule
