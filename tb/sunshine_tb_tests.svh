// Runs of the testbench, chosen by +test=NAME

  // Sustained workload from the model's files, then one flow alone for the loop latency
  task automatic test_workload();
    real cycles;
    real loop;
    int base;
    start_bench();
    check_model_codewords();
    read_beats("tests/cases/tables_load.hex");
    read_beats("tests/cases/workload_input.hex");
    read_model_expected("tests/cases/workload_expected.hex");
    if (model_expected.size() == 0) begin
      fail("the model's expected records are missing");
    end
    model_compare = 1'b1;
    wait_idle(200000, "workload");
    model_compare = 1'b0;
    if (model_expected.size() != 0) begin
      fail($sformatf("%0d records of the model's file never came", model_expected.size()));
    end
    cycles = core_cycles(first_data_time, last_end_time);
    $display("workload: %0d bytes walked in %0.1f core cycles from the first beat to the last end record, %0.3f a cycle",
             reference.bytes_walked, cycles, reference.bytes_walked / cycles);
    $display("workload: %0d segments, %0d matches", reference.segments, reference.match_count);
    $display("FIGURE whole_bytes_per_cycle %0.3f", reference.bytes_walked / cycles);
    print_window_rate("bytes_per_cycle");
    print_bank_spread();

    base = end_times.size();
    for (int n = 0; n < 6; n++) begin
      send(data_segment(0, 1'b0, 64));
    end
    wait_idle(20000, "single-flow phase");
    loop = core_cycles(end_times[base + 2], end_times[base + 5]) / (3 * 64);
    $display("FIGURE loop_cycles %0.2f", loop);
    if (loop > 7.1 || loop < 6.9) begin
      fail($sformatf("one flow walks a byte every %0.2f core cycles, not every 7", loop));
    end
  endtask

  // Bytes that accept from a start row of the model's tables, read from its files
  function automatic void accepting_bytes(int group, bit [14:0] row, ref bit [7:0] values[$]);
    bit [5:0] class_index;
    bit [11:0] entry;
    bit [31:0] data;
    for (int n = 0; n < 256; n++) begin
      map_lines[n] = 32'd0;
    end
    for (int n = 0; n < FILE_LINES; n++) begin
      data_lines[n] = 32'd0;
    end
    $readmemh("tests/cases/class_map.hex", map_lines);
    $readmemh("tests/cases/bank_data.hex", data_lines);
    for (int value = 0; value < 256; value++) begin
      class_index = 6'(map_lines[value] >> (8 * group));
      entry = row[11:0] + 12'(class_index);
      data = data_lines[2048 * row[14:12] + entry[11:1]];
      if (entry[0] ? data[31] : data[15]) begin
        values.push_back(8'(value));
      end
    end
  endfunction

  // Sustained traffic on rule group 2, whose random bytes accept at a known share, with accepting bytes
  // mixed in until 2.5% of walked bytes accept, the rate up to which the specification holds 3.5
  task automatic test_accept_rate();
    bit [63:0] commands[$];
    bit [7:0] accepting[$];
    sunshine_tb_packet packet;
    real cycles;
    real base;
    int extra_permille;
    start_bench();
    read_beats("tests/cases/tables_load.hex");
    read_start_rows();
    accepting_bytes(2, start_lines[64 * 2][14:0], accepting);
    if (accepting.size() == 0) begin
      fail("rule group 2 of the model's tables accepts no byte");
      return;
    end
    base = accepting.size() / 256.0;
    extra_permille = int'(1000.0 * (0.025 - base) / (1.0 - base));
    $display("accept rate: %0d accepting bytes, %0d per mille of bytes drawn from them on top of uniform payload",
             accepting.size(), extra_permille);
    for (int c = 0; c < 32; c++) begin
      commands.push_back(command_context(6'(c), 1'b1, 2'd2, start_lines[64 * 2 + c][14:0]));
    end
    send(config_packet(commands));

    // The first two rounds are full length, so that the byte buffer has filled when the rate window opens
    for (int round = 0; round < 20; round++) begin
      for (int flow = 0; flow < 32; flow++) begin
        packet = data_segment(flow, round == 0, (round < 2) ? 64 : $urandom_range(64, 8));
        foreach (packet.data[beat]) begin
          for (int lane = 0; lane < 8; lane++) begin
            if ($urandom_range(999) < extra_permille) begin
              packet.data[beat][8*lane +: 8] = accepting[$urandom_range(accepting.size() - 1)];
            end
          end
        end
        send(packet);
      end
    end
    wait_idle(200000, "accept-rate workload");
    cycles = core_cycles(first_data_time, last_end_time);
    $display("accept rate: %0d bytes walked in %0.1f core cycles from the first beat to the last end record, %0.3f a cycle",
             reference.bytes_walked, cycles, reference.bytes_walked / cycles);
    $display("FIGURE accept_rate_percent %0.2f", 100.0 * reference.match_count / reference.bytes_walked);
    $display("FIGURE whole_accept_bytes_per_cycle %0.3f", reference.bytes_walked / cycles);
    print_window_rate("accept_bytes_per_cycle");
  endtask

  // Next word arriving while the last byte of the word before is in flight
  task automatic test_wake();
    sunshine_tb_packet first;
    sunshine_tb_packet second;
    int trial = 0;
    int waited;
    int low;
    int high;
    start_bench();
    load_random_tables(35);
    traffic(32, 4, 12);
    wait_idle(20000, "warm-up traffic");

    for (int first_bytes = 1; first_bytes <= 8; first_bytes += 7) begin
      low = (first_bytes == 1) ? 0 : 34;
      high = (first_bytes == 1) ? 14 : 56;
      for (int variant = 0; variant < 3; variant++) begin
        for (int delay = low; delay <= high; delay++) begin
          if (variant == 0) begin
            first = data_segment(trial % 32, 1'b0, first_bytes + 8);
            first.keep[0] = 8'((16'd1 << first_bytes) - 16'd1);
            first.delay[1] = delay;
            send(first);
          end else begin
            first = data_segment(trial % 32, 1'b0, first_bytes);
            second = data_segment(trial % 32, variant == 2, 8);
            second.delay[0] = delay;
            send(first);
            send(second);
          end
          waited = 0;
          @(negedge clk_pkt);
          while (!input_idle() || output_owed()) begin
            @(negedge clk_pkt);
            waited++;
            if (waited > delay + 300) begin
              fail($sformatf("flow %0d stalled with its next word present (variant %0d, %0d bytes, delay %0d)",
                             trial % 32, variant, first_bytes, delay));
              finish_bench();
            end
          end
          trial++;
        end
      end
    end
    $display("wake: %0d trials", trial);

    // Bursty traffic on every flow, each with a bounded wait
    gap_percent = 60;
    traffic(256, 1, 16, 30);
    wait_idle(60000, "bursty traffic");
    gap_percent = 0;
  endtask

  // Segment boundaries of one flow at every byte of the boundary word
  task automatic test_boundary();
    int pair = 0;
    start_bench();
    load_random_tables(30);
    for (int split = 0; split <= 30; split += 30) begin
      for (int flow_start = 0; flow_start < 2; flow_start++) begin
        for (int length = 1; length <= 24; length++) begin
          send(data_segment(pair % 32, 1'b0, length, split));
          send(data_segment(pair % 32, 1'(flow_start), $urandom_range(20, 1), split));
          send(data_segment(pair % 32, 1'b0, $urandom_range(12, 1), split));
          pair++;
        end
      end
    end
    wait_idle(100000, "boundary pairs");
    $display("boundary: %0d segment pairs", pair);
  endtask

  // Every byte accepts on half the flows, with m_axis stalled for long stretches
  task automatic test_storm();
    bit [63:0] commands[$];
    bit running = 1'b1;
    start_bench();
    build_random_tables(30);
    tables.random_group(3, 8, 8, 100, 1'b1);
    tables.load_commands(commands);
    for (int c = 0; c < 32; c++) begin
      commands.push_back(command_context(6'(c), 1'b1, (c < 16) ? 2'd3 : 2'(c % 3), tables.start_row(
                         (c < 16) ? 3 : c % 3, c)));
    end
    send(config_packet(commands));
    traffic(128, 8, 48);
    fork
      begin
        while (running) begin
          ready_force_low = 1'b1;
          wait_cycles($urandom_range(1200, 200));
          ready_force_low = 1'b0;
          ready_percent = 70;
          wait_cycles($urandom_range(400, 50));
        end
      end
    join_none
    wait_idle(200000, "match storm");
    running = 1'b0;
    ready_force_low = 1'b0;
    ready_percent = 100;
    if (!input_stalled) begin
      fail("s_axis_tready never fell during the match storm");
    end
    $display("storm: %0d match records, input stalled %0d cycles", reference.match_count, input_stall_cycles);
  endtask

  // Contexts again after a reset, and traffic that checks the tables survived
  task automatic reconfigure_and_check(int segments);
    bit [63:0] commands[$];
    context_commands(commands, 0, 31);
    send(config_packet(commands));
    traffic(segments, 1, 40, 20);
  endtask

  task automatic wait_records(longint count);
    longint target = records_taken + count;
    int waited = 0;
    while (records_taken < target && waited < 20000) begin
      @(negedge clk_pkt);
      waited++;
    end
  endtask

  // Cut an output packet: a match taken, another presented, then the reset with m_axis stalled
  task automatic cut_output_packet(bit core);
    int waited = 0;
    ready_force_low = 1'b1;
    send(data_segment(3, 1'b1, 48));
    while (!(last_taken_valid && !last_taken[64] && last_taken[61:56] == 6'd3 && previous_valid &&
             !previous_record[64]) && waited < 20000) begin
      @(posedge clk_pkt);
      ready_force_low = !(previous_valid && $urandom_range(3) == 0);
      waited++;
    end
    ready_force_low = 1'b1;
    if (waited >= 20000) begin
      fail("the output packet could not be cut");
    end
    if (core) begin
      reset_core(4);
    end else begin
      reset_pkt(4);
    end
    wait_cycles(6);
    ready_force_low = 1'b0;
  endtask

  task automatic test_reset_core();
    bit [63:0] commands[$];
    longint aborted_before;
    start_bench();
    build_random_tables(30);
    tables.random_group(3, 8, 8, 100, 1'b1);
    tables.load_commands(commands);
    context_commands(commands, 0, 31);
    send(config_packet(commands));
    traffic(64, 1, 40, 20);
    wait_idle(60000, "first traffic");

    step("Mid-traffic, minimum pulse, new packet offered in the first cycle after release");
    ready_percent = 80;
    traffic(96, 8, 40, 20);
    wait_records(60);
    input_hold = 1'b1;
    while (have_packet) begin
      @(negedge clk_pkt);
    end
    send_queue.delete();
    reconfigure_and_check(64);
    reset_core(4);
    ready_percent = 100;
    wait_idle(60000, "traffic after a core reset between packets");

    step("Output packet cut by the reset: the presented match stays, then an aborted end record");
    aborted_before = aborted_seen;
    cut_output_packet(1'b1);
    reconfigure_and_check(32);
    wait_idle(60000, "traffic after a cut output packet");
    if (aborted_seen == aborted_before) begin
      fail("no aborted end record after the core reset cut an output packet");
    end

    step("Data segment cut by the reset: its rest is taken and dropped");
    gap_percent = 50;
    send(data_segment(5, 1'b0, 240));
    while (!(have_packet && active_packet.size() == 30 && beat_index >= 10)) begin
      @(negedge clk_pkt);
    end
    reset_core(4);
    reconfigure_and_check(48);
    gap_percent = 0;
    wait_idle(60000, "traffic after a cut data segment");

    step("Configuration packet cut by the reset: beats after the release would be visible if applied");
    commands.delete();
    tables.same_commands(60, commands);
    gap_percent = 50;
    send(config_packet(commands));
    while (!(have_packet && active_packet.user[1] && beat_index >= 20)) begin
      @(negedge clk_pkt);
    end
    poison_on_release = 1'b1;
    reset_core(4);
    poison_on_release = 1'b0;
    gap_percent = 0;
    commands.delete();
    context_commands(commands, 0, 15);
    send(config_packet(commands));
    traffic(96, 1, 40, 20);
    wait_idle(60000, "traffic after a cut configuration packet");

    step("Long pulse in heavy traffic, then two resets in quick succession");
    ready_percent = 60;
    reconfigure_and_check(96);
    wait_records(40);
    reset_core(120);
    reconfigure_and_check(64);
    wait_records(30);
    reset_core(4);
    wait_cycles(3);
    reset_core(5);
    wait_idle(60000, "traffic after repeated core resets");

    step("Core resets of random length at random moments in heavy traffic");
    ready_percent = 70;
    repeat (24) begin
      reconfigure_and_check(40);
      wait_cycles($urandom_range(300, 10));
      reset_core($urandom_range(12, 4));
    end
    ready_percent = 100;
    reconfigure_and_check(64);
    wait_idle(60000, "traffic after the reset storm");

    step("Minimum core resets at every offset into a segment, each followed at once by a context command or a segment");
    reset_edges_case();
  endtask

  // Core resets alone of the minimum length, asserted 0 to 15 clk_pkt cycles after the first beat of a
  // segment is taken, while m_axis stalls at random. The packet waiting at the input is offered in the first
  // cycle after the release: a configuration packet with the context commands, a data segment to a context
  // that the reset left unconfigured, or a flow start.
  task automatic reset_edges_case();
    bit [63:0] commands[$];
    sunshine_tb_packet packet;
    int flow;
    ready_delay_low = 1000000;
    ready_delay_high = -1;
    ready_percent = 70;
    for (int trial = 0; trial < 48; trial++) begin
      flow = trial % 32;
      reconfigure_and_check(8);
      send(data_segment(flow, 1'b0, 64));
      wait_idle(20000, "traffic before a minimum core reset");

      packet = data_segment(flow, 1'b0, 120);
      packet.delay[1] = 2;
      send(packet);
      while (!(have_packet && active_packet == packet && beat_index > 0)) begin
        @(negedge clk_pkt);
      end
      wait_cycles(trial % 16);
      input_hold = 1'b1;
      case (trial % 3)
        0: begin
          commands.delete();
          context_commands(commands, 0, 31);
          send(config_packet(commands));
        end
        1: send(data_segment((flow + 1) % 32, 1'($urandom()), $urandom_range(24, 1)));
        default: send(data_segment(flow, 1'b1, $urandom_range(24, 1)));
      endcase
      reset_core(4);
      wait_idle(20000, "first access after a minimum core reset");
    end
    ready_percent = 100;
    $display("reset edges: s_axis_tready rose %0d to %0d clk_pkt cycles after the releases", ready_delay_low,
             ready_delay_high);
    reconfigure_and_check(32);
    wait_idle(20000, "traffic after the minimum core resets");
  endtask

  task automatic test_reset_edges();
    bit [63:0] commands[$];
    start_bench();
    build_random_tables(30);
    tables.random_group(3, 8, 8, 100, 1'b1);
    tables.load_commands(commands);
    context_commands(commands, 0, 31);
    send(config_packet(commands));
    traffic(64, 1, 40, 20);
    wait_idle(60000, "first traffic");
    reset_edges_case();
  endtask

  task automatic test_reset_pkt();
    bit [63:0] commands[$];
    start_bench();
    build_random_tables(30);
    tables.random_group(3, 8, 8, 100, 1'b1);
    tables.load_commands(commands);
    context_commands(commands, 0, 31);
    send(config_packet(commands));
    traffic(64, 1, 40, 20);
    wait_idle(60000, "first traffic");

    step("Mid-traffic, minimum pulse, new packet in the first cycle after release");
    ready_percent = 80;
    traffic(96, 8, 40, 20);
    wait_records(60);
    reset_pkt(4);
    reconfigure_and_check(64);
    ready_percent = 100;
    wait_idle(60000, "traffic after an interface reset");

    step("Output packet cut: no end record closes it");
    cut_output_packet(1'b0);
    reconfigure_and_check(32);
    wait_idle(60000, "traffic after a cut output packet");

    step("Input packets cut: the source drops them");
    gap_percent = 50;
    send(data_segment(5, 1'b0, 240));
    while (!(have_packet && active_packet.size() == 30 && beat_index >= 10)) begin
      @(negedge clk_pkt);
    end
    reset_pkt(4);
    reconfigure_and_check(48);
    wait_idle(60000, "traffic after a cut data segment");
    commands.delete();
    tables.same_commands(60, commands);
    send(config_packet(commands));
    while (!(have_packet && active_packet.user[1] && beat_index >= 20)) begin
      @(negedge clk_pkt);
    end
    reset_pkt(4);
    gap_percent = 0;
    reconfigure_and_check(64);
    wait_idle(60000, "traffic after a cut configuration packet");

    step("Long pulse in heavy traffic");
    ready_percent = 60;
    reconfigure_and_check(96);
    wait_records(40);
    reset_pkt(150);
    ready_percent = 100;
    reconfigure_and_check(64);
    wait_idle(60000, "traffic after a long interface reset");

    step("Interface resets of random length at random moments in heavy traffic");
    ready_percent = 70;
    repeat (16) begin
      reconfigure_and_check(40);
      wait_cycles($urandom_range(300, 10));
      reset_pkt($urandom_range(12, 4));
    end
    ready_percent = 100;
    reconfigure_and_check(64);
    wait_idle(60000, "traffic after the reset storm");

    step("Overlapping resets, released in either order");
    for (int order = 0; order < 4; order++) begin
      reconfigure_and_check(48);
      wait_cycles($urandom_range(200, 20));
      if (order % 2 == 0) begin
        core_reset_hold = 10;
        wait (core_reset_active);
        wait_cycles(2);
        pkt_reset_hold = (order < 2) ? 4 : 14;
      end else begin
        pkt_reset_hold = 10;
        wait (pkt_reset_active);
        wait_cycles(2);
        core_reset_hold = (order < 2) ? 4 : 14;
      end
      wait (core_reset_active && pkt_reset_active);
      wait (!core_reset_active && !pkt_reset_active);
    end
    reconfigure_and_check(64);
    wait_idle(60000, "traffic after overlapping resets");
  endtask

  // Segments with no byte, empty beats, bad masks and an out-of-range tid, each followed by normal traffic
  function automatic bit [7:0] bad_mask();
    bit [7:0] mask;
    do begin
      mask = 8'($urandom());
    end while (mask == 8'd0 || mask_contiguous(mask));
    return mask;
  endfunction

  task automatic test_empty();
    bit [63:0] commands[$];
    sunshine_tb_packet packet;
    int flow;
    int kind;
    int beat;
    start_bench();
    load_random_tables(35);
    traffic(32, 8, 24);
    wait_idle(20000, "first traffic");

    for (int n = 0; n < 360; n++) begin
      flow = $urandom_range(31);
      kind = n % 10;
      case (kind)
        0: packet = data_segment(flow, 1'($urandom()), 0);
        1: begin
          packet = data_segment(flow, 1'($urandom()), 0);
          repeat ($urandom_range(3, 1)) begin
            packet.add_beat({$urandom(), $urandom()}, 8'd0);
          end
        end
        2: begin
          packet = data_segment(flow, 1'($urandom()), $urandom_range(24, 1), 20);
          packet.add_beat({$urandom(), $urandom()}, 8'd0);
        end
        3: begin
          packet = data_segment(flow, 1'($urandom()), $urandom_range(32, 9), 20);
          for (int extra = 0; extra < 2; extra++) begin
            beat = $urandom_range(packet.size() - 1);
            packet.data.insert(beat, {$urandom(), $urandom()});
            packet.keep.insert(beat, 8'd0);
            packet.delay.insert(beat, 0);
          end
        end
        4: begin
          packet = data_segment(flow, 1'b0, $urandom_range(40, 1));
          beat = $urandom_range(packet.size() - 1);
          packet.keep[beat] = bad_mask();
        end
        5: begin
          packet = data_segment(flow, 1'b1, $urandom_range(40, 9));
          beat = $urandom_range(packet.size() - 1);
          packet.keep[beat] = bad_mask();
        end
        6: begin
          packet = data_segment(63, 1'($urandom()), $urandom_range(40, 1), 20);
          if ($urandom_range(1)) begin
            packet.keep[$urandom_range(packet.size() - 1)] = bad_mask();
          end
        end
        7: packet = data_segment(63, 1'($urandom()), 0);
        8: begin
          commands.delete();
          commands.push_back(command_context(6'd63, 1'b1, 2'($urandom()), 15'($urandom())));
          send(config_packet(commands));
          packet = data_segment(63, 1'b0, $urandom_range(16, 1));
        end
        default: packet = data_segment(flow, 1'b1, $urandom_range(24, 1), 20);
      endcase
      send(packet);
      send(data_segment(flow, 1'b0, $urandom_range(16, 1), 20));
    end
    wait_idle(100000, "empty and discarded segments");
    $display("empty: %0d mask, %0d tid discards", reference.discarded[FLAG_MASK - 16],
             reference.discarded[FLAG_TID - 16]);
  endtask

  // Contexts unconfigured by reset, by command, and never configured
  task automatic test_unconfigured();
    bit [63:0] commands[$];
    start_bench();
    build_random_tables(35);
    tables.load_commands(commands);
    context_commands(commands, 0, 15);
    commands.push_back(command_context(6'd7, 1'b1, 2'd2, tables.start_row(2, 3)));
    send(config_packet(commands));
    traffic(96, 1, 32, 20);
    wait_idle(60000, "traffic with half the contexts configured");

    // Core reset: every context unconfigured, flow start or not
    reset_core(4);
    for (int flow = 0; flow < 32; flow++) begin
      send(data_segment(flow, 1'(flow % 2), $urandom_range(24, 1)));
    end
    wait_idle(20000, "traffic after the core reset");

    // Reconfigured with other groups: walks from the new start row at offset 0 without a flow start
    commands.delete();
    for (int c = 0; c < 8; c++) begin
      commands.push_back(command_context(6'(c), 1'b1, 2'((c + 1) % 4), tables.start_row((c + 1) % 4, c + 5)));
    end
    send(config_packet(commands));
    traffic(96, 1, 32, 20);
    wait_idle(60000, "traffic after reconfiguring");

    // Disabled by command, out-of-range context ignored, reconfigured in mid-flow
    commands.delete();
    for (int c = 0; c < 4; c++) begin
      commands.push_back(command_context(6'(c), 1'b0, 2'($urandom()), 15'($urandom())));
    end
    commands.push_back(command_context(6'd63, 1'b1, 2'd1, tables.start_row(1, 0)));
    commands.push_back(command_context(6'd5, 1'b1, 2'd0, tables.start_row(0, 9)));
    send(config_packet(commands));
    traffic(64, 1, 32, 20);
    send(data_segment(63, 1'b0, 12));
    wait_idle(60000, "traffic after disabling contexts");

    // Interface reset: unconfigured again until the next context command
    reset_pkt(4);
    traffic(32, 1, 16);
    wait_idle(20000, "traffic after the interface reset");
    reconfigure_and_check(96);
    wait_idle(60000, "traffic after reconfiguring everything");
  endtask

  // Configuration packets between segments of active flows
  task automatic test_config();
    bit [63:0] commands[$];
    bit [7:0] alphabet[$];
    bit [2:0] bank;
    bit [11:0] index;
    int flow;
    int group;
    start_bench();
    load_random_tables(30);
    for (int v = 0; v < 16; v++) begin
      alphabet.push_back(8'(v * 7 + 3));
    end
    for (int round = 0; round < 90; round++) begin
      for (int n = $urandom_range(10, 2); n > 0; n--) begin
        send(data_segment($urandom_range(31), 1'b0, $urandom_range(40, 1), 20, 16));
      end
      commands.delete();
      tables.edit_classes_of(alphabet, 2, commands);
      group = $urandom_range(3);
      tables.edit_entries(group, 3, commands);

      // Two writes to one word: the later one stands
      tables.pick_entry(group, bank, index);
      commands.push_front(command_bank_word(bank, index[11:1], $urandom()));
      commands.push_back(tables.word_command(bank, index[11:1]));

      // Context changes: new group and start row, or off for a while
      flow = $urandom_range(31);
      if (round % 3 == 0) begin
        group = $urandom_range(3);
        commands.push_back(command_context(6'(flow), 1'b1, 2'(group), tables.start_row(group, $urandom_range(1000))));
      end else if (round % 3 == 1) begin
        commands.push_back(command_context(6'(flow), 1'b0, 2'd0, 15'd0));
      end else begin
        for (int c = 0; c < 32; c += 5) begin
          commands.push_back(command_context(6'(c), 1'b1, 2'(c % 4), tables.start_row(c % 4, c)));
        end
      end
      send(config_packet(commands));

      // Beats that must be ignored: a short mask and unknown opcodes
      if (round % 4 == 0) begin
        send(config_packet(commands));
        send_queue[$].keep[0] = 8'h7F;
        send_queue[$].data[0] = command_class_map(alphabet[0], $urandom());
        send_queue[$].data[send_queue[$].size() - 1] = {4'(($urandom_range(11) + 5) % 16), 60'($urandom())};
      end
    end
    wait_idle(200000, "configuration between segments");
  endtask

  // A segment over the self-looping rows in which exactly one byte reads the row's first word
  function automatic sunshine_tb_packet loop_segment(int flow, int length);
    sunshine_tb_packet packet = data_segment(flow, 1'b0, length);
    int flagged = $urandom_range(length - 1);
    for (int n = 0; n < length; n++) begin
      packet.data[n / 8][8*(n % 8) +: 8] = 8'(8 * $urandom_range(31) + ((n == flagged) ? $urandom_range(1) :
                                                                            $urandom_range(7, 2)));
    end
    return packet;
  endfunction

  // Single data bits, single check bits, then every pair of check bits
  function automatic bit [38:0] error_sweep(int pattern);
    int found = 39;
    if (pattern < 39) begin
      return 39'd1 << pattern;
    end
    for (int first = 32; first < 39; first++) begin
      for (int second = first + 1; second < 39; second++) begin
        if (found == pattern) begin
          return (39'd1 << first) | (39'd1 << second);
        end
        found++;
      end
    end
    return 39'd0;
  endfunction

  // Single, double and triple bit errors written raw, then cleared. Errors sit in a few words only, so
  // that many short segments see exactly one flagged read, on every lane and segment number. A sweep
  // then puts every single-bit error and every check-bit pair into each bank.
  task automatic test_ecc();
    bit [63:0] commands[$];
    int address;
    start_bench();
    load_random_tables(40);
    traffic(32, 8, 24);
    wait_idle(20000, "first traffic");
    for (int bits = 1; bits <= 3; bits++) begin
      commands.delete();
      tables.clear_errors(commands);
      tables.inject_errors(0, 6, bits, commands);
      tables.inject_errors(1, 16, bits, commands);
      tables.inject_errors(2, 1, bits, commands);
      tables.inject_errors(3, 12, bits, commands);
      send(config_packet(commands));
      traffic(512, 2, 14, 20);
      wait_idle(60000, $sformatf("traffic over %0d-bit errors", bits));
    end

    step("One-byte segments on the flows of group 2, with half its words in error");
    for (int bits = 1; bits <= 2; bits++) begin
      commands.delete();
      tables.clear_errors(commands);
      tables.inject_errors(2, 8, bits, commands);
      send(config_packet(commands));
      for (int n = 0; n < 3072; n++) begin
        send(data_segment(4 * (n % 8) + 2, 1'b0, 1));
      end
      wait_idle(60000, $sformatf("one-byte segments over %0d-bit errors", bits));
    end

    commands.delete();
    tables.clear_errors(commands);
    send(config_packet(commands));
    traffic(64, 4, 40);
    wait_idle(60000, "traffic after the errors were cleared");

    step("Self-looping rows in every bank: one flagged read in each segment, under full load on all four lanes");
    commands.delete();
    tables.loop_group(2, 8, 20);
    for (int value = 0; value < 256; value++) begin
      commands.push_back(command_class_map(8'(value), tables.class_map[value]));
    end
    for (int bank = 0; bank < 8; bank++) begin
      for (int word = 0; word < 4; word++) begin
        commands.push_back(tables.word_command(bank, int'(tables.rows[2][bank][11:1]) + word));
      end
    end
    for (int c = 0; c < 32; c++) begin
      commands.push_back(command_context(6'(c), 1'b1, 2'd2, tables.rows[2][c % 8]));
    end
    send(config_packet(commands));
    for (int bits = 1; bits <= 2; bits++) begin
      commands.delete();
      for (int bank = 0; bank < 8; bank++) begin
        address = tables.rows[2][bank][11:1];
        tables.set_error(bank, address, tables.error_pattern(tables.word_data(bank, address), bits), commands);
      end
      send(config_packet(commands));
      for (int n = 0; n < 2048; n++) begin
        send(loop_segment(n % 32, $urandom_range(8, 2)));
      end
      wait_idle(60000, $sformatf("full load over %0d-bit errors", bits));
    end

    step("Every single-bit error and every pair of check bits, in every bank");
    for (int pattern = 0; pattern < 60; pattern++) begin
      commands.delete();
      for (int bank = 0; bank < 8; bank++) begin
        tables.set_error(bank, tables.rows[2][bank][11:1], error_sweep(pattern), commands);
      end
      send(config_packet(commands));
      for (int c = 0; c < 8; c++) begin
        send(loop_segment(c, $urandom_range(3, 1)));
      end
    end
    commands.delete();
    tables.clear_errors(commands);
    send(config_packet(commands));
    wait_idle(60000, "error sweep");
    $display("ecc: %0d corrected and %0d uncorrectable reads, %0d and %0d segments flagged", reference.corrected_reads,
             reference.uncorrectable_reads, reference.discarded[FLAG_CORRECTED - 16],
             reference.discarded[FLAG_UNCORRECTABLE - 16]);
    if (reference.corrected_reads == 0 || reference.uncorrectable_reads == 0) begin
      fail("the error traffic did not reach both corrected and uncorrectable words");
    end
  endtask

  // Hand-made tables for the directed hazards. Every group maps a byte to its value modulo 16, and each of
  // five layers holds one row in every bank, all at the same offset, so that the same word read in another
  // bank gives another walk.
  localparam int LAYER_CLASSES = 16;
  localparam int LAYER_START = 0;
  localparam int LAYER_END = 1;
  localparam int LAYER_BUSY = 2;
  localparam int LAYER_ALL = 3;
  localparam int LAYER_MIX = 4;

  function automatic bit [14:0] layer_row(int layer, int bank);
    return {3'(bank), 12'(256 * (layer + 1))};
  endfunction

  // Start rows accept every byte and enter an end row whose bank depends on the start row's bank
  function automatic bit [15:0] layer_entry(int layer, int bank, int class_index);
    case (layer)
      LAYER_START: return {1'b1, layer_row(LAYER_END, (bank + class_index) % 8)};
      LAYER_END: return {1'(class_index % 6 == 5), layer_row(LAYER_END, bank)};
      LAYER_BUSY: return {1'(class_index == 3), layer_row(LAYER_BUSY, bank)};
      LAYER_ALL: return {1'b1, layer_row(LAYER_ALL, bank)};
      default: return {1'((bank + class_index) % 2 == 0), layer_row(LAYER_MIX, (3 * bank + class_index + 1) % 8)};
    endcase
  endfunction

  function automatic void layer_commands(ref bit [63:0] commands[$]);
    bit [7:0] class_index;
    bit [14:0] row;
    for (int value = 0; value < 256; value++) begin
      class_index = 8'(value % LAYER_CLASSES);
      commands.push_back(command_class_map(8'(value), {4{class_index}}));
    end
    for (int layer = LAYER_START; layer <= LAYER_MIX; layer++) begin
      for (int bank = 0; bank < 8; bank++) begin
        row = layer_row(layer, bank);
        for (int word = 0; word < LAYER_CLASSES / 2; word++) begin
          commands.push_back(command_bank_word(3'(bank), 11'(row[11:1] + 11'(word)),
                                               {layer_entry(layer, bank, 2 * word + 1),
                                                layer_entry(layer, bank, 2 * word)}));
        end
      end
    end
  endfunction

  function automatic bit [63:0] layer_context(int context_id, int layer, int bank);
    return command_context(6'(context_id), 1'b1, 2'(context_id % 4), layer_row(layer, bank));
  endfunction

  function automatic bit [7:0] class_byte(int class_index);
    return 8'(LAYER_CLASSES * $urandom_range(255 / LAYER_CLASSES) + class_index);
  endfunction

  // Random bytes, the first one of a given class when asked
  function automatic sunshine_tb_packet layer_segment(int flow, bit flow_start, int length, int first_class = -1);
    sunshine_tb_packet packet = data_segment(flow, flow_start, length);
    int class_index;
    for (int n = 0; n < length; n++) begin
      class_index = (n == 0 && first_class >= 0) ? first_class : $urandom_range(LAYER_CLASSES - 1);
      packet.data[n / 8][8*(n % 8) +: 8] = class_byte(class_index);
    end
    return packet;
  endfunction

  function automatic void empty_beats_first(sunshine_tb_packet packet, int count);
    repeat (count) begin
      packet.data.push_front({$urandom(), $urandom()});
      packet.keep.push_front(8'd0);
      packet.delay.push_front(0);
    end
  endfunction

  // A flow that ended in bank E restarts from its start row in bank S while twelve other flows keep bank S
  // busy. The restart word comes either while the last word of the old flow is walked or once it is idle.
  task automatic review_restart_bank();
    bit [63:0] commands[$];
    sunshine_tb_packet packet;
    int start_bank;
    int end_bank;
    bit idle;
    for (int round = 0; round < 32; round++) begin
      start_bank = (6 + 3 * (round / 4)) % 8;
      idle = (round / 2) % 2;
      commands.delete();
      for (int flow = 0; flow < 4; flow++) begin
        commands.push_back(layer_context(flow, LAYER_START, start_bank));
      end
      for (int flow = 8; flow < 20; flow++) begin
        commands.push_back(layer_context(flow, LAYER_BUSY, start_bank));
      end
      send(config_packet(commands));
      for (int flow = 8; flow < 20; flow++) begin
        send(layer_segment(flow, 1'b0, 48));
      end

      // The first byte of the old flow leads from the start row into the end bank
      for (int flow = 0; flow < 4; flow++) begin
        end_bank = (start_bank + 1 + flow + 3 * (round % 2)) % 8;
        send(layer_segment(flow, 1'b1, 8, (end_bank - start_bank + 8) % 8));
        if (!idle) begin
          send(layer_segment(flow, 1'b1, $urandom_range(12, 1)));
        end
      end
      if (idle) begin
        for (int flow = 0; flow < 4; flow++) begin
          packet = layer_segment(flow, 1'b1, $urandom_range(12, 1));
          packet.delay[0] = (flow == 0) ? 120 : 0;
          send(packet);
        end
      end
      wait_idle(20000, $sformatf("restarts from bank %0d", start_bank));
    end
  endtask

  // Flow starts that walk no byte, each after a segment of the same flow that is still walked or long done,
  // and followed by continuations that must walk from the start row at offset 0
  task automatic review_empty_starts();
    bit [63:0] commands[$];
    sunshine_tb_packet packet;
    int flow;
    commands.delete();
    for (int c = 20; c < 28; c++) begin
      commands.push_back(layer_context(c, LAYER_START, c % 8));
    end
    send(config_packet(commands));
    for (int idle = 0; idle < 2; idle++) begin
      for (int pattern = 0; pattern < 8; pattern++) begin
        flow = 20 + pattern;
        send(layer_segment(flow, 1'b0, 24));
        if (idle) begin
          wait_idle(20000, "segment before an empty flow start");
        end
        case (pattern)
          0: begin
            packet = layer_segment(flow, 1'(idle), 8);
            packet.add_beat({$urandom(), $urandom()}, 8'd0);
          end
          1: begin
            packet = layer_segment(flow, 1'b1, 12);
            empty_beats_first(packet, 1);
          end
          2: packet = data_segment(flow, 1'b1, 0);
          3: begin
            packet = data_segment(flow, 1'b1, 0);
            packet.add_beat({$urandom(), $urandom()}, 8'd0);
            packet.add_beat({$urandom(), $urandom()}, 8'd0);
          end
          4: begin
            packet = layer_segment(flow, 1'b1, 8);
            packet.keep[0] = 8'b0000_0101;
          end
          5: begin
            packet = layer_segment(flow, 1'b1, 20);
            packet.keep[0] = bad_mask();
          end
          6: begin
            send(data_segment(flow, 1'b1, 0));
            packet = data_segment(flow, 1'b1, 0);
          end
          default: begin
            packet = layer_segment(flow, 1'b1, 10);
            empty_beats_first(packet, 2);
            packet.add_beat({$urandom(), $urandom()}, 8'd0);
          end
        endcase
        send(packet);
        send(layer_segment(flow, 1'b0, $urandom_range(12, 1)));
        send(layer_segment(flow, 1'b0, $urandom_range(12, 1)));
      end
      wait_idle(20000, "empty flow starts");
    end
  endtask

  // Segments of four to eight flows, every byte accepting, held back by a configuration packet behind a long
  // segment and then walked side by side in distinct banks, so that they end in the same cycle with the
  // oldest among them. The flows are sent in reverse or shuffled order, so that the oldest segment's records
  // can reach the record queue behind those of younger segments.
  task automatic review_release_order();
    bit [63:0] commands[$];
    int order[$];
    int flows;
    int length;
    for (int variant = 0; variant < 12; variant++) begin
      flows = (variant % 3 == 0) ? 4 : ((variant % 3 == 1) ? 5 : 8);
      length = (variant % 4 == 0) ? 8 : ((variant % 4 == 1) ? 16 : ((variant % 4 == 2) ? 3 : 64));
      ready_percent = (variant < 6) ? 100 : 50;
      commands.delete();
      commands.push_back(layer_context(16, LAYER_BUSY, 7));
      send(config_packet(commands));
      send(layer_segment(16, 1'b0, 64));
      commands.delete();
      for (int flow = 0; flow < flows; flow++) begin
        commands.push_back(layer_context(flow, LAYER_ALL, flow));
      end
      send(config_packet(commands));
      order.delete();
      for (int flow = flows - 1; flow >= 0; flow--) begin
        order.push_back(flow);
      end
      if (variant % 2 == 1) begin
        order.shuffle();
      end
      foreach (order[n]) begin
        send(layer_segment(order[n], 1'b0, length));
      end
      wait_idle(20000, $sformatf("%0d flows ending together", flows));
    end
    ready_percent = 100;
  endtask

  // A 2 KB segment with a bad mask in beat 201, arriving with the byte buffer full or after the earlier
  // beats have long been walked
  task automatic review_late_mask();
    bit [63:0] commands[$];
    sunshine_tb_packet packet;
    longint masks;
    commands.push_back(layer_context(28, LAYER_MIX, 0));
    send(config_packet(commands));
    masks = reference.discarded[FLAG_MASK - 16];
    for (int late = 0; late < 2; late++) begin
      packet = layer_segment(28, 1'(late), 2048);
      packet.keep[200] = 8'b0000_0101;
      packet.delay[200] = late ? 10500 : 0;
      send(packet);
      send(layer_segment(28, 1'b0, 24));
      wait_idle(40000, "2 KB segment with a late bad mask");
    end
    if (reference.discarded[FLAG_MASK - 16] != masks + 2) begin
      fail("the 2 KB segments did not both end with the mask flag");
    end
  endtask

  task automatic test_review();
    bit [63:0] commands[$];
    start_bench();
    layer_commands(commands);
    send(config_packet(commands));

    step("Restart bank: flow starts whose start row lies in a busy bank other than the state's");
    review_restart_bank();
    step("Empty beats: flow starts without bytes and with a bad first beat, then continuations");
    review_empty_starts();
    step("Release order: segments of four or more all-accepting flows ending in one cycle");
    review_release_order();
    step("Late bad mask: beat 201 of a 2 KB segment, then a continuation");
    review_late_mask();
    step("Fair share: the oldest flow walks in turn while 30 flows ask for one-byte words");
    fair_share_case();
    step("Fair share at the wrap: flow 1 walks in turn while flow 0 and 18 others ask for one-byte words");
    fair_share_wrap_case();
    step("Bank share: a flow alone in its bank beside four busy banks, for every choice of the four");
    bank_share_case();
    step("Bank storm: the oldest flow alone in its bank while younger all-accepting flows fill the match buffer");
    bank_storm_case();
    step("Four of eight: every flow in one bank, the flows dealt over one to eight banks, the rate at s_axis");
    four_of_eight_case();
    $display("review: %0d segments, %0d matches", reference.segments, reference.match_count);
  endtask

  // Segment of one-byte beats after some full beats, none of its bytes of the given class
  function automatic sunshine_tb_packet byte_beats(int flow, int full_beats, int single_beats, int avoid_class);
    sunshine_tb_packet packet = new();
    bit [63:0] word;
    int class_index;
    packet.tid = 6'(flow);
    packet.user = 2'b00;
    packet.label = "one-byte beats";
    for (int beat = 0; beat < full_beats + single_beats; beat++) begin
      word = {$urandom(), $urandom()};
      for (int lane = 0; lane < 8; lane++) begin
        do begin
          class_index = $urandom_range(LAYER_CLASSES - 1);
        end while (class_index == avoid_class);
        word[8*lane +: 8] = class_byte(class_index);
      end
      packet.add_beat(word, (beat < full_beats) ? 8'hFF : 8'h01);
    end
    return packet;
  endfunction

  // Flow 31 accepts every byte and sends the oldest segment, so its match records leave as it walks. Flows
  // 0 to 29 follow, each with full beats and then one-byte beats. Their numbers of full beats fall with their
  // arrival, so that all of them reach their one-byte beats together and ask for more words than the read
  // port can give. Flow 31 reaches its own one-byte beats at that time and must still get its turn.
  localparam int FAIR_FLOWS = 30;
  localparam int FAIR_FULL = 8;
  localparam int FAIR_SINGLE = 40;
  localparam int FAIR_LOW_SINGLE = 12;
  localparam real FAIR_GAP_LIMIT = 48.0;

  task automatic fair_share_case();
    bit [63:0] commands[$];
    real gap_cycles;
    int beats_before;
    int full_beats;
    commands.push_back(layer_context(31, LAYER_ALL, 7));
    for (int flow = 0; flow < FAIR_FLOWS; flow++) begin
      commands.push_back(layer_context(flow, LAYER_BUSY, flow % 7));
    end
    send(config_packet(commands));
    wait_idle(20000, "contexts for the fair share");

    watch_flow = 31;
    watch_records = 0;
    watch_gap = 0.0;
    send(byte_beats(31, FAIR_FULL, FAIR_SINGLE, -1));
    beats_before = FAIR_FULL + FAIR_SINGLE;
    // A full word takes 56 core cycles to walk, and a beat arrives every 9/8 core cycles
    for (int flow = 0; flow < FAIR_FLOWS; flow++) begin
      full_beats = (56 * FAIR_FULL - beats_before * 9 / 8) / 56;
      full_beats = (full_beats < 1) ? 1 : full_beats;
      send(byte_beats(flow, full_beats, FAIR_LOW_SINGLE, 3));
      beats_before += full_beats + FAIR_LOW_SINGLE;
    end
    wait_idle(40000, "fair share");
    watch_flow = -1;
    gap_cycles = core_cycles(0.0, watch_gap);
    $display("fair share: %0d records of flow 31, longest gap %0.1f core cycles", watch_records, gap_cycles);
    if (watch_records != 8 * FAIR_FULL + FAIR_SINGLE) begin
      fail($sformatf("flow 31 gave %0d match records, not %0d", watch_records, 8 * FAIR_FULL + FAIR_SINGLE));
    end
    if (gap_cycles > FAIR_GAP_LIMIT) begin
      fail($sformatf("flow 31 waited %0.1f core cycles between two bytes while other flows walked", gap_cycles));
    end
  endtask

  // Flow 1 accepts every byte and sends the oldest segment. Flow 0 follows with many one-byte beats and flows
  // 2 to 19 with fewer, all behind full beats that line them up to reach their one-byte beats together. Flow 0
  // then asks again each time the turn comes round to it, so a pick that lets flow 0 go ahead of flow 1 at the
  // start of every round starves flow 1 for as long as the others have words.
  localparam int WRAP_FLOWS = 20;
  localparam int WRAP_FULL = 6;
  localparam int WRAP_SINGLE = 24;
  localparam int WRAP_FIRST_SINGLE = 40;
  localparam int WRAP_LOW_SINGLE = 16;

  task automatic fair_share_wrap_case();
    bit [63:0] commands[$];
    real gap_cycles;
    int beats_before;
    int full_beats;
    commands.push_back(layer_context(1, LAYER_ALL, 7));
    for (int flow = 0; flow < WRAP_FLOWS; flow++) begin
      if (flow != 1) begin
        commands.push_back(layer_context(flow, LAYER_BUSY, flow % 7));
      end
    end
    send(config_packet(commands));
    wait_idle(20000, "contexts for the wrap case");

    watch_flow = 1;
    watch_records = 0;
    watch_gap = 0.0;
    send(byte_beats(1, WRAP_FULL, WRAP_SINGLE, -1));
    beats_before = WRAP_FULL + WRAP_SINGLE;
    for (int flow = 0; flow < WRAP_FLOWS; flow++) begin
      if (flow != 1) begin
        full_beats = (56 * WRAP_FULL - beats_before * 9 / 8) / 56;
        full_beats = (full_beats < 1) ? 1 : full_beats;
        send(byte_beats(flow, full_beats, (flow == 0) ? WRAP_FIRST_SINGLE : WRAP_LOW_SINGLE, 3));
        beats_before += full_beats + ((flow == 0) ? WRAP_FIRST_SINGLE : WRAP_LOW_SINGLE);
      end
    end
    wait_idle(40000, "wrap case");
    watch_flow = -1;
    gap_cycles = core_cycles(0.0, watch_gap);
    $display("fair share at the wrap: %0d records of flow 1, longest gap %0.1f core cycles", watch_records,
             gap_cycles);
    if (watch_records != 8 * WRAP_FULL + WRAP_SINGLE) begin
      fail($sformatf("flow 1 gave %0d match records, not %0d", watch_records, 8 * WRAP_FULL + WRAP_SINGLE));
    end
    if (gap_cycles > FAIR_GAP_LIMIT) begin
      fail($sformatf("flow 1 waited %0.1f core cycles between two bytes while flows 0 and 2 to 19 walked",
                     gap_cycles));
    end
  endtask

  task automatic test_fair_share();
    bit [63:0] commands[$];
    start_bench();
    layer_commands(commands);
    send(config_packet(commands));
    fair_share_case();
    fair_share_wrap_case();
  endtask

  // The lone flow accepts on every byte and sends the oldest segment, so its match records leave as it walks.
  // Each of the four busy banks holds a quarter of the other flows, at least seven, so it asks for a read in
  // every cycle while those flows have bytes.
  localparam int SHARE_LONE_BYTES = 24;
  localparam int SHARE_BUSY_BYTES = 8;
  localparam int SHARE_ROUNDS = 4;

  // The free bank farthest from every busy bank, the lowest one on a tie
  function automatic int farthest_free_bank(bit [7:0] busy_banks);
    int best = -1;
    int best_distance = -1;
    int distance;
    for (int bank = 0; bank < 8; bank++) begin
      if (busy_banks[bank]) begin
        continue;
      end
      distance = 8;
      for (int other = 0; other < 8; other++) begin
        if (busy_banks[other]) begin
          distance = ((bank - other + 8) % 8 < distance) ? (bank - other + 8) % 8 : distance;
          distance = ((other - bank + 8) % 8 < distance) ? (other - bank + 8) % 8 : distance;
        end
      end
      if (distance > best_distance) begin
        best = bank;
        best_distance = distance;
      end
    end
    return best;
  endfunction

  function automatic string bank_list(bit [7:0] banks);
    string text = "";
    for (int bank = 0; bank < 8; bank++) begin
      if (banks[bank]) begin
        text = {text, (text == "") ? "" : ",", $sformatf("%0d", bank)};
      end
    end
    return text;
  endfunction

  // Every choice of four busy banks, with the lone flow in a free bank
  task automatic bank_share_case();
    bit [63:0] commands[$];
    bit [7:0] busy_banks;
    int busy[$];
    int per_bank = (CONTEXTS - 4) / 4;
    int lone = CONTEXTS - 1;
    int lone_bank;
    int choices = 0;
    real limit_ns = (CONTEXTS + 16) * core_period + 2.0 * PKT_PERIOD;
    real gap_cycles;
    real worst_cycles = 0.0;
    for (int set = 0; set < 256; set++) begin
      busy_banks = 8'(set);
      if ($countones(busy_banks) != 4) begin
        continue;
      end
      busy.delete();
      for (int bank = 0; bank < 8; bank++) begin
        if (busy_banks[bank]) begin
          busy.push_back(bank);
        end
      end
      lone_bank = farthest_free_bank(busy_banks);

      commands.delete();
      commands.push_back(layer_context(lone, LAYER_ALL, lone_bank));
      for (int flow = 0; flow < 4 * per_bank; flow++) begin
        commands.push_back(layer_context(flow, LAYER_BUSY, busy[flow % 4]));
      end
      send(config_packet(commands));
      wait_idle(20000, "contexts for the bank share");

      watch_flow = lone;
      watch_records = 0;
      watch_gap = 0.0;
      send(layer_segment(lone, 1'b0, SHARE_LONE_BYTES));
      for (int round = 0; round < SHARE_ROUNDS; round++) begin
        for (int flow = 0; flow < 4 * per_bank; flow++) begin
          send(byte_beats(flow, SHARE_BUSY_BYTES / 8, 0, 3));
        end
      end
      wait_idle(40000, $sformatf("bank share beside banks %s", bank_list(busy_banks)));
      watch_flow = -1;

      gap_cycles = core_cycles(0.0, watch_gap);
      worst_cycles = (gap_cycles > worst_cycles) ? gap_cycles : worst_cycles;
      if (verbose) begin
        $display("bank share: flow %0d in bank %0d beside banks %s, longest gap %0.1f core cycles", lone, lone_bank,
                 bank_list(busy_banks), gap_cycles);
      end
      if (watch_records != SHARE_LONE_BYTES) begin
        fail($sformatf("flow %0d in bank %0d gave %0d match records, not %0d", lone, lone_bank, watch_records,
                       SHARE_LONE_BYTES));
      end
      if (watch_gap > limit_ns) begin
        fail($sformatf("flow %0d in bank %0d beside busy banks %s: match records %0.1f core cycles apart at m_axis, over %0d core cycles and two clk_pkt cycles",
                       lone, lone_bank, bank_list(busy_banks), gap_cycles, CONTEXTS + 16));
      end
      choices++;
    end
    $display("bank share: %0d choices of four busy banks, longest gap of the lone flow %0.1f core cycles, limit %0.1f",
             choices, worst_cycles, core_cycles(0.0, limit_ns));
  endtask

  // Flows that accept on every byte keep banks 0 to 3 busy and fill the match buffer with the records of
  // younger segments. The oldest segment belongs to the one accepting flow of banks 4 to 7, which must go on
  // in the buffer place kept for it.
  localparam int STORM_OLDEST_BYTES = 320;
  localparam int STORM_LONE_BYTES = 64;
  localparam int STORM_BUSY_BYTES = 16;
  localparam int STORM_ROUNDS = 4;

  task automatic bank_storm_case();
    bit [63:0] commands[$];
    sunshine_tb_packet packet;
    int first_lone = CONTEXTS - 4;
    int oldest = CONTEXTS - 3;
    longint stalls_before;
    commands.delete();
    for (int flow = 0; flow < first_lone; flow++) begin
      commands.push_back(layer_context(flow, LAYER_ALL, flow % 4));
    end
    for (int bank = 4; bank < 8; bank++) begin
      commands.push_back(layer_context(first_lone + bank - 4, (bank == 5) ? LAYER_ALL : LAYER_BUSY, bank));
    end
    send(config_packet(commands));
    wait_idle(20000, "contexts for the bank storm");

    watch_flow = oldest;
    watch_records = 0;
    watch_gap = 0.0;
    stalls_before = input_stall_cycles;
    send(layer_segment(oldest, 1'b1, STORM_OLDEST_BYTES));
    for (int bank = 4; bank < 8; bank++) begin
      if (bank != 5) begin
        packet = byte_beats(first_lone + bank - 4, STORM_LONE_BYTES / 8, 0, 3);
        packet.user = 2'b01;
        send(packet);
      end
    end
    for (int round = 0; round < STORM_ROUNDS; round++) begin
      for (int flow = 0; flow < first_lone; flow++) begin
        send(layer_segment(flow, 1'b0, STORM_BUSY_BYTES));
      end
    end
    wait_idle(100000, "bank storm");
    watch_flow = -1;
    $display("bank storm: %0d records of flow %0d, longest gap %0.1f core cycles, input stalled %0d cycles",
             watch_records, oldest, core_cycles(0.0, watch_gap), input_stall_cycles - stalls_before);
    if (input_stall_cycles == stalls_before) begin
      fail("s_axis_tready never fell during the bank storm");
    end
    if (watch_records != STORM_OLDEST_BYTES) begin
      fail($sformatf("flow %0d gave %0d match records, not %0d", oldest, watch_records, STORM_OLDEST_BYTES));
    end
  endtask

  // Four of eight: every flow keeps its walk in one bank, and the flows are dealt in turn over k banks, for k
  // from 1 to 8. Stage 1 grants up to four ready contexts whose reads fall in distinct banks, one a lane, and
  // a context issues once in seven cycles (specification, Pipeline and Throughput). While every flow holds
  // bytes the walk must therefore reach min(k, 4) bytes a core cycle, or less where a bank holds fewer than
  // seven flows, since a bank of n flows gives at most n / 7 a cycle. A pick that grants one bank fewer
  // reaches at most three quarters of that wherever four or more banks ask.
  //
  // The rate is read at s_axis once the byte buffer is full: the window opens when the first LANES_SKIP
  // rounds of beats have been taken and closes as the last beat is taken, s_axis_tready must have been low
  // within WINDOW_GUARD clk_pkt cycles before each end, and the window's bytes over its core cycles must reach
  // LANES_SHARE of the figure above. With the buffer full at both ends, the bytes taken in the window are the
  // bytes walked in it, to within the buffer's slots that are free at one end and not the other.
  localparam int LANES_BYTES = 32;
  localparam int LANES_SKIP = 3;
  localparam real LANES_SHARE = 0.9;

  // Bytes a core cycle that the loop and the four lanes allow for the flows dealt over count banks
  function automatic real lanes_bound(int count);
    real total = 0.0;
    int flows;
    for (int n = 0; n < count; n++) begin
      flows = CONTEXTS / count + ((n < CONTEXTS % count) ? 1 : 0);
      total += (flows >= 7) ? 1.0 : flows / 7.0;
    end
    return (total > 4.0) ? 4.0 : total;
  endfunction

  task automatic four_of_eight_case();
    bit [63:0] commands[$];
    int first;
    int rounds;
    longint beats_before;
    longint beats_round = CONTEXTS * LANES_BYTES / 8;
    longint window_beats;
    realtime start_time;
    real start_gap;
    real stop_gap;
    real cycles;
    real rate;
    real bound;
    real lowest = 4.0;
    string banks;
    for (int count = 1; count <= 8; count++) begin
      first = (3 * count) % 8;
      banks = "";
      for (int n = 0; n < count; n++) begin
        banks = {banks, (n == 0) ? "" : ",", $sformatf("%0d", (first + n) % 8)};
      end
      commands.delete();
      for (int flow = 0; flow < CONTEXTS; flow++) begin
        commands.push_back(layer_context(flow, LAYER_BUSY, (first + flow % count) % 8));
      end
      send(config_packet(commands));
      wait_idle(20000, "contexts for four of eight");

      // About a thousand core cycles of window at the expected rate
      bound = lanes_bound(count);
      rounds = LANES_SKIP + $rtoi(bound + 0.999);
      beats_before = beats_taken;
      for (int round = 0; round < rounds; round++) begin
        for (int flow = 0; flow < CONTEXTS; flow++) begin
          send(byte_beats(flow, LANES_BYTES / 8, 0, 3));
        end
      end
      wait (beats_taken >= beats_before + LANES_SKIP * beats_round);
      start_time = $realtime;
      start_gap = ($realtime - last_input_stall) / PKT_PERIOD;
      wait (beats_taken >= beats_before + rounds * beats_round);
      stop_gap = ($realtime - last_input_stall) / PKT_PERIOD;
      cycles = core_cycles(start_time, $realtime);
      window_beats = (rounds - LANES_SKIP) * beats_round;
      rate = 8.0 * window_beats / cycles;
      wait_idle(40000, $sformatf("four of eight over banks %s", banks));

      lowest = (rate / bound < lowest) ? rate / bound : lowest;
      $display("four of eight: %0d flows over %0d bank%s (%s), %0d bytes in %0.1f core cycles, %0.3f a cycle of %0.3f, input stalled %0.0f and %0.0f cycles before the ends",
               CONTEXTS, count, (count == 1) ? "" : "s", banks, 8 * window_beats, cycles, rate, bound, start_gap, stop_gap);
      if (start_gap > WINDOW_GUARD || stop_gap > WINDOW_GUARD) begin
        fail($sformatf("four of eight over banks %s: s_axis_tready was not low within %0d cycles before both ends of the window",
                       banks, WINDOW_GUARD));
      end
      if (rate < LANES_SHARE * bound) begin
        fail($sformatf("flows over %0d banks (%s) walked %0.3f bytes a core cycle, under %0.0f%% of %0.3f",
                       count, banks, rate, 100.0 * LANES_SHARE, bound));
      end
    end
    $display("four of eight: lowest rate %0.3f of the bound, limit %0.3f", lowest, LANES_SHARE);
  endtask

  task automatic test_bank_share();
    bit [63:0] commands[$];
    start_bench();
    layer_commands(commands);
    send(config_packet(commands));
    bank_share_case();
  endtask

  task automatic test_four_of_eight();
    bit [63:0] commands[$];
    start_bench();
    layer_commands(commands);
    send(config_packet(commands));
    four_of_eight_case();
  endtask

  task automatic test_bank_storm();
    bit [63:0] commands[$];
    start_bench();
    layer_commands(commands);
    send(config_packet(commands));
    bank_storm_case();
  endtask
