// Sunshine-DFA walker slice. Segments enter on clk_pkt, are buffered and walked
// through the flows' DFAs on clk_core by four lanes over eight SEC-DED banks, and
// their match and end records leave on clk_pkt in segment arrival order.
module sunshine_dfa #(
  parameter int CONTEXTS = 32
) (
  input  logic clk_core,
  input  logic clk_pkt,
  input  logic rst_core_n,
  input  logic rst_pkt_n,

  input  logic [63:0] s_axis_tdata,
  input  logic [7:0] s_axis_tkeep,
  input  logic s_axis_tlast,
  input  logic [5:0] s_axis_tid,
  input  logic [1:0] s_axis_tuser,
  input  logic s_axis_tvalid,
  output logic s_axis_tready,

  output logic [63:0] m_axis_tdata,
  output logic m_axis_tlast,
  output logic m_axis_tvalid,
  input  logic m_axis_tready,

  input  logic scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  import sunshine_pkg::*;

  // Chains are stitched in the layout
  assign scan_out = '0;

  // Resets
  logic core_rst;
  logic pkt_rst;
  logic pkt_link_rst;
  logic core_ready;

  sunshine_reset_ctrl u_reset (
    .clk_core(clk_core),
    .clk_pkt(clk_pkt),
    .rst_core_n(rst_core_n),
    .rst_pkt_n(rst_pkt_n),
    .core_rst(core_rst),
    .pkt_rst(pkt_rst),
    .pkt_link_rst(pkt_link_rst),
    .core_ready(core_ready)
  );

  // Ingress and byte buffer
  logic in_buffer_write;
  logic [6:0] in_buffer_address;
  logic [63:0] in_buffer_data;
  logic in_desc_push;
  descriptor_t in_desc;
  logic in_desc_full;
  logic in_free_empty;
  logic [6:0] in_free_slot;
  logic in_free_pop;

  sunshine_ingress u_ingress (
    .clk(clk_pkt),
    .rst(pkt_rst),
    .link_rst(pkt_link_rst),
    .core_ready(core_ready),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tid(s_axis_tid),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .buffer_write(in_buffer_write),
    .buffer_address(in_buffer_address),
    .buffer_data(in_buffer_data),
    .desc_push(in_desc_push),
    .desc(in_desc),
    .desc_full(in_desc_full),
    .free_empty(in_free_empty),
    .free_slot(in_free_slot),
    .free_pop(in_free_pop)
  );

  logic buffer_read;
  logic [6:0] buffer_address;
  logic [63:0] buffer_data;

  sunshine_byte_buffer u_byte_buffer (
    .scan_en(scan_en),
    .write_clk(clk_pkt),
    .write_enable(in_buffer_write),
    .write_address(in_buffer_address),
    .write_data(in_buffer_data),
    .read_clk(clk_core),
    .read_enable(buffer_read),
    .read_address(buffer_address),
    .read_data(buffer_data)
  );

  // Descriptors, packet to core
  logic desc_empty;
  descriptor_t desc;
  logic desc_pop;

  sunshine_async_fifo #(
    .WIDTH($bits(descriptor_t)),
    .DEPTH_LOG2(4)
  ) u_desc_fifo (
    .scan_en(scan_en),
    .wr_clk(clk_pkt),
    .wr_rst(pkt_link_rst),
    .wr_en(in_desc_push),
    .wr_data(in_desc),
    .wr_full(in_desc_full),
    .rd_clk(clk_core),
    .rd_rst(core_rst),
    .rd_en(desc_pop),
    .rd_data(desc),
    .rd_empty(desc_empty)
  );

  // Free slots, core to packet
  logic free_push;
  logic [6:0] free_slot;
  logic free_full;

  sunshine_async_fifo #(
    .WIDTH(7),
    .DEPTH_LOG2(4)
  ) u_free_fifo (
    .scan_en(scan_en),
    .wr_clk(clk_core),
    .wr_rst(core_rst),
    .wr_en(free_push),
    .wr_data(free_slot),
    .wr_full(free_full),
    .rd_clk(clk_pkt),
    .rd_rst(pkt_link_rst),
    .rd_en(in_free_pop),
    .rd_data(in_free_slot),
    .rd_empty(in_free_empty)
  );

  // Buffer controller
  logic load_valid;
  logic [5:0] load_context;
  word_t load_word;
  logic [CONTEXTS-1:0] next_free;
  logic [CONTEXTS-1:0] configured;
  logic walker_idle;
  logic config_read;
  logic config_busy;
  logic open_valid;
  logic [5:0] open_context;
  logic open_tid;
  logic open_unconfigured;
  logic open_mask;
  logic open_done;
  logic [6:0] open_segment;
  logic table_full;
  logic mark_valid;
  logic [6:0] mark_segment;
  logic mark_mask;
  logic mark_done;

  sunshine_buffer_ctrl #(
    .CONTEXTS(CONTEXTS)
  ) u_buffer_ctrl (
    .clk(clk_core),
    .rst(core_rst),
    .scan_en(scan_en),
    .desc_valid(~desc_empty),
    .desc(desc),
    .desc_pop(desc_pop),
    .free_push(free_push),
    .free_slot(free_slot),
    .free_full(free_full),
    .buffer_read(buffer_read),
    .buffer_address(buffer_address),
    .buffer_data(buffer_data),
    .load_valid(load_valid),
    .load_context(load_context),
    .load_word(load_word),
    .next_free(next_free),
    .configured(configured),
    .idle(walker_idle),
    .config_read(config_read),
    .config_busy(config_busy),
    .open_valid(open_valid),
    .open_context(open_context),
    .open_tid(open_tid),
    .open_unconfigured(open_unconfigured),
    .open_mask(open_mask),
    .open_done(open_done),
    .open_segment(open_segment),
    .table_full(table_full),
    .mark_valid(mark_valid),
    .mark_segment(mark_segment),
    .mark_mask(mark_mask),
    .mark_done(mark_done)
  );

  // Configuration commands
  logic hold;
  logic context_valid;
  logic [5:0] context_id;
  logic context_enable;
  logic [1:0] context_group;
  logic [14:0] context_start;
  logic map_write;
  logic [7:0] map_address;
  logic [31:0] map_data;
  logic bank_write;
  logic [2:0] bank_select;
  logic [10:0] bank_address;
  logic [38:0] bank_data;

  sunshine_config u_config (
    .clk(clk_core),
    .rst(core_rst),
    .beat_read(config_read),
    .buffer_data(buffer_data),
    .busy(config_busy),
    .hold(hold),
    .context_valid(context_valid),
    .context_id(context_id),
    .context_enable(context_enable),
    .context_group(context_group),
    .context_start(context_start),
    .map_write(map_write),
    .map_address(map_address),
    .map_data(map_data),
    .bank_write(bank_write),
    .bank_select(bank_select),
    .bank_address(bank_address),
    .bank_data(bank_data)
  );

  // Walker
  logic [3:0] record_request;
  logic [3:0][6:0] record_segment;
  logic [3:0][63:0] record_data;
  logic [3:0] record_accept;
  logic [3:0] event_valid;
  logic [3:0][6:0] event_segment;
  logic [3:0] event_done;
  logic [3:0] event_corrected;
  logic [3:0] event_uncorrectable;

  sunshine_walker #(
    .CONTEXTS(CONTEXTS)
  ) u_walker (
    .clk(clk_core),
    .rst(core_rst),
    .scan_en(scan_en),
    .load_valid(load_valid),
    .load_context(load_context),
    .load_word(load_word),
    .next_free(next_free),
    .context_valid(context_valid),
    .context_id(context_id),
    .context_enable(context_enable),
    .context_group(context_group),
    .context_start(context_start),
    .configured(configured),
    .idle(walker_idle),
    .hold(hold),
    .map_write(map_write),
    .map_address(map_address),
    .map_data(map_data),
    .bank_write(bank_write),
    .bank_select(bank_select),
    .bank_address(bank_address),
    .bank_data(bank_data),
    .record_request(record_request),
    .record_segment(record_segment),
    .record_data(record_data),
    .record_accept(record_accept),
    .event_valid(event_valid),
    .event_segment(event_segment),
    .event_done(event_done),
    .event_corrected(event_corrected),
    .event_uncorrectable(event_uncorrectable)
  );

  // Segment table
  logic [6:0] head_segment;
  logic head_live;
  logic [5:0] head_context;
  logic [5:0] head_flags;
  logic head_done;
  logic retire;

  sunshine_segment_table u_segment_table (
    .clk(clk_core),
    .rst(core_rst),
    .open_valid(open_valid),
    .open_context(open_context),
    .open_tid(open_tid),
    .open_unconfigured(open_unconfigured),
    .open_mask(open_mask),
    .open_done(open_done),
    .open_segment(open_segment),
    .full(table_full),
    .mark_valid(mark_valid),
    .mark_segment(mark_segment),
    .mark_mask(mark_mask),
    .mark_done(mark_done),
    .event_valid(event_valid),
    .event_segment(event_segment),
    .event_done(event_done),
    .event_corrected(event_corrected),
    .event_uncorrectable(event_uncorrectable),
    .head_segment(head_segment),
    .head_live(head_live),
    .head_context(head_context),
    .head_flags(head_flags),
    .head_done(head_done),
    .retire(retire)
  );

  // Record queue and match buffer
  logic head_queued;
  logic match_write;
  logic [5:0] match_address;
  logic [63:0] match_data;
  logic link_valid;
  logic [5:0] link_slot;
  logic [5:0] link_context;
  logic [6:0] link_segment;
  logic slot_free_valid;
  logic [5:0] slot_free;

  sunshine_record_queue u_record_queue (
    .scan_en(scan_en),
    .clk(clk_core),
    .rst(core_rst),
    .record_request(record_request),
    .record_segment(record_segment),
    .record_data(record_data),
    .record_accept(record_accept),
    .head_segment(head_segment),
    .head_queued(head_queued),
    .match_write(match_write),
    .match_address(match_address),
    .match_data(match_data),
    .link_valid(link_valid),
    .link_slot(link_slot),
    .link_context(link_context),
    .link_segment(link_segment),
    .free_valid(slot_free_valid),
    .free_slot(slot_free)
  );

  logic out_buffer_read;
  logic [5:0] out_buffer_address;
  logic [63:0] out_buffer_data;

  sunshine_match_buffer u_match_buffer (
    .scan_en(scan_en),
    .write_clk(clk_core),
    .write_enable(match_write),
    .write_address(match_address),
    .write_data(match_data),
    .read_clk(clk_pkt),
    .read_enable(out_buffer_read),
    .read_address(out_buffer_address),
    .read_data(out_buffer_data)
  );

  // Reorder and release, core to packet
  logic release_push;
  release_t release_entry;
  logic release_full;
  logic [6:0] read_count_gray_pkt;
  logic [6:0] read_count_gray;

  sunshine_sync #(
    .WIDTH(7)
  ) u_read_count_sync (
    .clk(clk_core),
    .rst(core_rst),
    .d(read_count_gray_pkt),
    .q(read_count_gray)
  );

  sunshine_reorder #(
    .CONTEXTS(CONTEXTS)
  ) u_reorder (
    .clk(clk_core),
    .rst(core_rst),
    .head_segment(head_segment),
    .head_live(head_live),
    .head_context(head_context),
    .head_flags(head_flags),
    .head_done(head_done),
    .retire(retire),
    .head_queued(head_queued),
    .link_valid(link_valid),
    .link_slot(link_slot),
    .link_context(link_context),
    .link_segment(link_segment),
    .free_valid(slot_free_valid),
    .free_slot(slot_free),
    .release_push(release_push),
    .release_entry(release_entry),
    .release_full(release_full),
    .read_count_gray(read_count_gray)
  );

  logic out_release_empty;
  release_t out_release_entry;
  logic out_release_pop;

  sunshine_async_fifo #(
    .WIDTH($bits(release_t)),
    .DEPTH_LOG2(3)
  ) u_release_fifo (
    .scan_en(scan_en),
    .wr_clk(clk_core),
    .wr_rst(core_rst),
    .wr_en(release_push),
    .wr_data(release_entry),
    .wr_full(release_full),
    .rd_clk(clk_pkt),
    .rd_rst(pkt_link_rst),
    .rd_en(out_release_pop),
    .rd_data(out_release_entry),
    .rd_empty(out_release_empty)
  );

  // Egress
  sunshine_egress u_egress (
    .scan_en(scan_en),
    .clk(clk_pkt),
    .rst(pkt_rst),
    .link_rst(pkt_link_rst),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .release_empty(out_release_empty),
    .release_entry(out_release_entry),
    .release_pop(out_release_pop),
    .buffer_read(out_buffer_read),
    .buffer_address(out_buffer_address),
    .buffer_data(out_buffer_data),
    .read_count_gray(read_count_gray_pkt)
  );

endmodule
