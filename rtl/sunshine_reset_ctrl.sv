// Reset sequencing for the two clock domains.
// Both raw resets are synchronized into both domains as data, and each domain enters reset on its own
// request. A domain leaves reset only after it has seen the other domain's request rise and fall, so the
// two sides of every crossing are in reset together at some point. Each side waits on the other's
// request, never on its release, to avoid a deadlock.
module sunshine_reset_ctrl (
  input  logic clk_core,
  input  logic clk_pkt,
  input  logic rst_core_n,
  input  logic rst_pkt_n,
  output logic core_rst,
  output logic pkt_rst,
  output logic pkt_link_rst,
  output logic core_ready
);

  logic core_reset_in_core_n;
  logic pkt_reset_in_core_n;
  logic core_reset_in_pkt_n;
  logic pkt_reset_in_pkt_n;

  logic core_own;
  logic core_request;
  logic core_other;
  logic core_seen;

  logic link_own;
  logic link_request;
  logic link_other;
  logic link_seen;
  logic link_rst_next;
  logic core_rst_in_pkt;

  // Raw resets as data
  sunshine_sync u_core_reset_in_core (
    .clk(clk_core),
    .rst(1'b0),
    .d(rst_core_n),
    .q(core_reset_in_core_n)
  );

  sunshine_sync u_pkt_reset_in_core (
    .clk(clk_core),
    .rst(1'b0),
    .d(rst_pkt_n),
    .q(pkt_reset_in_core_n)
  );

  sunshine_sync u_core_reset_in_pkt (
    .clk(clk_pkt),
    .rst(1'b0),
    .d(rst_core_n),
    .q(core_reset_in_pkt_n)
  );

  sunshine_sync u_pkt_reset_in_pkt (
    .clk(clk_pkt),
    .rst(1'b0),
    .d(rst_pkt_n),
    .q(pkt_reset_in_pkt_n)
  );

  // Requests across
  sunshine_sync u_core_request_sync (
    .clk(clk_pkt),
    .rst(1'b0),
    .d(core_request),
    .q(link_other)
  );

  sunshine_sync u_link_request_sync (
    .clk(clk_core),
    .rst(1'b0),
    .d(link_request),
    .q(core_other)
  );

  sunshine_sync u_core_rst_sync (
    .clk(clk_pkt),
    .rst(1'b0),
    .d(core_rst),
    .q(core_rst_in_pkt)
  );

  // Core domain
  assign core_own = ~core_reset_in_core_n | ~pkt_reset_in_core_n;

  // The seen flag restarts while our own request is up and the other's is not, which also clears
  // whatever it held at power-up. The other request always arrives later than our own.
  always_ff @(posedge clk_core) begin
    core_request <= core_own;
    if (core_own) begin
      core_seen <= core_other;
    end else if (core_other) begin
      core_seen <= 1'b1;
    end
    if (core_own) begin
      core_rst <= 1'b1;
    end else if (core_seen && !core_other) begin
      core_rst <= 1'b0;
    end
  end

  // Packet domain
  assign link_own = ~core_reset_in_pkt_n | ~pkt_reset_in_pkt_n;
  assign link_rst_next = link_own | (pkt_link_rst & ~(link_seen & ~link_other));

  always_ff @(posedge clk_pkt) begin
    link_request <= link_own;
    if (link_own) begin
      link_seen <= link_other;
    end else if (link_other) begin
      link_seen <= 1'b1;
    end
    pkt_link_rst <= link_rst_next;
    pkt_rst <= ~pkt_reset_in_pkt_n | (pkt_rst & link_rst_next);
    core_ready <= ~link_rst_next & ~core_rst_in_pkt;
  end

endmodule
