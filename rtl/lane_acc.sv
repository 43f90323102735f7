// Saturating read-modify-write of a lane's accumulator bank, reading on port 1 and writing on port 0.
module lane_acc (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               read_valid,
  input  logic [8:0]         read_address,
  input  logic               readback_hit,
  input  logic [8:0]         readback_address,
  input  logic               write_valid,
  input  logic               write_first,
  input  logic [8:0]         write_address,
  input  logic signed [10:0] rotated_i,
  input  logic signed [10:0] rotated_q,
  input  logic [31:0]        bank_read_data,
  output logic               bank_read_enable,
  output logic [8:0]         bank_read_address,
  output logic               bank_write_enable,
  output logic [8:0]         bank_write_address,
  output logic [31:0]        bank_write_data,
  output logic [31:0]        read_data
);

  // READ REQUEST
  // Read-back only comes during a first sweep or while idle, where the sweep reads nothing.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_read_enable <= 1'b0;
    end else begin
      bank_read_enable <= read_valid || readback_hit;
    end
  end

  always_ff @(posedge clk) begin
    bank_read_address <= read_valid ? read_address : readback_address;
  end

  // READ CAPTURE
  always_ff @(posedge clk) begin
    read_data <= bank_read_data;
  end

  // ACCUMULATE
  function automatic logic signed [15:0] add_saturate(input logic signed [15:0] total, input logic signed [10:0] term);
    logic signed [16:0] sum;
    sum = 17'(total) + 17'(term);
    if (sum > 17'sd32767) begin
      return 16'sd32767;
    end else if (sum < -17'sd32768) begin
      return -16'sd32768;
    end
    return sum[15:0];
  endfunction

  logic signed [15:0] next_i;
  logic signed [15:0] next_q;

  assign next_i = write_first ? 16'(rotated_i) : add_saturate(read_data[31:16], rotated_i);
  assign next_q = write_first ? 16'(rotated_q) : add_saturate(read_data[15:0], rotated_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_write_enable <= 1'b0;
    end else begin
      bank_write_enable <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    bank_write_address <= write_address;
    bank_write_data <= {next_i, next_q};
  end

endmodule
