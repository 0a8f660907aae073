// Probe of the walk rate in the testbench's rate window, wrapped around the unchanged testbench
`timescale 1ns / 1ps

module accept_rate_probe;

  localparam int CONTEXTS = 32;
  localparam int SPAN = 500;

  sunshine_dfa_tb bench ();

  // Context state
  logic [CONTEXTS-1:0] in_flight;
  logic [CONTEXTS-1:0] has_word;
  logic [CONTEXTS-1:0] has_next;
  logic [CONTEXTS-1:0] queued;
  logic [CONTEXTS-1:0] ready;

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
    assign in_flight[c] = bench.dut.u_walker.u_context_file.g_context[c].in_flight;
    assign has_word[c] = bench.dut.u_walker.u_context_file.g_context[c].current_valid;
    assign has_next[c] = bench.dut.u_walker.u_context_file.g_context[c].next_valid;
  end

  assign queued = bench.dut.u_buffer_ctrl.queue_valid;
  assign ready = bench.dut.u_walker.ready;

  // Counters over the window
  longint cycles = 0;
  longint granted = 0;
  longint walked = 0;
  longint lost_few_ready = 0;
  longint lost_conflict = 0;
  longint replay_buffer = 0;
  longint replay_queue = 0;
  longint ready_sum = 0;
  longint flight_sum = 0;
  longint starved_sum = 0;
  longint starved_queued_sum = 0;
  longint table_sum = 0;
  longint table_full_cycles = 0;
  longint free_slots_sum = 0;
  longint match_free_sum = 0;
  longint match_free_low = 0;
  longint flow_walked [CONTEXTS];
  longint flow_starved [CONTEXTS];
  longint flow_starved_empty [CONTEXTS];

  // The same counters over spans of the window
  longint span_walked = 0;
  longint span_few_ready = 0;
  longint span_conflict = 0;
  longint span_replay = 0;
  longint span_starved = 0;
  longint span_starved_empty = 0;
  longint span_table = 0;
  longint span_match_free = 0;
  int span_start_cycle = 0;
  int span_flow_walked [CONTEXTS];

  // Oldest segment, which holds every younger record in the match buffer
  localparam int LONG_HEAD = 200;
  logic [6:0] last_head = '0;
  int head_age = 0;
  int head_min_free = 64;
  logic [5:0] head_flow = '0;
  int head_flow_ready = 0;
  int head_flow_starved = 0;
  int head_flow_bytes = 0;
  longint long_heads = 0;
  longint long_head_cycles = 0;

  // Input side, in clk_pkt cycles
  longint pkt_cycles = 0;
  longint pkt_stalled = 0;
  longint pkt_no_slot = 0;
  longint pkt_desc_full = 0;

  initial begin
    for (int c = 0; c < CONTEXTS; c++) begin
      flow_walked[c] = 0;
      flow_starved[c] = 0;
      flow_starved_empty[c] = 0;
      span_flow_walked[c] = 0;
    end
  end

  function automatic bit in_window();
    return bench.window_started && !bench.window_stopped;
  endfunction

  function automatic string flow_list(int values[CONTEXTS], int lowest);
    string text = "";
    for (int c = 0; c < CONTEXTS; c++) begin
      if (values[c] <= lowest) begin
        text = {text, $sformatf(" %0d", c)};
      end
    end
    return text;
  endfunction

  always @(posedge bench.clk_core) begin
    int ready_count;
    int banks;
    int grants;
    int replays;
    int starved;
    int starved_empty;
    int fewest;
    bit [7:0] bank_seen;
    if (in_window()) begin
      ready_count = $countones(ready);
      bank_seen = '0;
      for (int c = 0; c < CONTEXTS; c++) begin
        if (ready[c]) begin
          bank_seen = bank_seen | bench.dut.u_walker.bank_request[c];
        end
      end
      banks = $countones(bank_seen);
      grants = $countones(bench.dut.u_walker.u_scheduler.next_valid);
      replays = $countones(bench.dut.record_request & ~bench.dut.record_accept);
      starved = 0;
      starved_empty = 0;
      for (int c = 0; c < CONTEXTS; c++) begin
        if (!in_flight[c] && !has_word[c]) begin
          starved++;
          flow_starved[c]++;
          if (!queued[c] && !has_next[c]) begin
            starved_empty++;
            flow_starved_empty[c]++;
          end
        end
      end
      for (int k = 0; k < 4; k++) begin
        if (bench.dut.u_walker.write_valid[k] && bench.dut.u_walker.write_walked[k]) begin
          walked++;
          span_walked++;
          flow_walked[bench.dut.u_walker.write_context[k]]++;
          span_flow_walked[bench.dut.u_walker.write_context[k]]++;
        end
      end

      cycles++;
      granted += grants;
      lost_few_ready += 4 - ((ready_count < 4) ? ready_count : 4);
      lost_conflict += ((ready_count < 4) ? ready_count : 4) - grants;
      if (bench.dut.u_record_queue.free_count < 7'd4) begin
        replay_buffer += replays;
      end else begin
        replay_queue += replays;
      end
      ready_sum += ready_count;
      flight_sum += $countones(in_flight);
      starved_sum += starved;
      starved_queued_sum += starved - starved_empty;
      table_sum += bench.dut.u_segment_table.live_count;
      table_full_cycles += bench.dut.table_full;
      free_slots_sum += $countones(bench.dut.u_buffer_ctrl.free_map);
      match_free_sum += bench.dut.u_record_queue.free_count;
      match_free_low += (bench.dut.u_record_queue.free_count < 7'd4);

      if (bench.dut.head_segment != last_head) begin
        if (head_age >= LONG_HEAD) begin
          long_heads++;
          long_head_cycles += head_age;
          $display("PROBE head cycle %0d: table entry %0d of flow %0d held the head %0d cycles and walked %0d bytes (flow ready %0d cycles, without a word %0d), match buffer down to %0d free",
                   cycles, last_head, head_flow, head_age, head_flow_bytes, head_flow_ready, head_flow_starved,
                   head_min_free);
        end
        last_head = bench.dut.head_segment;
        head_age = 0;
        head_min_free = 64;
        head_flow_ready = 0;
        head_flow_starved = 0;
        head_flow_bytes = 0;
      end
      head_flow = bench.dut.head_context;
      head_flow_ready += ready[head_flow];
      head_flow_starved += !in_flight[head_flow] && !has_word[head_flow];
      for (int k = 0; k < 4; k++) begin
        head_flow_bytes += bench.dut.u_walker.write_valid[k] && bench.dut.u_walker.write_walked[k]
                           && bench.dut.u_walker.write_context[k] == head_flow;
      end
      head_age++;
      head_min_free = (bench.dut.u_record_queue.free_count < head_min_free) ? bench.dut.u_record_queue.free_count
                                                                           : head_min_free;

      span_few_ready += 4 - ((ready_count < 4) ? ready_count : 4);
      span_conflict += ((ready_count < 4) ? ready_count : 4) - grants;
      span_replay += replays;
      span_starved += starved;
      span_starved_empty += starved_empty;
      span_table += bench.dut.u_segment_table.live_count;
      span_match_free += bench.dut.u_record_queue.free_count;

      if (cycles % SPAN == 0) begin
        fewest = span_flow_walked[0];
        for (int c = 1; c < CONTEXTS; c++) begin
          fewest = (span_flow_walked[c] < fewest) ? span_flow_walked[c] : fewest;
        end
        $display("PROBE span %0d-%0d walked %0.3f lost_few_ready %0.3f lost_conflict %0.3f replays %0.3f starved %0.1f starved_empty %0.1f table %0.1f match_free %0.1f slowest_flows(%0d bytes)%s",
                 cycles - SPAN, cycles, real'(span_walked) / SPAN, real'(span_few_ready) / SPAN,
                 real'(span_conflict) / SPAN, real'(span_replay) / SPAN, real'(span_starved) / SPAN,
                 real'(span_starved_empty) / SPAN, real'(span_table) / SPAN, real'(span_match_free) / SPAN, fewest,
                 flow_list(span_flow_walked, fewest + 2));
        span_walked = 0;
        span_few_ready = 0;
        span_conflict = 0;
        span_replay = 0;
        span_starved = 0;
        span_starved_empty = 0;
        span_table = 0;
        span_match_free = 0;
        for (int c = 0; c < CONTEXTS; c++) begin
          span_flow_walked[c] = 0;
        end
      end
    end
  end

  always @(posedge bench.clk_pkt) begin
    if (in_window()) begin
      pkt_cycles++;
      if (bench.s_axis_tvalid && !bench.s_axis_tready) begin
        pkt_stalled++;
        pkt_no_slot += bench.dut.in_free_empty;
        pkt_desc_full += bench.dut.in_desc_full;
      end
    end
  end

  final begin
    real n;
    n = (cycles > 0) ? real'(cycles) : 1.0;
    $display("PROBE window %0d core cycles, walked %0.3f granted %0.3f a cycle", cycles, walked / n, granted / n);
    $display("PROBE lane slots lost a cycle: few_ready %0.3f conflict %0.3f replay_match_buffer %0.3f replay_record_queue %0.3f",
             lost_few_ready / n, lost_conflict / n, replay_buffer / n, replay_queue / n);
    $display("PROBE contexts a cycle: ready %0.2f in_flight %0.2f starved %0.2f (word queued %0.2f, none %0.2f)",
             ready_sum / n, flight_sum / n, starved_sum / n, starved_queued_sum / n, (starved_sum - starved_queued_sum) / n);
    $display("PROBE segment_table %0.1f full_cycles %0d byte_buffer_free %0.1f match_free %0.1f match_free_below_4 %0.1f%%",
             table_sum / n, table_full_cycles, free_slots_sum / n, match_free_sum / n, 100.0 * match_free_low / n);
    $display("PROBE long_heads %0d (at least %0d cycles each), %0.1f%% of the window", long_heads, LONG_HEAD,
             100.0 * long_head_cycles / n);
    $display("PROBE input stalled %0.1f%% of %0d pkt cycles, no free slot %0.1f%%, descriptor FIFO full %0.1f%%",
             100.0 * pkt_stalled / ((pkt_cycles > 0) ? pkt_cycles : 1), pkt_cycles,
             100.0 * pkt_no_slot / ((pkt_stalled > 0) ? pkt_stalled : 1),
             100.0 * pkt_desc_full / ((pkt_stalled > 0) ? pkt_stalled : 1));
    for (int c = 0; c < CONTEXTS; c++) begin
      $display("PROBE flow %0d walked %0d starved %0.1f%% empty %0.1f%%", c, flow_walked[c],
               100.0 * flow_starved[c] / n, 100.0 * flow_starved_empty[c] / n);
    end
  end

endmodule
