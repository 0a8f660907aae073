// One transition bank with its table-write mux, SEC-DED check and result register
module sunshine_bank_port (
  input  logic clk,
  input  logic scan_en,

  // Stage 4 read request
  input  logic read,
  input  logic [10:0] read_address,
  input  logic read_half,

  // Table write
  input  logic write,
  input  logic [10:0] write_address,
  input  logic [38:0] write_data,

  // Stage 5 result, valid in stage 6
  output logic [15:0] result_entry,
  output logic result_corrected,
  output logic result_uncorrectable
);

  logic [38:0] codeword;
  logic [31:0] data;
  logic corrected;
  logic uncorrectable;
  logic read_pending;
  logic half;

  sunshine_bank u_bank (
    .clk(clk),
    .scan_en(scan_en),
    .enable(read || write),
    .write(write),
    .address(write ? write_address : read_address),
    .write_data(write_data),
    .read_data(codeword)
  );

  always_ff @(posedge clk) begin
    read_pending <= read;
    half <= read_half;
  end

  sunshine_secded_decoder u_decoder (
    .codeword(codeword),
    .data(data),
    .corrected(corrected),
    .uncorrectable(uncorrectable)
  );

  // Result register
  always_ff @(posedge clk) begin
    if (read_pending) begin
      result_entry <= half ? data[31:16] : data[15:0];
      result_corrected <= corrected;
      result_uncorrectable <= uncorrectable;
    end
  end

endmodule
