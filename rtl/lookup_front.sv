// Lookup front end of one pipe. The pin register feeds a two-entry skid buffer
// and the bucket register, which takes the oldest waiting key and its hash
// whenever it is empty or the scheduler issues the lookup it holds. Ready is
// registered from the state after the coming edge, so the skid buffer cannot
// overflow, and it is low for one cycle for every slot that holds this pipe.
module lookup_front
  import bank_group_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,
  input  logic              enable,
  input  logic              core_ready,
  input  logic [31:0]       seed,

  // Port
  input  logic              lookup_valid,
  output logic              lookup_ready,
  input  logic [KEY_W-1:0]  lookup_key,

  // Bucket stage
  input  logic              issue,
  input  logic              slot_taken,
  output logic              bucket_valid,
  output logic [KEY_W-1:0]  bucket_key,
  output logic [BANK_W-1:0] bucket_bank,
  output logic [ROW_W-1:0]  bucket_row,
  output logic [2:0]        occupancy,
  output logic [1:0]              skid_held,
  output logic [1:0][BANK_W-1:0]  skid_bank,
  output logic [1:0][ROW_W-1:0]   skid_row,
  output logic              budget_spent
);

  // Pin registers
  logic             accept;
  logic             accept_valid;
  logic [KEY_W-1:0] accept_key;

  assign accept = lookup_valid && lookup_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_valid <= 1'b0;
    end else begin
      accept_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    accept_key <= lookup_key;
  end

  // Next bucket from the skid head, else from the pin register
  logic [1:0]            skid_valid;
  logic [KEY_W-1:0]      skid_head;
  logic [KEY_W-1:0]      skid_tail;
  logic                  source_valid;
  logic [KEY_W-1:0]      source_key;
  logic                  bucket_free;
  logic                  load_bucket;
  logic [BANK_W-1:0]     hash_bank;
  logic [ROW_W-1:0]      hash_row;
  logic [BANK_W-1:0]     accept_bank;
  logic [ROW_W-1:0]      accept_row;

  assign source_valid = skid_valid[0] || accept_valid;
  assign source_key = skid_valid[0] ? skid_head : accept_key;
  assign bucket_free = !bucket_valid || issue;
  assign load_bucket = bucket_free && source_valid;

  // Keys are hashed in the pin register, and each key in the skid buffer
  // keeps its bucket beside it
  crc_hash u_hash (
    .seed (seed),
    .key  (accept_key),
    .bank (accept_bank),
    .row  (accept_row)
  );

  assign hash_bank = skid_valid[0] ? skid_bank[0] : accept_bank;
  assign hash_row = skid_valid[0] ? skid_row[0] : accept_row;

  // Bucket register
  logic bucket_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bucket_valid <= 1'b0;
    end else if (bucket_free) begin
      bucket_valid <= source_valid;
    end
  end

  clock_gate u_bucket_gate (
    .clk         (clk),
    .enable      (load_bucket),
    .test_enable (test_mode),
    .gated_clk   (bucket_clk)
  );

  always_ff @(posedge bucket_clk) begin
    bucket_key <= source_key;
    bucket_bank <= hash_bank;
    bucket_row <= hash_row;
  end

  // Skid buffer, entry 0 the oldest
  logic       pop;
  logic       push;
  logic [1:0] skid_valid_next;
  logic [1:0] skid_load;
  logic       skid_clk [2];

  assign pop = load_bucket && skid_valid[0];
  assign push = accept_valid && !(load_bucket && !skid_valid[0]);

  always_comb begin
    if (pop) begin
      skid_valid_next[0] = skid_valid[1] || push;
      skid_valid_next[1] = skid_valid[1] && push;
      skid_load[0] = 1'b1;
      skid_load[1] = skid_valid[1] && push;
    end else begin
      skid_valid_next[0] = skid_valid[0] || push;
      skid_valid_next[1] = skid_valid[1] || (skid_valid[0] && push);
      skid_load[0] = !skid_valid[0] && push;
      skid_load[1] = skid_valid[0] && push;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= '0;
    end else begin
      skid_valid <= skid_valid_next;
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_skid
    clock_gate u_skid_gate (
      .clk         (clk),
      .enable      (skid_load[i]),
      .test_enable (test_mode),
      .gated_clk   (skid_clk[i])
    );
  end

  // The buckets in the skid buffer also tell the scheduler whether the other
  // pipe would pass a lookup of its own bucket
  always_ff @(posedge skid_clk[0]) begin
    skid_head <= (pop && skid_valid[1]) ? skid_tail : accept_key;
    skid_bank[0] <= (pop && skid_valid[1]) ? skid_bank[1] : accept_bank;
    skid_row[0] <= (pop && skid_valid[1]) ? skid_row[1] : accept_row;
  end

  always_ff @(posedge skid_clk[1]) begin
    skid_tail <= accept_key;
    skid_bank[1] <= accept_bank;
    skid_row[1] <= accept_row;
  end

  // Ready stays low while the skid buffer and the pin register hold two keys,
  // and for one cycle when a slot holds this pipe's waiting lookup
  logic ready_next;

  assign ready_next = enable && core_ready && !slot_taken && (!skid_valid_next[0] || (!skid_valid_next[1] && !accept));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_ready <= 1'b0;
    end else begin
      lookup_ready <= ready_next;
    end
  end

  assign occupancy = 3'(accept_valid) + 3'(skid_valid[0]) + 3'(skid_valid[1]) + 3'(bucket_valid);

  assign skid_held = skid_valid;

  // The oldest waiting lookup has been held for two slots once it is older
  // than every acceptance of the last three edges. The pipe is in order, so
  // it waits whenever more lookups wait than were accepted in those edges.
  logic [1:0] accept_history;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_history <= '0;
    end else begin
      accept_history <= {accept_history[0], accept_valid};
    end
  end

  assign budget_spent = occupancy > 3'(accept_valid) + 3'(accept_history[0]) + 3'(accept_history[1]);

endmodule
