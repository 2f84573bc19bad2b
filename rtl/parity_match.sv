// Key compare over the ways of one rebuilt row, lowest way first
module parity_match
  import bank_group_pkg::*;
(
  input  logic                         active,
  input  logic [KEY_W-1:0]             key,
  // Spare and parity bits are checked by the caller through bad
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [WAYS-1:0][ENTRY_W-1:0] row,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [WAYS-1:0]              bad,
  input  logic [WAYS-1:0]              skip_ways,
  output logic                         hit,
  output logic [WAY_W-1:0]             way,
  output logic [ACTION_W-1:0]          action,
  output logic                         flag
);

  logic [WAYS-1:0] match;
  logic [WAYS-1:0] first;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      match[w] = active && !skip_ways[w] && !bad[w] && row[w][ENTRY_VALID_BIT] && row[w][KEY_W-1:0] == key;
    end
  end

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int w = 0; w < WAYS; w++) begin
      first[w] = match[w] && !seen;
      seen = seen || match[w];
    end
  end

  always_comb begin
    hit = |match;
    way = '0;
    action = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (first[w]) begin
        way = way | WAY_W'(w);
        action = action | row[w][ENTRY_ACTION_LSB +: ACTION_W];
      end
    end
  end

  assign flag = active && |(bad & ~skip_ways);

endmodule
