// Stage 1 of the walk loop picks up to four ready contexts whose next reads fall in distinct banks.
// Each bank has its own round-robin arbiter over the contexts that want it, and a rotating priority
// over the banks then grants at most four of the eight bank winners. The granted bank of rank k goes
// to lane k, and each lane's pick leaves as a one-hot context vector that drives a read port of the
// context file directly.
module sunshine_scheduler #(
  parameter int CONTEXTS = 32
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic hold,
  input  logic [CONTEXTS-1:0] ready,
  input  logic [CONTEXTS-1:0][7:0] bank_request,
  output logic [CONTEXTS-1:0] granted,
  output logic [3:0] pick_valid,
  output logic [3:0][CONTEXTS-1:0] pick_select,
  output logic [3:0][2:0] pick_bank
);

  // OR of all lower bits at each position, as a parallel prefix
  function automatic logic [CONTEXTS-1:0] below(input logic [CONTEXTS-1:0] bits);
    logic [CONTEXTS-1:0] result;
    result = bits << 1;
    for (int step = 1; step < CONTEXTS; step = step * 2) begin
      result = result | (result << step);
    end
    return result;
  endfunction

  logic [7:0][CONTEXTS-1:0] request;
  logic [7:0][CONTEXTS-1:0] mask;
  logic [7:0][CONTEXTS-1:0] next_mask;
  logic [7:0][CONTEXTS-1:0] winner;
  logic [7:0] bank_any;
  logic [2:0] pointer;
  logic [7:0][2:0] distance;
  logic [7:0][2:0] rank;
  logic [7:0] bank_grant;
  logic [3:0][7:0] lane_grant;
  logic overflow;
  logic [2:0] after_fourth;
  logic [CONTEXTS-1:0] won;
  logic [3:0] next_valid;
  logic [3:0][CONTEXTS-1:0] next_select;
  logic [3:0][2:0] next_bank;

  // Requests by bank
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      for (int c = 0; c < CONTEXTS; c++) begin
        request[b][c] = ready[c] && bank_request[c][b];
      end
    end
  end

  // Round robin per bank
  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic [CONTEXTS-1:0] masked;
    logic [CONTEXTS-1:0] masked_below;
    logic [CONTEXTS-1:0] request_below;
    logic masked_any;

    assign masked = request[b] & mask[b];
    assign masked_below = below(masked);
    assign request_below = below(request[b]);
    assign masked_any = |masked;
    assign bank_any[b] = |request[b];
    assign winner[b] = masked_any ? masked & ~masked_below : request[b] & ~request_below;
    assign next_mask[b] = masked_any ? masked_below : request_below;
  end

  // Rank of each requesting bank from the rotating pointer: the number of requesting banks fewer places
  // after the pointer, the places counted modulo 8 as unsigned numbers
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      distance[b] = 3'(unsigned'(b)) - pointer;
    end
    for (int b = 0; b < 8; b++) begin
      rank[b] = 3'd0;
      for (int j = 0; j < 8; j++) begin
        if (bank_any[j] && distance[j] < distance[b]) begin
          rank[b] = rank[b] + 3'd1;
        end
      end
    end
  end

  // Four of eight
  always_comb begin
    overflow = 1'b0;
    after_fourth = pointer;
    for (int b = 0; b < 8; b++) begin
      bank_grant[b] = bank_any[b] && !rank[b][2] && !hold;
      for (int k = 0; k < 4; k++) begin
        lane_grant[k][b] = bank_grant[b] && rank[b][1:0] == 2'(unsigned'(k));
      end
      if (bank_any[b] && rank[b][2]) begin
        overflow = 1'b1;
      end
      if (bank_any[b] && rank[b] == 3'd3) begin
        after_fourth = 3'(b + 1);
      end
    end
  end

  // Picks by context and lane
  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      won[c] = 1'b0;
      for (int b = 0; b < 8; b++) begin
        won[c] = won[c] | winner[b][c];
      end
      granted[c] = won[c] && |(bank_request[c] & bank_grant);
      for (int k = 0; k < 4; k++) begin
        next_select[k][c] = won[c] && |(bank_request[c] & lane_grant[k]);
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      next_valid[k] = |lane_grant[k];
      next_bank[k] = 3'd0;
      for (int b = 0; b < 8; b++) begin
        next_bank[k] = next_bank[k] | (3'(b) & {3{lane_grant[k][b]}});
      end
    end
  end

  // Arbiter state
  // Each bank's mask has its own clock gate, so the grant drives the gate's enable and not a hold mux on D.
  for (genvar b = 0; b < 8; b++) begin : g_mask
    logic mask_clk;

    sunshine_clock_gate u_mask_gate (
      .clk(clk),
      .enable(rst || bank_grant[b]),
      .scan_en(scan_en),
      .gated_clk(mask_clk)
    );

    always_ff @(posedge mask_clk) begin
      if (rst) begin
        mask[b] <= '0;
      end else begin
        mask[b] <= next_mask[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pointer <= 3'd0;
    end else if (overflow && !hold) begin
      pointer <= after_fourth;
    end
  end

  // Stage 1 register
  always_ff @(posedge clk) begin
    if (rst) begin
      pick_valid <= 4'd0;
    end else begin
      pick_valid <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    pick_select <= next_select;
    pick_bank <= next_bank;
  end

endmodule
