// Buffer controller alone: word queues, the read port's round-robin pick and the free list
`timescale 1ns / 1ps

module sunshine_pick_order_tb;

  import sunshine_pkg::*;

  localparam int CONTEXTS = 32;
  localparam real CORE_PERIOD = 1.111;
  localparam int FREE_DEPTH = 16;
  localparam int DESC_DEPTH = 8;
  localparam int RANDOM_CYCLES = 8000;
  localparam int PHASE_CYCLES = 500;
  localparam int WAIT_LIMIT = 3000;
  localparam int HELD = 32'h7fff_ffff;

  // Clock and reset
  logic clk = 1'b0;
  logic rst = 1'b1;

  always #(CORE_PERIOD / 2.0) clk = ~clk;

  // Ingress and free-slot FIFO side
  logic desc_valid = 1'b0;
  descriptor_t desc = '0;
  logic desc_pop;
  logic free_push;
  logic [6:0] free_slot;
  logic free_full = 1'b0;

  // Byte buffer read port
  logic buffer_read;
  logic [6:0] buffer_address;
  logic [63:0] buffer_data;

  // Walker side
  logic load_valid;
  logic [5:0] load_context;
  word_t load_word;
  logic [CONTEXTS-1:0] next_free = '1;
  logic [CONTEXTS-1:0] configured = '1;
  logic idle = 1'b1;

  // Configuration unit and segment table
  logic config_read;
  logic open_valid;
  logic [5:0] open_context;
  logic open_tid;
  logic open_unconfigured;
  logic open_mask;
  logic open_done;
  logic [6:0] open_segment = '0;
  logic mark_valid;
  logic [6:0] mark_segment;
  logic mark_mask;
  logic mark_done;

  sunshine_buffer_ctrl #(
    .CONTEXTS(CONTEXTS)
  ) u_buffer_ctrl (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .desc_valid(desc_valid),
    .desc(desc),
    .desc_pop(desc_pop),
    .free_push(free_push),
    .free_slot(free_slot),
    .free_full(free_full),
    .buffer_read(buffer_read),
    .buffer_address(buffer_address),
    .buffer_data(buffer_data),
    .load_valid(load_valid),
    .load_context(load_context),
    .load_word(load_word),
    .next_free(next_free),
    .configured(configured),
    .idle(idle),
    .config_read(config_read),
    .config_busy(1'b0),
    .open_valid(open_valid),
    .open_context(open_context),
    .open_tid(open_tid),
    .open_unconfigured(open_unconfigured),
    .open_mask(open_mask),
    .open_done(open_done),
    .open_segment(open_segment),
    .table_full(1'b0),
    .mark_valid(mark_valid),
    .mark_segment(mark_segment),
    .mark_mask(mark_mask),
    .mark_done(mark_done)
  );

  // Byte buffer, read data a cycle after the read
  logic [63:0] memory [SLOTS];

  always @(posedge clk) begin
    if (buffer_read) begin
      buffer_data <= memory[buffer_address];
    end
  end

  // Verdict
  string pattern = "reset";
  int cycle = 0;

  task automatic fail(string reason);
    $display("FAIL pick order: %s (cycle %0d, %s)", reason, cycle, pattern);
    $finish;
  endtask

  // Slots, beats and queues as the bench expects them
  typedef enum int {
    IN_CONTROLLER,
    IN_FIFO,
    AT_INGRESS,
    IN_USE
  } place_t;

  typedef struct {
    descriptor_t desc;
    word_t word;
    bit dropped;
  } beat_t;

  typedef struct {
    int slot;
    word_t word;
    int visible;
  } queued_t;

  typedef struct {
    int context_id;
    int slot;
    word_t word;
    int due;
  } load_t;

  place_t slot_place [SLOTS];
  int free_fifo [$];
  int pool [$];
  beat_t descriptors [$];
  queued_t queues [CONTEXTS][$];
  load_t loads [$];
  int open_due [$];
  int segments_made = 0;
  int opened = 0;
  int take_rate = 100;
  int desc_rate = 100;

  // Walker's next-word registers
  bit next_valid [CONTEXTS];
  int empty_at [CONTEXTS];
  bit loaded [CONTEXTS];
  int drain_min = 1;
  int drain_max = 3;

  // Pick state: the last pick, the requests of the cycle just sampled, and for each requesting context the
  // others picked since its request began
  int pointer = CONTEXTS - 1;
  int prior_pick = -1;
  bit [CONTEXTS-1:0] requesting = '0;
  bit [CONTEXTS-1:0] passed [CONTEXTS];
  int wait_picks [CONTEXTS];

  // Counts
  int words_loaded = 0;
  int words_dropped = 0;
  int picks = 0;
  int contended_picks = 0;
  int requesting_peak = 0;
  int longest_wait = 0;

  function automatic int queued_words();
    int total = 0;
    for (int c = 0; c < CONTEXTS; c++) begin
      total += queues[c].size();
    end
    return total;
  endfunction

  // A pick must go to the first requesting context after the last pick, counting up and wrapping at 31. While a
  // context requests, every other context is therefore picked at most once before it, so it waits at most
  // CONTEXTS-1 picks. The bound is judged first, so that a pick that breaks both reports the bound.
  task automatic judge_pick(int picked);
    int expected;

    if (!requesting[picked]) begin
      fail($sformatf("context %0d picked without a request (requests %h)", picked, requesting));
    end
    for (int c = 0; c < CONTEXTS; c++) begin
      if (c != picked && requesting[c]) begin
        if (passed[c][picked]) begin
          fail($sformatf("context %0d picked a second time while context %0d waits (%0d picks since its request)",
                         picked, c, wait_picks[c]));
        end
        passed[c][picked] = 1'b1;
        wait_picks[c]++;
      end
    end

    expected = -1;
    for (int step = 1; step <= CONTEXTS; step++) begin
      if (expected < 0 && requesting[(pointer + step) % CONTEXTS]) begin
        expected = (pointer + step) % CONTEXTS;
      end
    end
    if (picked != expected) begin
      fail($sformatf("context %0d picked, but context %0d is the first request after context %0d (requests %h)",
                     picked, expected, pointer, requesting));
    end

    picks++;
    contended_picks += $countones(requesting) > 1;
    longest_wait = wait_picks[picked] > longest_wait ? wait_picks[picked] : longest_wait;
    passed[picked] = '0;
    wait_picks[picked] = 0;
    pointer = picked;
  endtask

  // Monitor
  always @(posedge clk) begin
    int picked;
    beat_t beat;

    if (!rst) begin
      cycle++;
      if (config_read) begin
        fail("configuration read with no configuration beat sent");
      end

      // Word loads, a cycle after their read
      if (load_valid) begin
        if (loads.size() == 0 || loads[0].due != cycle) begin
          fail($sformatf("load to context %0d with no read the cycle before", load_context));
        end
        if (int'(load_context) != loads[0].context_id) begin
          fail($sformatf("word of slot %0d loaded to context %0d, expected context %0d", loads[0].slot, load_context,
                         loads[0].context_id));
        end
        if (load_word !== loads[0].word) begin
          fail($sformatf("context %0d got word %h from slot %0d, expected %h", load_context, load_word, loads[0].slot,
                         loads[0].word));
        end
        if (!next_free[load_context]) begin
          fail($sformatf("load into the full next-word register of context %0d", load_context));
        end
        loaded[load_context] = 1'b1;
        void'(loads.pop_front());
        words_loaded++;
      end else if (loads.size() > 0 && loads[0].due == cycle) begin
        fail($sformatf("no load a cycle after the read of slot %0d", loads[0].slot));
      end

      // A read in this cycle is the pick of the cycle before
      picked = -1;
      if (buffer_read) begin
        for (int c = 0; c < CONTEXTS; c++) begin
          if (queues[c].size() > 0 && queues[c][0].slot == int'(buffer_address)) begin
            picked = c;
          end
        end
        if (picked < 0) begin
          fail($sformatf("read of slot %0d, which heads no queue", buffer_address));
        end
        judge_pick(picked);
        loads.push_back('{context_id: picked, slot: queues[picked][0].slot, word: queues[picked][0].word,
                          due: cycle + 1});
        slot_place[buffer_address] = IN_CONTROLLER;
        void'(queues[picked].pop_front());
      end else if (requesting != '0) begin
        fail($sformatf("no pick in the cycle before, while contexts %h requested", requesting));
      end
      for (int c = 0; c < CONTEXTS; c++) begin
        if (!requesting[c]) begin
          passed[c] = '0;
          wait_picks[c] = 0;
        end
      end

      // Requests of this cycle: a visible word, an empty next-word register, and no pick in the last two cycles
      for (int c = 0; c < CONTEXTS; c++) begin
        requesting[c] = queues[c].size() > 0 && queues[c][0].visible <= cycle && next_free[c] && c != picked &&
                        c != prior_pick;
      end
      prior_pick = picked;
      requesting_peak = $countones(requesting) > requesting_peak ? $countones(requesting) : requesting_peak;

      // Descriptors, linked the cycle after the pop and requested from the cycle after that
      if (desc_pop) begin
        if (descriptors.size() == 0 || !desc_valid) begin
          fail("descriptor popped from an empty FIFO");
        end
        beat = descriptors.pop_front();
        if (beat.desc.start) begin
          open_due.push_back(cycle + 1);
        end
        if (beat.dropped) begin
          slot_place[beat.desc.slot] = IN_CONTROLLER;
          words_dropped++;
        end else begin
          queues[beat.desc.context_id].push_back('{slot: beat.desc.slot, word: beat.word, visible: cycle + 2});
        end
      end

      // Segment opens
      if (open_valid) begin
        if (open_due.size() == 0 || open_due[0] != cycle) begin
          fail("segment opened with no segment start taken");
        end
        void'(open_due.pop_front());
        opened++;
      end else if (open_due.size() > 0 && open_due[0] == cycle) begin
        fail("segment start taken without an open");
      end

      // Free slots
      if (free_push) begin
        if (free_fifo.size() >= FREE_DEPTH) begin
          fail("push into a full free-slot FIFO");
        end
        if (slot_place[free_slot] != IN_CONTROLLER) begin
          fail($sformatf("slot %0d pushed free while %s", free_slot, slot_place[free_slot].name()));
        end
        slot_place[free_slot] = IN_FIFO;
        free_fifo.push_back(free_slot);
      end
    end
  end

  // Cycle boundary: the ingress takes a free slot, the walker fills and empties its registers
  task automatic next_cycle();
    int slot;

    @(negedge clk);
    if (free_fifo.size() > 0 && $urandom_range(99) < take_rate) begin
      slot = free_fifo.pop_front();
      slot_place[slot] = AT_INGRESS;
      pool.push_back(slot);
    end
    free_full = free_fifo.size() >= FREE_DEPTH;

    for (int c = 0; c < CONTEXTS; c++) begin
      if (loaded[c]) begin
        next_valid[c] = 1'b1;
        empty_at[c] = cycle + $urandom_range(drain_max, drain_min);
        loaded[c] = 1'b0;
      end else if (next_valid[c] && empty_at[c] <= cycle) begin
        next_valid[c] = 1'b0;
      end
      next_free[c] = !next_valid[c];
    end
    idle = &next_free;

    desc_valid = descriptors.size() > 0 && $urandom_range(99) < desc_rate;
    if (descriptors.size() > 0) begin
      desc = descriptors[0].desc;
    end
    open_segment = 7'(opened);
  endtask

  // The walker holds words of its own in the registers of 'mask', or lets them go, from the next cycle on
  task automatic hold_registers(bit [CONTEXTS-1:0] mask);
    for (int c = 0; c < CONTEXTS; c++) begin
      if (mask[c]) begin
        next_valid[c] = 1'b1;
        empty_at[c] = HELD;
        next_free[c] = 1'b0;
      end
    end
    idle = &next_free;
  endtask

  task automatic empty_registers(bit [CONTEXTS-1:0] mask);
    for (int c = 0; c < CONTEXTS; c++) begin
      if (mask[c]) begin
        next_valid[c] = 1'b0;
        next_free[c] = 1'b1;
      end
    end
    idle = &next_free;
  endtask

  // One segment of 'beats' words; an unconfigured context's beats are dropped
  task automatic send_segment(int context_id, int beats, bit flow_start, bit empty);
    beat_t beat;
    int waited;

    waited = 0;
    while (pool.size() < beats) begin
      next_cycle();
      waited++;
      if (waited > WAIT_LIMIT) begin
        fail($sformatf("no free slot reached the ingress, %0d words queued", queued_words()));
      end
    end
    for (int b = 0; b < beats; b++) begin
      beat.desc = '0;
      beat.desc.slot = 7'(pool.pop_front());
      beat.desc.context_id = 6'(context_id);
      beat.desc.count = empty ? 4'd0 : b == beats - 1 ? 4'($urandom_range(8, 1)) : 4'd8;
      beat.desc.start = b == 0;
      beat.desc.first = b == 0 && flow_start;
      beat.desc.last = b == beats - 1;
      beat.word.data = {$urandom, $urandom};
      beat.word.count = beat.desc.count;
      beat.word.first = beat.desc.first;
      beat.word.last = beat.desc.last;
      beat.word.segment = 7'(segments_made);
      beat.dropped = !configured[context_id];
      memory[beat.desc.slot] = beat.word.data;
      slot_place[beat.desc.slot] = IN_USE;
      descriptors.push_back(beat);
    end
    segments_made++;
  endtask

  task automatic wait_idle();
    int waited;

    waited = 0;
    while (descriptors.size() > 0 || loads.size() > 0 || queued_words() > 0) begin
      next_cycle();
      waited++;
      if (waited > WAIT_LIMIT) begin
        fail($sformatf("stalled with %0d words queued and %0d descriptors waiting", queued_words(),
                       descriptors.size()));
      end
    end
    repeat (3) next_cycle();
  endtask

  task automatic wait_linked();
    while (descriptors.size() > 0) begin
      next_cycle();
    end
    repeat (3) next_cycle();
  endtask

  // Every slot back at the ingress, each once
  task automatic census();
    int waited;

    take_rate = 100;
    waited = 0;
    while (pool.size() < SLOTS) begin
      next_cycle();
      waited++;
      if (waited > 4 * SLOTS) begin
        fail($sformatf("only %0d of %0d slots came back to the ingress", pool.size(), SLOTS));
      end
    end
  endtask

  // Directed: every context requests in the same cycle, its register emptying 'drain' cycles after each load,
  // with the pointer first moved to 'start' by a lone pick
  int pattern_count = 0;

  task automatic all_at_once(int drain, int start, int words);
    int order [CONTEXTS];

    pattern = $sformatf("all contexts at once, drain %0d, pointer at %0d, %0d words each", drain, start, words);
    pattern_count++;
    census();
    drain_min = drain;
    drain_max = drain;
    hold_registers('1);
    empty_registers(CONTEXTS'(1) << start);
    send_segment(start, 1, 1'b0, 1'b0);
    wait_idle();
    hold_registers('1);

    for (int c = 0; c < CONTEXTS; c++) begin
      order[c] = c;
    end
    order.shuffle();
    foreach (order[n]) begin
      send_segment(order[n], words, $urandom_range(1), 1'b0);
    end
    wait_linked();
    empty_registers('1);
    wait_idle();
  endtask

  // Directed: one context requests alone
  task automatic alone(int context_id);
    pattern = $sformatf("context %0d alone", context_id);
    pattern_count++;
    drain_min = 1;
    drain_max = 3;
    empty_registers('1);
    send_segment(context_id, 3, $urandom_range(1), 1'b0);
    send_segment(context_id, 1, 1'b1, 1'b1);
    wait_idle();
  endtask

  // Directed: requests just after the pointer. Context 'start' is picked alone, and 'delay' cycles after that
  // pick the contexts above and below it request, the one just above a cycle later when 'late' is set.
  task automatic after_pointer(int start, int delay, bit late);
    bit [CONTEXTS-1:0] others;
    bit [CONTEXTS-1:0] next_up;
    int waited;

    pattern = $sformatf("requests after the pointer at %0d, %0d cycles after its pick%s", start, delay,
                        late ? ", the next context a cycle later" : "");
    pattern_count++;
    drain_min = 1;
    drain_max = 2;
    next_up = CONTEXTS'(1) << ((start + 1) % CONTEXTS);
    others = next_up | CONTEXTS'(1) << ((start + 2) % CONTEXTS) | CONTEXTS'(1) << ((start + CONTEXTS - 1) % CONTEXTS) |
             CONTEXTS'(1) << ((start + CONTEXTS / 2) % CONTEXTS);
    hold_registers('1);
    send_segment(start, 2, 1'b0, 1'b0);
    for (int c = 0; c < CONTEXTS; c++) begin
      if (others[c]) begin
        send_segment(c, 2, 1'b0, 1'b0);
      end
    end
    wait_linked();

    empty_registers(CONTEXTS'(1) << start);
    waited = 0;
    while (!requesting[start]) begin
      next_cycle();
      waited++;
      if (waited > 4) begin
        fail($sformatf("context %0d did not request after its register emptied", start));
      end
    end
    repeat (delay) next_cycle();
    empty_registers(late ? others & ~next_up : others);
    if (late) begin
      next_cycle();
      empty_registers(next_up);
    end
    wait_idle();
  endtask

  // Random traffic in phases: heavy contention, a few busy contexts, a slow walker, and a slow ingress with two
  // unconfigured contexts
  task automatic random_traffic();
    int mode;
    int rate;
    int context_id;
    int beats;
    bit [CONTEXTS-1:0] busy;

    for (int phase = 0; phase < RANDOM_CYCLES / PHASE_CYCLES; phase++) begin
      mode = phase % 4;
      pattern = $sformatf("random phase %0d, mode %0d", phase, mode);
      wait_idle();
      empty_registers('1);
      configured = '1;
      busy = '0;
      case (mode)
        0: begin
          rate = 90;
          drain_min = 1;
          drain_max = 3;
          take_rate = 100;
          desc_rate = 100;
        end
        1: begin
          rate = 80;
          drain_min = 1;
          drain_max = 4;
          take_rate = 100;
          desc_rate = 100;
          for (int n = 0; n < 5; n++) begin
            busy[$urandom_range(CONTEXTS - 1)] = 1'b1;
          end
        end
        2: begin
          rate = 40;
          drain_min = 8;
          drain_max = 60;
          take_rate = 100;
          desc_rate = 100;
        end
        default: begin
          rate = 70;
          drain_min = 1;
          drain_max = 8;
          take_rate = 30;
          desc_rate = 50;
          configured[$urandom_range(CONTEXTS - 1)] = 1'b0;
          configured[$urandom_range(CONTEXTS - 1)] = 1'b0;
        end
      endcase

      for (int i = 0; i < PHASE_CYCLES; i++) begin
        next_cycle();
        if (descriptors.size() < DESC_DEPTH && $urandom_range(99) < rate) begin
          context_id = $urandom_range(CONTEXTS - 1);
          if (mode == 1 && $urandom_range(99) < 85) begin
            do begin
              context_id = $urandom_range(CONTEXTS - 1);
            end while (!busy[context_id]);
          end
          beats = $urandom_range(99) < 20 ? $urandom_range(8, 3) : $urandom_range(2, 1);
          if (pool.size() >= beats) begin
            if ($urandom_range(99) < 3) begin
              send_segment(context_id, 1, 1'b1, 1'b1);
            end else begin
              send_segment(context_id, beats, $urandom_range(99) < 10, 1'b0);
            end
          end
        end
      end
    end
    pattern = "random drain";
    wait_idle();
    configured = '1;
  endtask

  // Sequence
  initial begin
    int seed;
    int directed_cycles;
    int directed_words;
    int directed_picks;
    int directed_contended;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    process::self().srandom(seed);
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_place[slot] = IN_CONTROLLER;
    end
    for (int c = 0; c < CONTEXTS; c++) begin
      next_valid[c] = 1'b0;
      loaded[c] = 1'b0;
      passed[c] = '0;
      wait_picks[c] = 0;
    end
    repeat (4) @(negedge clk);
    rst = 1'b0;
    next_cycle();

    // Directed patterns
    all_at_once(1, CONTEXTS - 1, 3);
    all_at_once(1, 0, 3);
    all_at_once(2, 13, 3);
    all_at_once(3, 30, 2);
    all_at_once(4, 7, 3);
    all_at_once(6, 21, 3);
    all_at_once(10, 5, 3);
    all_at_once(20, 16, 3);
    all_at_once(40, 26, 3);
    for (int c = 0; c < CONTEXTS; c++) begin
      alone((c * 7) % CONTEXTS);
    end
    for (int start = 0; start < CONTEXTS; start++) begin
      for (int delay = 0; delay < 3; delay++) begin
        after_pointer(start, delay, 1'b0);
        after_pointer(start, delay, 1'b1);
      end
    end
    pattern = "directed census";
    census();
    directed_cycles = cycle;
    directed_words = words_loaded;
    directed_picks = picks;
    directed_contended = contended_picks;
    $display("INFO directed: %0d patterns in %0d cycles, %0d words loaded in %0d picks, %0d of them with several contexts requesting, up to %0d requesting at once, longest wait %0d picks of others",
             pattern_count, directed_cycles, directed_words, directed_picks, directed_contended, requesting_peak,
             longest_wait);

    // Random traffic
    random_traffic();
    pattern = "random census";
    census();
    $display("INFO random: %0d cycles, %0d words loaded in %0d picks, %0d of them with several contexts requesting, %0d words of unconfigured contexts dropped",
             cycle - directed_cycles, words_loaded - directed_words, picks - directed_picks,
             contended_picks - directed_contended, words_dropped);
    $display("PASS pick order: %0d words loaded to their contexts in queue order, each pick the first request after the last pick and no request passed over twice by another context (longest wait %0d of at most %0d picks), all %0d slots back at the ingress (seed %0d)",
             words_loaded, longest_wait, CONTEXTS - 1, SLOTS, seed);
    $finish;
  end

endmodule
