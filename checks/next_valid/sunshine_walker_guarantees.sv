// The walker's guarantees that the context-file proof assumes, proved on the walker with free RAM outputs
module sunshine_walker_guarantees #(
  parameter int CONTEXTS = 32
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic load_valid,
  input  logic [5:0] load_context,
  input  sunshine_pkg::word_t load_word,
  input  logic context_valid,
  input  logic [5:0] context_id,
  input  logic context_enable,
  input  logic [1:0] context_group,
  input  logic [14:0] context_start,
  input  logic hold,
  input  logic map_write,
  input  logic [7:0] map_address,
  input  logic [31:0] map_data,
  input  logic bank_write,
  input  logic [2:0] bank_select,
  input  logic [10:0] bank_address,
  input  logic [38:0] bank_data,
  input  logic [3:0] record_accept
);

  sunshine_walker #(
    .CONTEXTS(CONTEXTS)
  ) dut (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .load_valid(load_valid),
    .load_context(load_context),
    .load_word(load_word),
    .next_free(),
    .context_valid(context_valid),
    .context_id(context_id),
    .context_enable(context_enable),
    .context_group(context_group),
    .context_start(context_start),
    .configured(),
    .idle(),
    .hold(hold),
    .map_write(map_write),
    .map_address(map_address),
    .map_data(map_data),
    .bank_write(bank_write),
    .bank_select(bank_select),
    .bank_address(bank_address),
    .bank_data(bank_data),
    .record_request(),
    .record_segment(),
    .record_data(),
    .record_accept(record_accept),
    .event_valid(),
    .event_segment(),
    .event_done(),
    .event_corrected(),
    .event_uncorrectable()
  );

  // First cycles and last grants
  logic first = 1'b1;
  logic second = 1'b1;
  logic [CONTEXTS-1:0] granted_before;

  always_ff @(posedge clk) begin
    first <= 1'b0;
    second <= first;
    granted_before <= dut.granted;
  end

  // Same start as the context-file proof
  always_comb begin
    assume (!scan_en);
    if (first || second) begin
      assume (rst);
    end
  end

  // Guarantees
  logic [CONTEXTS-1:0] in_flight;

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_guarantee
    assign in_flight[c] = dut.u_context_file.g_context[c].in_flight;

    always_comb begin
      assert (!dut.granted[c] || dut.ready[c]);
      if (!first) begin
        for (int k = 0; k < 4; k++) begin
          assert (!dut.pick_select[k][c] || granted_before[c]);
          assert (!(dut.write_valid[k] && dut.write_context[k] == 6'(c)) || in_flight[c]);
        end
      end
    end
  end

  // Steps in the lanes, for the induction: each carries a context in flight, and no two carry the same one.
  // Position 0 is stage 2, positions 1 to 5 are stages 3 to 7.
  logic [3:0][5:0] carried;
  logic [3:0][5:0][5:0] carried_context;

  for (genvar k = 0; k < 4; k++) begin : g_lane
    assign carried[k] = {dut.g_lane[k].u_lane.stage7_valid, dut.g_lane[k].u_lane.stage6_valid,
                         dut.g_lane[k].u_lane.stage5_valid, dut.g_lane[k].u_lane.stage4_valid,
                         dut.g_lane[k].u_lane.stage3_valid, dut.pick_valid[k]};
    assign carried_context[k] = {dut.g_lane[k].u_lane.stage7_context, dut.g_lane[k].u_lane.stage6.context_id,
                                 dut.g_lane[k].u_lane.stage5.context_id, dut.g_lane[k].u_lane.stage4.context_id,
                                 dut.g_lane[k].u_lane.stage3.context_id, dut.g_lane[k].u_lane.pick_context};
  end

  always_comb begin
    if (!first) begin
      for (int k = 0; k < 4; k++) begin
        if (dut.pick_valid[k]) begin
          assert (dut.pick_select[k] == (CONTEXTS'(1) << carried_context[k][0]));
        end
        for (int s = 0; s < 6; s++) begin
          if (carried[k][s]) begin
            assert (carried_context[k][s] < 6'(CONTEXTS));
            assert (in_flight[carried_context[k][s]]);
          end
          for (int other = k * 6 + s + 1; other < 24; other++) begin
            if (carried[k][s] && carried[other / 6][other % 6]) begin
              assert (carried_context[k][s] != carried_context[other / 6][other % 6]);
            end
          end
        end
      end
    end
  end

endmodule

// RAM macros with free outputs
module fakeram7_256x32 (
  input  logic clk,
  input  logic ce_in,
  input  logic we_in,
  input  logic [7:0] addr_in,
  input  logic [31:0] wd_in,
  output logic [31:0] rd_out
);
endmodule

module fakeram7_2048x39 (
  input  logic clk,
  input  logic ce_in,
  input  logic we_in,
  input  logic [10:0] addr_in,
  input  logic [38:0] wd_in,
  output logic [38:0] rd_out
);
endmodule
