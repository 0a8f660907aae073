// The reset controller holds core_rst for RESET_CYCLES core cycles or more, once the start reset has reached it
module sunshine_core_reset_length #(
  parameter int EDGES = 4,
  parameter int RESET_CYCLES = 2
) (
  input  logic global_clock,
  input  logic clk_core,
  input  logic clk_pkt,
  input  logic rst_core_n,
  input  logic rst_pkt_n
);

  logic first;
  logic core_edge;
  logic pkt_edge;
  logic started;

  sunshine_reset_rules #(
    .EDGES(EDGES)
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

  logic core_rst;

  sunshine_reset_ctrl dut (
    .clk_core(clk_core),
    .clk_pkt(clk_pkt),
    .rst_core_n(rst_core_n),
    .rst_pkt_n(rst_pkt_n),
    .core_rst(core_rst),
    .pkt_rst(),
    .pkt_link_rst(),
    .core_ready()
  );

  // Core cycles in the present run of core_rst, counted at each core edge like any core register.
  // Runs count once the start reset has come through the synchronizers, two core edges in, so that
  // the power-up values of core_rst and of the synchronizers are left out.
  logic [1:0] core_edges = '0;
  logic armed = 1'b0;
  logic [3:0] run = '0;
  logic core_rst_before = 1'b0;

  always_ff @(posedge clk_core) begin
    core_rst_before <= core_rst;
    if (core_edges != 2'd3) begin
      core_edges <= core_edges + 2'd1;
    end
    if (core_edges >= 2'd2 && dut.core_own) begin
      armed <= 1'b1;
    end
    if (!core_rst) begin
      run <= '0;
    end else if (run != 4'd15) begin
      run <= run + 4'd1;
    end
  end

  always_comb begin
    if (armed && core_rst_before && !core_rst) begin
      assert (run >= 4'(RESET_CYCLES));
    end
  end

  // A second run ends, so the assertion is met beyond the start reset
  logic ended = 1'b0;

  always_ff @(posedge clk_core) begin
    if (armed && core_rst_before && !core_rst) begin
      ended <= 1'b1;
    end
  end

  always_comb begin
    cover (ended && armed && core_rst_before && !core_rst);
  end

endmodule
