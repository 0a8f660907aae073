// Segment table: 128 entries in arrival order, each with its context, flags and done bit.
// The buffer controller opens an entry for each data segment and marks discards, masks and closes.
// Lane events for up to four segments a cycle are registered on entry, so the table write is only a
// decode and an OR. The reorder stage reads the oldest entry and retires it after its end record.
module sunshine_segment_table (
  input  logic clk,
  input  logic rst,

  // Open and mark, from the buffer controller
  input  logic open_valid,
  input  logic [5:0] open_context,
  input  logic open_tid,
  input  logic open_unconfigured,
  input  logic open_mask,
  input  logic open_done,
  output logic [6:0] open_segment,
  output logic full,
  input  logic mark_valid,
  input  logic [6:0] mark_segment,
  input  logic mark_mask,
  input  logic mark_done,

  // Lane events, from the walker
  input  logic [3:0] event_valid,
  input  logic [3:0][6:0] event_segment,
  input  logic [3:0] event_done,
  input  logic [3:0] event_corrected,
  input  logic [3:0] event_uncorrectable,

  // Oldest segment, to the reorder stage
  output logic [6:0] head_segment,
  output logic head_live,
  output logic [5:0] head_context,
  output logic [5:0] head_flags,
  output logic head_done,
  input  logic retire
);

  import sunshine_pkg::*;

  localparam int ENTRIES = SEGMENTS;

  // Flags held per entry; the aborted flag belongs to the egress alone
  typedef struct packed {
    logic unconfigured;
    logic tid;
    logic mask;
    logic corrected;
    logic uncorrectable;
  } flags_t;

  logic [5:0] entry_context [ENTRIES];
  flags_t entry_flags [ENTRIES];
  logic [ENTRIES-1:0] entry_done;

  logic [7:0] live_count;
  logic [6:0] open_pointer;
  logic [6:0] head_pointer;

  // Event register
  logic [3:0] lane_valid;
  logic [3:0][6:0] lane_segment;
  logic [3:0] lane_done;
  logic [3:0] lane_corrected;
  logic [3:0] lane_uncorrectable;

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= event_valid;
    end
  end

  always_ff @(posedge clk) begin
    lane_segment <= event_segment;
    lane_done <= event_done;
    lane_corrected <= event_corrected;
    lane_uncorrectable <= event_uncorrectable;
  end

  // Allocation and retirement
  always_ff @(posedge clk) begin
    if (rst) begin
      live_count <= '0;
      open_pointer <= '0;
      head_pointer <= '0;
    end else begin
      if (open_valid) begin
        open_pointer <= open_pointer + 7'd1;
      end
      if (retire) begin
        head_pointer <= head_pointer + 7'd1;
      end
      live_count <= live_count + {7'd0, open_valid} - {7'd0, retire};
    end
  end

  assign open_segment = open_pointer;
  assign full = live_count[7];
  assign head_segment = head_pointer;
  assign head_live = |live_count;

  // Per-entry updates
  logic [ENTRIES-1:0] open_hit;
  logic [ENTRIES-1:0] set_done;
  logic [ENTRIES-1:0] set_mask;
  logic [ENTRIES-1:0] set_corrected;
  logic [ENTRIES-1:0] set_uncorrectable;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      open_hit[i] = open_valid && open_pointer == 7'(unsigned'(i));
      set_mask[i] = mark_valid && mark_mask && mark_segment == 7'(unsigned'(i));
      set_done[i] = mark_valid && mark_done && mark_segment == 7'(unsigned'(i));
      set_corrected[i] = 1'b0;
      set_uncorrectable[i] = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_valid[lane] && lane_segment[lane] == 7'(unsigned'(i))) begin
          set_done[i] = set_done[i] | lane_done[lane];
          set_corrected[i] = set_corrected[i] | lane_corrected[lane];
          set_uncorrectable[i] = set_uncorrectable[i] | lane_uncorrectable[lane];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (open_hit[i]) begin
        entry_context[i] <= open_context;
        entry_flags[i] <= '{
          unconfigured: open_unconfigured,
          tid: open_tid,
          mask: open_mask,
          corrected: 1'b0,
          uncorrectable: 1'b0
        };
      end else if (set_mask[i] || set_corrected[i] || set_uncorrectable[i]) begin
        entry_flags[i].mask <= entry_flags[i].mask | set_mask[i];
        entry_flags[i].corrected <= entry_flags[i].corrected | set_corrected[i];
        entry_flags[i].uncorrectable <= entry_flags[i].uncorrectable | set_uncorrectable[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (open_hit[i]) begin
        entry_done[i] <= open_done;
      end else if (set_done[i]) begin
        entry_done[i] <= 1'b1;
      end
    end
  end

  // Head read
  flags_t flags_read;

  assign head_context = entry_context[head_pointer];
  assign flags_read = entry_flags[head_pointer];
  assign head_done = entry_done[head_pointer];

  always_comb begin
    head_flags = '0;
    head_flags[FLAG_UNCORRECTABLE] = flags_read.uncorrectable;
    head_flags[FLAG_CORRECTED] = flags_read.corrected;
    head_flags[FLAG_MASK] = flags_read.mask;
    head_flags[FLAG_TID] = flags_read.tid;
    head_flags[FLAG_UNCONFIGURED] = flags_read.unconfigured;
  end

endmodule
