// Transition bank, 2048 words of 39 bits
module sunshine_bank (
  input  logic clk,
  input  logic scan_en,
  input  logic enable,
  input  logic write,
  input  logic [10:0] address,
  input  logic [38:0] write_data,
  output logic [38:0] read_data
);

  // Scan shift must leave the tables intact
  fakeram7_2048x39 u_ram (
    .clk(clk),
    .ce_in(enable & ~scan_en),
    .we_in(write & ~scan_en),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
