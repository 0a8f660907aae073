// Original context file against the copy with next_valid stuck at 1 in move_on_end of context 21
module sunshine_next_valid_miter #(
  parameter int CONTEXTS = 32,
  parameter int MUTATED = 21
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic load_valid,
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
    .load_valid(load_valid),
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

  // First cycles and last grants
  logic first = 1'b1;
  logic second = 1'b1;
  logic [CONTEXTS-1:0] granted_before;

  always_ff @(posedge clk) begin
    first <= 1'b0;
    second <= first;
    granted_before <= granted;
  end

  // Walker guarantees
  // Every run starts in the core reset, which lasts four core cycles or more. Scan shift is a mode of its
  // own, after which the tables are loaded again.
  always_comb begin
    assume (!scan_en);
    if (first || second) begin
      assume (rst);
    end
  end

  // The scheduler grants only ready contexts, a lane reads only the context granted to it a cycle before,
  // and a lane writes back only a context that is in flight (its pipeline and the in-flight bits share
  // the core reset).
  always_comb begin
    assume (!granted[MUTATED] || ready[0][MUTATED]);
    if (!first) begin
      for (int k = 0; k < 4; k++) begin
        assume (!read_select[k][MUTATED] || granted_before[MUTATED]);
        assume (!(write_valid[k] && write_context[k] == 6'(MUTATED)) || original.g_context[MUTATED].in_flight);
      end
    end
  end

  // The other contexts are the same code in both copies and read only the inputs and their own registers,
  // so the proof follows the mutated context alone. Its registers start equal and stay equal, but for the
  // current word, which may differ only while no valid current word is held and no read of it counts.
  logic same;
  logic same_word;

  assign same = original.g_context[MUTATED].is_configured == mutant.g_context[MUTATED].is_configured
             && original.g_context[MUTATED].rule_group == mutant.g_context[MUTATED].rule_group
             && original.g_context[MUTATED].start_row == mutant.g_context[MUTATED].start_row
             && original.g_context[MUTATED].state_row == mutant.g_context[MUTATED].state_row
             && original.g_context[MUTATED].offset == mutant.g_context[MUTATED].offset
             && original.g_context[MUTATED].in_flight == mutant.g_context[MUTATED].in_flight
             && original.g_context[MUTATED].pos == mutant.g_context[MUTATED].pos
             && original.g_context[MUTATED].current_valid == mutant.g_context[MUTATED].current_valid
             && original.g_context[MUTATED].next_valid == mutant.g_context[MUTATED].next_valid
             && original.g_context[MUTATED].next_word == mutant.g_context[MUTATED].next_word;
  assign same_word = original.g_context[MUTATED].current_word == mutant.g_context[MUTATED].current_word;

  always_comb begin
    if (first) begin
      assume (same && same_word);
    end else begin
      assert (same);
      assert (same_word || (!original.g_context[MUTATED].current_valid && (!granted_before[MUTATED] || rst)));
      assert (!original.g_context[MUTATED].in_flight
              || (original.g_context[MUTATED].current_valid
                  && original.g_context[MUTATED].current_word.count != 4'd0));
    end
  end

  // Its share of every output: the bank request only while it is ready, and the read entry only when a
  // lane selects it outside the core reset, because a lane drops the step that it reads in a reset cycle
  logic selected;

  assign selected = |{read_select[3][MUTATED], read_select[2][MUTATED], read_select[1][MUTATED],
                      read_select[0][MUTATED]};

  always_comb begin
    assert (next_free[0][MUTATED] == next_free[1][MUTATED]);
    assert (configured[0][MUTATED] == configured[1][MUTATED]);
    assert (ready[0][MUTATED] == ready[1][MUTATED]);
    assert (original.busy[MUTATED] == mutant.busy[MUTATED]);
    assert (!ready[0][MUTATED] || bank_request[0][MUTATED] == bank_request[1][MUTATED]);
    assert (!selected || rst || original.read_entry[MUTATED] == mutant.read_entry[MUTATED]);
  end

  // The mutated term is reached: a walk step ends the current word with no next word waiting
  always_comb begin
    if (!first) begin
      cover (original.g_context[MUTATED].write_back && original.g_context[MUTATED].word_done
             && !original.g_context[MUTATED].next_valid);
    end
  end

endmodule
