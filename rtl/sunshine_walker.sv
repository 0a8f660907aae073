// The walker hub joins the context file, the scheduler, four lanes with their class maps and the
// eight transition banks in a seven-stage loop (pick, read, class, issue, bank, return, update).
// A context picked in one cycle is written back six cycles later and can be picked again in the
// cycle after that.
module sunshine_walker #(
  parameter int CONTEXTS = 32
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // Word load
  input  logic load_valid,
  input  logic [5:0] load_context,
  input  sunshine_pkg::word_t load_word,
  output logic [CONTEXTS-1:0] next_free,

  // Context command, applied only while idle
  input  logic context_valid,
  input  logic [5:0] context_id,
  input  logic context_enable,
  input  logic [1:0] context_group,
  input  logic [14:0] context_start,
  output logic [CONTEXTS-1:0] configured,
  output logic idle,

  // Table writes, only while idle and held
  input  logic hold,
  input  logic map_write,
  input  logic [7:0] map_address,
  input  logic [31:0] map_data,
  input  logic bank_write,
  input  logic [2:0] bank_select,
  input  logic [10:0] bank_address,
  input  logic [38:0] bank_data,

  // Stage 7, one per lane
  output logic [3:0] record_request,
  output logic [3:0][6:0] record_segment,
  output logic [3:0][63:0] record_data,
  input  logic [3:0] record_accept,
  output logic [3:0] event_valid,
  output logic [3:0][6:0] event_segment,
  output logic [3:0] event_done,
  output logic [3:0] event_corrected,
  output logic [3:0] event_uncorrectable
);

  // Scheduler to context file
  logic [CONTEXTS-1:0] ready;
  logic [CONTEXTS-1:0][7:0] bank_request;
  logic [CONTEXTS-1:0] granted;

  // Stage 2
  logic [3:0] pick_valid;
  logic [3:0][CONTEXTS-1:0] pick_select;
  logic [3:0][2:0] pick_bank;
  logic [3:0][7:0] read_byte;
  logic [3:0][11:0] read_row;
  logic [3:0][1:0] read_group;
  logic [3:0][31:0] read_offset;
  logic [3:0][6:0] read_segment;
  logic [3:0] read_done;

  // Stage 4
  logic [3:0] issue_valid;
  logic [3:0][2:0] issue_bank;
  logic [3:0][10:0] issue_address;
  logic [3:0] issue_half;
  logic [7:0] bank_read;
  logic [7:0][10:0] bank_read_address;
  logic [7:0] bank_half;

  // Stage 6
  logic [7:0][15:0] result_entry;
  logic [7:0] result_corrected;
  logic [7:0] result_uncorrectable;
  logic [3:0][2:0] return_bank;
  logic [3:0][15:0] return_entry;
  logic [3:0] return_corrected;
  logic [3:0] return_uncorrectable;

  // Stage 7
  logic [3:0] write_valid;
  logic [3:0][5:0] write_context;
  logic [3:0] write_walked;
  logic [3:0] write_uncorrectable;
  logic [3:0][14:0] write_row;

  sunshine_scheduler #(
    .CONTEXTS(CONTEXTS)
  ) u_scheduler (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .hold(hold),
    .ready(ready),
    .bank_request(bank_request),
    .granted(granted),
    .pick_valid(pick_valid),
    .pick_select(pick_select),
    .pick_bank(pick_bank)
  );

  sunshine_context_file #(
    .CONTEXTS(CONTEXTS)
  ) u_context_file (
    .clk(clk),
    .rst(rst),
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
    .idle(idle),
    .ready(ready),
    .bank_request(bank_request),
    .granted(granted),
    .read_select(pick_select),
    .read_byte(read_byte),
    .read_row(read_row),
    .read_group(read_group),
    .read_offset(read_offset),
    .read_segment(read_segment),
    .read_done(read_done),
    .write_valid(write_valid),
    .write_context(write_context),
    .write_walked(write_walked),
    .write_uncorrectable(write_uncorrectable),
    .write_row(write_row)
  );

  for (genvar k = 0; k < 4; k++) begin : g_lane
    sunshine_lane #(
      .CONTEXTS(CONTEXTS)
    ) u_lane (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .map_write(map_write),
      .map_address(map_address),
      .map_data(map_data),
      .pick_valid(pick_valid[k]),
      .pick_select(pick_select[k]),
      .pick_bank(pick_bank[k]),
      .read_byte(read_byte[k]),
      .read_row(read_row[k]),
      .read_group(read_group[k]),
      .read_offset(read_offset[k]),
      .read_segment(read_segment[k]),
      .read_done(read_done[k]),
      .issue_valid(issue_valid[k]),
      .issue_bank(issue_bank[k]),
      .issue_address(issue_address[k]),
      .issue_half(issue_half[k]),
      .return_bank(return_bank[k]),
      .return_entry(return_entry[k]),
      .return_corrected(return_corrected[k]),
      .return_uncorrectable(return_uncorrectable[k]),
      .record_request(record_request[k]),
      .record_segment(record_segment[k]),
      .record_data(record_data[k]),
      .record_accept(record_accept[k]),
      .event_valid(event_valid[k]),
      .event_segment(event_segment[k]),
      .event_done(event_done[k]),
      .event_corrected(event_corrected[k]),
      .event_uncorrectable(event_uncorrectable[k]),
      .write_valid(write_valid[k]),
      .write_context(write_context[k]),
      .write_walked(write_walked[k]),
      .write_uncorrectable(write_uncorrectable[k]),
      .write_row(write_row[k])
    );
  end

  sunshine_address_crossbar u_address_crossbar (
    .issue_valid(issue_valid),
    .issue_bank(issue_bank),
    .issue_address(issue_address),
    .issue_half(issue_half),
    .bank_read(bank_read),
    .bank_address(bank_read_address),
    .bank_half(bank_half)
  );

  for (genvar b = 0; b < 8; b++) begin : g_bank
    sunshine_bank_port u_bank_port (
      .clk(clk),
      .scan_en(scan_en),
      .read(bank_read[b]),
      .read_address(bank_read_address[b]),
      .read_half(bank_half[b]),
      .write(bank_write && bank_select == 3'(unsigned'(b))),
      .write_address(bank_address),
      .write_data(bank_data),
      .result_entry(result_entry[b]),
      .result_corrected(result_corrected[b]),
      .result_uncorrectable(result_uncorrectable[b])
    );
  end

  sunshine_return_crossbar u_return_crossbar (
    .lane_bank(return_bank),
    .bank_entry(result_entry),
    .bank_corrected(result_corrected),
    .bank_uncorrectable(result_uncorrectable),
    .lane_entry(return_entry),
    .lane_corrected(return_corrected),
    .lane_uncorrectable(return_uncorrectable)
  );

endmodule
