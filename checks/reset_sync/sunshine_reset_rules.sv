// Reset rules of the interface as assumptions, sampled on the prover's step clock
module sunshine_reset_rules #(
  parameter int EDGES = 4,
  parameter int CORE_EDGES = EDGES
) (
  input  logic global_clock,
  input  logic clk_core,
  input  logic clk_pkt,
  input  logic rst_core_n,
  input  logic rst_pkt_n,
  output logic first,
  output logic core_edge,
  output logic pkt_edge,
  output logic started
);

  // The clocks are free inputs, so they may run at any ratio and phase. Both start low, so that the
  // first rising edge of each is seen by these counters and by the design alike.
  logic clk_core_before = 1'b0;
  logic clk_pkt_before = 1'b0;
  logic rst_core_before = 1'b1;
  logic rst_pkt_before = 1'b1;
  logic [2:0] core_low_core_edges = '0;
  logic [2:0] core_low_pkt_edges = '0;
  logic [2:0] pkt_low_core_edges = '0;
  logic [2:0] pkt_low_pkt_edges = '0;
  logic [2:0] start_core_edges = '0;
  logic [2:0] start_pkt_edges = '0;

  initial first = 1'b1;

  assign core_edge = clk_core && !clk_core_before;
  assign pkt_edge = clk_pkt && !clk_pkt_before;

  // Edges of each clock that sampled a port low, within its present low period
  always_ff @(posedge global_clock) begin
    first <= 1'b0;
    clk_core_before <= clk_core;
    clk_pkt_before <= clk_pkt;
    rst_core_before <= rst_core_n;
    rst_pkt_before <= rst_pkt_n;

    if (rst_core_n) begin
      core_low_core_edges <= '0;
      core_low_pkt_edges <= '0;
    end else begin
      if (core_edge && !rst_core_before && core_low_core_edges != 3'd7) begin
        core_low_core_edges <= core_low_core_edges + 3'd1;
      end
      if (pkt_edge && !rst_core_before && core_low_pkt_edges != 3'd7) begin
        core_low_pkt_edges <= core_low_pkt_edges + 3'd1;
      end
    end

    if (rst_pkt_n) begin
      pkt_low_core_edges <= '0;
      pkt_low_pkt_edges <= '0;
    end else begin
      if (core_edge && !rst_pkt_before && pkt_low_core_edges != 3'd7) begin
        pkt_low_core_edges <= pkt_low_core_edges + 3'd1;
      end
      if (pkt_edge && !rst_pkt_before && pkt_low_pkt_edges != 3'd7) begin
        pkt_low_pkt_edges <= pkt_low_pkt_edges + 3'd1;
      end
    end

    if (core_edge && start_core_edges != 3'd7) begin
      start_core_edges <= start_core_edges + 3'd1;
    end
    if (pkt_edge && start_pkt_edges != 3'd7) begin
      start_pkt_edges <= start_pkt_edges + 3'd1;
    end
  end

  // A run starts in the interface reset. A port is released only after EDGES rising edges of clk_pkt and
  // CORE_EDGES of clk_core have sampled it low. At 900 and 800 MHz, four clk_pkt cycles always hold four
  // clk_core edges.
  always_comb begin
    if (first) begin
      assume (!clk_core && !clk_pkt);
      assume (!rst_pkt_n);
    end
    if (rst_core_n && !rst_core_before) begin
      assume (core_low_core_edges >= 3'(CORE_EDGES) && core_low_pkt_edges >= 3'(EDGES));
    end
    if (rst_pkt_n && !rst_pkt_before) begin
      assume (pkt_low_core_edges >= 3'(CORE_EDGES) && pkt_low_pkt_edges >= 3'(EDGES));
    end
  end

  // The start reset has acted once four edges of each clock have passed
  assign started = start_core_edges >= 3'd4 && start_pkt_edges >= 3'd4;

endmodule
