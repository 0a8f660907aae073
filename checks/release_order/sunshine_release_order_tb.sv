// Record path alone: segment table, record queue and reorder stage, driven lane by lane
`timescale 1ns / 1ps

module sunshine_release_order_tb;

  import sunshine_pkg::*;

  localparam int CONTEXTS = 32;
  localparam real CORE_PERIOD = 1.111;
  localparam int LOOP = 7;
  localparam int RELEASE_DEPTH = 8;
  localparam int SYNC_STAGES = 3;
  localparam int RANDOM_CYCLES = 8000;
  localparam int PHASE_CYCLES = 1000;
  localparam int LIVE_LIMIT = 100;
  localparam int WAIT_LIMIT = 3000;

  // Clock and reset
  logic clk = 1'b0;
  logic rst = 1'b1;

  always #(CORE_PERIOD / 2.0) clk = ~clk;

  // Buffer controller side
  logic open_valid = 1'b0;
  logic [5:0] open_context = '0;
  logic open_tid = 1'b0;
  logic open_unconfigured = 1'b0;
  logic open_mask = 1'b0;
  logic open_done = 1'b0;
  logic [6:0] open_segment;
  logic table_full;
  logic mark_valid = 1'b0;
  logic [6:0] mark_segment = '0;
  logic mark_mask = 1'b0;
  logic mark_done = 1'b0;

  // Stage 7 of the four lanes
  typedef struct {
    bit valid;
    bit request;
    int context_id;
    int segment;
    logic [63:0] data;
    bit done;
    bit corrected;
    bit uncorrectable;
  } step_t;

  step_t lane_step [4];

  logic [3:0] record_request;
  logic [3:0][6:0] record_segment;
  logic [3:0][63:0] record_data;
  logic [3:0] record_accept;
  logic [3:0] walked;
  logic [3:0] event_valid;
  logic [3:0][6:0] event_segment;
  logic [3:0] event_done;
  logic [3:0] event_corrected;
  logic [3:0] event_uncorrectable;

  // A refused record turns the step into a replay, which reports no event
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      record_request[lane] = lane_step[lane].valid && lane_step[lane].request;
      record_segment[lane] = 7'(lane_step[lane].segment);
      record_data[lane] = lane_step[lane].data;
      walked[lane] = lane_step[lane].valid && !(record_request[lane] && !record_accept[lane]);
      event_valid[lane] = walked[lane] && (lane_step[lane].done || lane_step[lane].corrected ||
                                           lane_step[lane].uncorrectable);
      event_segment[lane] = 7'(lane_step[lane].segment);
      event_done[lane] = lane_step[lane].done;
      event_corrected[lane] = lane_step[lane].corrected;
      event_uncorrectable[lane] = lane_step[lane].uncorrectable;
    end
  end

  // Release FIFO write side and egress read count
  logic release_full = 1'b0;
  logic [6:0] read_count_gray;
  logic [SYNC_STAGES-1:0][6:0] gray_pipe = '0;

  assign read_count_gray = gray_pipe[SYNC_STAGES-1];

  // Record path, wired as in the top
  logic [6:0] head_segment;
  logic head_live;
  logic [5:0] head_context;
  logic [5:0] head_flags;
  logic head_done;
  logic retire;
  logic head_queued;
  logic match_write;
  logic [5:0] match_address;
  logic [63:0] match_data;
  logic link_valid;
  logic [5:0] link_slot;
  logic [5:0] link_context;
  logic [6:0] link_segment;
  logic slot_free_valid;
  logic [5:0] slot_free;
  logic release_push;
  release_t release_entry;

  sunshine_segment_table u_segment_table (
    .clk(clk),
    .rst(rst),
    .open_valid(open_valid),
    .open_context(open_context),
    .open_tid(open_tid),
    .open_unconfigured(open_unconfigured),
    .open_mask(open_mask),
    .open_done(open_done),
    .open_segment(open_segment),
    .full(table_full),
    .mark_valid(mark_valid),
    .mark_segment(mark_segment),
    .mark_mask(mark_mask),
    .mark_done(mark_done),
    .event_valid(event_valid),
    .event_segment(event_segment),
    .event_done(event_done),
    .event_corrected(event_corrected),
    .event_uncorrectable(event_uncorrectable),
    .head_segment(head_segment),
    .head_live(head_live),
    .head_context(head_context),
    .head_flags(head_flags),
    .head_done(head_done),
    .retire(retire)
  );

  sunshine_record_queue u_record_queue (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .record_request(record_request),
    .record_segment(record_segment),
    .record_data(record_data),
    .record_accept(record_accept),
    .head_segment(head_segment),
    .head_queued(head_queued),
    .match_write(match_write),
    .match_address(match_address),
    .match_data(match_data),
    .link_valid(link_valid),
    .link_slot(link_slot),
    .link_context(link_context),
    .link_segment(link_segment),
    .free_valid(slot_free_valid),
    .free_slot(slot_free)
  );

  sunshine_reorder #(
    .CONTEXTS(CONTEXTS)
  ) u_reorder (
    .clk(clk),
    .rst(rst),
    .head_segment(head_segment),
    .head_live(head_live),
    .head_context(head_context),
    .head_flags(head_flags),
    .head_done(head_done),
    .retire(retire),
    .head_queued(head_queued),
    .link_valid(link_valid),
    .link_slot(link_slot),
    .link_context(link_context),
    .link_segment(link_segment),
    .free_valid(slot_free_valid),
    .free_slot(slot_free),
    .release_push(release_push),
    .release_entry(release_entry),
    .release_full(release_full),
    .read_count_gray(read_count_gray)
  );

  // Verdict
  string pattern = "reset";
  int cycle = 0;

  task automatic fail(string reason);
    $display("FAIL release order: %s (cycle %0d, %s)", reason, cycle, pattern);
    $finish;
  endtask

  // Expected state per segment number
  int opened = 0;
  int ended = 0;
  int segment_context [128];
  bit [5:0] segment_flags [128];
  bit segment_done [128];
  int segment_done_cycle [128];
  logic [63:0] segment_records [128][$];
  int segment_released [128];

  // Match buffer and egress model
  logic [63:0] buffer [64];
  bit slot_held [64];
  bit slot_listed [64];
  int slot_write_cycle [64];
  release_t release_queue [$];
  logic [63:0] release_data [$];
  int read_order [$];
  logic [6:0] read_count = '0;
  int egress_rate = 100;

  // Lane outcomes of the cycle just ended
  bit lane_walked [4];
  bit lane_refused [4];

  // Counts
  int accepted_total = 0;
  int written_total = 0;
  int match_total = 0;
  int end_total = 0;
  int held_back_cycles = 0;
  int read_pointer_cycles = 0;
  int landing_cycles = 0;
  int refused_total = 0;
  int held_peak = 0;

  function automatic logic [6:0] expected_head();
    return 7'(ended);
  endfunction

  // Monitor
  always @(posedge clk) begin
    if (!rst) begin
      cycle++;

      // Opens and marks
      if (open_valid) begin
        if (table_full) begin
          fail("segment opened while the table is full");
        end
        if (open_segment != 7'(opened)) begin
          fail($sformatf("open got segment %0d, expected %0d", open_segment, 7'(opened)));
        end
        segment_context[open_segment] = open_context;
        segment_flags[open_segment] = '0;
        segment_flags[open_segment][FLAG_TID] = open_tid;
        segment_flags[open_segment][FLAG_UNCONFIGURED] = open_unconfigured;
        segment_flags[open_segment][FLAG_MASK] = open_mask;
        segment_done[open_segment] = open_done;
        segment_done_cycle[open_segment] = cycle;
        segment_records[open_segment].delete();
        segment_released[open_segment] = 0;
        opened++;
      end
      if (mark_valid) begin
        segment_flags[mark_segment][FLAG_MASK] |= mark_mask;
        if (mark_done) begin
          segment_done[mark_segment] = 1'b1;
          segment_done_cycle[mark_segment] = cycle;
        end
      end

      // Lanes
      for (int lane = 0; lane < 4; lane++) begin
        lane_walked[lane] = walked[lane];
        lane_refused[lane] = record_request[lane] && !record_accept[lane];
        refused_total += lane_refused[lane];
        if (walked[lane]) begin
          if (segment_done[record_segment[lane]]) begin
            fail($sformatf("bench error: lane %0d walks segment %0d after its done bit", lane, record_segment[lane]));
          end
          if (record_request[lane]) begin
            segment_records[record_segment[lane]].push_back(record_data[lane]);
            accepted_total++;
          end
          segment_flags[event_segment[lane]][FLAG_CORRECTED] |= event_corrected[lane];
          segment_flags[event_segment[lane]][FLAG_UNCORRECTABLE] |= event_uncorrectable[lane];
          if (event_done[lane]) begin
            segment_done[event_segment[lane]] = 1'b1;
            segment_done_cycle[event_segment[lane]] = cycle;
          end
        end
      end

      // Match buffer writes
      if (match_write) begin
        if (slot_held[match_address]) begin
          fail($sformatf("slot %0d written again before the egress read it", match_address));
        end
        buffer[match_address] = match_data;
        slot_held[match_address] = 1'b1;
        slot_write_cycle[match_address] = cycle;
        written_total++;
        held_peak = $countones({>>{slot_held}}) > held_peak ? $countones({>>{slot_held}}) : held_peak;
      end

      // Egress, one record a cycle at most
      if (release_queue.size() > 0 && $urandom_range(99) < egress_rate) begin
        if (!release_queue[0].is_end) begin
          if (!slot_held[release_queue[0].slot] || buffer[release_queue[0].slot] !== release_data[0]) begin
            fail($sformatf("slot %0d changed before the egress read it", release_queue[0].slot));
          end
          read_order.push_back(release_queue[0].slot);
          read_count = read_count + 7'd1;
        end
        void'(release_queue.pop_front());
        void'(release_data.pop_front());
      end
      gray_pipe <= {gray_pipe[SYNC_STAGES-2:0], read_count ^ (read_count >> 1)};

      // Releases, checked against the oldest segment not yet ended
      if (release_push) begin
        if (release_full) begin
          fail("push into a full release FIFO");
        end
        if (ended == opened) begin
          fail("release with no segment open");
        end
        if (release_entry.segment != expected_head()) begin
          fail($sformatf("release for segment %0d while segment %0d is the oldest", release_entry.segment,
                         expected_head()));
        end
        if (!release_entry.is_end) begin
          if (!slot_held[release_entry.slot] || slot_write_cycle[release_entry.slot] >= cycle) begin
            fail($sformatf("slot %0d of segment %0d listed for release before its buffer write", release_entry.slot,
                           expected_head()));
          end
          if (slot_listed[release_entry.slot]) begin
            fail($sformatf("slot %0d listed for release twice", release_entry.slot));
          end
          if (segment_released[expected_head()] >= segment_records[expected_head()].size()) begin
            fail($sformatf("segment %0d released more match records than it has (%0d)", expected_head(),
                           segment_records[expected_head()].size()));
          end
          if (buffer[release_entry.slot] !== segment_records[expected_head()][segment_released[expected_head()]]) begin
            fail($sformatf("segment %0d match record %0d out of order: slot %0d holds %h, expected %h", expected_head(),
                           segment_released[expected_head()], release_entry.slot, buffer[release_entry.slot],
                           segment_records[expected_head()][segment_released[expected_head()]]));
          end
          slot_listed[release_entry.slot] = 1'b1;
          segment_released[expected_head()]++;
          release_data.push_back(buffer[release_entry.slot]);
          match_total++;
        end else begin
          if (!segment_done[expected_head()] || segment_done_cycle[expected_head()] >= cycle) begin
            fail($sformatf("end record of segment %0d before its done bit", expected_head()));
          end
          if (segment_released[expected_head()] != segment_records[expected_head()].size()) begin
            fail($sformatf("end record of segment %0d released after %0d of its %0d match records", expected_head(),
                           segment_released[expected_head()], segment_records[expected_head()].size()));
          end
          if (release_entry.flow != 6'(segment_context[expected_head()]) ||
              release_entry.flags != segment_flags[expected_head()]) begin
            fail($sformatf("end record of segment %0d has flow %0d flags %b, expected flow %0d flags %b",
                           expected_head(), release_entry.flow, release_entry.flags,
                           segment_context[expected_head()], segment_flags[expected_head()]));
          end
          release_data.push_back('0);
          ended++;
          end_total++;
        end
        release_queue.push_back(release_entry);
      end

      // Freed slots come back in read order
      if (slot_free_valid) begin
        if (read_order.size() == 0 || read_order[0] != int'(slot_free)) begin
          fail($sformatf("slot %0d freed out of read order", slot_free));
        end
        void'(read_order.pop_front());
        slot_held[slot_free] = 1'b0;
        slot_listed[slot_free] = 1'b0;
      end

      // Where the oldest segment's last record is while its done bit already stands at the release decision
      if (u_reorder.cursor_ready && !u_reorder.cursor_mine && u_reorder.info_done && !release_full) begin
        if (head_queued) begin
          held_back_cycles++;
        end
        for (int lane = 0; lane < 4; lane++) begin
          if (u_record_queue.landing_valid[lane] && u_record_queue.landing_data[lane][53:47] == head_segment) begin
            landing_cycles++;
          end
        end
        for (int entry = 0; entry < 4; entry++) begin
          if (u_record_queue.entry_valid[entry] && u_record_queue.entry_data[entry][53:47] == head_segment &&
              2'(entry) != u_record_queue.read_pointer) begin
            read_pointer_cycles++;
          end
        end
      end
    end
  end

  // Cycle boundary: walked steps leave their lane, refused ones stay for the retry
  step_t last_step [4];
  int full_rate = 0;

  task automatic next_cycle();
    @(negedge clk);
    open_valid = 1'b0;
    open_tid = 1'b0;
    open_unconfigured = 1'b0;
    open_mask = 1'b0;
    open_done = 1'b0;
    mark_valid = 1'b0;
    mark_mask = 1'b0;
    mark_done = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      last_step[lane] = lane_step[lane];
      if (!lane_refused[lane]) begin
        lane_step[lane].valid = 1'b0;
      end
    end
    release_full = release_queue.size() >= RELEASE_DEPTH || $urandom_range(99) < full_rate;
  endtask

  // Segment opens, one a cycle
  task automatic open(int context_id, bit tid, bit unconfigured, bit mask, bit done, output int number);
    number = open_segment;
    open_valid = 1'b1;
    open_context = 6'(context_id);
    open_tid = tid;
    open_unconfigured = unconfigured;
    open_mask = mask;
    open_done = done;
  endtask

  function automatic step_t record_step(int context_id, int number, int offset, bit done);
    step_t step;
    step.valid = 1'b1;
    step.request = 1'b1;
    step.context_id = context_id;
    step.segment = number;
    step.data = match_record(6'(context_id), 2'(context_id), 7'(number), 15'($urandom), 32'(offset));
    step.done = done;
    step.corrected = 1'b0;
    step.uncorrectable = 1'b0;
    return step;
  endfunction

  function automatic step_t done_step(int context_id, int number);
    step_t step;
    step = record_step(context_id, number, 0, 1'b1);
    step.request = 1'b0;
    return step;
  endfunction

  task automatic present(int lane, step_t step);
    if (lane_step[lane].valid) begin
      fail($sformatf("bench error: lane %0d still busy", lane));
    end
    lane_step[lane] = step;
  endtask

  task automatic wait_idle();
    int waited = 0;
    while (ended != opened || accepted_total != written_total || lane_step[0].valid || lane_step[1].valid ||
           lane_step[2].valid || lane_step[3].valid) begin
      next_cycle();
      waited++;
      if (waited > WAIT_LIMIT) begin
        fail($sformatf("stalled with %0d of %0d segments ended and %0d of %0d records written", ended, opened,
                       written_total, accepted_total));
      end
    end
    repeat (3) next_cycle();
  endtask

  // Directed: the oldest segment's last byte in lane 'lane' with a record and its done bit, younger records
  // in the lanes of 'younger' in the same cycle, 'fill' records of other young segments accepted 'gap'
  // cycles earlier, and with 'prior' an earlier record of the oldest segment (1: already released,
  // 2: accepted one loop before the last byte).
  int pattern_count = 0;

  task automatic directed(int lane, bit [3:0] younger, int prior, int fill, int gap);
    int base;
    int oldest;
    int young [4];
    int filler [3];
    int next_context;
    int offset;

    pattern = $sformatf("oldest in lane %0d, younger lanes %b, prior %0d, fill %0d, gap %0d", lane, younger, prior,
                        fill, gap);
    wait_idle();
    base = (pattern_count * 5) % CONTEXTS;
    pattern_count++;

    // Segments, the oldest first
    next_context = base;
    open(next_context, 1'b0, 1'b0, 1'b0, 1'b0, oldest);
    next_cycle();
    for (int other = 0; other < 4; other++) begin
      if (younger[other]) begin
        next_context = (next_context + 1) % CONTEXTS;
        open(next_context, 1'b0, 1'b0, 1'b0, 1'b0, young[other]);
        next_cycle();
      end
    end
    for (int f = 0; f < fill; f++) begin
      next_context = (next_context + 1) % CONTEXTS;
      open(next_context, 1'b0, 1'b0, 1'b0, 1'b0, filler[f]);
      next_cycle();
    end
    repeat (2) next_cycle();

    // Earlier record of the oldest segment, released before the burst
    offset = 0;
    if (prior == 1) begin
      present((lane + 1) % 4, record_step(base, oldest, offset, 1'b0));
      offset++;
      while (segment_released[oldest] == 0) begin
        next_cycle();
      end
      repeat (LOOP) next_cycle();
    end

    // Burst at cycle 0
    for (int t = -LOOP; t <= 0; t++) begin
      if (t == -LOOP && prior == 2) begin
        present((lane + 1) % 4, record_step(base, oldest, offset, 1'b0));
        offset++;
      end
      if (t == -gap) begin
        for (int f = 0; f < fill; f++) begin
          present(f, record_step((base + f + 1 + $countones(younger)) % CONTEXTS, filler[f], 0, 1'b1));
        end
      end
      if (t == 0) begin
        present(lane, record_step(base, oldest, offset, 1'b1));
        next_context = base;
        for (int other = 0; other < 4; other++) begin
          if (younger[other]) begin
            next_context = (next_context + 1) % CONTEXTS;
            present(other, record_step(next_context, young[other], 0, 1'b0));
          end
        end
      end
      next_cycle();
    end

    // Refused lanes retry until taken, then the younger segments finish a loop later
    while (lane_step[0].valid || lane_step[1].valid || lane_step[2].valid || lane_step[3].valid) begin
      next_cycle();
    end
    repeat (LOOP) next_cycle();
    next_context = base;
    for (int other = 0; other < 4; other++) begin
      if (younger[other]) begin
        next_context = (next_context + 1) % CONTEXTS;
        present(other, done_step(next_context, young[other]));
      end
    end
    next_cycle();
  endtask

  // Random traffic: contexts walk their segments one byte a loop, picked into free lanes at random
  int context_queue [CONTEXTS][$];
  int context_earliest [CONTEXTS];
  bit context_busy [CONTEXTS];
  bit context_replay [CONTEXTS];
  step_t context_step [CONTEXTS];
  int context_offset [CONTEXTS];
  int segment_bytes [128];
  int segment_walked [128];
  int segment_start [128];
  bit segment_mask_due [128];
  int lane_retries [4];

  typedef struct {
    int segment;
    bit mask;
    bit done;
    int due;
  } mark_t;

  mark_t marks [$];

  function automatic step_t random_step(int context_id, int accept_rate);
    int number;
    step_t step;
    number = context_queue[context_id][0];
    step = record_step(context_id, number, context_offset[context_id], segment_walked[number] + 1 == segment_bytes[number]);
    step.uncorrectable = $urandom_range(99) < 2;
    step.corrected = !step.uncorrectable && $urandom_range(99) < 5;
    step.request = !step.uncorrectable && $urandom_range(99) < accept_rate;
    return step;
  endfunction

  task automatic random_traffic();
    int accept_rate;
    int live_limit;
    int kind;
    int context_id;
    int number;
    int ready [$];
    int lanes [$];
    int pick;
    bit crowd;
    int waited;

    pattern = "random traffic";
    for (int c = 0; c < CONTEXTS; c++) begin
      context_earliest[c] = 0;
      context_busy[c] = 1'b0;
      context_replay[c] = 1'b0;
      context_offset[c] = 0;
    end
    waited = 0;
    for (int i = 0; i < RANDOM_CYCLES || ended != opened; i++) begin
      if (i >= RANDOM_CYCLES) begin
        accept_rate = 50;
        full_rate = 0;
        egress_rate = 100;
        waited++;
        if (waited > WAIT_LIMIT) begin
          fail($sformatf("stalled with %0d of %0d segments ended", ended, opened));
        end
      end else begin
        case ((i / PHASE_CYCLES) % 4)
          0: begin accept_rate = 5; full_rate = 0; egress_rate = 100; live_limit = 40; end
          1: begin accept_rate = 70; full_rate = 40; egress_rate = 60; live_limit = LIVE_LIMIT; end
          2: begin accept_rate = 100; full_rate = 0; egress_rate = 20; live_limit = LIVE_LIMIT; end
          default: begin accept_rate = 10; full_rate = 80; egress_rate = 100; live_limit = 24; end
        endcase
      end
      next_cycle();

      // Outcomes of the last cycle
      for (int lane = 0; lane < 4; lane++) begin
        if (last_step[lane].valid) begin
          context_id = last_step[lane].context_id;
          if (lane_walked[lane]) begin
            number = last_step[lane].segment;
            context_offset[context_id]++;
            segment_walked[number]++;
            if (segment_walked[number] == segment_bytes[number]) begin
              void'(context_queue[context_id].pop_front());
            end
            context_busy[context_id] = 1'b0;
            context_replay[context_id] = 1'b0;
            context_earliest[context_id] = cycle + LOOP - 1 + $urandom_range(3);
          end else if (lane_retries[lane] > 0) begin
            lane_retries[lane]--;
          end else begin
            lane_step[lane].valid = 1'b0;
            context_busy[context_id] = 1'b0;
            context_replay[context_id] = 1'b1;
            context_step[context_id] = last_step[lane];
            context_earliest[context_id] = cycle + LOOP - 1;
          end
        end
      end

      // Opens
      if (i < RANDOM_CYCLES && opened - ended < live_limit && $urandom_range(99) < 30) begin
        kind = $urandom_range(99);
        context_id = $urandom_range(CONTEXTS - 1);
        if (kind < 75) begin
          open(context_id, 1'b0, 1'b0, 1'b0, 1'b0, number);
          segment_bytes[number] = $urandom_range(99) < 10 ? $urandom_range(20, 9) : $urandom_range(8, 1);
          segment_walked[number] = 0;
          segment_start[number] = cycle + 3;
          segment_mask_due[number] = $urandom_range(99) < 10;
          if (segment_mask_due[number]) begin
            marks.push_back('{segment: number, mask: 1'b1, done: 1'b0, due: cycle + $urandom_range(12, 1)});
          end
          context_queue[context_id].push_back(number);
        end else if (kind < 82) begin
          open(context_id, 1'b0, 1'b0, $urandom_range(1), 1'b1, number);
        end else if (kind < 88) begin
          open(CONTEXTS + context_id, 1'b1, 1'b0, 1'b0, 1'b1, number);
        end else if (kind < 94) begin
          open(context_id, 1'b0, 1'b1, $urandom_range(1), 1'b1, number);
        end else begin
          open(context_id, 1'b0, 1'b1, 1'b0, 1'b0, number);
          marks.push_back('{segment: number, mask: $urandom_range(1), done: 1'b1, due: cycle + $urandom_range(30, 1)});
        end
      end

      // Marks, one a cycle, the first that is due
      foreach (marks[m]) begin
        if (marks[m].due <= cycle) begin
          mark_valid = 1'b1;
          mark_segment = 7'(marks[m].segment);
          mark_mask = marks[m].mask;
          mark_done = marks[m].done;
          if (marks[m].mask && !marks[m].done) begin
            segment_mask_due[marks[m].segment] = 1'b0;
          end
          marks.delete(m);
          break;
        end
      end

      // Picks into free lanes; a segment's last byte waits for its mask mark
      ready.delete();
      for (int c = 0; c < CONTEXTS; c++) begin
        if (!context_busy[c] && context_queue[c].size() > 0 && context_earliest[c] <= cycle) begin
          number = context_queue[c][0];
          if (segment_start[number] <= cycle &&
              !(segment_mask_due[number] && segment_walked[number] + 1 == segment_bytes[number])) begin
            ready.push_back(c);
          end
        end
      end
      ready.shuffle();
      lanes.delete();
      for (int lane = 0; lane < 4; lane++) begin
        if (!lane_step[lane].valid) begin
          lanes.push_back(lane);
        end
      end
      lanes.shuffle();

      // Half the time the oldest segment's last byte takes the highest free lane, and every lane carries a record,
      // so its record enters the queue behind younger ones
      crowd = 1'b0;
      if ($urandom_range(1)) begin
        foreach (ready[n]) begin
          number = context_queue[ready[n]][0];
          if (number == int'(expected_head()) && segment_walked[number] + 1 == segment_bytes[number]) begin
            pick = ready[n];
            ready.delete(n);
            ready.push_front(pick);
            lanes.rsort();
            crowd = 1'b1;
            break;
          end
        end
      end
      foreach (lanes[n]) begin
        if (ready.size() > 0 && (crowd || $urandom_range(99) < 90)) begin
          pick = ready.pop_front();
          present(lanes[n], context_replay[pick] ? context_step[pick] : random_step(pick, crowd ? 100 : accept_rate));
          context_busy[pick] = 1'b1;
          lane_retries[lanes[n]] = $urandom_range(3);
        end
      end
    end
  endtask

  // Sequence
  initial begin
    int seed;
    int directed_cycles;
    int directed_segments;
    int directed_matches;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    process::self().srandom(seed);
    for (int slot = 0; slot < 64; slot++) begin
      slot_held[slot] = 1'b0;
      slot_listed[slot] = 1'b0;
    end
    for (int lane = 0; lane < 4; lane++) begin
      lane_step[lane].valid = 1'b0;
    end
    repeat (4) @(negedge clk);
    rst = 1'b0;
    next_cycle();

    // Directed patterns, the empty queue first
    for (int fill = 0; fill < 4; fill++) begin
      for (int gap = 1; gap <= (fill == 0 ? 1 : 4); gap++) begin
        for (int lane = 0; lane < 4; lane++) begin
          for (int younger = 0; younger < 16; younger++) begin
            if (!younger[lane]) begin
              for (int prior = 0; prior < 3; prior++) begin
                directed(lane, 4'(younger), prior, fill, gap);
              end
            end
          end
        end
      end
    end
    pattern = "directed drain";
    wait_idle();
    if (read_pointer_cycles == 0) begin
      fail("no oldest record sat behind the read pointer at a release decision, so the hazard was not reproduced");
    end
    directed_cycles = cycle;
    directed_segments = end_total;
    directed_matches = match_total;
    refused_total = 0;
    held_peak = 0;
    $display("INFO directed: %0d patterns in %0d cycles, %0d segments, %0d match records, end records held back by a queued record in %0d cycles",
             pattern_count, directed_cycles, end_total, match_total, held_back_cycles);

    // Random traffic
    random_traffic();
    pattern = "random drain";
    wait_idle();
    egress_rate = 100;
    full_rate = 0;
    repeat (200) next_cycle();
    if (read_order.size() != 0 || release_queue.size() != 0 || u_record_queue.free_count != 7'd64) begin
      fail($sformatf("%0d slots still unread and %0d free at the end", read_order.size(), u_record_queue.free_count));
    end
    $display("INFO random: %0d cycles, %0d segments, %0d match records, %0d records refused, up to %0d of 64 slots held",
             cycle - directed_cycles, end_total - directed_segments, match_total - directed_matches, refused_total,
             held_peak);
    $display("INFO oldest record behind the read pointer at a release decision in %0d cycles, in a landing register in %0d",
             read_pointer_cycles, landing_cycles);
    $display("PASS release order: %0d segments and %0d match records released in order, each end record after its segment's records, no slot listed before its write (seed %0d)",
             end_total, match_total, seed);
    $finish;
  end

endmodule
