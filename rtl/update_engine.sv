// Update port and the head of the update queue. An accepted update waits in the
// pin register until the head register is free, is hashed on the way in, and
// is dropped there when the interface says it is ignored. The head asks the
// scheduler for its read slot once every lookup accepted before it has been
// issued, so no earlier lookup can see its data.
module update_engine
  import bank_group_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,
  input  logic                enable,
  input  logic                core_ready,
  input  logic [31:0]         seed,

  // Port
  input  logic                update_valid,
  output logic                update_ready,
  input  logic [1:0]          update_op,
  input  logic [KEY_W-1:0]    update_key,
  input  logic [ACTION_W-1:0] update_action,
  input  logic [WAY_W-1:0]    update_way,
  input  logic [WAY_W-1:0]    update_dest_way,

  // Lookups waiting in the front ends, and their issue
  input  logic [1:0][2:0]     lookup_occupancy,
  input  logic [1:0]          lookup_issue,

  // Head of the queue
  input  logic                grant,
  output logic                head_ready,
  output logic                head_overdue,
  output logic [BANK_W-1:0]   head_bank,
  output logic [ROW_W-1:0]    head_row,
  output logic [1:0]          head_op,
  output logic [WAY_W-1:0]    head_way,
  output logic [WAY_W-1:0]    head_dest_way,
  output logic [ENTRY_W-1:0]  head_entry
);

  localparam int FORCE_WAIT = 16;

  // Pin registers
  logic                accept;
  logic                accept_valid;
  logic [1:0]          accept_op;
  logic [KEY_W-1:0]    accept_key;
  logic [ACTION_W-1:0] accept_action;
  logic [WAY_W-1:0]    accept_way;
  logic [WAY_W-1:0]    accept_dest_way;
  logic [1:0][2:0]     accept_ahead;
  logic                accept_clk;
  logic [1:0]          issued;

  assign accept = update_valid && update_ready;

  clock_gate u_accept_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (test_mode),
    .gated_clk   (accept_clk)
  );

  always_ff @(posedge accept_clk) begin
    accept_op <= update_op;
    accept_key <= update_key;
    accept_action <= update_action;
    accept_way <= update_way;
    accept_dest_way <= update_dest_way;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued <= '0;
    end else begin
      issued <= lookup_issue;
    end
  end

  // Lookups accepted before the update and not issued yet. The issue of the
  // edge that accepted it is counted one cycle later, through issued.
  logic [1:0][2:0] accept_ahead_kept;
  logic [1:0][2:0] accept_ahead_next;
  logic [1:0][2:0] head_ahead;
  logic [1:0][2:0] head_ahead_next;
  logic            head_valid;
  logic            move;
  logic            ignored;
  logic            load_head;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      accept_ahead_kept[p] = accept_ahead[p];
      if (accept_ahead[p] != '0 && issued[p]) begin
        accept_ahead_kept[p] = accept_ahead[p] - 3'd1;
      end
      accept_ahead_next[p] = accept ? lookup_occupancy[p] : accept_ahead_kept[p];
    end
  end

  assign move = accept_valid && (!head_valid || grant);
  assign ignored = accept_op == 2'd3
                || accept_way >= WAY_W'(WAYS)
                || (accept_op == UPDATE_MOVE && (accept_dest_way >= WAY_W'(WAYS) || accept_dest_way == accept_way));
  assign load_head = move && !ignored;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_valid <= 1'b0;
      accept_ahead <= '0;
    end else begin
      accept_valid <= accept || (accept_valid && !move);
      accept_ahead <= accept_ahead_next;
    end
  end

  // Hash and new entry
  logic [BANK_W-1:0]  hash_bank;
  logic [ROW_W-1:0]   hash_row;
  logic [ENTRY_W-1:0] entry;

  crc_hash u_hash (
    .seed (seed),
    .key  (accept_key),
    .bank (hash_bank),
    .row  (hash_row)
  );

  always_comb begin
    entry = '0;
    entry[KEY_W-1:0] = accept_key;
    entry[ENTRY_ACTION_LSB +: ACTION_W] = accept_action;
    entry[ENTRY_VALID_BIT] = 1'b1;
    entry[ENTRY_PARITY_BIT] = ^{accept_action, accept_key, 1'b1};
  end

  // Head register
  logic       head_clk;
  logic [4:0] head_wait;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      head_ahead_next[p] = head_ahead[p];
      if (head_ahead[p] != '0 && issued[p]) begin
        head_ahead_next[p] = head_ahead[p] - 3'd1;
      end
      if (load_head) begin
        head_ahead_next[p] = accept_ahead_kept[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_ahead <= '0;
      head_wait <= '0;
    end else begin
      head_valid <= load_head || (head_valid && !grant);
      head_ahead <= head_ahead_next;
      if (load_head) begin
        head_wait <= '0;
      end else if (head_valid && head_wait != 5'(FORCE_WAIT)) begin
        head_wait <= head_wait + 5'd1;
      end
    end
  end

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (load_head),
    .test_enable (test_mode),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_bank <= hash_bank;
    head_row <= hash_row;
    head_op <= accept_op;
    head_way <= accept_way;
    head_dest_way <= accept_dest_way;
    head_entry <= entry;
  end

  assign head_ready = head_valid && head_ahead == '0;
  assign head_overdue = head_wait == 5'(FORCE_WAIT);

  // Ready needs room for one more update behind those already taken
  logic ready_next;

  assign ready_next = enable && core_ready && (2'(accept_valid) + 2'(head_valid) + 2'(update_ready) <= 2'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_ready <= 1'b0;
    end else begin
      update_ready <= ready_next;
    end
  end

endmodule
