// Small random transition tables that the bench writes and then walks

class sunshine_tb_table_builder;
  bit [15:0] entry[8][4096];
  bit entry_used[8][4096];
  bit [38:0] error_mask[8][2048];
  bit [31:0] class_map[256];
  bit [14:0] rows[4][$];
  int classes[4];

  function new();
    for (int bank = 0; bank < 8; bank++) begin
      for (int index = 0; index < 4096; index++) begin
        entry[bank][index] = 16'($urandom());
        entry_used[bank][index] = 1'b0;
      end
      for (int address = 0; address < 2048; address++) begin
        error_mask[bank][address] = 39'd0;
      end
    end
    for (int value = 0; value < 256; value++) begin
      class_map[value] = $urandom();
    end
    for (int group = 0; group < 4; group++) begin
      classes[group] = 0;
    end
  endfunction

  function bit row_fits(bit [2:0] bank, bit [11:0] offset, int count);
    for (int k = 0; k < count; k++) begin
      if (entry_used[bank][12'(offset + 12'(k))]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function bit [14:0] place_row(int count, int bank_choice, int offset_choice);
    bit [2:0] bank;
    bit [11:0] offset;
    for (int attempt = 0; attempt < 10000; attempt++) begin
      bank = (bank_choice >= 0) ? 3'(bank_choice) : 3'($urandom_range(7));
      offset = (offset_choice >= 0) ? 12'(offset_choice) : 12'($urandom_range(4095));
      if (row_fits(bank, offset, count)) begin
        for (int k = 0; k < count; k++) begin
          entry_used[bank][12'(offset + 12'(k))] = 1'b1;
        end
        return {bank, offset};
      end
      offset_choice = -1;
    end
    $display("BENCH ERROR no room for a row of %0d entries", count);
    return 15'd0;
  endfunction

  // A random DFA for one group: every state has a row, the first row wraps past entry 4095 when asked
  function void random_group(int group, int states, int class_count, int accept_percent, bit wrap_row);
    bit [14:0] row;
    bit [14:0] next;
    classes[group] = class_count;
    rows[group].delete();
    for (int value = 0; value < 256; value++) begin
      class_map[value][8*group +: 6] = 6'($urandom_range(class_count - 1));
    end
    for (int s = 0; s < states; s++) begin
      if (wrap_row && s == 0) begin
        row = place_row(class_count, -1, 4096 - class_count / 2);
      end else begin
        row = place_row(class_count, (s < 8) ? (s + 3 * group) % 8 : -1, -1);
      end
      rows[group].push_back(row);
    end
    for (int s = 0; s < states; s++) begin
      for (int k = 0; k < class_count; k++) begin
        next = rows[group][$urandom_range(states - 1)];
        set_entry(rows[group][s], k, ($urandom_range(99) < accept_percent), next);
      end
    end
  endfunction

  // One self-looping row per bank at an even offset, so the word a byte reads depends on the byte alone:
  // classes 0 and 1 share the row's first word
  function void loop_group(int group, int class_count, int accept_percent);
    bit [14:0] row;
    bit [11:0] offset;
    classes[group] = class_count;
    rows[group].delete();
    for (int value = 0; value < 256; value++) begin
      class_map[value][8*group +: 6] = 6'(value % class_count);
    end
    for (int bank = 0; bank < 8; bank++) begin
      do begin
        offset = 12'(2 * $urandom_range(2047));
      end while (!row_fits(3'(bank), offset, class_count));
      row = place_row(class_count, bank, offset);
      rows[group].push_back(row);
      for (int k = 0; k < class_count; k++) begin
        set_entry(row, k, ($urandom_range(99) < accept_percent), row);
      end
    end
  endfunction

  function void set_entry(bit [14:0] row, int class_index, bit accept, bit [14:0] next);
    bit [11:0] index = row[11:0] + 12'(class_index);
    entry[row[14:12]][index] = {accept, next};
  endfunction

  function bit [31:0] word_data(int bank, int address);
    return {entry[bank][2*address + 1], entry[bank][2*address]};
  endfunction

  function bit word_used(int bank, int address);
    return entry_used[bank][2*address] || entry_used[bank][2*address + 1];
  endfunction

  // Commands that load everything built so far
  function void load_commands(ref bit [63:0] commands[$]);
    for (int value = 0; value < 256; value++) begin
      commands.push_back(command_class_map(8'(value), class_map[value]));
    end
    for (int bank = 0; bank < 8; bank++) begin
      for (int address = 0; address < 2048; address++) begin
        if (word_used(bank, address)) begin
          commands.push_back(word_command(bank, address));
        end
      end
    end
  endfunction

  function bit [63:0] word_command(int bank, int address);
    if (error_mask[bank][address] != 39'd0) begin
      return command_raw_word(3'(bank), 11'(address),
                              secded_encode(word_data(bank, address)) ^ error_mask[bank][address]);
    end
    if ($urandom_range(3) == 0) begin
      return command_raw_word(3'(bank), 11'(address), secded_encode(word_data(bank, address)));
    end
    return command_bank_word(3'(bank), 11'(address), word_data(bank, address));
  endfunction

  function bit [14:0] start_row(int group, int context_id);
    return rows[group][context_id % rows[group].size()];
  endfunction

  // A used entry of a group, picked at random
  function void pick_entry(int group, output bit [2:0] bank, output bit [11:0] index);
    bit [14:0] row = rows[group][$urandom_range(rows[group].size() - 1)];
    bank = row[14:12];
    index = row[11:0] + 12'($urandom_range(classes[group] - 1));
  endfunction

  // Table edits for the configuration run: each returns the commands that apply it
  function void edit_entries(int group, int count, ref bit [63:0] commands[$]);
    bit [2:0] bank;
    bit [11:0] index;
    for (int n = 0; n < count; n++) begin
      pick_entry(group, bank, index);
      entry[bank][index] = {~entry[bank][index][15], rows[group][$urandom_range(rows[group].size() - 1)]};
      commands.push_back(word_command(bank, index[11:1]));
    end
  endfunction

  function void edit_classes_of(bit [7:0] values[$], int count, ref bit [63:0] commands[$]);
    bit [7:0] value;
    for (int n = 0; n < count; n++) begin
      value = values[$urandom_range(values.size() - 1)];
      for (int group = 0; group < 4; group++) begin
        if (classes[group] > 0) begin
          class_map[value][8*group +: 6] = 6'($urandom_range(classes[group] - 1));
        end
      end
      class_map[value][7:6] = 2'($urandom());
      commands.push_back(command_class_map(value, class_map[value]));
    end
  endfunction

  // A command that changes what traffic sees, left out of the tables here because it must be dropped
  function bit [63:0] poison_command(int n);
    bit [2:0] bank;
    bit [11:0] index;
    bit [7:0] value = 8'($urandom());
    int group;
    do begin
      group = $urandom_range(3);
    end while (rows[group].size() == 0);
    case (n % 3)
      0: return command_class_map(value, class_map[value] ^ 32'h0101_0101);
      1: return command_context(6'($urandom_range(31, 16)), 1'b1, 2'(group), start_row(group, n));
      default: begin
        pick_entry(group, bank, index);
        return command_bank_word(bank, index[11:1], word_data(bank, index[11:1]) ^ 32'h8000_8000);
      end
    endcase
  endfunction

  // Three flipped bits can alias a single-bit syndrome and hand back wrong data, which would send the walk
  // into rows nobody wrote, so only the patterns that decode as uncorrectable are used
  function bit [38:0] error_pattern(bit [31:0] data, int bits);
    bit [38:0] mask;
    bit [31:0] decoded;
    do begin
      mask = 39'd0;
      while ($countones(mask) < bits) begin
        mask[$urandom_range(38)] = 1'b1;
      end
    end while (bits >= 3 && secded_decode(secded_encode(data) ^ mask, decoded) != 2);
    return mask;
  endfunction

  // Errors of 1 to 3 bits in used words of a group; returns the raw write commands
  function void inject_errors(int group, int count, int bits, ref bit [63:0] commands[$]);
    bit [2:0] bank;
    bit [11:0] index;
    bit [38:0] mask;
    for (int n = 0; n < count; n++) begin
      pick_entry(group, bank, index);
      mask = error_pattern(word_data(bank, index[11:1]), bits);
      error_mask[bank][index[11:1]] = mask;
      commands.push_back(word_command(bank, index[11:1]));
    end
  endfunction

  function void set_error(int bank, int address, bit [38:0] mask, ref bit [63:0] commands[$]);
    error_mask[bank][address] = mask;
    commands.push_back(word_command(bank, address));
  endfunction

  function void clear_errors(ref bit [63:0] commands[$]);
    for (int bank = 0; bank < 8; bank++) begin
      for (int address = 0; address < 2048; address++) begin
        if (error_mask[bank][address] != 39'd0) begin
          error_mask[bank][address] = 39'd0;
          commands.push_back(command_bank_word(3'(bank), 11'(address), word_data(bank, address)));
        end
      end
    end
  endfunction

  // Rewrites of words as they stand: harmless whether the block applies them or not
  function void same_commands(int count, ref bit [63:0] commands[$]);
    bit [2:0] bank;
    bit [11:0] index;
    bit [7:0] value;
    int group;
    for (int n = 0; n < count; n++) begin
      if (n % 2 == 0) begin
        value = 8'($urandom());
        commands.push_back(command_class_map(value, class_map[value]));
      end else begin
        do begin
          group = $urandom_range(3);
        end while (rows[group].size() == 0);
        pick_entry(group, bank, index);
        commands.push_back(word_command(bank, index[11:1]));
      end
    end
  endfunction
endclass
