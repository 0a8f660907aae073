// Self-checking top-level testbench of the walker slice
`include "sunshine_tb_reference.svh"
`include "sunshine_tb_tables.svh"

module sunshine_dfa_tb;

  // The sign-off bench runs the design with its own parameters. A build for another context count defines
  // BENCH_CONTEXTS in a file ahead of this one.
`ifdef BENCH_CONTEXTS
  localparam int CONTEXTS = `BENCH_CONTEXTS;
`else
  localparam int CONTEXTS = 32;
`endif

  localparam real PKT_PERIOD = 1.25;
  localparam int READY_LIMIT = 40;
  localparam int RESET_LATENCY = 4;
  localparam int STALL_LIMIT = 6000;
  localparam int FILE_LINES = 16384;
  localparam int WINDOW_FIRST = 64;
  localparam int WINDOW_END = 576;
  localparam int WINDOW_GUARD = 16;

  // Clocks and resets
  real core_period = 1.111;
  logic clk_core = 1'b0;
  logic clk_pkt = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_pkt_n = 1'b0;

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
  logic scan_en = 1'b0;
  logic [15:0] scan_in = 16'd0;
  logic [15:0] scan_out;

`ifdef BENCH_CONTEXTS
  sunshine_dfa #(
    .CONTEXTS(CONTEXTS)
  ) dut (
`else
  sunshine_dfa dut (
`endif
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
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Bench state
  sunshine_tb_reference reference = new(CONTEXTS);
  sunshine_tb_table_builder tables = new();
  string test_name = "workload";
  bit verbose = 1'b0;
  int errors = 0;
  string first_error = "";

  // Driver
  sunshine_tb_packet send_queue[$];
  // Handles are tested through this flag: Verilator folds away '== null' inside some conditions
  sunshine_tb_packet active_packet;
  bit have_packet = 1'b0;
  int beat_index = 0;
  int beat_wait = 0;
  bit input_hold = 1'b0;
  int gap_percent = 0;
  bit input_fire = 1'b0;
  longint beats_taken = 0;
  realtime first_data_time = 0.0;
  bit first_data_seen = 1'b0;
  bit input_stalled = 1'b0;
  longint input_stall_cycles = 0;

  // Monitor
  record_t expected[$];
  record_t legacy[$];
  record_t dropped_records[$];
  bit legacy_mode = 1'b0;
  bit legacy_core = 1'b0;
  bit legacy_owed = 1'b0;
  realtime legacy_deadline = 0.0;
  record_t last_taken = '0;
  bit last_taken_valid = 1'b0;
  int ready_percent = 100;
  bit ready_force_low = 1'b0;
  bit output_fire = 1'b0;
  record_t output_sample = '0;
  bit previous_valid = 1'b0;
  bit previous_fire = 1'b0;
  record_t previous_record = '0;
  realtime presented_since = 0.0;
  int stall_cycles = 0;
  longint records_taken = 0;
  realtime last_end_time = 0.0;
  realtime end_times[$];
  bit model_compare = 1'b0;
  int watch_flow = -1;
  realtime watch_last = 0.0;
  realtime watch_gap = 0.0;
  longint watch_records = 0;
  record_t model_expected[$];
  longint aborted_seen = 0;
  bit core_abort_window = 1'b0;

  // Sustained-rate window, seen at the input port
  bit port_packet_open = 1'b0;
  bit port_packet_data = 1'b0;
  longint port_segments = 0;
  longint port_segment = 0;
  longint window_bytes = 0;
  realtime last_input_stall = -1.0e9;
  realtime window_start = 0.0;
  realtime window_stop = 0.0;
  real window_start_gap = 0.0;
  real window_stop_gap = 0.0;
  bit window_started = 1'b0;
  bit window_stopped = 1'b0;

  // Reset control
  int core_reset_hold = 0;
  int pkt_reset_hold = 0;
  bit core_reset_active = 1'b0;
  bit pkt_reset_active = 1'b0;
  int core_reset_age = 0;
  int pkt_reset_age = 0;
  int ready_wait = -1;
  int ready_delay_low = 1000000;
  int ready_delay_high = -1;
  bit check_reset_outputs = 1'b0;
  bit poison_on_release = 1'b0;
  longint resets_done = 0;

  // Clock generation, with the two clocks starting at unrelated phases
  initial begin
    real core_high;
    real pkt_start;
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 1.111;
    end
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    core_high = $floor(core_period * 500.0 + 0.5) / 1000.0;
    pkt_start = 0.1 + 0.001 * $urandom_range(900);
    fork
      forever begin
        #(core_high) clk_core = 1'b1;
        #(core_period - core_high) clk_core = 1'b0;
      end
      begin
        #(pkt_start);
        forever begin
          #(PKT_PERIOD / 2.0) clk_pkt = 1'b1;
          #(PKT_PERIOD / 2.0) clk_pkt = 1'b0;
        end
      end
    join_none
  end

  // Failures
  function automatic void fail(string text);
    errors++;
    if (first_error == "") begin
      first_error = text;
    end
    $display("[%0.3f ns] BENCH ERROR %s", $realtime, text);
    if (errors >= 20) begin
      finish_bench();
    end
  endfunction

  function automatic void finish_bench();
    if (reference.errors > 0 && first_error == "") begin
      first_error = reference.first_error;
    end
    errors += reference.errors;
    $display("records taken %0d, beats taken %0d, bytes walked %0d, matches %0d, resets %0d",
             records_taken, beats_taken, reference.bytes_walked, reference.match_count, resets_done);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors, first: %s", errors, first_error);
    end
    $finish;
  endfunction

  function automatic void step(string text);
    $display("[%0.1f ns] %s", $realtime, text);
  endfunction

  // Packet builders
  function automatic sunshine_tb_packet data_segment(int tid, bit flow_start, int length, int split_percent = 0,
                                                      int alphabet = 256);
    sunshine_tb_packet packet = new();
    int left = length;
    int take;
    bit [63:0] word;
    packet.tid = 6'(tid);
    packet.user = {1'b0, flow_start};
    packet.label = "segment";
    while (left > 0) begin
      take = (left > 8) ? 8 : left;
      if (split_percent > 0 && $urandom_range(99) < split_percent) begin
        take = $urandom_range(take, 1);
      end
      word = {$urandom(), $urandom()};
      for (int lane = 0; lane < 8; lane++) begin
        if (alphabet < 256) begin
          word[8*lane +: 8] = 8'($urandom_range(alphabet - 1) * 7 + 3);
        end
        if (lane >= take) begin
          word[8*lane +: 8] = 8'($urandom());
        end
      end
      packet.add_beat(word, 8'((16'd1 << take) - 16'd1));
      left -= take;
    end
    if (length == 0) begin
      packet.add_beat({$urandom(), $urandom()}, 8'd0);
    end
    return packet;
  endfunction

  function automatic sunshine_tb_packet config_packet(bit [63:0] commands[$]);
    sunshine_tb_packet packet = new();
    packet.tid = 6'($urandom());
    packet.user = {1'b1, 1'($urandom())};
    packet.label = "configuration";
    foreach (commands[n]) begin
      packet.add_beat(commands[n], 8'hFF);
    end
    if (commands.size() == 0) begin
      packet.add_beat(64'd0, 8'hFF);
    end
    return packet;
  endfunction

  function automatic void send(sunshine_tb_packet packet);
    send_queue.push_back(packet);
  endfunction

  function automatic bit input_idle();
    return send_queue.size() == 0 && !have_packet;
  endfunction

  function automatic bit output_owed();
    return expected.size() > 0 || legacy_owed || (legacy_mode && legacy_core && last_taken_valid && !last_taken[64]);
  endfunction

  // Record taken from m_axis
  function automatic record_t aborted_record(record_t match);
    return end_record(match[61:56], match[53:47], 6'b100000);
  endfunction

  function automatic void note_taken(record_t record);
    if (verbose) begin
      $display("[%0.3f ns] took %s", $realtime, record_text(record));
    end
    last_taken = record;
    last_taken_valid = 1'b1;
    if (!record[64] && watch_flow >= 0 && record[61:56] == 6'(watch_flow)) begin
      if (watch_records > 0 && $realtime - watch_last > watch_gap) begin
        watch_gap = $realtime - watch_last;
      end
      watch_last = $realtime;
      watch_records++;
    end
    records_taken++;
    stall_cycles = 0;
    if (record[64]) begin
      last_end_time = $realtime;
      end_times.push_back($realtime);
    end
  endfunction

  function automatic void leave_legacy();
    legacy_mode = 1'b0;
    legacy_owed = 1'b0;
    if (core_abort_window) begin
      core_abort_window = 1'b0;
      last_taken_valid = 1'b0;
    end
    dropped_records = legacy;
    legacy.delete();
  endfunction

  function automatic bit was_dropped(record_t record);
    foreach (dropped_records[n]) begin
      if (dropped_records[n] == record) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void take_record(record_t record);
    record_t want;
    if (legacy_mode) begin
      if (legacy.size() > 0 && record == legacy[0] && presented_since <= legacy_deadline) begin
        void'(legacy.pop_front());
        legacy_owed = 1'b0;
        note_taken(record);
        return;
      end
      if (core_abort_window && last_taken_valid && !last_taken[64] && record == aborted_record(last_taken) &&
          presented_since <= legacy_deadline) begin
        leave_legacy();
        aborted_seen++;
        note_taken(record);
        return;
      end
      if (legacy_core && last_taken_valid && !last_taken[64]) begin
        want = aborted_record(last_taken);
        leave_legacy();
        if (record != want) begin
          fail($sformatf("cut output packet not closed: expected %s, got %s", record_text(want),
                         record_text(record)));
        end else begin
          aborted_seen++;
        end
        note_taken(record);
        return;
      end
      if (legacy_owed) begin
        fail($sformatf("the beat presented when the reset came was not kept: got %s", record_text(record)));
      end
      leave_legacy();
    end

    if ((expected.size() == 0 || record != expected[0]) && was_dropped(record)) begin
      fail($sformatf("record %s from before the reset was presented %0.1f ns after it", record_text(record),
                     presented_since - (legacy_deadline - RESET_LATENCY * PKT_PERIOD)));
      note_taken(record);
      return;
    end
    if (expected.size() == 0) begin
      fail($sformatf("unexpected record %s", record_text(record)));
      note_taken(record);
      return;
    end
    want = expected.pop_front();
    if (record != want) begin
      fail($sformatf("record mismatch: expected %s, got %s", record_text(want), record_text(record)));
    end
    if (model_compare) begin
      if (model_expected.size() == 0) begin
        fail($sformatf("record %s beyond the model's expected file", record_text(record)));
      end else begin
        want = model_expected.pop_front();
        if (record != want) begin
          fail($sformatf("record differs from the model's file: model %s, got %s", record_text(want),
                         record_text(record)));
        end
      end
    end
    note_taken(record);
  endfunction

  // Resets
  function automatic void core_reset_assert();
    if (verbose) begin
      $display("[%0.3f ns] core reset, %0d records owed", $realtime, expected.size());
    end
    rst_core_n = 1'b0;
    core_reset_active = 1'b1;
    core_reset_age = 0;
    ready_wait = -1;
    resets_done++;
    if (have_packet && beat_index > 0) begin
      active_packet.dropped = 1'b1;
    end
    foreach (expected[n]) begin
      legacy.push_back(expected[n]);
    end
    expected.delete();
    if (!legacy_mode) begin
      legacy_core = 1'b1;
    end
    legacy_mode = 1'b1;
    legacy_owed = legacy_owed || (previous_valid && !previous_fire);
    legacy_deadline = $realtime + RESET_LATENCY * PKT_PERIOD;
    reference.reset();
  endfunction

  function automatic void pkt_reset_assert();
    rst_pkt_n = 1'b0;
    pkt_reset_active = 1'b1;
    pkt_reset_age = 0;
    ready_wait = -1;
    resets_done++;
    have_packet = 1'b0;
    beat_index = 0;
    beat_wait = 0;
    port_packet_open = 1'b0;
    foreach (expected[n]) begin
      legacy.push_back(expected[n]);
    end
    expected.delete();
    // A core reset that came first can still close its cut packet in this reset's first cycles
    core_abort_window = legacy_mode && legacy_core;
    legacy_mode = 1'b1;
    legacy_core = 1'b0;
    legacy_owed = 1'b0;
    last_taken_valid = core_abort_window && last_taken_valid;
    previous_valid = 1'b0;
    legacy_deadline = $realtime + RESET_LATENCY * PKT_PERIOD;
    reference.reset();
  endfunction

  // Beats after the one on the bus are replaced, so that the block would show it if it applied them
  function automatic void poison_rest();
    for (int n = beat_index + 1; n < active_packet.size(); n++) begin
      active_packet.data[n] = tables.poison_command(n);
    end
  endfunction

  function automatic void reset_control();
    if (core_reset_hold > 0) begin
      if (!core_reset_active) begin
        core_reset_assert();
      end
      core_reset_hold--;
    end else if (core_reset_active) begin
      rst_core_n = 1'b1;
      core_reset_active = 1'b0;
      if (poison_on_release && have_packet && active_packet.user[1] && beat_index > 0) begin
        poison_rest();
      end
      if (!pkt_reset_active) begin
        ready_wait = 0;
      end
    end
    if (pkt_reset_hold > 0) begin
      if (!pkt_reset_active) begin
        pkt_reset_assert();
      end
      pkt_reset_hold--;
    end else if (pkt_reset_active) begin
      rst_pkt_n = 1'b1;
      pkt_reset_active = 1'b0;
      previous_valid = 1'b0;
      if (!core_reset_active) begin
        ready_wait = 0;
      end
    end
  endfunction

  // Input beat taken at the last rising edge
  function automatic void commit_input();
    if (!input_fire || !have_packet) begin
      return;
    end
    beats_taken++;
    if (beat_index == 0) begin
      if (core_reset_active) begin
        active_packet.dropped = 1'b1;
      end
      if (!active_packet.user[1] && !first_data_seen) begin
        first_data_seen = 1'b1;
        first_data_time = $realtime;
      end
      if (!active_packet.dropped) begin
        reference.begin_packet(active_packet.tid, active_packet.user);
      end
    end
    if (!active_packet.dropped) begin
      reference.packet_beat(active_packet.data[beat_index], active_packet.keep[beat_index], expected);
    end
    beat_index++;
    beat_wait = 0;
    if (beat_index == active_packet.size()) begin
      if (verbose) begin
        $display("[%0.3f ns] packet %s tid %0d user %b beats %0d%s", $realtime, active_packet.label,
                 active_packet.tid, active_packet.user, active_packet.size(), active_packet.dropped ? " dropped" : "");
      end
      if (!active_packet.dropped) begin
        reference.end_packet(expected);
      end
      have_packet = 1'b0;
      beat_index = 0;
    end
  endfunction

  function automatic void drive_input();
    bit idle;
    if (s_axis_tvalid && !input_fire && !pkt_reset_active) begin
      return;
    end
    if (!have_packet && send_queue.size() > 0 && !input_hold && !core_reset_active && !pkt_reset_active) begin
      active_packet = send_queue.pop_front();
      have_packet = 1'b1;
      beat_index = 0;
      beat_wait = 0;
    end
    idle = !have_packet || pkt_reset_active;
    if (!idle && beat_index == 0 && (input_hold || core_reset_active)) begin
      idle = 1'b1;
    end
    if (!idle && beat_wait < active_packet.delay[beat_index]) begin
      beat_wait++;
      idle = 1'b1;
    end
    if (!idle && gap_percent > 0 && $urandom_range(99) < gap_percent) begin
      idle = 1'b1;
    end
    if (idle) begin
      s_axis_tvalid = 1'b0;
      s_axis_tdata = {$urandom(), $urandom()};
      s_axis_tkeep = 8'($urandom());
      s_axis_tlast = 1'($urandom());
      s_axis_tid = 6'($urandom());
      s_axis_tuser = 2'($urandom());
      return;
    end
    s_axis_tvalid = 1'b1;
    s_axis_tdata = active_packet.data[beat_index];
    s_axis_tkeep = active_packet.keep[beat_index];
    s_axis_tlast = (beat_index == active_packet.size() - 1);
    s_axis_tid = active_packet.tid;
    s_axis_tuser = active_packet.user;
  endfunction

  // Segments are numbered by their first beat taken. A window end must come shortly after a stall, when the
  // byte buffer is full and bytes taken equal bytes walked. The walker frees words in bursts, so s_axis_tready
  // can stay high for about ten beats while the buffer is still full.
  function automatic void measure_window();
    if (s_axis_tvalid && !s_axis_tready) begin
      last_input_stall = $realtime;
    end
    if (!(s_axis_tvalid && s_axis_tready)) begin
      return;
    end
    if (!port_packet_open) begin
      port_packet_open = 1'b1;
      port_packet_data = !s_axis_tuser[1];
      if (port_packet_data) begin
        port_segment = port_segments;
        port_segments++;
        if (port_segment == WINDOW_FIRST) begin
          window_started = 1'b1;
          window_start = $realtime;
          window_start_gap = ($realtime - last_input_stall) / PKT_PERIOD;
        end
        if (port_segment == WINDOW_END) begin
          window_stopped = 1'b1;
          window_stop = $realtime;
          window_stop_gap = ($realtime - last_input_stall) / PKT_PERIOD;
        end
      end
    end
    if (port_packet_data && port_segment >= WINDOW_FIRST && port_segment < WINDOW_END) begin
      window_bytes += $countones(s_axis_tkeep);
    end
    if (s_axis_tlast) begin
      port_packet_open = 1'b0;
    end
  endfunction

  function automatic void sample();
    record_t presented;
    presented = {m_axis_tlast, m_axis_tdata};

    if (verbose && (core_reset_active || pkt_reset_active || ready_wait >= 0)) begin
      $display("[%0.3f ns] rst_core_n %b rst_pkt_n %b s_axis_tready %b m_axis_tvalid %b m_axis_tready %b %s",
               $realtime, rst_core_n, rst_pkt_n, s_axis_tready, m_axis_tvalid, m_axis_tready, record_text(presented));
    end

    // Reset behaviour at the ports
    if (core_reset_active) begin
      core_reset_age++;
      if (check_reset_outputs && core_reset_age > RESET_LATENCY && s_axis_tready) begin
        fail($sformatf("s_axis_tready high %0d clk_pkt edges into the core reset", core_reset_age - 1));
      end
    end
    if (pkt_reset_active) begin
      pkt_reset_age++;
      if (check_reset_outputs && pkt_reset_age > RESET_LATENCY && s_axis_tready) begin
        fail($sformatf("s_axis_tready high %0d clk_pkt edges into the interface reset", pkt_reset_age - 1));
      end
      if (check_reset_outputs && pkt_reset_age > RESET_LATENCY && m_axis_tvalid) begin
        fail($sformatf("m_axis_tvalid high %0d clk_pkt edges into the interface reset", pkt_reset_age - 1));
      end
    end
    if (ready_wait >= 0) begin
      if (s_axis_tready) begin
        ready_delay_low = (ready_wait < ready_delay_low) ? ready_wait : ready_delay_low;
        ready_delay_high = (ready_wait > ready_delay_high) ? ready_wait : ready_delay_high;
        ready_wait = -1;
      end else begin
        ready_wait++;
        if (ready_wait > READY_LIMIT) begin
          fail($sformatf("s_axis_tready still low %0d cycles after the reset ended", READY_LIMIT));
          ready_wait = -1;
        end
      end
    end

    // Output beats stay until taken, through a core reset too
    if (previous_valid && !previous_fire && !pkt_reset_active && rst_pkt_n) begin
      if (!m_axis_tvalid) begin
        fail($sformatf("m_axis_tvalid fell before %s was taken", record_text(previous_record)));
      end else if (presented != previous_record) begin
        fail($sformatf("m_axis beat changed before it was taken: %s became %s", record_text(previous_record),
                       record_text(presented)));
      end
    end
    if (m_axis_tvalid && (!previous_valid || previous_fire)) begin
      presented_since = $realtime;
    end

    if (legacy_mode && m_axis_tvalid && presented_since <= legacy_deadline && !pkt_reset_active) begin
      legacy_owed = 1'b1;
    end
    if (legacy_mode && !legacy_owed && $realtime > legacy_deadline &&
        !(legacy_core && last_taken_valid && !last_taken[64])) begin
      leave_legacy();
    end

    measure_window();
    input_fire = s_axis_tvalid && s_axis_tready;
    input_stalled = input_stalled || (s_axis_tvalid && !s_axis_tready && !core_reset_active && !pkt_reset_active);
    if (s_axis_tvalid && !s_axis_tready) begin
      input_stall_cycles++;
    end
    output_fire = m_axis_tvalid && m_axis_tready;
    output_sample = presented;
    previous_valid = m_axis_tvalid;
    previous_fire = output_fire;
    previous_record = presented;

    if (m_axis_tready && !output_fire && output_owed()) begin
      stall_cycles++;
      if (stall_cycles > STALL_LIMIT) begin
        fail($sformatf("no record for %0d cycles while %0d are owed", STALL_LIMIT, expected.size()));
        finish_bench();
      end
    end
  endfunction

  // Packet-side schedule: commit what the last edge took, apply resets, drive, then sample before the next edge
  initial begin
    forever begin
      @(negedge clk_pkt);
      commit_input();
      if (output_fire) begin
        take_record(output_sample);
        output_fire = 1'b0;
      end
      reset_control();
      drive_input();
      m_axis_tready = !ready_force_low && ($urandom_range(99) < ready_percent);
      // Nothing is taken before the first reset has acted, since the block starts in any state
      if (!check_reset_outputs) begin
        m_axis_tready = 1'b0;
      end
      #(PKT_PERIOD / 4.0);
      sample();
    end
  end

  // Waiting
  task automatic wait_cycles(int cycles);
    repeat (cycles) @(negedge clk_pkt);
  endtask

  task automatic wait_idle(int limit, string what);
    int waited = 0;
    while (!input_idle() || output_owed() || legacy_mode) begin
      @(negedge clk_pkt);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s did not finish within %0d cycles (%0d records owed, %0d packets unsent)", what, limit,
                       expected.size(), send_queue.size()));
        finish_bench();
      end
    end
    #(PKT_PERIOD / 2.0);
  endtask

  // A packet held back for the reset is offered in the first cycle after release
  task automatic reset_core(int cycles);
    core_reset_hold = cycles;
    wait (core_reset_active);
    input_hold = 1'b0;
    wait (!core_reset_active);
  endtask

  task automatic reset_pkt(int cycles);
    pkt_reset_hold = cycles;
    wait (pkt_reset_active);
    input_hold = 1'b0;
    wait (!pkt_reset_active);
  endtask

  // Tables and contexts
  function automatic void context_commands(ref bit [63:0] commands[$], input int first, input int last);
    for (int c = first; c <= last; c++) begin
      commands.push_back(command_context(6'(c), 1'b1, 2'(c % 4), tables.start_row(c % 4, c)));
    end
  endfunction

  function automatic void build_random_tables(int accept_percent);
    tables.random_group(0, 12, 16, accept_percent, 1'b1);
    tables.random_group(1, 8, 64, accept_percent, 1'b0);
    tables.random_group(2, 6, 5, accept_percent, 1'b0);
    tables.random_group(3, 16, 23, accept_percent, 1'b1);
  endfunction

  task automatic load_random_tables(int accept_percent);
    bit [63:0] commands[$];
    build_random_tables(accept_percent);
    tables.load_commands(commands);
    context_commands(commands, 0, 31);
    send(config_packet(commands));
  endtask

  function automatic void traffic(int segments, int min_length, int max_length, int split_percent = 0,
                                  int alphabet = 256);
    for (int n = 0; n < segments; n++) begin
      send(data_segment(n % 32, 1'b0, $urandom_range(max_length, min_length), split_percent, alphabet));
    end
  endfunction

  // Model files
  bit [87:0] beat_lines[FILE_LINES];
  bit [63:0] record_lines[FILE_LINES];
  bit [31:0] map_lines[256];
  bit [15:0] start_lines[256];
  bit [31:0] data_lines[FILE_LINES];
  bit [38:0] codeword_lines[FILE_LINES];

  function automatic void read_beats(string file);
    sunshine_tb_packet packet;
    bit open = 1'b0;
    for (int n = 0; n < FILE_LINES; n++) begin
      beat_lines[n] = '1;
    end
    $readmemh(file, beat_lines);
    for (int n = 0; n < FILE_LINES; n++) begin
      if (beat_lines[n] == '1) begin
        break;
      end
      if (!open) begin
        packet = new();
        open = 1'b1;
        packet.tid = beat_lines[n][85:80];
        packet.user = beat_lines[n][77:76];
        packet.label = file;
      end
      packet.add_beat(beat_lines[n][63:0], beat_lines[n][71:64]);
      if (beat_lines[n][72]) begin
        send(packet);
        open = 1'b0;
      end
    end
    if (open) begin
      fail($sformatf("%s ends inside a packet", file));
    end
  endfunction

  function automatic void read_model_expected(string file);
    for (int n = 0; n < FILE_LINES; n++) begin
      record_lines[n] = '1;
    end
    $readmemh(file, record_lines);
    model_expected.delete();
    for (int n = 0; n < FILE_LINES; n++) begin
      if (record_lines[n] == '1) begin
        break;
      end
      model_expected.push_back({record_lines[n][63:62] == 2'd1, record_lines[n]});
    end
  endfunction

  // The model's codewords must follow the interface's code
  function automatic void check_model_codewords();
    int wrong = 0;
    for (int n = 0; n < FILE_LINES; n++) begin
      data_lines[n] = 32'd0;
      codeword_lines[n] = 39'd0;
    end
    $readmemh("tests/cases/bank_data.hex", data_lines);
    $readmemh("tests/cases/bank_codewords.hex", codeword_lines);
    for (int n = 0; n < FILE_LINES; n++) begin
      if (codeword_lines[n] != secded_encode(data_lines[n])) begin
        wrong++;
      end
    end
    if (wrong > 0) begin
      fail($sformatf("%0d codewords of the model differ from the interface's SEC-DED code", wrong));
    end
  endfunction

  function automatic void read_start_rows();
    for (int n = 0; n < 256; n++) begin
      start_lines[n] = 16'd0;
    end
    $readmemh("tests/cases/start_rows.hex", start_lines);
  endfunction

  function automatic real core_cycles(realtime from, realtime to);
    return (to - from) / core_period;
  endfunction

  // Bytes of segments 64 to 575 over the time from the first beat of segment 64 to that of segment 576
  function automatic void print_window_rate(string figure);
    real cycles;
    if (!window_started || !window_stopped) begin
      fail($sformatf("only %0d data segments reached the input, too few for the rate window", port_segments));
      return;
    end
    cycles = core_cycles(window_start, window_stop);
    $display("%0d bytes of segments %0d to %0d in %0.1f core cycles, input stalled %0.0f and %0.0f cycles before the ends",
             window_bytes, WINDOW_FIRST, WINDOW_END - 1, cycles, window_start_gap, window_stop_gap);
    if (window_start_gap > WINDOW_GUARD || window_stop_gap > WINDOW_GUARD) begin
      fail($sformatf("s_axis_tready was not low within %0d cycles before both ends of the rate window", WINDOW_GUARD));
    end
    $display("FIGURE %s %0.3f", figure, window_bytes / cycles);
  endfunction

  function automatic void print_bank_spread();
    longint total = 0;
    real share;
    real largest = 0.0;
    string line = "bank spread (percent of transitions):";
    for (int bank = 0; bank < 8; bank++) begin
      total += reference.bank_reads[bank];
    end
    for (int bank = 0; bank < 8; bank++) begin
      share = (total > 0) ? 100.0 * reference.bank_reads[bank] / total : 0.0;
      largest = (share > largest) ? share : largest;
      line = {line, $sformatf(" %0.1f", share)};
    end
    $display("%s", line);
    $display("FIGURE bank_max_percent %0.2f", largest);
  endfunction

  // Start: both domains in reset with both clocks running
  task automatic start_bench();
    ready_percent = 100;
    core_reset_hold = 8;
    pkt_reset_hold = 8;
    @(negedge clk_pkt);
    while (core_reset_active || pkt_reset_active || core_reset_hold > 0) begin
      @(negedge clk_pkt);
    end
    check_reset_outputs = 1'b1;
  endtask

  `include "sunshine_tb_tests.svh"

  // Test selection and watchdog
  initial begin
    #1;
    case (test_name)
      "workload": test_workload();
      "wake": test_wake();
      "boundary": test_boundary();
      "storm": test_storm();
      "reset_core": test_reset_core();
      "reset_pkt": test_reset_pkt();
      "empty": test_empty();
      "unconfigured": test_unconfigured();
      "config": test_config();
      "ecc": test_ecc();
      "accept_rate": test_accept_rate();
      "review": test_review();
      "fair_share": test_fair_share();
      "reset_edges": test_reset_edges();
      "bank_share": test_bank_share();
      "bank_storm": test_bank_storm();
      "four_of_eight": test_four_of_eight();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

  // The longest run takes about 150 us
  initial begin
    #(300000.0);
    fail("watchdog: the run did not end within 300 us of simulated time");
    finish_bench();
  end

endmodule

