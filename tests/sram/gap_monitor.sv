// Read-after-write distance at one SRAM macro in simulation.
module gap_monitor #(
  parameter int WORDS        = 512,
  parameter int ADDRESS_BITS = 9
) (
  input logic                    clk0,
  input logic                    csb0,
  input logic                    web0,
  input logic [3:0]              wmask0,
  input logic [ADDRESS_BITS-1:0] addr0,
  input logic                    csb1,
  input logic [ADDRESS_BITS-1:0] addr1
);

  // Both ports sample at the rising edge of the block clock. A read of the word written at the
  // same edge has distance 0, and every new smallest distance is printed as it is found.
  longint cycle;
  longint last_write [WORDS];
  longint smallest;
  logic   writing;
  longint distance;

  initial begin
    cycle = 0;
    smallest = -1;
    foreach (last_write[word]) begin
      last_write[word] = -1;
    end
    $display("SRAM GAP %m monitored");
  end

  assign writing = !csb0 && !web0 && wmask0 != 4'b0000;

  always @(posedge clk0) begin
    if (!csb1 && !$isunknown(addr1)) begin
      if (writing && addr0 == addr1) begin
        distance = 0;
      end else begin
        distance = last_write[addr1] < 0 ? -1 : cycle - last_write[addr1];
      end
      if (distance >= 0 && (smallest < 0 || distance < smallest)) begin
        smallest = distance;
        $display("SRAM GAP %m smallest %0d at cycle %0d, word %0d", smallest, cycle, addr1);
      end
    end
    if (writing && !$isunknown(addr0)) begin
      last_write[addr0] = cycle;
    end
    cycle = cycle + 1;
  end

endmodule

bind sky130_sram_2kbyte_1rw1r_32x512_8 gap_monitor #(
  .WORDS        (512),
  .ADDRESS_BITS (9)
) u_gap_monitor (
  .clk0   (clk0),
  .csb0   (csb0),
  .web0   (web0),
  .wmask0 (wmask0),
  .addr0  (addr0),
  .csb1   (csb1),
  .addr1  (addr1)
);

bind sky130_sram_1kbyte_1rw1r_32x256_8 gap_monitor #(
  .WORDS        (256),
  .ADDRESS_BITS (8)
) u_gap_monitor (
  .clk0   (clk0),
  .csb0   (csb0),
  .web0   (web0),
  .wmask0 (wmask0),
  .addr0  (addr0),
  .csb1   (csb1),
  .addr1  (addr1)
);
