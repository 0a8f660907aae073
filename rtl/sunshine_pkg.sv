// Shared widths, record formats and the SEC-DED code
package sunshine_pkg;

  // Sizes
  localparam int LANES = 4;
  localparam int BANKS = 8;
  localparam int SLOTS = 128;
  localparam int SEGMENTS = 128;
  localparam int RECORD_SLOTS = 64;

  localparam int CONTEXT_W = 6;
  localparam int SLOT_W = 7;
  localparam int SEGMENT_W = 7;
  localparam int RECORD_SLOT_W = 6;
  localparam int ROW_W = 15;
  localparam int OFFSET_W = 32;
  localparam int BANK_ADDRESS_W = 11;
  localparam int CODEWORD_W = 39;

  // A data word with its marks, as it travels from the byte buffer to a context
  typedef struct packed {
    logic [63:0] data;
    logic [3:0] count;
    logic first;
    logic last;
    logic [SEGMENT_W-1:0] segment;
  } word_t;

  // Descriptor from the ingress; count 0 means the beat took no slot, unless it opens a flow start
  typedef struct packed {
    logic [SLOT_W-1:0] slot;
    logic [CONTEXT_W-1:0] context_id;
    logic [3:0] count;
    logic start;
    logic first;
    logic last;
    logic config_beat;
    logic mask_error;
  } descriptor_t;

  // Release FIFO entry: a match-buffer slot, or an end record built from the segment table
  typedef struct packed {
    logic is_end;
    logic [RECORD_SLOT_W-1:0] slot;
    logic [CONTEXT_W-1:0] flow;
    logic [SEGMENT_W-1:0] segment;
    logic [5:0] flags;
  } release_t;

  // End-record flag bits (record bits 21:16)
  localparam int FLAG_UNCORRECTABLE = 0;
  localparam int FLAG_CORRECTED = 1;
  localparam int FLAG_MASK = 2;
  localparam int FLAG_TID = 3;
  localparam int FLAG_UNCONFIGURED = 4;
  localparam int FLAG_ABORTED = 5;

  // Configuration opcodes (beat bits 63:60)
  localparam logic [3:0] OP_CLASS_MAP = 4'd1;
  localparam logic [3:0] OP_BANK_WORD = 4'd2;
  localparam logic [3:0] OP_RAW_WORD = 4'd3;
  localparam logic [3:0] OP_CONTEXT = 4'd4;

  // Records
  function automatic logic [63:0] match_record(
      input logic [CONTEXT_W-1:0] flow,
      input logic [1:0] group,
      input logic [SEGMENT_W-1:0] segment,
      input logic [ROW_W-1:0] state,
      input logic [OFFSET_W-1:0] offset);
    match_record = {2'b00, flow, group, segment, state, offset};
  endfunction

  function automatic logic [63:0] end_record(
      input logic [CONTEXT_W-1:0] flow,
      input logic [SEGMENT_W-1:0] segment,
      input logic [5:0] flags);
    end_record = {2'b01, flow, 2'b00, segment, 25'd0, flags, 16'd0};
  endfunction

  // SEC-DED columns: the 7-bit values with three bits set, in increasing order
  localparam logic [6:0] COLUMN [32] = '{
    7'd7, 7'd11, 7'd13, 7'd14, 7'd19, 7'd21, 7'd22, 7'd25,
    7'd26, 7'd28, 7'd35, 7'd37, 7'd38, 7'd41, 7'd42, 7'd44,
    7'd49, 7'd50, 7'd52, 7'd56, 7'd67, 7'd69, 7'd70, 7'd73,
    7'd74, 7'd76, 7'd81, 7'd82, 7'd84, 7'd88, 7'd97, 7'd98
  };

  function automatic logic [6:0] check_bits(input logic [31:0] data);
    logic [6:0] check;
    check = '0;
    for (int i = 0; i < 32; i++) begin
      if (data[i]) begin
        check = check ^ COLUMN[i];
      end
    end
    return check;
  endfunction

endpackage
