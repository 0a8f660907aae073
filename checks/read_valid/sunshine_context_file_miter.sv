// Context file against the copy that takes the mutant's word loads, which differ only in the core reset
module sunshine_context_file_miter #(
  parameter int CONTEXTS = 32,
  parameter int FOLLOWED = 0
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic load_valid,
  input  logic mutant_load_valid,
  input  logic [5:0] load_context,
  input  sunshine_pkg::word_t load_word,
  input  logic context_valid,
  input  logic [5:0] context_id,
  input  logic context_enable,
  input  logic [1:0] context_group,
  input  logic [14:0] context_start,
  input  logic [CONTEXTS-1:0] granted,
  input  logic [3:0][CONTEXTS-1:0] read_select,
  input  logic [3:0] write_valid,
  input  logic [3:0][5:0] write_context,
  input  logic [3:0] write_walked,
  input  logic [3:0] write_uncorrectable,
  input  logic [3:0][14:0] write_row
);

  import sunshine_pkg::*;

  // Outputs of both copies
  logic [CONTEXTS-1:0] next_free [2];
  logic [CONTEXTS-1:0] configured [2];
  logic idle [2];
  logic [CONTEXTS-1:0] ready [2];
  logic [CONTEXTS-1:0][7:0] bank_request [2];
  logic [3:0][7:0] read_byte [2];
  logic [3:0][11:0] read_row [2];
  logic [3:0][1:0] read_group [2];
  logic [3:0][31:0] read_offset [2];
  logic [3:0][6:0] read_segment [2];
  logic [3:0] read_done [2];

  sunshine_context_file #(
    .CONTEXTS(CONTEXTS)
  ) original (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .load_valid(load_valid),
    .load_context(load_context),
    .load_word(load_word),
    .next_free(next_free[0]),
    .context_valid(context_valid),
    .context_id(context_id),
    .context_enable(context_enable),
    .context_group(context_group),
    .context_start(context_start),
    .configured(configured[0]),
    .idle(idle[0]),
    .ready(ready[0]),
    .bank_request(bank_request[0]),
    .granted(granted),
    .read_select(read_select),
    .read_byte(read_byte[0]),
    .read_row(read_row[0]),
    .read_group(read_group[0]),
    .read_offset(read_offset[0]),
    .read_segment(read_segment[0]),
    .read_done(read_done[0]),
    .write_valid(write_valid),
    .write_context(write_context),
    .write_walked(write_walked),
    .write_uncorrectable(write_uncorrectable),
    .write_row(write_row)
  );

  sunshine_context_file_mutant #(
    .CONTEXTS(CONTEXTS)
  ) mutant (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .load_valid(mutant_load_valid),
    .load_context(load_context),
    .load_word(load_word),
    .next_free(next_free[1]),
    .context_valid(context_valid),
    .context_id(context_id),
    .context_enable(context_enable),
    .context_group(context_group),
    .context_start(context_start),
    .configured(configured[1]),
    .idle(idle[1]),
    .ready(ready[1]),
    .bank_request(bank_request[1]),
    .granted(granted),
    .read_select(read_select),
    .read_byte(read_byte[1]),
    .read_row(read_row[1]),
    .read_group(read_group[1]),
    .read_offset(read_offset[1]),
    .read_segment(read_segment[1]),
    .read_done(read_done[1]),
    .write_valid(write_valid),
    .write_context(write_context),
    .write_walked(write_walked),
    .write_uncorrectable(write_uncorrectable),
    .write_row(write_row)
  );

  // The mutant's word loads differ only in the core reset. Scan shift is a mode of its own.
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    assume (!scan_en);
    assume (mutant_load_valid == load_valid || rst);
  end

  // The other contexts are the same code in both copies and read only the inputs and their own
  // registers, so the proof follows one context and is run for each
  logic same_context;
  logic same_next;
  logic next_valid;

  assign same_context = original.g_context[FOLLOWED].is_configured == mutant.g_context[FOLLOWED].is_configured
                     && original.g_context[FOLLOWED].rule_group == mutant.g_context[FOLLOWED].rule_group
                     && original.g_context[FOLLOWED].start_row == mutant.g_context[FOLLOWED].start_row
                     && original.g_context[FOLLOWED].state_row == mutant.g_context[FOLLOWED].state_row
                     && original.g_context[FOLLOWED].offset == mutant.g_context[FOLLOWED].offset
                     && original.g_context[FOLLOWED].in_flight == mutant.g_context[FOLLOWED].in_flight
                     && original.g_context[FOLLOWED].pos == mutant.g_context[FOLLOWED].pos
                     && original.g_context[FOLLOWED].current_valid == mutant.g_context[FOLLOWED].current_valid
                     && original.g_context[FOLLOWED].next_valid == mutant.g_context[FOLLOWED].next_valid
                     && original.g_context[FOLLOWED].current_word == mutant.g_context[FOLLOWED].current_word;
  assign same_next = original.g_context[FOLLOWED].next_word == mutant.g_context[FOLLOWED].next_word;
  assign next_valid = original.g_context[FOLLOWED].next_valid;

  // Both copies power up in one arbitrary state
  always_comb begin
    if (first) begin
      assume (same_context && same_next);
    end
  end

  // They stay in one state but for the next-word register, which differs only while its valid bit is
  // clear, since the load that sets the bit also writes the word
  always_comb begin
    assert (same_context);
    assert (same_next || !next_valid);
  end

  // Its share of every output
  always_comb begin
    assert (next_free[0][FOLLOWED] == next_free[1][FOLLOWED]);
    assert (configured[0][FOLLOWED] == configured[1][FOLLOWED]);
    assert (original.busy[FOLLOWED] == mutant.busy[FOLLOWED]);
    assert (ready[0][FOLLOWED] == ready[1][FOLLOWED]);
    assert (bank_request[0][FOLLOWED] == bank_request[1][FOLLOWED]);
    assert (original.read_entry[FOLLOWED] == mutant.read_entry[FOLLOWED]);
  end

  // The extra load is reached and writes a next-word register that the original leaves
  always_comb begin
    if (!first) begin
      cover (!same_next);
    end
  end

endmodule
