// Input stream to byte buffer and descriptor FIFO.
// Every beat that holds bytes, and every full configuration beat, takes a free slot and is written into
// the byte buffer, and its descriptor is held in one register. The held descriptor goes out when the next
// one replaces it or once it is known to be final, so the last word with bytes carries last and at most one
// descriptor is pushed a cycle. Empty last beats and bad masks close the segment through the held
// descriptor or a descriptor with count 0. A flow start that carries no byte still takes a slot, so that
// its restart can queue behind the flow's earlier words.
module sunshine_ingress (
  input  logic clk,
  input  logic rst,
  input  logic link_rst,
  input  logic core_ready,

  input  logic [63:0] s_axis_tdata,
  input  logic [7:0] s_axis_tkeep,
  input  logic s_axis_tlast,
  input  logic [5:0] s_axis_tid,
  input  logic [1:0] s_axis_tuser,
  input  logic s_axis_tvalid,
  output logic s_axis_tready,

  output logic buffer_write,
  output logic [6:0] buffer_address,
  output logic [63:0] buffer_data,

  output logic desc_push,
  output sunshine_pkg::descriptor_t desc,
  input  logic desc_full,

  input  logic free_empty,
  input  logic [6:0] free_slot,
  output logic free_pop
);

  import sunshine_pkg::*;

  // Framing
  logic in_packet;
  logic started;
  logic dropping;

  // Held descriptor
  descriptor_t held;
  logic held_valid;
  logic held_final;

  logic accept;
  logic mask_ok;
  logic [3:0] count;
  logic is_config;
  logic data_bytes;
  logic data_empty_last;
  logic data_bad;
  logic config_take;
  logic restart_only;
  logic held_open;
  logic close_held;
  logic forward_held;
  logic load_held;
  descriptor_t next_held;
  logic next_final;

  assign s_axis_tready = core_ready & ~link_rst & ~desc_full & ~free_empty;
  assign accept = s_axis_tvalid & s_axis_tready & ~dropping;

  // Beat classes
  always_comb begin
    mask_ok = 1'b1;
    for (int i = 0; i < 7; i++) begin
      if (s_axis_tkeep[i + 1] && !s_axis_tkeep[i]) begin
        mask_ok = 1'b0;
      end
    end
  end

  always_comb begin
    count = 4'd0;
    for (int i = 0; i < 8; i++) begin
      if (s_axis_tkeep[i]) begin
        count = 4'(i + 1);
      end
    end
  end

  assign is_config = s_axis_tuser[1];
  assign data_bytes = ~is_config & mask_ok & s_axis_tkeep[0];
  assign data_empty_last = ~is_config & mask_ok & ~s_axis_tkeep[0] & s_axis_tlast;
  assign data_bad = ~is_config & ~mask_ok;
  assign config_take = is_config & (s_axis_tkeep == 8'hFF);
  assign restart_only = ~is_config & s_axis_tuser[0] & ~started & (data_empty_last | data_bad);

  // An open held descriptor belongs to the current segment and is closed in place
  assign held_open = held_valid & ~held_final;
  assign close_held = accept & held_open & (data_empty_last | data_bad);
  assign forward_held = accept & held_open & data_bytes;
  assign load_held = accept & (data_bytes | config_take | (~held_open & (data_empty_last | data_bad)));

  always_comb begin
    next_held = '0;
    next_held.slot = free_slot;
    next_held.context_id = s_axis_tid;
    next_held.start = ~started;
    next_held.first = s_axis_tuser[0] & ~started;
    next_held.last = s_axis_tlast | data_bad;
    next_held.mask_error = data_bad;
    next_final = s_axis_tlast | data_bad;
    if (data_bytes) begin
      next_held.count = count;
    end
    if (is_config) begin
      next_held.count = 4'd8;
      next_held.config_beat = 1'b1;
      next_held.context_id = '0;
      next_held.start = 1'b0;
      next_held.first = 1'b0;
      next_held.last = 1'b0;
      next_held.mask_error = 1'b0;
      next_final = 1'b1;
    end
  end

  // Descriptor out
  always_comb begin
    desc = held;
    desc.last = held.last | close_held;
    desc.mask_error = held.mask_error | (close_held & data_bad);
  end

  assign desc_push = ~link_rst & held_valid & ((held_final & ~desc_full) | close_held | forward_held);

  always_ff @(posedge clk) begin
    if (rst || link_rst) begin
      held_valid <= 1'b0;
      held_final <= 1'b0;
    end else if (load_held) begin
      held_valid <= 1'b1;
      held_final <= next_final;
    end else if (desc_push) begin
      held_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_held) begin
      held <= next_held;
    end
  end

  // Framing across a core reset: a cut packet is dropped to its end
  always_ff @(posedge clk) begin
    if (rst) begin
      in_packet <= 1'b0;
      started <= 1'b0;
      dropping <= 1'b0;
    end else if (link_rst) begin
      dropping <= dropping | in_packet;
    end else if (s_axis_tvalid && s_axis_tready) begin
      in_packet <= ~s_axis_tlast;
      if (s_axis_tlast) begin
        started <= 1'b0;
        dropping <= 1'b0;
      end else begin
        if (accept && data_bytes) begin
          started <= 1'b1;
        end
        if (accept && data_bad) begin
          dropping <= 1'b1;
        end
      end
    end
  end

  // Byte buffer write
  assign free_pop = accept & (data_bytes | config_take | restart_only);

  always_ff @(posedge clk) begin
    if (rst || link_rst) begin
      buffer_write <= 1'b0;
    end else begin
      buffer_write <= free_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (free_pop) begin
      buffer_address <= free_slot;
      buffer_data <= s_axis_tdata;
    end
  end

endmodule
