// Scan shift through every chain of the stitched netlist, with the tables kept across it
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam real PERIOD = 10.0;
  localparam int EXTRA_BITS = 128;

  // Table words written before the shift
  // The bank word is written raw so that its check bits are known. The
  // hierarchical names below hold the same bank and byte.
  localparam logic [2:0] BANK = 3'd3;
  localparam logic [10:0] BANK_ADDRESS = 11'h2a5;
  localparam logic [38:0] BANK_WORD = 39'h5a_c3e1_0f96;
  localparam logic [7:0] CLASS_BYTE = 8'h9c;
  localparam logic [31:0] CLASS_WORD = 32'h2b1d_0e37;

  logic clk_core = 1'b0;
  logic clk_pkt = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_pkt_n = 1'b0;
  logic [63:0] s_axis_tdata = '0;
  logic [7:0] s_axis_tkeep = '0;
  logic s_axis_tlast = 1'b0;
  logic [5:0] s_axis_tid = '0;
  logic [1:0] s_axis_tuser = '0;
  logic s_axis_tvalid = 1'b0;
  wire s_axis_tready;
  wire [63:0] m_axis_tdata;
  wire m_axis_tlast;
  wire m_axis_tvalid;
  logic m_axis_tready = 1'b1;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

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
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Both clocks at the shift rate
  always #(PERIOD / 2) clk_core = ~clk_core;
  always #(PERIOD / 2) clk_pkt = ~clk_pkt;

  // Chain report
  int length [CHAINS];
  int inversions [CHAINS];
  string domain [CHAINS];
  int listed = 0;

  task automatic read_report();
    string path;
    string line;
    int file;
    int index;
    int chain_length;
    int chain_inversions;
    string chain_domain;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "FAIL setup: no chain report given (+chains=FILE)");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "FAIL setup: cannot open %s", path);
    end
    void'($fgets(line, file));
    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "%d %d %s %d", index, chain_length, chain_domain, chain_inversions) != 4) begin
        continue;
      end
      if (index < 0 || index >= CHAINS) begin
        $fatal(1, "FAIL setup: chain %0d in %s is out of range", index, path);
      end
      length[index] = chain_length;
      domain[index] = chain_domain;
      inversions[index] = chain_inversions;
      listed++;
    end
    $fclose(file);
  endtask

  // One configuration beat, offered at a falling edge of clk_pkt
  task automatic send_command(input logic [63:0] command, input logic last);
    logic taken;
    s_axis_tdata = command;
    s_axis_tkeep = 8'hff;
    s_axis_tlast = last;
    s_axis_tuser = 2'b10;
    s_axis_tvalid = 1'b1;
    do begin
      taken = s_axis_tready;
      @(negedge clk_pkt);
    end while (taken !== 1'b1);
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
  endtask

  // Tables seen through the bench's own macro models
  logic [38:0] bank_before [2048];
  logic [31:0] class_before [4][256];

  function automatic logic tables_written();
    return dut.\u_walker.g_bank[3].u_bank_port.u_bank.u_ram .memory[BANK_ADDRESS] === BANK_WORD
        && dut.\u_walker.g_lane[0].u_lane.u_class_map.u_ram .memory[CLASS_BYTE] === CLASS_WORD
        && dut.\u_walker.g_lane[1].u_lane.u_class_map.u_ram .memory[CLASS_BYTE] === CLASS_WORD
        && dut.\u_walker.g_lane[2].u_lane.u_class_map.u_ram .memory[CLASS_BYTE] === CLASS_WORD
        && dut.\u_walker.g_lane[3].u_lane.u_class_map.u_ram .memory[CLASS_BYTE] === CLASS_WORD;
  endfunction

  task automatic save_tables();
    bank_before = dut.\u_walker.g_bank[3].u_bank_port.u_bank.u_ram .memory;
    class_before[0] = dut.\u_walker.g_lane[0].u_lane.u_class_map.u_ram .memory;
    class_before[1] = dut.\u_walker.g_lane[1].u_lane.u_class_map.u_ram .memory;
    class_before[2] = dut.\u_walker.g_lane[2].u_lane.u_class_map.u_ram .memory;
    class_before[3] = dut.\u_walker.g_lane[3].u_lane.u_class_map.u_ram .memory;
  endtask

  function automatic int changed_words();
    int count = 0;
    for (int address = 0; address < 2048; address++) begin
      count += dut.\u_walker.g_bank[3].u_bank_port.u_bank.u_ram .memory[address] !== bank_before[address];
    end
    for (int address = 0; address < 256; address++) begin
      count += dut.\u_walker.g_lane[0].u_lane.u_class_map.u_ram .memory[address] !== class_before[0][address];
      count += dut.\u_walker.g_lane[1].u_lane.u_class_map.u_ram .memory[address] !== class_before[1][address];
      count += dut.\u_walker.g_lane[2].u_lane.u_class_map.u_ram .memory[address] !== class_before[2][address];
      count += dut.\u_walker.g_lane[3].u_lane.u_class_map.u_ram .memory[address] !== class_before[3][address];
    end
    return count;
  endfunction

  // Shift patterns, one random bit stream a chain
  bit pattern [CHAINS][];
  int checked [CHAINS];
  int errors [CHAINS];
  int first_error [CHAINS];
  logic first_value [CHAINS];
  int failures = 0;

  initial begin
    int longest;
    int shift_cycles;
    int wait_cycles;
    int changed;

    read_report();
    if (listed != CHAINS) begin
      $display("FAIL report: %0d chains listed, %0d expected", listed, CHAINS);
      failures++;
    end
    longest = 0;
    foreach (length[index]) begin
      longest = length[index] > longest ? length[index] : longest;
    end

    // Reset and the table writes, in functional mode
    repeat (20) @(negedge clk_pkt);
    rst_core_n = 1'b1;
    rst_pkt_n = 1'b1;
    wait_cycles = 0;
    while (s_axis_tready !== 1'b1 && wait_cycles < 200) begin
      @(negedge clk_pkt);
      wait_cycles++;
    end
    if (s_axis_tready !== 1'b1) begin
      $fatal(1, "FAIL setup: s_axis_tready still %b 200 cycles after reset", s_axis_tready);
    end
    send_command({4'd1, 20'd0, CLASS_BYTE, CLASS_WORD}, 1'b0);
    send_command({4'd3, 1'b0, BANK, 5'd0, BANK_ADDRESS, 1'b0, BANK_WORD}, 1'b1);
    wait_cycles = 0;
    while (!tables_written() && wait_cycles < 2000) begin
      @(negedge clk_core);
      wait_cycles++;
    end
    if (!tables_written()) begin
      $fatal(1, "FAIL setup: the configuration packet did not reach bank %0d and the class maps", BANK);
    end
    save_tables();

    // Shift
    // Each bit leaves a chain after as many rising edges as the chain has
    // flops, inverted once for each inversion along it.
    shift_cycles = longest + EXTRA_BITS;
    foreach (pattern[index]) begin
      pattern[index] = new[shift_cycles];
      for (int cycle = 0; cycle < shift_cycles; cycle++) begin
        pattern[index][cycle] = $urandom_range(1, 0);
      end
    end
    @(negedge clk_core);
    scan_en = 1'b1;
    for (int cycle = 0; cycle < shift_cycles; cycle++) begin
      foreach (scan_in[index]) begin
        scan_in[index] = pattern[index][cycle];
      end
      @(negedge clk_core);
      foreach (scan_out[index]) begin
        logic expected;
        if (length[index] == 0 || cycle < length[index] - 1) begin
          continue;
        end
        expected = pattern[index][cycle - length[index] + 1] ^ inversions[index][0];
        checked[index]++;
        if (scan_out[index] !== expected) begin
          if (errors[index] == 0) begin
            first_error[index] = cycle;
            first_value[index] = scan_out[index];
          end
          errors[index]++;
        end
      end
    end

    // Verdicts
    foreach (length[index]) begin
      if (length[index] > 0 && checked[index] > 0 && errors[index] == 0) begin
        $display("PASS chain %0d: %0d flops on %s, %0d bits out as sent", index, length[index],
                 domain[index], checked[index]);
      end else begin
        $display("FAIL chain %0d: %0d flops on %s, %0d of %0d bits wrong, first at shift cycle %0d (%b)",
                 index, length[index], domain[index], errors[index], checked[index],
                 first_error[index], first_value[index]);
        failures++;
      end
    end
    changed = changed_words();
    if (changed == 0 && tables_written()) begin
      $display("PASS tables: bank %0d word 'h%h and class map byte 'h%h in all four copies unchanged across %0d shift cycles",
               BANK, BANK_ADDRESS, CLASS_BYTE, shift_cycles);
    end else begin
      $display("FAIL tables: %0d words of bank %0d and the class maps changed during the shift", changed, BANK);
      failures++;
    end
    if (failures > 0) begin
      $fatal(1, "scan shift: %0d checks failed", failures);
    end
    $display("scan shift: all checks passed");
    $finish;
  end

endmodule
