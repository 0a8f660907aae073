// Buffer controller: takes descriptors from the ingress, keeps the byte buffer's free list and feeds the walker.
// Each data word is linked onto its context's queue, a list threaded through the 128 slots. Every
// cycle a round-robin pick chooses a context whose next-word register is empty, and its head slot is
// read, loaded into the walker and freed. Configuration beats wait at the head until the walker is quiet.
module sunshine_buffer_ctrl #(
  parameter int CONTEXTS = 32
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // Descriptor FIFO read side
  input  logic desc_valid,
  input  sunshine_pkg::descriptor_t desc,
  output logic desc_pop,

  // Free-slot FIFO write side
  output logic free_push,
  output logic [6:0] free_slot,
  input  logic free_full,

  // Byte buffer read port
  output logic buffer_read,
  output logic [6:0] buffer_address,
  input  logic [63:0] buffer_data,

  // Walker word load and state
  output logic load_valid,
  output logic [5:0] load_context,
  output sunshine_pkg::word_t load_word,
  input  logic [CONTEXTS-1:0] next_free,
  input  logic [CONTEXTS-1:0] configured,
  input  logic idle,

  // Configuration unit
  output logic config_read,
  input  logic config_busy,

  // Segment table
  output logic open_valid,
  output logic [5:0] open_context,
  output logic open_tid,
  output logic open_unconfigured,
  output logic open_mask,
  output logic open_done,
  input  logic [6:0] open_segment,
  input  logic table_full,
  output logic mark_valid,
  output logic [6:0] mark_segment,
  output logic mark_mask,
  output logic mark_done
);

  import sunshine_pkg::*;

  localparam int PICK_W = $clog2(CONTEXTS);

  typedef struct packed {
    logic [3:0] count;
    logic first;
    logic last;
    logic [SEGMENT_W-1:0] segment;
  } mark_t;

  // Descriptor register
  logic held_valid;
  descriptor_t held;
  logic take;

  assign desc_pop = desc_valid && (!held_valid || take);

  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= 1'b0;
    end else if (desc_pop) begin
      held_valid <= 1'b1;
    end else if (take) begin
      held_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (desc_pop) begin
      held <= desc;
    end
  end

  // Descriptor decode
  logic [CONTEXTS-1:0] context_select;
  logic in_range;
  logic start_tid;
  logic start_unconfigured;
  logic has_bytes;
  logic owns_slot;

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      context_select[c] = held.context_id == 6'(unsigned'(c));
    end
  end

  assign in_range = held.context_id < 6'(unsigned'(CONTEXTS));
  assign start_tid = !in_range;
  assign start_unconfigured = in_range && !(|(configured & context_select));
  assign has_bytes = held.count != 4'd0;
  assign owns_slot = has_bytes || (held.start && held.first);

  // Open segment
  logic [6:0] current_segment;
  logic current_discard;
  logic current_tid;
  logic discard;
  logic [6:0] segment;

  assign discard = held.start ? (start_tid || start_unconfigured) : current_discard;
  assign segment = held.start ? open_segment : current_segment;

  // Quiet walker: nothing queued, loading or being walked
  // settle_valid covers the cycle after a load, in case the walker's idle lags its word registers.
  logic [CONTEXTS-1:0] queue_valid;
  logic pick_valid;
  logic read_valid;
  logic settle_valid;
  logic quiet;

  assign quiet = idle && !(|queue_valid) && !pick_valid && !read_valid && !settle_valid;

  // Take the held descriptor
  logic data_take;
  logic link;
  logic drop;

  assign config_read = held_valid && held.config_beat && quiet && !config_busy;
  assign data_take = held_valid && !held.config_beat && !config_busy && !(held.start && table_full);
  assign take = config_read || data_take;
  // A flow start with no byte is queued as an empty word, so its restart follows the flow's earlier words
  assign link = data_take && !discard && owns_slot;
  assign drop = data_take && discard && owns_slot;

  assign open_valid = data_take && held.start;
  assign open_context = held.context_id;
  assign open_tid = start_tid;
  assign open_unconfigured = start_unconfigured;
  assign open_mask = held.mask_error && !start_tid;
  assign open_done = held.last && (start_tid || start_unconfigured || !has_bytes);

  assign mark_segment = current_segment;
  assign mark_mask = held.mask_error && !current_tid;
  assign mark_done = held.last && (current_discard || !has_bytes);
  assign mark_valid = data_take && !held.start && (mark_mask || mark_done);

  always_ff @(posedge clk) begin
    if (rst) begin
      current_segment <= '0;
      current_discard <= 1'b0;
      current_tid <= 1'b0;
    end else if (open_valid) begin
      current_segment <= open_segment;
      current_discard <= start_tid || start_unconfigured;
      current_tid <= start_tid;
    end
  end

  // Slot marks and links
  mark_t slot_mark [SLOTS];
  logic [6:0] slot_next [SLOTS];
  logic [6:0] queue_head [CONTEXTS];
  logic [6:0] queue_tail [CONTEXTS];

  always_ff @(posedge clk) begin
    if (link) begin
      slot_mark[held.slot] <= '{
        count: held.count,
        first: held.first,
        last: held.last,
        segment: segment
      };
    end
  end

  // Round-robin pick among contexts with a queued word and room for it
  logic [CONTEXTS-1:0] pick_select;
  logic [5:0] pick_context;
  logic [CONTEXTS-1:0] read_select;
  logic [CONTEXTS-1:0] request;
  logic [CONTEXTS-1:0] priority_mask;
  logic [CONTEXTS-1:0] masked_grant;
  logic [CONTEXTS-1:0] plain_grant;
  logic [PICK_W-1:0] masked_index;
  logic [PICK_W-1:0] plain_index;
  logic masked_found;
  logic plain_found;
  logic [CONTEXTS-1:0] grant;
  logic [PICK_W-1:0] grant_index;

  assign request = queue_valid & next_free & ~pick_select & ~read_select;

  sunshine_find_first #(
    .WIDTH(CONTEXTS)
  ) u_masked_pick (
    .request(request & priority_mask),
    .grant(masked_grant),
    .index(masked_index),
    .found(masked_found)
  );

  sunshine_find_first #(
    .WIDTH(CONTEXTS)
  ) u_plain_pick (
    .request(request),
    .grant(plain_grant),
    .index(plain_index),
    .found(plain_found)
  );

  assign grant = masked_found ? masked_grant : plain_grant;
  assign grant_index = masked_found ? masked_index : plain_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      pick_valid <= 1'b0;
      pick_select <= '0;
    end else begin
      pick_valid <= plain_found;
      pick_select <= grant;
    end
  end

  logic priority_clk;

  sunshine_clock_gate u_priority_gate (
    .clk(clk),
    .enable(rst || plain_found),
    .scan_en(scan_en),
    .gated_clk(priority_clk)
  );

  always_ff @(posedge priority_clk) begin
    for (int c = 0; c < CONTEXTS; c++) begin
      priority_mask[c] <= !rst && PICK_W'(unsigned'(c)) > grant_index;
    end
  end

  always_ff @(posedge clk) begin
    pick_context <= 6'(grant_index);
  end

  // Head slot read
  logic [6:0] read_head;
  logic [6:0] read_tail;
  logic [6:0] read_next;
  logic pop_single;

  always_comb begin
    read_head = '0;
    read_tail = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      read_head = read_head | (pick_select[c] ? queue_head[c] : '0);
      read_tail = read_tail | (pick_select[c] ? queue_tail[c] : '0);
    end
  end

  // Next pointers are written a cycle after the link, so a pop forwards the one write still pending
  logic pending_link;
  logic [6:0] pending_after;
  logic [6:0] pending_slot;

  assign read_next = pending_link && pending_after == read_head ? pending_slot : slot_next[read_head];
  assign pop_single = read_head == read_tail;

  assign buffer_read = pick_valid || config_read;
  assign buffer_address = (pick_valid ? read_head : '0) | (config_read ? held.slot : '0);

  // Word load
  mark_t read_mark;
  logic [5:0] read_context;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      read_select <= '0;
      settle_valid <= 1'b0;
    end else begin
      read_valid <= pick_valid;
      read_select <= pick_select;
      settle_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_valid) begin
      read_mark <= slot_mark[read_head];
      read_context <= pick_context;
    end
  end

  assign load_valid = read_valid;
  assign load_context = read_context;

  always_comb begin
    load_word.data = buffer_data;
    load_word.count = read_mark.count;
    load_word.first = read_mark.first;
    load_word.last = read_mark.last;
    load_word.segment = read_mark.segment;
  end

  // Queue updates
  logic [CONTEXTS-1:0] pop;
  logic [CONTEXTS-1:0] append;

  assign pop = pick_valid ? pick_select : '0;
  assign append = link ? context_select : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_valid <= '0;
    end else begin
      for (int c = 0; c < CONTEXTS; c++) begin
        if (append[c]) begin
          queue_valid[c] <= 1'b1;
        end else if (pop[c] && pop_single) begin
          queue_valid[c] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CONTEXTS; c++) begin
      if (append[c]) begin
        queue_tail[c] <= held.slot;
      end
      if (append[c] && (!queue_valid[c] || (pop[c] && pop_single))) begin
        queue_head[c] <= held.slot;
      end else if (pop[c]) begin
        queue_head[c] <= read_next;
      end
    end
  end

  // Link behind the old tail
  logic link_behind;
  logic [6:0] link_after;

  always_comb begin
    link_behind = 1'b0;
    link_after = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      link_behind = link_behind | (append[c] & queue_valid[c]);
      link_after = link_after | (append[c] ? queue_tail[c] : '0);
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
      pending_slot <= held.slot;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (pending_link && pending_after == 7'(unsigned'(s))) begin
        slot_next[s] <= pending_slot;
      end
    end
  end

  // Free slots: read or dropped words return to the map, the lowest goes to the ingress
  logic [SLOTS-1:0] free_map;
  logic [SLOTS-1:0] returned;
  logic [SLOTS-1:0] search_grant;
  logic [6:0] search_index;
  logic search_found;
  logic staged_valid;
  logic refill;

  always_comb begin
    returned = '0;
    if (buffer_read) begin
      returned[buffer_address] = 1'b1;
    end
    if (drop) begin
      returned[held.slot] = 1'b1;
    end
  end

  sunshine_find_first #(
    .WIDTH(SLOTS)
  ) u_free_search (
    .request(free_map),
    .grant(search_grant),
    .index(search_index),
    .found(search_found)
  );

  assign free_push = staged_valid && !free_full;
  assign refill = !staged_valid || free_push;

  always_ff @(posedge clk) begin
    if (rst) begin
      free_map <= '1;
    end else begin
      free_map <= (free_map & ~(refill ? search_grant : '0)) | returned;
    end
  end

  logic staged_clk;

  sunshine_clock_gate u_staged_gate (
    .clk(clk),
    .enable(rst || refill),
    .scan_en(scan_en),
    .gated_clk(staged_clk)
  );

  always_ff @(posedge staged_clk) begin
    if (rst) begin
      staged_valid <= 1'b0;
      free_slot <= '0;
    end else begin
      staged_valid <= search_found;
      free_slot <= search_index;
    end
  end

endmodule
