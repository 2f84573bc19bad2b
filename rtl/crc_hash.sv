// Seeded CRC-32 of a key, most significant key bit first, and the bucket it
// names. Each hash bit is written as one XOR of the key and seed bits that
// reach it, so synthesis builds a balanced tree rather than the 104-step
// chain of the serial definition.
module crc_hash
  import bank_group_pkg::*;
(
  input  logic [31:0]       seed,
  input  logic [KEY_W-1:0]  key,
  output logic [BANK_W-1:0] bank,
  output logic [ROW_W-1:0]  row
);

  localparam logic [31:0] POLYNOMIAL = 32'h04C1_1DB7;
  localparam int HASH_W = BANK_W + ROW_W;
  localparam int TERMS_W = 32 + KEY_W;

  // Inputs that reach hash bit out_bit: seed bits above the key bits
  function automatic logic [TERMS_W-1:0] terms(input int out_bit);
    logic [31:0][TERMS_W-1:0] state;
    logic [TERMS_W-1:0]       feedback;
    for (int i = 0; i < 32; i++) begin
      state[i] = {{(TERMS_W-1){1'b0}}, 1'b1} << (KEY_W + i);
    end
    for (int k = KEY_W - 1; k >= 0; k--) begin
      feedback = state[31] ^ ({{(TERMS_W-1){1'b0}}, 1'b1} << k);
      for (int i = 31; i > 0; i--) begin
        state[i] = POLYNOMIAL[i] ? state[i-1] ^ feedback : state[i-1];
      end
      state[0] = POLYNOMIAL[0] ? feedback : '0;
    end
    return state[out_bit];
  endfunction

  logic [HASH_W-1:0] hash;

  for (genvar j = 0; j < HASH_W; j++) begin : g_bit
    localparam logic [TERMS_W-1:0] TERMS = terms(j);
    assign hash[j] = ^({seed, key} & TERMS);
  end

  assign bank = hash[BANK_W-1:0];
  assign row = hash[BANK_W +: ROW_W];

endmodule
