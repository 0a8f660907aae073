// SEC-DED check and single-bit correction of a bank codeword
module sunshine_secded_decoder (
  input  logic [38:0] codeword,
  output logic [31:0] data,
  output logic corrected,
  output logic uncorrectable
);

  logic [6:0] syndrome;
  logic [31:0] flip;
  logic check_error;

  assign syndrome = codeword[38:32] ^ sunshine_pkg::check_bits(codeword[31:0]);

  // Data bit in error
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      flip[i] = syndrome == sunshine_pkg::COLUMN[i];
    end
  end

  // Check bit in error
  always_comb begin
    check_error = 1'b0;
    for (int j = 0; j < 7; j++) begin
      if (syndrome == 7'(unsigned'(1 << j))) begin
        check_error = 1'b1;
      end
    end
  end

  assign data = codeword[31:0] ^ flip;
  assign corrected = (|flip) || check_error;
  assign uncorrectable = (syndrome != 7'd0) && !corrected;

endmodule
