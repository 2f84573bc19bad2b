// Fault requests and storage image shared by the SRAM models and the testbench
package sram_fault_pkg;

  localparam int MACRO_BANKS = 9;
  localparam int MACRO_WAYS = 4;
  localparam int MACRO_ROWS = 256;
  localparam int PARITY_BANK = 8;

  typedef struct {
    int bank;
    int way;
    int row;
    logic [127:0] mask;
  } fault_t;

  // Requests wait here until the matching macro takes them at its next clock edge
  fault_t pending[$];
  int applied_faults = 0;

  // Set by the testbench before its first delay, read by every macro after a #0
  bit power_up_garbage = 0;
  longint unsigned garbage_seed = 64'h5eed_0000_2545_f491;

  bit macro_found [MACRO_BANKS][MACRO_WAYS] = '{default: '{default: 1'b0}};
  int macro_count = 0;
  string macro_path [MACRO_BANKS][MACRO_WAYS];
  string duplicate_paths = "";

  // Copy of every word, kept by the macros for the array checks
  logic [127:0] image [MACRO_BANKS][MACRO_WAYS][MACRO_ROWS];

  // Enable pins of every macro at its last clock edge
  logic macro_ce [MACRO_BANKS][MACRO_WAYS];
  logic macro_we [MACRO_BANKS][MACRO_WAYS];

  function automatic void inject(int bank, int way, int row, logic [127:0] mask);
    fault_t fault;
    fault.bank = bank;
    fault.way = way;
    fault.row = row;
    fault.mask = mask;
    pending.push_back(fault);
  endfunction

  function automatic bit take(int bank, int way, output int row, output logic [127:0] mask);
    for (int i = 0; i < pending.size(); i++) begin
      if (pending[i].bank == bank && pending[i].way == way) begin
        row = pending[i].row;
        mask = pending[i].mask;
        pending.delete(i);
        applied_faults++;
        return 1;
      end
    end
    row = 0;
    mask = '0;
    return 0;
  endfunction

  function automatic void record(int bank, int way, int row, logic [127:0] word);
    if (bank >= 0 && way >= 0)
      image[bank][way][row] = word;
  endfunction

  function automatic void note_enables(int bank, int way, logic ce, logic we);
    if (bank >= 0 && way >= 0) begin
      macro_ce[bank][way] = ce;
      macro_we[bank][way] = we;
    end
  endfunction

  function automatic bit word_corrupted(int bank, int way, int row);
    return (^image[bank][way][row]) === 1'b1;
  endfunction

  function automatic bit row_corrupted(int row);
    for (int bank = 0; bank < MACRO_BANKS; bank++)
      for (int way = 0; way < MACRO_WAYS; way++)
        if (word_corrupted(bank, way, row))
          return 1;
    return 0;
  endfunction

  function automatic void register_macro(int bank, int way, string path);
    if (bank < 0 || way < 0)
      return;
    if (macro_found[bank][way])
      duplicate_paths = {duplicate_paths, " ", macro_path[bank][way], " and ", path};
    else
      macro_count++;
    macro_found[bank][way] = 1;
    macro_path[bank][way] = path;
  endfunction

  // Index after a label such as g_bank[1], g_bank_1_, g_bank__BRA__1__KET__ or u_pair2
  function automatic int index_after(string path, string label);
    int position;
    int value;
    bit digits;
    position = -1;
    for (int i = 0; i + label.len() <= path.len(); i++) begin
      if (path.substr(i, i + label.len() - 1) == label) begin
        position = i + label.len();
        break;
      end
    end
    if (position < 0)
      return -1;
    value = 0;
    digits = 0;
    for (int i = position; i < path.len(); i++) begin
      byte character;
      character = path[i];
      if (character >= "0" && character <= "9") begin
        value = value * 10 + int'(character) - 48;
        digits = 1;
      end else if (digits) begin
        break;
      end else if (!(character inside {"[", "_", "B", "R", "A", "\\", " "})) begin
        return -1;
      end
    end
    return digits ? value : -1;
  endfunction

  function automatic void locate(string path, output int bank, output int way);
    int pair;
    int half;
    bank = -1;
    way = index_after(path, "g_way");
    if (has_label(path, "u_parity")) begin
      bank = PARITY_BANK;
    end else begin
      pair = index_after(path, "u_pair");
      half = index_after(path, "g_bank");
      if (pair >= 0 && pair < 4 && half >= 0 && half < 2)
        bank = 2 * pair + half;
    end
    if (bank < 0 || way < 0 || way >= MACRO_WAYS) begin
      bank = -1;
      way = -1;
    end
  endfunction

  function automatic bit has_label(string path, string label);
    for (int i = 0; i + label.len() <= path.len(); i++)
      if (path.substr(i, i + label.len() - 1) == label)
        return 1;
    return 0;
  endfunction

  // Power-up contents, a different stream for every macro
  function automatic logic [127:0] garbage_word(int bank, int way, int row);
    longint unsigned state;
    logic [127:0] word;
    state = garbage_seed ^ (64'(bank) << 40) ^ (64'(way) << 32) ^ 64'(row);
    for (int part = 0; part < 4; part++) begin
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      state = state * 64'h2545_f491_4f6c_dd1d;
      word[32 * part +: 32] = state[63:32];
    end
    return word;
  endfunction

endpackage
