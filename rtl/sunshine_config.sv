// Configuration commands: decode one beat and drive the walker's table and context writes.
// The buffer controller reads a beat only while the walker is idle and every word queue is empty.
// The beat's fields and check bits are registered as it leaves the byte buffer, and the command goes
// to the walker in the next cycle. Busy and hold then stay high one more cycle, so that the next
// descriptor sees the walker's configured bits already updated.
module sunshine_config (
  input  logic clk,
  input  logic rst,

  // Beat read, from the buffer controller
  input  logic beat_read,
  // Bits 59, 55 and 54 belong to no command
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0] buffer_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic busy,

  // Walker commands
  output logic hold,
  output logic context_valid,
  output logic [5:0] context_id,
  output logic context_enable,
  output logic [1:0] context_group,
  output logic [14:0] context_start,
  output logic map_write,
  output logic [7:0] map_address,
  output logic [31:0] map_data,
  output logic bank_write,
  output logic [2:0] bank_select,
  output logic [10:0] bank_address,
  output logic [38:0] bank_data
);

  import sunshine_pkg::*;

  // Command steps: data on the read port, command out, settle
  logic [2:0] step;

  always_ff @(posedge clk) begin
    if (rst) begin
      step <= '0;
    end else begin
      step <= {step[1:0], beat_read};
    end
  end

  assign busy = |step;
  assign hold = |step;

  // Beat fields
  logic [3:0] opcode;
  logic raw;

  assign opcode = buffer_data[63:60];
  assign raw = opcode == OP_RAW_WORD;

  // Command registers
  logic [21:0] field;
  logic [2:0] bank;
  logic [38:0] word;

  always_ff @(posedge clk) begin
    if (rst) begin
      context_valid <= 1'b0;
      map_write <= 1'b0;
      bank_write <= 1'b0;
    end else begin
      context_valid <= step[0] && opcode == OP_CONTEXT;
      map_write <= step[0] && opcode == OP_CLASS_MAP;
      bank_write <= step[0] && (opcode == OP_BANK_WORD || raw);
    end
  end

  always_ff @(posedge clk) begin
    if (step[0]) begin
      field <= buffer_data[53:32];
      bank <= buffer_data[58:56];
      if (raw) begin
        word <= buffer_data[38:0];
      end else begin
        word <= {check_bits(buffer_data[31:0]), buffer_data[31:0]};
      end
    end
  end

  // Field views
  assign context_id = field[21:16];
  assign context_enable = field[8];
  assign context_group = field[1:0];
  assign context_start = word[14:0];
  assign map_address = field[7:0];
  assign map_data = word[31:0];
  assign bank_select = bank;
  assign bank_address = field[18:8];
  assign bank_data = word;

endmodule
