// Release FIFO and match buffer to the output stream.
// A release entry is popped into the read stage, which reads its match record from the buffer or builds
// its end record. Records then pass through the output register and one skid register, so the pop
// decision uses only flops and the stream still runs at one beat a cycle. A core reset drops every
// record behind the presented beat and closes a cut output packet with an aborted end record.
module sunshine_egress (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic link_rst,

  output logic [63:0] m_axis_tdata,
  output logic m_axis_tlast,
  output logic m_axis_tvalid,
  input  logic m_axis_tready,

  input  logic release_empty,
  input  sunshine_pkg::release_t release_entry,
  output logic release_pop,

  output logic buffer_read,
  output logic [5:0] buffer_address,
  input  logic [63:0] buffer_data,

  output logic [6:0] read_count_gray
);

  import sunshine_pkg::*;

  // Read stage
  logic read_valid;
  logic read_is_end;
  logic [CONTEXT_W-1:0] read_flow;
  logic [SEGMENT_W-1:0] read_segment;
  logic [5:0] read_flags;

  // Skid register
  logic skid_valid;
  logic [63:0] skid_data;
  logic skid_last;

  // Cut output packet
  logic packet_open;
  logic [CONTEXT_W-1:0] open_flow;
  logic [SEGMENT_W-1:0] open_segment;
  logic abort_check;

  logic [6:0] read_count;
  logic [6:0] read_count_next;
  logic slot_done;

  logic take;
  logic advance;
  logic output_free;
  logic abort_insert;
  logic incoming_valid;
  logic [63:0] incoming_data;
  logic incoming_last;

  assign take = m_axis_tvalid & m_axis_tready;
  assign output_free = ~m_axis_tvalid | take;

  // Pop and read
  assign advance = read_valid & ~skid_valid;
  assign release_pop = ~release_empty & ~link_rst & ~abort_check & (~read_valid | ~skid_valid);
  assign buffer_read = release_pop & ~release_entry.is_end;
  assign buffer_address = release_entry.slot;

  always_ff @(posedge clk) begin
    if (rst || link_rst) begin
      read_valid <= 1'b0;
    end else if (release_pop) begin
      read_valid <= 1'b1;
    end else if (advance) begin
      read_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (release_pop) begin
      read_is_end <= release_entry.is_end;
      read_flow <= release_entry.flow;
      read_segment <= release_entry.segment;
      read_flags <= release_entry.flags;
    end
  end

  // A stalled match record waits in the buffer's read register, which holds while no read is enabled
  assign incoming_valid = advance | abort_insert;
  always_comb begin
    if (abort_insert) begin
      incoming_data = end_record(open_flow, open_segment, 6'd1 << FLAG_ABORTED);
      incoming_last = 1'b1;
    end else if (read_is_end) begin
      incoming_data = end_record(read_flow, read_segment, read_flags);
      incoming_last = 1'b1;
    end else begin
      incoming_data = buffer_data;
      incoming_last = 1'b0;
    end
  end

  // Read count, reset with the core side
  assign slot_done = advance & ~read_is_end;
  assign read_count_next = read_count + 7'(slot_done);

  logic count_clk;

  sunshine_clock_gate u_count_gate (
    .clk(clk),
    .enable(rst || link_rst || slot_done),
    .scan_en(scan_en),
    .gated_clk(count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (rst || link_rst) begin
      read_count <= '0;
    end else begin
      read_count <= read_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || link_rst) begin
      read_count_gray <= '0;
    end else begin
      read_count_gray <= read_count_next ^ (read_count_next >> 1);
    end
  end

  // Output and skid registers
  always_ff @(posedge clk) begin
    if (rst) begin
      m_axis_tvalid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (link_rst) begin
      skid_valid <= 1'b0;
      if (output_free) begin
        m_axis_tvalid <= abort_insert;
      end
    end else if (output_free) begin
      m_axis_tvalid <= skid_valid | incoming_valid;
      skid_valid <= 1'b0;
    end else if (incoming_valid) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (output_free && (skid_valid || incoming_valid)) begin
      m_axis_tdata <= skid_valid ? skid_data : incoming_data;
    end
  end

  // tlast is a control output, so it is known from reset on
  always_ff @(posedge clk) begin
    if (rst) begin
      m_axis_tlast <= 1'b0;
    end else if (output_free && (skid_valid || incoming_valid)) begin
      m_axis_tlast <= skid_valid ? skid_last : incoming_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!output_free && incoming_valid) begin
      skid_data <= incoming_data;
      skid_last <= incoming_last;
    end
  end

  // Cut packet tracking
  assign abort_insert = abort_check & packet_open & ~m_axis_tvalid;

  always_ff @(posedge clk) begin
    if (rst) begin
      packet_open <= 1'b0;
      abort_check <= 1'b0;
    end else begin
      if (take) begin
        packet_open <= ~m_axis_tlast;
      end
      if (link_rst) begin
        abort_check <= 1'b1;
      end else if (!m_axis_tvalid) begin
        abort_check <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take && !m_axis_tlast) begin
      open_flow <= m_axis_tdata[61:56];
      open_segment <= m_axis_tdata[53:47];
    end
  end

endmodule
