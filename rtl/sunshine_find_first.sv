// Lowest set bit of a request vector, in logarithmic depth
module sunshine_find_first #(
  parameter int WIDTH = 128,
  localparam int INDEX_W = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] grant,
  output logic [INDEX_W-1:0] index,
  output logic found
);

  logic [WIDTH-1:0] prefix;

  // Prefix OR, doubling the span each step
  always_comb begin
    prefix = request;
    for (int span = 1; span < WIDTH; span = span * 2) begin
      prefix = prefix | (prefix << span);
    end
  end

  assign grant = request & ~(prefix << 1);
  assign found = prefix[WIDTH-1];

  // One-hot to binary
  always_comb begin
    index = '0;
    for (int i = 0; i < WIDTH; i++) begin
      index = index | (grant[i] ? INDEX_W'(i) : '0);
    end
  end

endmodule
