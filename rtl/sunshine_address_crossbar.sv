// Stage 4 routing of the lanes' bank addresses to the eight banks
module sunshine_address_crossbar (
  input  logic [3:0] issue_valid,
  input  logic [3:0][2:0] issue_bank,
  input  logic [3:0][10:0] issue_address,
  input  logic [3:0] issue_half,
  output logic [7:0] bank_read,
  output logic [7:0][10:0] bank_address,
  output logic [7:0] bank_half
);

  logic [7:0][3:0] hit;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      for (int k = 0; k < 4; k++) begin
        hit[b][k] = issue_valid[k] && issue_bank[k] == 3'(unsigned'(b));
      end
    end
  end

  // The scheduler gives a bank to one lane at most, so an AND-OR selects
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_read[b] = |hit[b];
      bank_address[b] = '0;
      bank_half[b] = 1'b0;
      for (int k = 0; k < 4; k++) begin
        bank_address[b] = bank_address[b] | (issue_address[k] & {11{hit[b][k]}});
        bank_half[b] = bank_half[b] | (issue_half[k] & hit[b][k]);
      end
    end
  end

endmodule
