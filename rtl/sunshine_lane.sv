// A walk lane holds its own class-map copy and the pipeline registers that carry a step from the context
// read (stage 2) to the write-back (stage 7). The lane classifies the byte, forms the bank word address
// and half from the row and class, and in stage 7 raises the record request. A request that is not
// accepted turns the step into a replay, which only clears the context's in-flight bit.
module sunshine_lane #(
  parameter int CONTEXTS = 32
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // Class-map write
  input  logic map_write,
  input  logic [7:0] map_address,
  input  logic [31:0] map_data,

  // Stage 2 pick and context read
  input  logic pick_valid,
  input  logic [CONTEXTS-1:0] pick_select,
  input  logic [2:0] pick_bank,
  input  logic [7:0] read_byte,
  input  logic [11:0] read_row,
  input  logic [1:0] read_group,
  input  logic [31:0] read_offset,
  input  logic [6:0] read_segment,
  input  logic read_done,

  // Stage 4 bank read
  output logic issue_valid,
  output logic [2:0] issue_bank,
  output logic [10:0] issue_address,
  output logic issue_half,

  // Stage 6 bank result
  output logic [2:0] return_bank,
  input  logic [15:0] return_entry,
  input  logic return_corrected,
  input  logic return_uncorrectable,

  // Stage 7 record, event and write-back
  output logic record_request,
  output logic [6:0] record_segment,
  output logic [63:0] record_data,
  input  logic record_accept,
  output logic event_valid,
  output logic [6:0] event_segment,
  output logic event_done,
  output logic event_corrected,
  output logic event_uncorrectable,
  output logic write_valid,
  output logic [5:0] write_context,
  output logic write_walked,
  output logic write_uncorrectable,
  output logic [14:0] write_row
);

  typedef struct packed {
    logic [5:0] context_id;
    logic [2:0] bank;
    logic [1:0] group;
    logic [31:0] offset;
    logic [6:0] segment;
    logic done;
  } step_t;

  logic [5:0] pick_context;
  logic [31:0] class_word;
  logic [5:0] byte_class;
  logic [11:0] entry_offset;

  logic stage3_valid;
  logic stage4_valid;
  logic stage5_valid;
  logic stage6_valid;
  logic stage7_valid;
  step_t stage3;
  step_t stage4;
  step_t stage5;
  step_t stage6;
  logic [11:0] stage3_row;
  logic [10:0] stage4_address;
  logic stage4_half;

  logic [5:0] stage7_context;
  logic [1:0] stage7_group;
  logic [31:0] stage7_offset;
  logic [6:0] stage7_segment;
  logic stage7_done;
  logic [14:0] stage7_row;
  logic stage7_corrected;
  logic stage7_uncorrectable;
  logic stage7_request;
  logic walked;

  // Stage 2 context id and class-map read
  always_comb begin
    pick_context = 6'd0;
    for (int c = 0; c < CONTEXTS; c++) begin
      pick_context = pick_context | (6'(c) & {6{pick_select[c]}});
    end
  end

  sunshine_class_map u_class_map (
    .clk(clk),
    .scan_en(scan_en),
    .enable(pick_valid || map_write),
    .write(map_write),
    .address(map_write ? map_address : read_byte),
    .write_data(map_data),
    .read_data(class_word)
  );

  // Valid bits
  always_ff @(posedge clk) begin
    if (rst) begin
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
      stage5_valid <= 1'b0;
      stage6_valid <= 1'b0;
      stage7_valid <= 1'b0;
    end else begin
      stage3_valid <= pick_valid;
      stage4_valid <= stage3_valid;
      stage5_valid <= stage4_valid;
      stage6_valid <= stage5_valid;
      stage7_valid <= stage6_valid;
    end
  end

  // Stage 2 to 3
  always_ff @(posedge clk) begin
    if (pick_valid) begin
      stage3.context_id <= pick_context;
      stage3.bank <= pick_bank;
      stage3.group <= read_group;
      stage3.offset <= read_offset;
      stage3.segment <= read_segment;
      stage3.done <= read_done;
      stage3_row <= read_row;
    end
  end

  // Stage 3 class and bank word address
  assign byte_class = class_word[8*stage3.group +: 6];
  assign entry_offset = stage3_row + {6'd0, byte_class};

  always_ff @(posedge clk) begin
    if (stage3_valid) begin
      stage4 <= stage3;
      stage4_address <= entry_offset[11:1];
      stage4_half <= entry_offset[0];
    end
  end

  // Stage 4 issue
  assign issue_valid = stage4_valid;
  assign issue_bank = stage4.bank;
  assign issue_address = stage4_address;
  assign issue_half = stage4_half;

  always_ff @(posedge clk) begin
    if (stage4_valid) begin
      stage5 <= stage4;
    end
  end

  // Stage 5 bank read
  always_ff @(posedge clk) begin
    if (stage5_valid) begin
      stage6 <= stage5;
    end
  end

  // Stage 6 return
  assign return_bank = stage6.bank;

  always_ff @(posedge clk) begin
    if (stage6_valid) begin
      stage7_context <= stage6.context_id;
      stage7_group <= stage6.group;
      stage7_offset <= stage6.offset;
      stage7_segment <= stage6.segment;
      stage7_done <= stage6.done;
      stage7_row <= return_entry[14:0];
      stage7_corrected <= return_corrected;
      stage7_uncorrectable <= return_uncorrectable;
    end
  end

  // Request from a flip-flop, to leave the record path its whole cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      stage7_request <= 1'b0;
    end else begin
      stage7_request <= stage6_valid && return_entry[15] && !return_uncorrectable;
    end
  end

  // Stage 7 record and event
  assign walked = stage7_valid && !(stage7_request && !record_accept);

  assign record_request = stage7_request;
  assign record_segment = stage7_segment;
  assign record_data = sunshine_pkg::match_record(stage7_context, stage7_group, stage7_segment, stage7_row, stage7_offset);

  assign event_valid = walked && (stage7_done || stage7_corrected || stage7_uncorrectable);
  assign event_segment = stage7_segment;
  assign event_done = stage7_done;
  assign event_corrected = stage7_corrected;
  assign event_uncorrectable = stage7_uncorrectable;

  // Stage 7 write-back
  assign write_valid = stage7_valid;
  assign write_context = stage7_context;
  assign write_walked = walked;
  assign write_uncorrectable = stage7_uncorrectable;
  assign write_row = stage7_row;

endmodule
