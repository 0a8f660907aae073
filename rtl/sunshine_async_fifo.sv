// Two-clock FIFO with words in flip-flops and a registered show-ahead output.
// Each side keeps a binary and a Gray pointer one bit wider than the address, and sees the other
// side's Gray pointer through a two-flop synchronizer. The read side moves the oldest word into its
// output register once the synchronized write pointer shows it, so the FIFO holds DEPTH + 1 words.
module sunshine_async_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH_LOG2 = 4
) (
  input  logic scan_en,

  input  logic wr_clk,
  input  logic wr_rst,
  input  logic wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic wr_full,

  input  logic rd_clk,
  input  logic rd_rst,
  input  logic rd_en,
  output logic [WIDTH-1:0] rd_data,
  output logic rd_empty
);

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int POINTER_W = DEPTH_LOG2 + 1;

  logic [WIDTH-1:0] memory [DEPTH];

  logic [POINTER_W-1:0] write_binary;
  logic [POINTER_W-1:0] write_gray;
  logic [POINTER_W-1:0] read_gray_synced;
  logic write;
  logic [POINTER_W-1:0] write_binary_next;
  logic [POINTER_W-1:0] write_gray_next;
  logic [POINTER_W-1:0] full_pattern;

  logic [POINTER_W-1:0] read_binary;
  logic [POINTER_W-1:0] read_gray;
  logic [POINTER_W-1:0] write_gray_synced;
  logic stored;
  logic output_valid;
  logic load;
  logic [POINTER_W-1:0] read_binary_next;

  // Write side

  sunshine_sync #(
    .WIDTH(POINTER_W)
  ) u_read_pointer_sync (
    .clk(wr_clk),
    .rst(wr_rst),
    .d(read_gray),
    .q(read_gray_synced)
  );

  assign write = wr_en & ~wr_full;
  assign write_binary_next = write_binary + POINTER_W'(write);
  assign write_gray_next = write_binary_next ^ (write_binary_next >> 1);
  assign full_pattern = {~read_gray_synced[POINTER_W-1:POINTER_W-2], read_gray_synced[POINTER_W-3:0]};

  logic write_pointer_clk;

  sunshine_clock_gate u_write_pointer_gate (
    .clk(wr_clk),
    .enable(wr_rst || write),
    .scan_en(scan_en),
    .gated_clk(write_pointer_clk)
  );

  always_ff @(posedge write_pointer_clk) begin
    if (wr_rst) begin
      write_binary <= '0;
    end else begin
      write_binary <= write_binary_next;
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_rst) begin
      write_gray <= '0;
      wr_full <= 1'b0;
    end else begin
      write_gray <= write_gray_next;
      wr_full <= write_gray_next == full_pattern;
    end
  end

  always_ff @(posedge wr_clk) begin
    if (write) begin
      memory[write_binary[DEPTH_LOG2-1:0]] <= wr_data;
    end
  end

  // Read side

  sunshine_sync #(
    .WIDTH(POINTER_W)
  ) u_write_pointer_sync (
    .clk(rd_clk),
    .rst(rd_rst),
    .d(write_gray),
    .q(write_gray_synced)
  );

  // A word may leave the storage only once its write pointer has crossed
  assign stored = read_gray != write_gray_synced;
  assign load = stored & (~output_valid | rd_en);
  assign read_binary_next = read_binary + POINTER_W'(load);

  logic read_pointer_clk;

  sunshine_clock_gate u_read_pointer_gate (
    .clk(rd_clk),
    .enable(rd_rst || load),
    .scan_en(scan_en),
    .gated_clk(read_pointer_clk)
  );

  always_ff @(posedge read_pointer_clk) begin
    if (rd_rst) begin
      read_binary <= '0;
    end else begin
      read_binary <= read_binary_next;
    end
  end

  always_ff @(posedge rd_clk) begin
    if (rd_rst) begin
      read_gray <= '0;
      output_valid <= 1'b0;
    end else begin
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
      output_valid <= load | (output_valid & ~rd_en);
    end
  end

  always_ff @(posedge rd_clk) begin
    if (load) begin
      rd_data <= memory[read_binary[DEPTH_LOG2-1:0]];
    end
  end

  assign rd_empty = ~output_valid;

endmodule
