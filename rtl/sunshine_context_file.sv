// Per-context walk state with four read ports for stage 2 and the stage-7 write-back from the four lanes.
// The buffer controller writes only the next-word register. A context moves its next word into the
// current one by itself, either when a walk step uses up the current word or when the current word is
// empty, and its ready bit is formed every cycle from its own flip-flops. A current word with no byte
// is a flow start that walked nothing: it restarts the flow in place and never reaches a lane.
module sunshine_context_file #(
  parameter int CONTEXTS = 32
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // Word load
  input  logic load_valid,
  input  logic [5:0] load_context,
  input  sunshine_pkg::word_t load_word,
  output logic [CONTEXTS-1:0] next_free,

  // Context command
  input  logic context_valid,
  input  logic [5:0] context_id,
  input  logic context_enable,
  input  logic [1:0] context_group,
  input  logic [14:0] context_start,
  output logic [CONTEXTS-1:0] configured,
  output logic idle,

  // Scheduler
  output logic [CONTEXTS-1:0] ready,
  output logic [CONTEXTS-1:0][7:0] bank_request,
  input  logic [CONTEXTS-1:0] granted,

  // Stage 2 read ports
  input  logic [3:0][CONTEXTS-1:0] read_select,
  output logic [3:0][7:0] read_byte,
  output logic [3:0][11:0] read_row,
  output logic [3:0][1:0] read_group,
  output logic [3:0][31:0] read_offset,
  output logic [3:0][6:0] read_segment,
  output logic [3:0] read_done,

  // Stage 7 write ports
  input  logic [3:0] write_valid,
  input  logic [3:0][5:0] write_context,
  input  logic [3:0] write_walked,
  input  logic [3:0] write_uncorrectable,
  input  logic [3:0][14:0] write_row
);

  localparam int READ_W = 62;

  logic [CONTEXTS-1:0][READ_W-1:0] read_entry;
  logic [READ_W-1:0][CONTEXTS-1:0] read_column;
  logic [CONTEXTS-1:0] busy;

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
    logic is_configured;
    logic [1:0] rule_group;
    logic [14:0] start_row;
    logic [14:0] state_row;
    logic [31:0] offset;
    logic in_flight;
    logic [2:0] pos;
    logic current_valid;
    logic next_valid;
    sunshine_pkg::word_t current_word;
    sunshine_pkg::word_t next_word;

    logic command;
    logic load;
    logic [3:0] write_hit;
    logic write_back;
    logic uncorrectable;
    logic [14:0] returned_row;
    logic restart;
    logic word_end;
    logic skip;
    logic word_done;
    logic [14:0] walk_row;
    logic [31:0] walk_offset;
    logic [7:0] walk_byte;
    logic move_on_end;
    logic move_on_idle;
    logic current_clk;
    logic next_clk;

    // Port decode
    assign command = context_valid && context_id == 6'(unsigned'(c));
    assign load = load_valid && load_context == 6'(unsigned'(c));

    always_comb begin
      returned_row = '0;
      for (int k = 0; k < 4; k++) begin
        write_hit[k] = write_valid[k] && write_context[k] == 6'(unsigned'(c));
        returned_row = returned_row | (write_row[k] & {15{write_hit[k]}});
      end
    end

    assign write_back = |(write_hit & write_walked);
    assign uncorrectable = |(write_hit & write_uncorrectable);

    // Next step of the walk
    assign restart = current_word.first && pos == 3'd0;
    assign word_end = {1'b0, pos} + 4'd1 == current_word.count;
    assign skip = current_valid && current_word.count == 4'd0;
    assign word_done = (write_back && word_end) || skip;
    assign walk_row = restart ? start_row : state_row;
    assign walk_offset = restart ? 32'd0 : offset;
    assign walk_byte = current_word.data[8*pos +: 8];
    assign move_on_end = word_done && next_valid;
    assign move_on_idle = !current_valid && next_valid;

    // Control bits
    always_ff @(posedge clk) begin
      if (rst) begin
        is_configured <= 1'b0;
        in_flight <= 1'b0;
        current_valid <= 1'b0;
        next_valid <= 1'b0;
      end else begin
        if (command) begin
          is_configured <= context_enable;
        end

        if (granted[c]) begin
          in_flight <= 1'b1;
        end else if (|write_hit) begin
          in_flight <= 1'b0;
        end

        if (move_on_idle) begin
          current_valid <= 1'b1;
        end else if (word_done && !next_valid) begin
          current_valid <= 1'b0;
        end

        if (load) begin
          next_valid <= 1'b1;
        end else if (move_on_idle || move_on_end) begin
          next_valid <= 1'b0;
        end
      end
    end

    // Walk state
    always_ff @(posedge clk) begin
      if (command && context_enable) begin
        rule_group <= context_group;
        start_row <= context_start;
      end
    end

    always_ff @(posedge clk) begin
      if (command && context_enable) begin
        state_row <= context_start;
        offset <= 32'd0;
      end else if (write_back) begin
        state_row <= uncorrectable ? start_row : returned_row;
        offset <= walk_offset + 32'd1;
      end else if (skip) begin
        state_row <= start_row;
        offset <= 32'd0;
      end
    end

    always_ff @(posedge clk) begin
      if (move_on_idle) begin
        pos <= 3'd0;
      end else if (write_back) begin
        pos <= word_end ? 3'd0 : pos + 3'd1;
      end
    end

    // Word registers
    sunshine_clock_gate u_next_gate (
      .clk(clk),
      .enable(load),
      .scan_en(scan_en),
      .gated_clk(next_clk)
    );

    always_ff @(posedge next_clk) begin
      next_word <= load_word;
    end

    sunshine_clock_gate u_current_gate (
      .clk(clk),
      .enable(move_on_idle || move_on_end),
      .scan_en(scan_en),
      .gated_clk(current_clk)
    );

    always_ff @(posedge current_clk) begin
      current_word <= next_word;
    end

    // Outputs
    assign ready[c] = is_configured && !in_flight && current_valid && !skip;
    assign bank_request[c] = 8'(1) << walk_row[14:12];
    assign next_free[c] = !next_valid;
    assign configured[c] = is_configured;
    assign busy[c] = in_flight || current_valid || next_valid;
    assign read_entry[c] = {
      walk_byte,
      walk_row[11:0],
      rule_group,
      walk_offset,
      current_word.segment,
      current_word.last && word_end
    };
  end

  assign idle = !(|busy);

  // One-hot read ports
  always_comb begin
    for (int i = 0; i < READ_W; i++) begin
      for (int c = 0; c < CONTEXTS; c++) begin
        read_column[i][c] = read_entry[c][i];
      end
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_read
    logic [READ_W-1:0] value;

    always_comb begin
      for (int i = 0; i < READ_W; i++) begin
        value[i] = |(read_column[i] & read_select[k]);
      end
    end

    assign {read_byte[k], read_row[k], read_group[k], read_offset[k], read_segment[k], read_done[k]} = value;
  end

endmodule
