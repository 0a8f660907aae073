// Tables across a scan session: corrupted by the first edges after scan_en falls, restored by the reload
`timescale 1ns / 1ps
`include "sunshine_tb_reference.svh"

module sunshine_scan_exit_tb;

  localparam real CORE_PERIOD = 1.111;
  localparam real PKT_PERIOD = 1.25;
  localparam int RECORD_WAIT = 2000;
  localparam int COMMAND_WAIT = 400;

  // Clocks
  logic clk_core = 1'b0;
  logic clk_pkt = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_pkt_n = 1'b0;
  logic scan_en = 1'b0;

  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;

  initial begin
    #0.37;
    forever #(PKT_PERIOD / 2.0) clk_pkt = ~clk_pkt;
  end

  // Ports
  logic [63:0] s_axis_tdata = 64'd0;
  logic [7:0] s_axis_tkeep = 8'd0;
  logic s_axis_tlast = 1'b0;
  logic [5:0] s_axis_tid = 6'd0;
  logic [1:0] s_axis_tuser = 2'd0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic m_axis_tlast;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b1;
  logic [15:0] scan_out;

  sunshine_dfa dut (
    .clk_core(clk_core),
    .clk_pkt(clk_pkt),
    .rst_core_n(rst_core_n),
    .rst_pkt_n(rst_pkt_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tid(s_axis_tid),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .scan_en(scan_en),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  // Memory models, read in place
  function automatic logic [31:0] map_word(int lane, int address);
    case (lane)
      0: return dut.u_walker.g_lane[0].u_lane.u_class_map.u_ram.memory[address];
      1: return dut.u_walker.g_lane[1].u_lane.u_class_map.u_ram.memory[address];
      2: return dut.u_walker.g_lane[2].u_lane.u_class_map.u_ram.memory[address];
      default: return dut.u_walker.g_lane[3].u_lane.u_class_map.u_ram.memory[address];
    endcase
  endfunction

  function automatic logic [38:0] bank_word(int bank, int address);
    case (bank)
      0: return dut.u_walker.g_bank[0].u_bank_port.u_bank.u_ram.memory[address];
      1: return dut.u_walker.g_bank[1].u_bank_port.u_bank.u_ram.memory[address];
      2: return dut.u_walker.g_bank[2].u_bank_port.u_bank.u_ram.memory[address];
      3: return dut.u_walker.g_bank[3].u_bank_port.u_bank.u_ram.memory[address];
      4: return dut.u_walker.g_bank[4].u_bank_port.u_bank.u_ram.memory[address];
      5: return dut.u_walker.g_bank[5].u_bank_port.u_bank.u_ram.memory[address];
      6: return dut.u_walker.g_bank[6].u_bank_port.u_bank.u_ram.memory[address];
      default: return dut.u_walker.g_bank[7].u_bank_port.u_bank.u_ram.memory[address];
    endcase
  endfunction

  logic [31:0] map_snapshot[4][256];
  logic [38:0] bank_snapshot[8][2048];

  task automatic take_snapshot();
    for (int lane = 0; lane < 4; lane++) begin
      for (int address = 0; address < 256; address++) begin
        map_snapshot[lane][address] = map_word(lane, address);
      end
    end
    for (int bank = 0; bank < 8; bank++) begin
      for (int address = 0; address < 2048; address++) begin
        bank_snapshot[bank][address] = bank_word(bank, address);
      end
    end
  endtask

  // Words that differ from the snapshot, unknown values included
  function automatic int changed_words();
    int count = 0;
    for (int lane = 0; lane < 4; lane++) begin
      for (int address = 0; address < 256; address++) begin
        if (map_word(lane, address) !== map_snapshot[lane][address]) begin
          $display("INFO class map copy %0d word %02h: %h, was %h", lane, address, map_word(lane, address),
                   map_snapshot[lane][address]);
          count++;
        end
      end
    end
    for (int bank = 0; bank < 8; bank++) begin
      for (int address = 0; address < 2048; address++) begin
        if (bank_word(bank, address) !== bank_snapshot[bank][address]) begin
          $display("INFO bank %0d word %0d: %h, was %h", bank, address, bank_word(bank, address),
                   bank_snapshot[bank][address]);
          count++;
        end
      end
    end
    return count;
  endfunction

  // Loaded words that do not hold what was loaded
  sunshine_tb_reference reference = new();

  function automatic int wrong_loaded_words();
    int count = 0;
    for (int value = 0; value < 256; value++) begin
      if (reference.map_written[value]) begin
        for (int lane = 0; lane < 4; lane++) begin
          count += (map_word(lane, value) !== reference.class_map[value]);
        end
      end
    end
    for (int bank = 0; bank < 8; bank++) begin
      for (int address = 0; address < 2048; address++) begin
        if (reference.bank_written[bank][address]) begin
          count += (bank_word(bank, address) !== reference.bank_word[bank][address]);
        end
      end
    end
    return count;
  endfunction

  // Tables: one rule group, four byte classes, three states
  localparam bit [7:0] BYTES[4] = '{8'h20, 8'h61, 8'h62, 8'h63};
  localparam bit [14:0] ROWS[3] = '{{3'd1, 12'h100}, {3'd2, 12'h240}, {3'd5, 12'h0FF}};

  bit [31:0] word_data[bit [13:0]];

  function automatic void set_entry(int state, int class_index, bit accept, int next);
    bit [11:0] entry = ROWS[state][11:0] + 12'(class_index);
    bit [13:0] key = {ROWS[state][14:12], entry[11:1]};
    if (!word_data.exists(key)) begin
      word_data[key] = $urandom();
    end
    if (entry[0]) begin
      word_data[key][31:16] = {accept, ROWS[next]};
    end else begin
      word_data[key][15:0] = {accept, ROWS[next]};
    end
  endfunction

  bit [63:0] table_commands[$];
  bit [63:0] context_commands[$];

  function automatic void build_tables();
    // Next state and accept flag by state and class (space, a, b, c)
    int next_state[3][4] = '{'{0, 1, 0, 0}, '{0, 1, 2, 0}, '{0, 1, 0, 2}};
    bit accept[3][4] = '{'{0, 0, 0, 0}, '{0, 0, 1, 0}, '{0, 1, 0, 1}};
    for (int state = 0; state < 3; state++) begin
      for (int class_index = 0; class_index < 4; class_index++) begin
        set_entry(state, class_index, accept[state][class_index], next_state[state][class_index]);
      end
    end
    for (int class_index = 0; class_index < 4; class_index++) begin
      table_commands.push_back(command_class_map(BYTES[class_index], {$urandom(), 2'b00, 6'(class_index)}));
    end
    foreach (word_data[key]) begin
      table_commands.push_back(command_bank_word(key[13:11], key[10:0], word_data[key]));
    end
    context_commands.push_back(command_context(6'd0, 1'b1, 2'd0, ROWS[0]));
  endfunction

  // Input stream, driven at the falling edge and taken at the rising edge
  task automatic send_packet(sunshine_tb_packet packet, ref record_t expected[$]);
    reference.begin_packet(packet.tid, packet.user);
    for (int beat = 0; beat < packet.size(); beat++) begin
      @(negedge clk_pkt);
      s_axis_tvalid = 1'b1;
      s_axis_tdata = packet.data[beat];
      s_axis_tkeep = packet.keep[beat];
      s_axis_tlast = (beat == packet.size() - 1);
      s_axis_tid = packet.tid;
      s_axis_tuser = packet.user;
      do begin
        @(posedge clk_pkt);
      end while (s_axis_tready !== 1'b1);
      reference.packet_beat(packet.data[beat], packet.keep[beat], expected);
    end
    reference.end_packet(expected);
    @(negedge clk_pkt);
    s_axis_tvalid = 1'b0;
  endtask

  function automatic sunshine_tb_packet configuration(bit [63:0] commands[$]);
    sunshine_tb_packet packet = new();
    packet.tid = 6'd0;
    packet.user = 2'b10;
    foreach (commands[n]) begin
      packet.add_beat(commands[n], 8'hFF);
    end
    return packet;
  endfunction

  // Flow start on context 0 with bytes of the four classes only
  function automatic sunshine_tb_packet segment();
    sunshine_tb_packet packet = new();
    string text = "ab abcca bab cabc";
    bit [63:0] data;
    int count;
    packet.tid = 6'd0;
    packet.user = 2'b01;
    for (int first = 0; first < text.len(); first += 8) begin
      data = '0;
      count = 0;
      for (int index = first; index < text.len() && index < first + 8; index++) begin
        data[8*count +: 8] = text[index];
        count++;
      end
      packet.add_beat(data, 8'((16'd1 << count) - 16'd1));
    end
    return packet;
  endfunction

  // Output stream
  record_t records[$];

  always @(posedge clk_pkt) begin
    if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
      records.push_back({m_axis_tlast, m_axis_tdata});
    end
  end

  task automatic wait_end_record(string step);
    int waited = 0;
    while (!(records.size() > 0 && records[$][64]) && waited < RECORD_WAIT) begin
      @(negedge clk_pkt);
      waited++;
    end
    if (waited == RECORD_WAIT) begin
      verdict_fail($sformatf("%s: no end record within %0d clk_pkt cycles", step, RECORD_WAIT));
    end
  endtask

  // Resets
  task automatic release_resets(string step);
    int waited = 0;
    @(negedge clk_core) rst_core_n = 1'b1;
    repeat (3) @(negedge clk_pkt);
    rst_pkt_n = 1'b1;
    while (s_axis_tready !== 1'b1 && waited < 60) begin
      @(negedge clk_pkt);
      waited++;
    end
    if (s_axis_tready !== 1'b1) begin
      verdict_fail($sformatf("%s: s_axis_tready still low 60 clk_pkt cycles after reset", step));
    end
  endtask

  // The RTL has no chains, so we deposit what the last shift could leave. The address is aimed at a
  // loaded word and the data differs from it, so that a missing reload shows in the tables and the walk.
  bit [21:0] scan_field;
  bit [2:0] scan_bank;
  bit [38:0] scan_word;

  task automatic deposit_shift_state();
    bit [13:0] keys[$];
    bit [13:0] key;
    foreach (word_data[k]) begin
      keys.push_back(k);
    end
    key = keys[$urandom_range(keys.size() - 1)];
    scan_bank = key[13:11];
    scan_field = 22'($urandom());
    scan_field[18:8] = key[10:0];
    scan_field[7:0] = BYTES[$urandom_range(3)];
    do begin
      scan_word = {7'($urandom()), $urandom()};
    end while (scan_word[31:0] == reference.class_map[scan_field[7:0]] ||
               scan_word == reference.bank_word[scan_bank][key[10:0]]);
    $display("INFO shift leaves map_write and bank_write at 1, class map word %02h, bank %0d word %0d, data %h",
             scan_field[7:0], scan_bank, scan_field[18:8], scan_word);

    // A forced variable keeps its value after release until its next assignment
    force dut.u_config.map_write = 1'b1;
    force dut.u_config.bank_write = 1'b1;
    force dut.u_config.field = scan_field;
    force dut.u_config.bank = scan_bank;
    force dut.u_config.word = scan_word;
    force dut.u_reset.u_core_reset_in_core.stage1 = 1'b1;
    force dut.u_reset.u_core_reset_in_core.q = 1'b1;
    force dut.u_reset.u_pkt_reset_in_core.stage1 = 1'b1;
    force dut.u_reset.u_pkt_reset_in_core.q = 1'b1;
    force dut.u_reset.u_core_reset_in_pkt.stage1 = 1'b1;
    force dut.u_reset.u_core_reset_in_pkt.q = 1'b1;
    force dut.u_reset.u_pkt_reset_in_pkt.stage1 = 1'b1;
    force dut.u_reset.u_pkt_reset_in_pkt.q = 1'b1;
    force dut.u_reset.core_rst = 1'b0;
    force dut.u_reset.pkt_rst = 1'b0;
    force dut.u_reset.pkt_link_rst = 1'b0;
    #0.01;
    release dut.u_config.map_write;
    release dut.u_config.bank_write;
    release dut.u_config.field;
    release dut.u_config.bank;
    release dut.u_config.word;
    release dut.u_reset.u_core_reset_in_core.stage1;
    release dut.u_reset.u_core_reset_in_core.q;
    release dut.u_reset.u_pkt_reset_in_core.stage1;
    release dut.u_reset.u_pkt_reset_in_core.q;
    release dut.u_reset.u_core_reset_in_pkt.stage1;
    release dut.u_reset.u_core_reset_in_pkt.q;
    release dut.u_reset.u_pkt_reset_in_pkt.stage1;
    release dut.u_reset.u_pkt_reset_in_pkt.q;
    release dut.u_reset.core_rst;
    release dut.u_reset.pkt_rst;
    release dut.u_reset.pkt_link_rst;
  endtask

  // Verdict
  bit failed = 1'b0;

  function automatic void verdict_fail(string reason);
    if (failed) begin
      $display("INFO also: %s", reason);
    end else begin
      $display("FAIL scan exit: %s", reason);
    end
    failed = 1'b1;
  endfunction

  function automatic string records_text(record_t list[$]);
    string text = "";
    foreach (list[n]) begin
      text = {text, "\n  ", record_text(list[n])};
    end
    return text;
  endfunction

  initial begin
    record_t expected[$];
    record_t first_walk[$];
    int changed;
    int wrong;
    int match_count;
    bit reload;

    // Step 1: tables, context and a walk
    reload = !$test$plusargs("no_reload");
    build_tables();
    repeat (10) @(negedge clk_pkt);
    release_resets("step 1");
    send_packet(configuration(table_commands), expected);
    send_packet(configuration(context_commands), expected);
    send_packet(segment(), expected);
    wait_end_record("step 1");
    match_count = 0;
    foreach (expected[n]) begin
      match_count += !expected[n][64];
    end
    if (records != expected) begin
      verdict_fail($sformatf("step 1: records differ from the tables%s\nexpected:%s", records_text(records),
                             records_text(expected)));
    end else if (match_count == 0) begin
      verdict_fail("step 1: the segment gave no match record, so the walk proves little");
    end
    first_walk = records;
    wrong = wrong_loaded_words();
    if (wrong != 0) begin
      verdict_fail($sformatf("step 1: %0d loaded words do not hold what was loaded", wrong));
    end
    $display("INFO step 1: %0d table commands, %0d records (%0d matches) as predicted", table_commands.size(),
             records.size(), match_count);
    repeat (20) @(negedge clk_core);
    take_snapshot();

    // Step 2: scan session with both resets held
    @(negedge clk_core);
    scan_en = 1'b1;
    rst_core_n = 1'b0;
    rst_pkt_n = 1'b0;
    repeat (20) @(negedge clk_core);
    deposit_shift_state();
    scan_en = 1'b0;
    $display("INFO step 2: scan_en low at %0.3f ns with both resets held", $realtime);

    // Step 3: a few edges in functional mode, resets still held
    repeat (8) @(negedge clk_core);
    changed = changed_words();
    $display("INFO step 3: %0d memory words changed after scan exit", changed);
    if (changed == 0) begin
      verdict_fail("step 3: no memory word changed, so the hazard was not reproduced");
    end

    // Step 4: recovery, resets for eight clk_pkt cycles, tables again, context, the same walk
    repeat (8) @(negedge clk_pkt);
    records.delete();
    expected.delete();
    reference.reset();
    release_resets("step 4");
    if (reload) begin
      send_packet(configuration(table_commands), expected);
    end else begin
      $display("INFO step 4: tables not reloaded (+no_reload)");
    end
    send_packet(configuration(context_commands), expected);
    repeat (COMMAND_WAIT) begin
      wrong = wrong_loaded_words();
      if (wrong == 0) begin
        break;
      end
      @(negedge clk_core);
    end
    if (wrong != 0) begin
      verdict_fail($sformatf("step 4: %0d loaded words do not hold what was loaded after recovery", wrong));
    end
    send_packet(segment(), expected);
    wait_end_record("step 4");
    $display("INFO step 4: %0d loaded words wrong after recovery, %0d records", wrong, records.size());
    if (records != first_walk) begin
      verdict_fail($sformatf("step 4: records differ from step 1%s\nstep 1:%s", records_text(records),
                             records_text(first_walk)));
    end

    if (!failed) begin
      $display("PASS scan exit: %0d words changed after scan_en fell, all restored by the reload, %0d records as before",
               changed, records.size());
    end
    $finish;
  end

  initial begin
    #(20000.0);
    verdict_fail("run did not end within 20 us");
    $finish;
  end

endmodule
