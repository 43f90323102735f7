// Double-buffered tap register file, one bank loading while the other is swept.
module tap_file (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             load_write,
  input  logic [5:0]       load_tap,
  input  logic [23:0]      load_data,
  input  logic             load_bank,
  input  logic             sweep_bank,
  output logic [64*24-1:0] swept_taps
);

  // The swept bank is sweep_bank one cycle late. The crossbar is placed as 24 bit slices,
  // each with bit b of every word, so each slice registers its own copy of the bank select
  // and it reaches only the 64 word bits beside it.
  logic [23:0] slice_bank;

  always_ff @(posedge clk) begin
    slice_bank <= {24{sweep_bank}};
  end

  // Each word has its own clock gate, so a word register needs no load mux.
  for (genvar tap = 0; tap < 64; tap++) begin : g_word
    logic        enable0;
    logic        enable1;
    logic        clock0;
    logic        clock1;
    logic [23:0] word0;
    logic [23:0] word1;

    assign enable0 = load_write && (load_tap == 6'(tap)) && !load_bank;
    assign enable1 = load_write && (load_tap == 6'(tap)) && load_bank;

    // A word's 24 flops lie across the 24 crossbar bit slices, so its gate drives a long
    // net: the strongest gate keeps the clock's slew in bounds.
    clock_gate #(
      .DRIVE (4)
    ) u_gate0 (
      .clk       (clk),
      .enable    (enable0),
      .scan_en   (scan_en),
      .gated_clk (clock0)
    );

    clock_gate #(
      .DRIVE (4)
    ) u_gate1 (
      .clk       (clk),
      .enable    (enable1),
      .scan_en   (scan_en),
      .gated_clk (clock1)
    );

    always_ff @(posedge clock0) begin
      word0 <= load_data;
    end

    always_ff @(posedge clock1) begin
      word1 <= load_data;
    end

    // BANK SELECT
    assign swept_taps[tap*24 +: 24] = (word1 & slice_bank) | (word0 & ~slice_bank);
  end

endmodule
