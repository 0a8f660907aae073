// Record prediction from the tables written through configuration packets

localparam int FLAG_UNCORRECTABLE = 16;
localparam int FLAG_CORRECTED = 17;
localparam int FLAG_MASK = 18;
localparam int FLAG_TID = 19;
localparam int FLAG_UNCONFIGURED = 20;
localparam int FLAG_ABORTED = 21;

// Context ids below 32 always exist and ids from 48 up never do, whatever CONTEXTS is
localparam int CONTEXTS_MIN = 32;
localparam int CONTEXTS_MAX = 48;

typedef bit [64:0] record_t;

function automatic record_t match_record(bit [5:0] flow, bit [1:0] group, bit [6:0] segment,
                                         bit [14:0] state, bit [31:0] offset);
  return {1'b0, 2'd0, flow, group, segment, state, offset};
endfunction

function automatic record_t end_record(bit [5:0] flow, bit [6:0] segment, bit [5:0] flags);
  return {1'b1, 2'd1, flow, 2'd0, segment, 25'd0, flags, 16'd0};
endfunction

function automatic string record_text(record_t record);
  if (record[64]) begin
    return $sformatf("end(kind %0d flow %0d segment %0d flags %b raw %016h)", record[63:62], record[61:56],
                     record[53:47], record[21:16], record[63:0]);
  end
  return $sformatf("match(kind %0d flow %0d group %0d segment %0d state %04h offset %0d raw %016h)",
                   record[63:62], record[61:56], record[55:54], record[53:47], record[46:32], record[31:0],
                   record[63:0]);
endfunction

// SEC-DED columns, the first 32 seven-bit numbers with three bits set
function automatic bit [6:0] secded_column(int index);
  int found = 0;
  for (int value = 0; value < 128; value++) begin
    if ($countones(value) == 3) begin
      if (found == index) begin
        return 7'(value);
      end
      found++;
    end
  end
  return 7'd0;
endfunction

function automatic bit [6:0] secded_check(bit [31:0] data);
  bit [6:0] check = 7'd0;
  for (int i = 0; i < 32; i++) begin
    if (data[i]) begin
      check ^= secded_column(i);
    end
  end
  return check;
endfunction

function automatic bit [38:0] secded_encode(bit [31:0] data);
  return {secded_check(data), data};
endfunction

// Returns 0 clean, 1 corrected, 2 uncorrectable
function automatic int secded_decode(bit [38:0] codeword, output bit [31:0] data);
  bit [6:0] syndrome;
  data = codeword[31:0];
  syndrome = codeword[38:32] ^ secded_check(codeword[31:0]);
  if (syndrome == 7'd0) begin
    return 0;
  end
  for (int i = 0; i < 32; i++) begin
    if (syndrome == secded_column(i)) begin
      data[i] = ~data[i];
      return 1;
    end
  end
  if ($countones(syndrome) == 1) begin
    return 1;
  end
  return 2;
endfunction

function automatic bit mask_contiguous(bit [7:0] keep);
  return (keep & (keep + 8'd1)) == 8'd0;
endfunction

// Configuration commands, with every field that the block must not read filled at random
bit command_junk = 1'b1;

function automatic bit [63:0] field(int high, int low);
  return ((64'd1 << (high - low + 1)) - 64'd1) << low;
endfunction

function automatic bit [63:0] junk(bit [63:0] read_fields);
  bit [63:0] noise = {$urandom(), $urandom()};
  if (!command_junk) begin
    noise = 64'd0;
  end
  return noise & ~read_fields;
endfunction

function automatic bit [63:0] command_class_map(bit [7:0] byte_value, bit [31:0] word);
  return junk(field(63, 60) | field(39, 0)) | {4'h1, 20'd0, byte_value, word};
endfunction

function automatic bit [63:0] command_bank_word(bit [2:0] bank, bit [10:0] address, bit [31:0] data);
  return junk(field(63, 60) | field(58, 56) | field(50, 40) | field(31, 0)) |
         {4'h2, 1'b0, bank, 5'd0, address, 8'd0, data};
endfunction

function automatic bit [63:0] command_raw_word(bit [2:0] bank, bit [10:0] address, bit [38:0] codeword);
  return junk(field(63, 60) | field(58, 56) | field(50, 40) | field(38, 0)) |
         {4'h3, 1'b0, bank, 5'd0, address, 1'b0, codeword};
endfunction

function automatic bit [63:0] command_context(bit [5:0] context_id, bit enable, bit [1:0] group, bit [14:0] start);
  return junk(field(63, 60) | field(53, 48) | field(40, 40) | field(33, 32) | field(14, 0)) |
         {4'h4, 6'd0, context_id, 7'd0, enable, 6'd0, group, 17'd0, start};
endfunction

class sunshine_tb_packet;
  bit [63:0] data[$];
  bit [7:0] keep[$];
  int delay[$];
  bit [5:0] tid;
  bit [1:0] user;
  bit dropped;
  bit measured;
  string label;

  function void add_beat(bit [63:0] beat_data, bit [7:0] beat_keep);
    data.push_back(beat_data);
    keep.push_back(beat_keep);
    delay.push_back(0);
  endfunction

  function int size();
    return data.size();
  endfunction
endclass

class sunshine_tb_reference;
  bit [38:0] bank_word[8][2048];
  bit bank_written[8][2048];
  bit [31:0] class_map[256];
  bit map_written[256];

  bit configured[64];
  bit [1:0] group[64];
  bit [14:0] start_row[64];
  bit [14:0] state[64];
  bit [31:0] offset[64];

  // Context ids from here up to CONTEXTS_MAX exist only in a larger build
  int contexts;

  bit [6:0] segment_number;
  int errors;
  string first_error;

  // Statistics
  longint bytes_walked;
  longint match_count;
  longint corrected_reads;
  longint uncorrectable_reads;
  longint bank_reads[8];
  longint segments;
  longint discarded[6];

  function new(int context_count = CONTEXTS_MIN);
    contexts = context_count;
    for (int bank = 0; bank < 8; bank++) begin
      for (int address = 0; address < 2048; address++) begin
        bank_word[bank][address] = 39'd0;
        bank_written[bank][address] = 1'b0;
      end
    end
    for (int value = 0; value < 256; value++) begin
      class_map[value] = 32'd0;
      map_written[value] = 1'b0;
    end
    errors = 0;
    first_error = "";
    clear_statistics();
    reset();
  endfunction

  function void clear_statistics();
    bytes_walked = 0;
    match_count = 0;
    corrected_reads = 0;
    uncorrectable_reads = 0;
    segments = 0;
    for (int bank = 0; bank < 8; bank++) begin
      bank_reads[bank] = 0;
    end
    for (int flag = 0; flag < 6; flag++) begin
      discarded[flag] = 0;
    end
  endfunction

  function void bench_error(string text);
    errors++;
    if (first_error == "") begin
      first_error = text;
    end
    $display("BENCH ERROR %s", text);
  endfunction

  function void reset();
    for (int context_id = 0; context_id < 64; context_id++) begin
      configured[context_id] = 1'b0;
      group[context_id] = 2'd0;
      start_row[context_id] = 15'd0;
      state[context_id] = 15'd0;
      offset[context_id] = 32'd0;
    end
    segment_number = 7'd0;
  endfunction

  // Configuration command
  function void apply_command(bit [63:0] command);
    bit [5:0] context_id;
    case (command[63:60])
      4'd1: begin
        class_map[command[39:32]] = command[31:0];
        map_written[command[39:32]] = 1'b1;
      end
      4'd2: begin
        bank_word[command[58:56]][command[50:40]] = secded_encode(command[31:0]);
        bank_written[command[58:56]][command[50:40]] = 1'b1;
      end
      4'd3: begin
        bank_word[command[58:56]][command[50:40]] = command[38:0];
        bank_written[command[58:56]][command[50:40]] = 1'b1;
      end
      4'd4: begin
        context_id = command[53:48];
        if (context_id >= CONTEXTS_MAX) begin
          return;
        end
        if (context_id >= contexts) begin
          bench_error($sformatf("context command for %0d, which exists only for some CONTEXTS", context_id));
          return;
        end
        configured[context_id] = command[40];
        if (command[40]) begin
          group[context_id] = command[33:32];
          start_row[context_id] = command[14:0];
          state[context_id] = command[14:0];
          offset[context_id] = 32'd0;
        end
      end
      default: begin
      end
    endcase
  endfunction

  // One transition; returns 1 when it gives a match record
  function bit walk_byte(int context_id, bit [7:0] value, ref bit [5:0] flags, output record_t record);
    bit [5:0] class_index;
    bit [11:0] entry;
    bit [2:0] bank;
    bit [31:0] data;
    bit [15:0] transition;
    int outcome;
    record = '0;
    if (!map_written[value]) begin
      bench_error($sformatf("walk of byte %02h, whose class map word was never written", value));
    end
    class_index = 6'(class_map[value] >> (8 * group[context_id]));
    bank = state[context_id][14:12];
    entry = state[context_id][11:0] + 12'(class_index);
    if (!bank_written[bank][entry[11:1]]) begin
      bench_error($sformatf("walk reads bank %0d word %0d, which was never written", bank, entry[11:1]));
    end
    bank_reads[bank]++;
    bytes_walked++;
    outcome = secded_decode(bank_word[bank][entry[11:1]], data);
    if (outcome == 2) begin
      flags[FLAG_UNCORRECTABLE - 16] = 1'b1;
      uncorrectable_reads++;
      state[context_id] = start_row[context_id];
      offset[context_id]++;
      return 1'b0;
    end
    if (outcome == 1) begin
      flags[FLAG_CORRECTED - 16] = 1'b1;
      corrected_reads++;
    end
    transition = entry[0] ? data[31:16] : data[15:0];
    walk_byte = transition[15];
    if (transition[15]) begin
      record = match_record(6'(context_id), group[context_id], segment_number, transition[14:0],
                            offset[context_id]);
      match_count++;
    end
    state[context_id] = transition[14:0];
    offset[context_id]++;
  endfunction

  // Packets are walked beat by beat as they are taken, since records of a segment can leave before its last beat
  bit [5:0] packet_tid;
  bit [1:0] packet_user;
  bit [5:0] packet_flags;
  bit [6:0] packet_segment;
  bit packet_walks;
  bit packet_stopped;

  function void begin_packet(bit [5:0] tid, bit [1:0] user);
    packet_tid = tid;
    packet_user = user;
    packet_flags = 6'd0;
    packet_walks = 1'b0;
    packet_stopped = 1'b0;
    if (user[1]) begin
      return;
    end
    packet_segment = segment_number;
    segment_number++;
    segments++;
    if (tid >= CONTEXTS_MAX) begin
      packet_flags[FLAG_TID - 16] = 1'b1;
    end else if (tid >= contexts) begin
      bench_error($sformatf("segment for tid %0d, which exists only for some CONTEXTS", tid));
    end else if (!configured[tid]) begin
      packet_flags[FLAG_UNCONFIGURED - 16] = 1'b1;
    end else begin
      packet_walks = 1'b1;
    end

    // A flow start restarts the flow whether or not the segment walks a byte
    if (packet_walks && user[0]) begin
      state[tid] = start_row[tid];
      offset[tid] = 32'd0;
    end
  endfunction

  function void packet_beat(bit [63:0] data, bit [7:0] keep, ref record_t expected[$]);
    record_t record;
    bit [5:0] tid = packet_tid;
    if (packet_user[1]) begin
      if (keep == 8'hFF) begin
        apply_command(data);
      end
      return;
    end
    if (!packet_walks || packet_stopped || keep == 8'd0) begin
      return;
    end
    if (!mask_contiguous(keep)) begin
      packet_flags[FLAG_MASK - 16] = 1'b1;
      packet_stopped = 1'b1;
      return;
    end
    for (int lane = 0; lane < 8; lane++) begin
      if (!keep[lane]) begin
        break;
      end
      if (walk_byte(tid, data[8*lane +: 8], packet_flags, record)) begin
        record[53:47] = packet_segment;
        expected.push_back(record);
      end
    end
  endfunction

  function void end_packet(ref record_t expected[$]);
    if (packet_user[1]) begin
      return;
    end
    for (int flag = 0; flag < 6; flag++) begin
      if (packet_flags[flag]) begin
        discarded[flag]++;
      end
    end
    expected.push_back(end_record(packet_tid, packet_segment, packet_flags));
  endfunction
endclass
