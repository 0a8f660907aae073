// Stage 6 routing of the bank results back to the lanes
module sunshine_return_crossbar (
  input  logic [3:0][2:0] lane_bank,
  input  logic [7:0][15:0] bank_entry,
  input  logic [7:0] bank_corrected,
  input  logic [7:0] bank_uncorrectable,
  output logic [3:0][15:0] lane_entry,
  output logic [3:0] lane_corrected,
  output logic [3:0] lane_uncorrectable
);

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      lane_entry[k] = bank_entry[lane_bank[k]];
      lane_corrected[k] = bank_corrected[lane_bank[k]];
      lane_uncorrectable[k] = bank_uncorrectable[lane_bank[k]];
    end
  end

endmodule
