// Buffer controller against the copy with read_valid not reset
module sunshine_buffer_ctrl_miter #(
  parameter int CONTEXTS = 32,
  parameter int RESET_CYCLES = 2
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic desc_valid,
  input  sunshine_pkg::descriptor_t desc,
  input  logic free_full,
  input  logic [63:0] buffer_data,
  input  logic config_busy,
  input  logic [6:0] open_segment,
  input  logic table_full,
  input  logic [CONTEXTS-1:0] next_free,
  input  logic [CONTEXTS-1:0] configured,
  input  logic idle
);

  import sunshine_pkg::*;

  // Outputs of both copies
  logic desc_pop [2];
  logic free_push [2];
  logic [6:0] free_slot [2];
  logic buffer_read [2];
  logic [6:0] buffer_address [2];
  logic config_read [2];
  logic open_valid [2];
  logic [5:0] open_context [2];
  logic open_tid [2];
  logic open_unconfigured [2];
  logic open_mask [2];
  logic open_done [2];
  logic mark_valid [2];
  logic [6:0] mark_segment [2];
  logic mark_mask [2];
  logic mark_done [2];

  // Word loads
  logic load_valid [2];
  logic [5:0] load_context [2];
  word_t load_word [2];

  sunshine_buffer_ctrl #(
    .CONTEXTS(CONTEXTS)
  ) original (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .desc_valid(desc_valid),
    .desc(desc),
    .desc_pop(desc_pop[0]),
    .free_push(free_push[0]),
    .free_slot(free_slot[0]),
    .free_full(free_full),
    .buffer_read(buffer_read[0]),
    .buffer_address(buffer_address[0]),
    .buffer_data(buffer_data),
    .load_valid(load_valid[0]),
    .load_context(load_context[0]),
    .load_word(load_word[0]),
    .next_free(next_free),
    .configured(configured),
    .idle(idle),
    .config_read(config_read[0]),
    .config_busy(config_busy),
    .open_valid(open_valid[0]),
    .open_context(open_context[0]),
    .open_tid(open_tid[0]),
    .open_unconfigured(open_unconfigured[0]),
    .open_mask(open_mask[0]),
    .open_done(open_done[0]),
    .open_segment(open_segment),
    .table_full(table_full),
    .mark_valid(mark_valid[0]),
    .mark_segment(mark_segment[0]),
    .mark_mask(mark_mask[0]),
    .mark_done(mark_done[0])
  );

  sunshine_buffer_ctrl_mutant #(
    .CONTEXTS(CONTEXTS)
  ) mutant (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .desc_valid(desc_valid),
    .desc(desc),
    .desc_pop(desc_pop[1]),
    .free_push(free_push[1]),
    .free_slot(free_slot[1]),
    .free_full(free_full),
    .buffer_read(buffer_read[1]),
    .buffer_address(buffer_address[1]),
    .buffer_data(buffer_data),
    .load_valid(load_valid[1]),
    .load_context(load_context[1]),
    .load_word(load_word[1]),
    .next_free(next_free),
    .configured(configured),
    .idle(idle),
    .config_read(config_read[1]),
    .config_busy(config_busy),
    .open_valid(open_valid[1]),
    .open_context(open_context[1]),
    .open_tid(open_tid[1]),
    .open_unconfigured(open_unconfigured[1]),
    .open_mask(open_mask[1]),
    .open_done(open_done[1]),
    .open_segment(open_segment),
    .table_full(table_full),
    .mark_valid(mark_valid[1]),
    .mark_segment(mark_segment[1]),
    .mark_mask(mark_mask[1]),
    .mark_done(mark_done[1])
  );

  // Reset history
  logic first = 1'b1;
  logic [3:0] reset_run = 4'd0;

  always_ff @(posedge clk) begin
    first <= 1'b0;
    if (!rst) begin
      reset_run <= 4'd0;
    end else if (reset_run != 4'd15) begin
      reset_run <= reset_run + 4'd1;
    end
  end

  // The core reset as the reset controller gives it: a run starts in a reset, and every later reset lasts
  // RESET_CYCLES cycles or more. Scan shift is a mode of its own, after which both resets are applied.
  always_comb begin
    assume (!scan_en);
    if (first) begin
      assume (rst);
    end
    if (reset_run != 4'd0 && reset_run < 4'(RESET_CYCLES)) begin
      assume (rst);
    end
  end

  // Both copies power up in one arbitrary state
  logic same_control;
  logic [SLOTS-1:0] same_slot;
  logic [CONTEXTS-1:0] same_queue;

  assign same_control = original.held_valid == mutant.held_valid
                     && original.held == mutant.held
                     && original.current_segment == mutant.current_segment
                     && original.current_discard == mutant.current_discard
                     && original.current_tid == mutant.current_tid
                     && original.queue_valid == mutant.queue_valid
                     && original.pick_valid == mutant.pick_valid
                     && original.pick_select == mutant.pick_select
                     && original.priority_mask == mutant.priority_mask
                     && original.pick_context == mutant.pick_context
                     && original.pending_link == mutant.pending_link
                     && original.pending_after == mutant.pending_after
                     && original.pending_slot == mutant.pending_slot
                     && original.read_select == mutant.read_select
                     && original.settle_valid == mutant.settle_valid
                     && original.read_mark == mutant.read_mark
                     && original.read_context == mutant.read_context
                     && original.free_map == mutant.free_map
                     && original.staged_valid == mutant.staged_valid
                     && original.free_slot == mutant.free_slot;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    assign same_slot[s] = original.slot_mark[s] == mutant.slot_mark[s]
                       && original.slot_next[s] == mutant.slot_next[s];
  end

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_queue
    assign same_queue[c] = original.queue_head[c] == mutant.queue_head[c]
                        && original.queue_tail[c] == mutant.queue_tail[c];
  end

  always_comb begin
    if (first) begin
      assume (same_control && &same_slot && &same_queue);
      assume (original.read_valid == mutant.read_valid);
    end
  end

  // They stay in one state but for read_valid, which differs only in the first cycle of a reset, where
  // the mutant's takes the last pick
  always_comb begin
    assert (same_control && &same_slot && &same_queue);
    assert (original.read_valid == mutant.read_valid || (reset_run == 4'd1 && !original.read_valid));
  end

  // Every output, the word load only outside the core reset
  always_comb begin
    assert (desc_pop[0] == desc_pop[1]);
    assert (free_push[0] == free_push[1]);
    assert (free_slot[0] == free_slot[1]);
    assert (buffer_read[0] == buffer_read[1]);
    assert (buffer_address[0] == buffer_address[1]);
    assert (config_read[0] == config_read[1]);
    assert (open_valid[0] == open_valid[1]);
    assert (open_context[0] == open_context[1]);
    assert (open_tid[0] == open_tid[1]);
    assert (open_unconfigured[0] == open_unconfigured[1]);
    assert (open_mask[0] == open_mask[1]);
    assert (open_done[0] == open_done[1]);
    assert (mark_valid[0] == mark_valid[1]);
    assert (mark_segment[0] == mark_segment[1]);
    assert (mark_mask[0] == mark_mask[1]);
    assert (mark_done[0] == mark_done[1]);
    assert (load_context[0] == load_context[1]);
    assert (load_word[0] == load_word[1]);
    assert (load_valid[0] == load_valid[1] || rst);
  end

  // The mutated register is reached in a reset that follows traffic: a word load that the original drops
  logic loaded = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst && load_valid[0]) begin
      loaded <= 1'b1;
    end
  end

  always_comb begin
    cover (loaded && load_valid[1] && !load_valid[0]);
  end

endmodule
