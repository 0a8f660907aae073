// Byte class map, 256 words of 32 bits
module sunshine_class_map (
  input  logic clk,
  input  logic scan_en,
  input  logic enable,
  input  logic write,
  input  logic [7:0] address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  fakeram7_256x32 u_ram (
    .clk(clk),
    .ce_in(enable & ~scan_en),
    .we_in(write & ~scan_en),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
