// Record queue: four entries between the lanes and the match buffer, which takes one write a cycle.
// A lane's record is accepted while an entry and a buffer slot are left, and the last of each is kept
// for the oldest segment, so younger records never block it. The room left is held as a registered
// thermometer, which keeps the answer to the walker down to a segment compare and a short lane chain.
// Accepted records land in a register per lane and enter the queue a cycle later.
module sunshine_record_queue (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // Stage 7 of the walker
  input  logic [3:0] record_request,
  input  logic [3:0][6:0] record_segment,
  input  logic [3:0][63:0] record_data,
  output logic [3:0] record_accept,

  // Oldest segment, from the segment table
  input  logic [6:0] head_segment,
  output logic head_queued,

  // Match buffer write port
  output logic match_write,
  output logic [5:0] match_address,
  output logic [63:0] match_data,

  // Written records and freed slots, with the reorder stage
  output logic link_valid,
  output logic [5:0] link_slot,
  output logic [5:0] link_context,
  output logic [6:0] link_segment,
  input  logic free_valid,
  input  logic [5:0] free_slot
);

  import sunshine_pkg::*;

  localparam int DEPTH = 4;

  // room[k]: k + 1 more records fit
  logic [3:0] room;

  // Accept in lane order, counting accepts one-hot
  logic [3:0] available;
  logic [4:0] taken;

  always_comb begin
    available = room;
    taken = 5'b00001;
    for (int lane = 0; lane < LANES; lane++) begin
      if (record_segment[lane] == head_segment) begin
        record_accept[lane] = record_request[lane] && available[0];
      end else begin
        record_accept[lane] = record_request[lane] && available[1];
      end
      if (record_accept[lane]) begin
        available = available >> 1;
        taken = taken << 1;
      end
    end
  end

  // Landing register
  logic [LANES-1:0] landing_valid;
  logic [LANES-1:0][63:0] landing_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      landing_valid <= '0;
    end else begin
      landing_valid <= record_accept;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (record_request[lane]) begin
        landing_data[lane] <= record_data[lane];
      end
    end
  end

  // Queue entries
  logic [DEPTH-1:0][63:0] entry_data;
  logic [DEPTH-1:0] entry_valid;
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [LANES-1:0][1:0] landing_entry;
  logic [2:0] landing_count;

  always_comb begin
    landing_count = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      landing_entry[lane] = write_pointer + landing_count[1:0];
      landing_count = landing_count + {2'd0, landing_valid[lane]};
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (landing_valid[lane] && landing_entry[lane] == 2'(unsigned'(entry))) begin
          entry_data[entry] <= landing_data[lane];
        end
      end
    end
  end

  // Drain
  logic drain;
  logic staged_valid;
  logic [5:0] staged_slot;

  assign drain = entry_valid[read_pointer] && staged_valid;
  assign match_write = drain;
  assign match_address = staged_slot;
  assign match_data = entry_data[read_pointer];

  assign link_valid = drain;
  assign link_slot = staged_slot;
  assign link_context = match_data[61:56];
  assign link_segment = match_data[53:47];

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (landing_valid[lane] && landing_entry[lane] == 2'(unsigned'(entry))) begin
            entry_valid[entry] <= 1'b1;
          end
        end
      end
      if (drain) begin
        entry_valid[read_pointer] <= 1'b0;
        read_pointer <= read_pointer + 2'd1;
      end
      write_pointer <= write_pointer + landing_count[1:0];
    end
  end

  // Oldest segment still landing or queued
  always_comb begin
    head_queued = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      head_queued = head_queued | (landing_valid[lane] && landing_data[lane][53:47] == head_segment);
    end
    for (int entry = 0; entry < DEPTH; entry++) begin
      head_queued = head_queued | (entry_valid[entry] && entry_data[entry][53:47] == head_segment);
    end
  end

  // Room for the next cycle
  // Every accepted record not yet written holds an entry and a slot, so room is min(4, free) - held.
  // Only this cycle's accepts come late, and they merely shift the thermometer.
  logic [2:0] held;
  logic [6:0] free_count;
  logic [6:0] free_next;
  logic [2:0] base;
  logic [3:0] base_room;
  logic [3:0] room_next;
  logic [2:0] accepted;

  assign free_next = free_count + {6'd0, free_valid} - {6'd0, drain};

  always_comb begin
    if (free_next >= 7'd4) begin
      base = 3'd4 - held + {2'd0, drain};
    end else begin
      base = free_next[2:0] - held + {2'd0, drain};
    end
    for (int k = 0; k < 4; k++) begin
      base_room[k] = base > 3'(unsigned'(k));
    end
    room_next = '0;
    accepted = '0;
    for (int k = 0; k <= LANES; k++) begin
      room_next = room_next | (taken[k] ? base_room >> k : '0);
      accepted = accepted | (taken[k] ? 3'(k) : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      room <= '1;
      held <= '0;
      free_count <= 7'(RECORD_SLOTS);
    end else begin
      room <= room_next;
      held <= held - {2'd0, drain} + accepted;
      free_count <= free_next;
    end
  end

  // Free slots, with the next one staged
  logic [RECORD_SLOTS-1:0] slot_map;
  logic [RECORD_SLOTS-1:0] search_grant;
  logic [5:0] search_index;
  logic search_found;
  logic refill;

  sunshine_find_first #(
    .WIDTH(RECORD_SLOTS)
  ) u_slot_search (
    .request(slot_map),
    .grant(search_grant),
    .index(search_index),
    .found(search_found)
  );

  assign refill = !staged_valid || drain;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_map <= '1;
    end else begin
      slot_map <= (slot_map & ~(refill ? search_grant : '0)) | (free_valid ? RECORD_SLOTS'(1) << free_slot : '0);
    end
  end

  logic staged_clk;

  sunshine_clock_gate u_staged_gate (
    .clk(clk),
    .enable(rst || refill),
    .scan_en(scan_en),
    .gated_clk(staged_clk)
  );

  always_ff @(posedge staged_clk) begin
    if (rst) begin
      staged_valid <= 1'b0;
      staged_slot <= '0;
    end else begin
      staged_valid <= search_found;
      staged_slot <= search_index;
    end
  end

endmodule
