// Reorder stage: hands the oldest segment's match records to the egress in order, then its end record.
// Every written record is appended to its context's list of match-buffer slots, and since a context
// walks its segments one after another, the oldest segment's records sit at the front of its list.
// The end record goes out once the segment is done and none of its records is left in the queue or
// the list. Slots come back in release order as the egress read count moves.
module sunshine_reorder #(
  parameter int CONTEXTS = 32
) (
  input  logic clk,
  input  logic rst,

  // Oldest segment, from the segment table
  input  logic [6:0] head_segment,
  input  logic head_live,
  input  logic [5:0] head_context,
  input  logic [5:0] head_flags,
  input  logic head_done,
  output logic retire,

  // Record queue
  input  logic head_queued,
  input  logic link_valid,
  input  logic [5:0] link_slot,
  input  logic [5:0] link_context,
  input  logic [6:0] link_segment,
  output logic free_valid,
  output logic [5:0] free_slot,

  // Release FIFO write side
  output logic release_push,
  output sunshine_pkg::release_t release_entry,
  input  logic release_full,

  // Egress read count, already synchronized
  input  logic [6:0] read_count_gray
);

  import sunshine_pkg::*;

  // Head information, one cycle behind the table
  // After a retire the new head's context is known a cycle later, and its list front a cycle after
  // that, so each segment costs two idle cycles here. That keeps the per-context muxes off the
  // release path.
  logic info_valid;
  logic cursor_ready;
  logic [5:0] info_context;
  logic [CONTEXTS-1:0] info_select;
  logic [5:0] info_flags;
  logic info_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      info_valid <= 1'b0;
      cursor_ready <= 1'b0;
    end else begin
      info_valid <= head_live && !retire;
      cursor_ready <= info_valid && !retire;
    end
  end

  always_ff @(posedge clk) begin
    info_context <= head_context;
    info_flags <= head_flags;
    info_done <= head_done;
    for (int c = 0; c < CONTEXTS; c++) begin
      info_select[c] <= head_context == 6'(unsigned'(c));
    end
  end

  // Slot lists per context
  logic [CONTEXTS-1:0] list_valid;
  logic [5:0] list_first [CONTEXTS];
  logic [5:0] list_last [CONTEXTS];
  logic [6:0] list_front_segment [CONTEXTS];
  logic [5:0] slot_next [RECORD_SLOTS];
  logic [6:0] slot_next_segment [RECORD_SLOTS];

  // Cursor on the head context's list
  logic cursor_valid;
  logic [5:0] cursor_first;
  logic [5:0] cursor_last;
  logic [6:0] cursor_segment;
  logic cursor_single;
  logic cursor_mine;

  assign cursor_single = cursor_first == cursor_last;
  assign cursor_mine = cursor_valid && cursor_segment == head_segment;

  // Release decision
  logic send_match;
  logic send_end;

  assign send_match = cursor_ready && cursor_mine && !release_full;
  assign send_end = cursor_ready && !cursor_mine && info_done && !head_queued && !release_full;
  assign release_push = send_match || send_end;
  assign retire = send_end;

  always_comb begin
    release_entry.is_end = !cursor_mine;
    release_entry.slot = cursor_first;
    release_entry.flow = info_context;
    release_entry.segment = head_segment;
    release_entry.flags = info_flags;
  end

  // Next pointers are written a cycle after the link, so a pop forwards the one write still pending
  logic pending_link;
  logic [5:0] pending_after;
  logic [5:0] pending_slot;
  logic [6:0] pending_segment;
  logic [5:0] pop_next;
  logic [6:0] pop_next_segment;

  always_comb begin
    if (pending_link && pending_after == cursor_first) begin
      pop_next = pending_slot;
      pop_next_segment = pending_segment;
    end else begin
      pop_next = slot_next[cursor_first];
      pop_next_segment = slot_next_segment[cursor_first];
    end
  end

  // List updates
  logic [CONTEXTS-1:0] pop;
  logic [CONTEXTS-1:0] append;

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      pop[c] = send_match && info_select[c];
      append[c] = link_valid && link_context == 6'(unsigned'(c));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      list_valid <= '0;
    end else begin
      for (int c = 0; c < CONTEXTS; c++) begin
        if (append[c]) begin
          list_valid[c] <= 1'b1;
        end else if (pop[c] && cursor_single) begin
          list_valid[c] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CONTEXTS; c++) begin
      if (append[c]) begin
        list_last[c] <= link_slot;
      end
      if (append[c] && (!list_valid[c] || (pop[c] && cursor_single))) begin
        list_first[c] <= link_slot;
        list_front_segment[c] <= link_segment;
      end else if (pop[c]) begin
        list_first[c] <= pop_next;
        list_front_segment[c] <= pop_next_segment;
      end
    end
  end

  // Cursor: kept in step while the head stays, loaded from the lists otherwise
  logic base_valid;
  logic [5:0] base_first;
  logic [5:0] base_last;
  logic [6:0] base_segment;
  logic head_append;

  always_comb begin
    base_valid = 1'b0;
    base_first = '0;
    base_last = '0;
    base_segment = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      base_valid = base_valid | (info_select[c] & list_valid[c]);
      base_first = base_first | (info_select[c] ? list_first[c] : '0);
      base_last = base_last | (info_select[c] ? list_last[c] : '0);
      base_segment = base_segment | (info_select[c] ? list_front_segment[c] : '0);
    end
    if (cursor_ready) begin
      base_valid = cursor_valid;
      base_first = cursor_first;
      base_last = cursor_last;
      base_segment = cursor_segment;
    end
    head_append = |(append & info_select);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cursor_valid <= 1'b0;
    end else if (head_append) begin
      cursor_valid <= 1'b1;
    end else if (send_match && cursor_single) begin
      cursor_valid <= 1'b0;
    end else begin
      cursor_valid <= base_valid;
    end
  end

  always_ff @(posedge clk) begin
    cursor_last <= head_append ? link_slot : base_last;
    if (head_append && (!base_valid || (send_match && cursor_single))) begin
      cursor_first <= link_slot;
      cursor_segment <= link_segment;
    end else if (send_match) begin
      cursor_first <= pop_next;
      cursor_segment <= pop_next_segment;
    end else begin
      cursor_first <= base_first;
      cursor_segment <= base_segment;
    end
  end

  // Link behind the old last slot
  logic link_behind;
  logic [5:0] link_after;

  always_comb begin
    link_behind = 1'b0;
    link_after = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      link_behind = link_behind | (append[c] & list_valid[c]);
      link_after = link_after | (append[c] ? list_last[c] : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_link <= 1'b0;
    end else begin
      pending_link <= link_behind;
    end
  end

  always_ff @(posedge clk) begin
    if (link_behind) begin
      pending_after <= link_after;
      pending_slot <= link_slot;
      pending_segment <= link_segment;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < RECORD_SLOTS; s++) begin
      if (pending_link && pending_after == 6'(unsigned'(s))) begin
        slot_next[s] <= pending_slot;
        slot_next_segment[s] <= pending_segment;
      end
    end
  end

  // Release order and slot return
  logic [5:0] order [RECORD_SLOTS];
  logic [6:0] order_write;
  logic [6:0] order_read;
  logic [6:0] read_count;

  // Gray to binary
  logic [6:0] read_binary;

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      read_binary[i] = ^(read_count_gray >> i);
    end
  end

  always_ff @(posedge clk) begin
    if (send_match) begin
      order[order_write[5:0]] <= cursor_first;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      order_write <= '0;
      order_read <= '0;
      read_count <= '0;
      free_valid <= 1'b0;
      free_slot <= '0;
    end else begin
      if (send_match) begin
        order_write <= order_write + 7'd1;
      end
      read_count <= read_binary;
      free_valid <= order_read != read_count;
      if (order_read != read_count) begin
        free_slot <= order[order_read[5:0]];
        order_read <= order_read + 7'd1;
      end
    end
  end

endmodule
