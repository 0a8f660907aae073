// Original reset controller against the copy with the first stage of u_core_rst_sync stuck, seen at s_axis_tready
module sunshine_core_ready_miter #(
  parameter int EDGES = 4,
  parameter int CORE_EDGES = EDGES
) (
  input  logic global_clock,
  input  logic clk_core,
  input  logic clk_pkt,
  input  logic rst_core_n,
  input  logic rst_pkt_n,
  input  logic free_push,
  input  logic [6:0] free_slot,
  input  logic free_pop
);

  logic first;
  logic core_edge;
  logic pkt_edge;
  logic started;

  sunshine_reset_rules #(
    .EDGES(EDGES),
    .CORE_EDGES(CORE_EDGES)
  ) u_rules (
    .global_clock(global_clock),
    .clk_core(clk_core),
    .clk_pkt(clk_pkt),
    .rst_core_n(rst_core_n),
    .rst_pkt_n(rst_pkt_n),
    .first(first),
    .core_edge(core_edge),
    .pkt_edge(pkt_edge),
    .started(started)
  );

  // Both copies
  logic core_rst [2];
  logic pkt_rst [2];
  logic pkt_link_rst [2];
  logic core_ready [2];

  sunshine_reset_ctrl original (
    .clk_core(clk_core),
    .clk_pkt(clk_pkt),
    .rst_core_n(rst_core_n),
    .rst_pkt_n(rst_pkt_n),
    .core_rst(core_rst[0]),
    .pkt_rst(pkt_rst[0]),
    .pkt_link_rst(pkt_link_rst[0]),
    .core_ready(core_ready[0])
  );

  sunshine_reset_ctrl_mutant mutant (
    .clk_core(clk_core),
    .clk_pkt(clk_pkt),
    .rst_core_n(rst_core_n),
    .rst_pkt_n(rst_pkt_n),
    .core_rst(core_rst[1]),
    .pkt_rst(pkt_rst[1]),
    .pkt_link_rst(pkt_link_rst[1]),
    .core_ready(core_ready[1])
  );

  // Free-slot FIFO on the original's resets. The core side may push in any cycle, since a push
  // in reset moves no pointer, and the ingress may pop in any cycle.
  logic free_empty;

  sunshine_async_fifo #(
    .WIDTH(7),
    .DEPTH_LOG2(4)
  ) u_free_fifo (
    .scan_en(1'b0),
    .wr_clk(clk_core),
    .wr_rst(core_rst[0]),
    .wr_en(free_push),
    .wr_data(free_slot),
    .wr_full(),
    .rd_clk(clk_pkt),
    .rd_rst(pkt_link_rst[0]),
    .rd_en(free_pop),
    .rd_data(),
    .rd_empty(free_empty)
  );

  // Both copies power up in one arbitrary state
  logic same_start;

  assign same_start = original.core_request == mutant.core_request
                   && original.core_seen == mutant.core_seen
                   && original.core_rst == mutant.core_rst
                   && original.link_request == mutant.link_request
                   && original.link_seen == mutant.link_seen
                   && original.pkt_link_rst == mutant.pkt_link_rst
                   && original.pkt_rst == mutant.pkt_rst
                   && original.core_ready == mutant.core_ready
                   && original.u_core_reset_in_core.stage1 == mutant.u_core_reset_in_core.stage1
                   && original.u_core_reset_in_core.q == mutant.u_core_reset_in_core.q
                   && original.u_pkt_reset_in_core.stage1 == mutant.u_pkt_reset_in_core.stage1
                   && original.u_pkt_reset_in_core.q == mutant.u_pkt_reset_in_core.q
                   && original.u_core_reset_in_pkt.stage1 == mutant.u_core_reset_in_pkt.stage1
                   && original.u_core_reset_in_pkt.q == mutant.u_core_reset_in_pkt.q
                   && original.u_pkt_reset_in_pkt.stage1 == mutant.u_pkt_reset_in_pkt.stage1
                   && original.u_pkt_reset_in_pkt.q == mutant.u_pkt_reset_in_pkt.q
                   && original.u_core_request_sync.stage1 == mutant.u_core_request_sync.stage1
                   && original.u_core_request_sync.q == mutant.u_core_request_sync.q
                   && original.u_link_request_sync.stage1 == mutant.u_link_request_sync.stage1
                   && original.u_link_request_sync.q == mutant.u_link_request_sync.q
                   && original.u_core_rst_sync.stage1 == mutant.u_core_rst_sync.stage1
                   && original.u_core_rst_sync.q == mutant.u_core_rst_sync.q;

  always_comb begin
    if (first) begin
      assume (same_start);
    end
  end

  // s_axis_tready of each copy, without the descriptor FIFO's full flag, which can only hide a difference
  logic [1:0] tready;

  assign tready[0] = core_ready[0] && !pkt_link_rst[0] && !free_empty;
  assign tready[1] = core_ready[1] && !pkt_link_rst[1] && !free_empty;

  // Equal from the time the start reset has acted
  always_comb begin
    if (started) begin
      assert (tready[0] == tready[1]);
      assert (core_rst[0] == core_rst[1]);
      assert (pkt_rst[0] == pkt_rst[1]);
      assert (pkt_link_rst[0] == pkt_link_rst[1]);
    end
  end

  // The mutant's core_ready differs while the packet side is out of reset and the core is not, and
  // s_axis_tready rises again after a core reset in mid-run
  logic ready_seen = 1'b0;
  logic core_reset_again = 1'b0;

  always_ff @(posedge global_clock) begin
    if (started && tready[0]) begin
      ready_seen <= 1'b1;
    end
    if (ready_seen && !rst_core_n) begin
      core_reset_again <= 1'b1;
    end
  end

  always_comb begin
    if (started) begin
      cover (core_ready[0] != core_ready[1] && !pkt_link_rst[0]);
      cover (core_reset_again && rst_core_n && rst_pkt_n && tready[0]);
    end
  end

endmodule
