// Four-state run of a netlist: control outputs known after reset, record data known while valid
`timescale 1ns / 1ps
`include "sunshine_tb_reference.svh"
`include "sunshine_tb_tables.svh"

module sunshine_xprop_tb;

  localparam real CORE_PERIOD = 1.111;
  localparam real PKT_PERIOD = 1.25;
  localparam real SETTLE = 0.1;
  localparam int IDLE_LIMIT = 400;
  localparam realtime TIME_LIMIT = 60000.0;

  // Clocks and resets
  logic clk_core = 1'b0;
  logic clk_pkt = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_pkt_n = 1'b0;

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
  logic m_axis_tready = 1'b0;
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
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  // Tallies
  bit armed = 1'b0;
  longint pkt_samples = 0;
  longint core_samples = 0;
  longint unknown_count[string];
  realtime first_unknown[string];
  realtime last_unknown[string];
  longint unknown_while_valid[string];
  longint valid_samples = 0;
  longint records_taken = 0;
  longint beats_taken = 0;
  int idle_cycles = 0;

  function automatic void note_unknown(string name, bit unknown);
    if (!unknown) begin
      return;
    end
    if (!unknown_count.exists(name)) begin
      unknown_count[name] = 0;
      unknown_while_valid[name] = 0;
      first_unknown[name] = $realtime;
    end
    unknown_count[name]++;
    last_unknown[name] = $realtime;
    if (m_axis_tvalid === 1'b1) begin
      unknown_while_valid[name]++;
    end
  endfunction

  function automatic void check_outputs();
    note_unknown("s_axis_tready", $isunknown(s_axis_tready));
    note_unknown("m_axis_tvalid", $isunknown(m_axis_tvalid));
    note_unknown("m_axis_tlast", $isunknown(m_axis_tlast));
    if (m_axis_tvalid === 1'b1) begin
      valid_samples++;
      note_unknown("m_axis_tdata", $isunknown(m_axis_tdata));
    end
  endfunction

  // Input driver: beats change at the falling edge of clk_pkt and are judged taken once the inputs settle
  sunshine_tb_packet send_queue[$];
  sunshine_tb_packet active_packet;
  bit have_packet = 1'b0;
  int beat_index = 0;
  bit input_fire = 1'b0;
  bit output_fire = 1'b0;

  always @(negedge rst_pkt_n) begin
    have_packet = 1'b0;
    beat_index = 0;
  end

  always @(negedge clk_pkt) begin
    if (input_fire && have_packet) begin
      beats_taken++;
      beat_index++;
      if (beat_index == active_packet.size()) begin
        have_packet = 1'b0;
        beat_index = 0;
      end
    end
    if (output_fire) begin
      records_taken++;
    end
    if (!have_packet && send_queue.size() > 0 && rst_core_n && rst_pkt_n) begin
      active_packet = send_queue.pop_front();
      have_packet = 1'b1;
      beat_index = 0;
    end
    if (have_packet && rst_pkt_n) begin
      s_axis_tvalid = 1'b1;
      s_axis_tdata = active_packet.data[beat_index];
      s_axis_tkeep = active_packet.keep[beat_index];
      s_axis_tlast = (beat_index == active_packet.size() - 1);
      s_axis_tid = active_packet.tid;
      s_axis_tuser = active_packet.user;
    end else begin
      s_axis_tvalid = 1'b0;
      s_axis_tdata = {$urandom(), $urandom()};
      s_axis_tkeep = 8'($urandom());
      s_axis_tlast = 1'($urandom());
      s_axis_tid = 6'($urandom());
      s_axis_tuser = 2'($urandom());
    end
    m_axis_tready = ($urandom_range(99) < 75);

    #(SETTLE);
    input_fire = (s_axis_tvalid === 1'b1) && (s_axis_tready === 1'b1);
    output_fire = (m_axis_tvalid === 1'b1) && (m_axis_tready === 1'b1);
    if (armed) begin
      pkt_samples++;
      check_outputs();
      idle_cycles = (m_axis_tvalid === 1'b1 || have_packet || send_queue.size() > 0) ? 0 : idle_cycles + 1;
    end
  end

  always @(negedge clk_core) begin
    if (armed) begin
      core_samples++;
      check_outputs();
    end
  end

  // Stimulus
  sunshine_tb_table_builder tables = new();

  function automatic sunshine_tb_packet segment(int tid, int length);
    sunshine_tb_packet packet = new();
    int left = length;
    int take;
    packet.tid = 6'(tid);
    packet.user = 2'b00;
    packet.label = "segment";
    while (left > 0) begin
      take = (left > 8) ? 8 : left;
      packet.add_beat({$urandom(), $urandom()}, 8'((16'd1 << take) - 16'd1));
      left -= take;
    end
    return packet;
  endfunction

  function automatic sunshine_tb_packet configuration(bit [63:0] commands[$]);
    sunshine_tb_packet packet = new();
    packet.tid = 6'd0;
    packet.user = 2'b10;
    packet.label = "configuration";
    foreach (commands[n]) begin
      packet.add_beat(commands[n], 8'hFF);
    end
    return packet;
  endfunction

  function automatic void configure_contexts(int count);
    bit [63:0] commands[$];
    for (int c = 0; c < count; c++) begin
      commands.push_back(command_context(6'(c), 1'b1, 2'(c % 2), tables.start_row(c % 2, c)));
    end
    send_queue.push_back(configuration(commands));
  endfunction

  function automatic void traffic(int segments, int contexts);
    for (int n = 0; n < segments; n++) begin
      send_queue.push_back(segment(n % contexts, $urandom_range(40, 8)));
    end
  endfunction

  task automatic pkt_cycles(int count);
    repeat (count) @(negedge clk_pkt);
  endtask

  task automatic wait_drained();
    wait (idle_cycles >= IDLE_LIMIT);
  endtask

  function automatic void phase(string text);
    $display("INFO %0.1f ns: %s (%0d beats in, %0d records out, %0d packets queued)", $realtime, text, beats_taken,
             records_taken, send_queue.size() + have_packet);
  endfunction

  initial begin
    bit [63:0] commands[$];

    // Both resets, then release with both clocks running
    pkt_cycles(10);
    @(negedge clk_core) rst_core_n = 1'b1;
    pkt_cycles(3);
    rst_pkt_n = 1'b1;
    pkt_cycles(1);
    armed = 1'b1;
    phase("both resets released");

    // A segment for a context that is not configured yet
    traffic(1, 1);

    // Tables and contexts, then traffic
    tables.random_group(0, 6, 8, 30, 1'b0);
    tables.random_group(1, 4, 5, 30, 1'b0);
    tables.load_commands(commands);
    send_queue.push_back(configuration(commands));
    configure_contexts(8);
    traffic(16, 8);
    wait_drained();

    // Core reset alone in mid-traffic
    configure_contexts(8);
    traffic(12, 8);
    wait (records_taken > 0 && send_queue.size() < 6);
    phase("core reset");
    rst_core_n = 1'b0;
    pkt_cycles(6);
    rst_core_n = 1'b1;
    configure_contexts(8);
    traffic(8, 8);
    wait_drained();

    // Interface reset alone in mid-traffic
    configure_contexts(8);
    traffic(12, 8);
    wait (send_queue.size() < 6);
    phase("interface reset");
    rst_pkt_n = 1'b0;
    pkt_cycles(6);
    rst_pkt_n = 1'b1;
    configure_contexts(8);
    traffic(8, 8);
    wait_drained();
    phase("drained");

    report();
  end

  initial begin
    #(TIME_LIMIT);
    $display("FAIL run did not drain within %0.0f ns (%0d packets unsent, %0d records taken)", TIME_LIMIT,
             send_queue.size(), records_taken);
    report();
  end

  // One line per item
  function automatic void report();
    report_item("s_axis_tready", $sformatf("%0d clk_pkt and %0d clk_core samples after reset", pkt_samples,
                                           core_samples));
    report_item("m_axis_tvalid", $sformatf("%0d clk_pkt and %0d clk_core samples after reset", pkt_samples,
                                           core_samples));
    report_item("m_axis_tlast", $sformatf("%0d clk_pkt and %0d clk_core samples after reset", pkt_samples,
                                          core_samples));
    if (records_taken == 0 || valid_samples == 0) begin
      $display("FAIL m_axis_tdata: no record left the block, so nothing was judged");
    end else begin
      report_item("m_axis_tdata", $sformatf("%0d samples with m_axis_tvalid high, %0d records taken, %0d beats in",
                                            valid_samples, records_taken, beats_taken));
    end
    $finish;
  endfunction

  function automatic void report_item(string name, string figure);
    if (unknown_count.exists(name)) begin
      $display("FAIL %s unknown in %0d samples (%0d with m_axis_tvalid high), from %0.3f to %0.3f ns, of %s", name,
               unknown_count[name], unknown_while_valid[name], first_unknown[name], last_unknown[name], figure);
    end else begin
      $display("PASS %s known in every one of %s", name, figure);
    end
  endfunction

endmodule
