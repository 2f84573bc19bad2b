// In-order results of one pipe. A lookup issued at c leaves at c+10: its
// forwarded compare travels with it, the array result joins it at c+5, and a
// replay or join result, registered in the parity partition at c+9, merges
// into it on the way out. A replay that waited for a slot arrives that many
// cycles late, so the lookup and those behind it wait in a short queue until
// empty slots let it drain.
module result_merge
  import bank_group_pkg::*;
#(
  parameter logic PIPE = 1'b0,
  parameter int FLAG_STAGES = 0
) (
  input  logic                            clk,
  input  logic                            rst_n,

  // Issue, with the forwarded compare, at the command edge
  input  logic                            issue,
  input  logic                            issue_rebuilt,
  input  logic                            forward_hit,
  input  logic [WAY_W-1:0]                forward_way,
  input  logic [ACTION_W-1:0]             forward_action,

  // Direct results of this pipe from the four pairs, c+4
  input  logic [PAIRS-1:0]                pair_valid,
  input  logic [PAIRS-1:0]                pair_hit,
  input  logic [PAIRS-1:0][WAY_W-1:0]     pair_way,
  input  logic [PAIRS-1:0][ACTION_W-1:0]  pair_action,

  // Rebuilt result, c+5
  input  logic                            rebuild_valid,
  input  logic                            rebuild_pipe,
  input  logic                            rebuild_hit,
  input  logic [WAY_W-1:0]                rebuild_way,
  input  logic [ACTION_W-1:0]             rebuild_action,
  input  logic                            rebuild_flag,

  // Replay decision for the lookup now at c+5
  input  logic                            fate_waiting,
  input  logic                            fate_failed,

  // Replay or join result
  input  logic                            replay_valid,
  input  logic                            replay_hit,
  input  logic [WAY_W-1:0]                replay_way,
  input  logic [ACTION_W-1:0]             replay_action,
  input  logic                            replay_flag,

  // Port
  output logic                            result_valid,
  output logic                            result_hit,
  output logic [ACTION_W-1:0]             result_action,
  output logic                            result_error
);

  localparam int COMPLETE = 5;
  localparam int LAST = 9 + FLAG_STAGES;
  localparam int HOLD = REPLAY_AGES;

  typedef struct packed {
    logic                valid;
    logic                waiting;
    logic                error;
    logic                rebuilt;
    logic                hit;
    logic [WAY_W-1:0]    way;
    logic [ACTION_W-1:0] action;
  } slot_t;

  // Lowest hitting way wins across the forwarded and the array ways
  function automatic slot_t merge(input slot_t forward, input logic array_hit, input logic [WAY_W-1:0] array_way,
                                 input logic [ACTION_W-1:0] array_action);
    slot_t result;
    result = forward;
    result.waiting = 1'b0;
    if (array_hit && !(forward.hit && forward.way < array_way)) begin
      result.hit = 1'b1;
      result.way = array_way;
      result.action = array_action;
    end
    return result;
  endfunction

  function automatic slot_t failed(input slot_t lookup);
    slot_t result;
    result = lookup;
    result.waiting = 1'b0;
    result.error = 1'b1;
    result.hit = 1'b0;
    result.action = '0;
    return result;
  endfunction

  // Pair results, registered at c+5
  logic                pair_any;
  logic                pair_hit_any;
  logic [WAY_W-1:0]    pair_way_any;
  logic [ACTION_W-1:0] pair_action_any;
  logic                direct_valid;
  logic                direct_hit;
  logic [WAY_W-1:0]    direct_way;
  logic [ACTION_W-1:0] direct_action;

  always_comb begin
    pair_any = 1'b0;
    pair_hit_any = 1'b0;
    pair_way_any = '0;
    pair_action_any = '0;
    for (int k = 0; k < PAIRS; k++) begin
      if (pair_valid[k]) begin
        pair_any = 1'b1;
        pair_hit_any = pair_hit_any || pair_hit[k];
        pair_way_any = pair_way_any | pair_way[k];
        pair_action_any = pair_action_any | pair_action[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      direct_valid <= 1'b0;
    end else begin
      direct_valid <= pair_any;
    end
  end

  always_ff @(posedge clk) begin
    direct_hit <= pair_hit_any;
    direct_way <= pair_way_any;
    direct_action <= pair_action_any;
  end

  // Result line, stage s registered at c+s. Only the valid bits are reset.
  logic [LAST:0] line_valid;
  slot_t         line_data [LAST+1];
  slot_t         issued;
  slot_t         at_complete;
  slot_t         completed;
  slot_t         at_last;

  always_comb begin
    issued = '0;
    issued.valid = issue;
    issued.rebuilt = issue_rebuilt;
    issued.hit = forward_hit;
    issued.way = forward_way;
    issued.action = forward_hit ? forward_action : '0;
  end

  always_comb begin
    at_complete = line_data[COMPLETE];
    at_complete.valid = line_valid[COMPLETE];
    at_last = line_data[LAST];
    at_last.valid = line_valid[LAST];
  end

  // Array result, or the wait for a replay
  logic                array_valid;
  logic                array_hit;
  logic [WAY_W-1:0]    array_way;
  logic [ACTION_W-1:0] array_action;
  logic                array_flag;

  always_comb begin
    if (at_complete.rebuilt) begin
      array_valid = rebuild_valid && rebuild_pipe == PIPE;
      array_hit = rebuild_hit;
      array_way = rebuild_way;
      array_action = rebuild_action;
      array_flag = rebuild_flag;
    end else begin
      array_valid = direct_valid;
      array_hit = direct_hit;
      array_way = direct_way;
      array_action = direct_action;
      array_flag = 1'b0;
    end
  end

  always_comb begin
    completed = at_complete;
    if (fate_failed || (!fate_waiting && (!array_valid || array_flag))) begin
      completed = failed(at_complete);
    end else if (fate_waiting) begin
      // The replay or join brings only the flagged ways, so the ways of the
      // lookup's own read that passed parity are kept.
      completed = merge(at_complete, array_valid && array_hit, array_way, array_action);
      completed.waiting = 1'b1;
    end else begin
      completed = merge(at_complete, array_hit, array_way, array_action);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= '0;
    end else begin
      line_valid <= {line_valid[LAST-1:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    line_data[0] <= issued;
    for (int s = 1; s <= LAST; s++) begin
      line_data[s] <= s == COMPLETE + 1 ? completed : line_data[s-1];
    end
  end

  // Output queue. The replay result belongs to the oldest waiting lookup.
  slot_t               queue [HOLD];
  slot_t               candidate [HOLD+1];
  slot_t               queue_next [HOLD];
  logic                out_valid;
  logic                out_hit;
  logic [ACTION_W-1:0] out_action;
  logic                out_error;

  always_comb begin
    logic found;
    logic sent;
    int   kept;

    for (int i = 0; i < HOLD; i++) begin
      candidate[i] = queue[i];
    end
    candidate[HOLD] = at_last;

    found = 1'b0;
    for (int i = 0; i <= HOLD; i++) begin
      if (!found && candidate[i].valid && candidate[i].waiting) begin
        found = 1'b1;
        if (replay_valid) begin
          candidate[i] = replay_flag ? failed(candidate[i]) : merge(candidate[i], replay_hit, replay_way, replay_action);
        end
      end
    end

    // The oldest lookup leaves once it has its result
    out_valid = 1'b0;
    out_hit = 1'b0;
    out_action = '0;
    out_error = 1'b0;
    sent = 1'b0;
    for (int i = 0; i <= HOLD; i++) begin
      if (!sent && candidate[i].valid) begin
        sent = 1'b1;
        if (!candidate[i].waiting) begin
          out_valid = 1'b1;
          out_hit = candidate[i].hit;
          out_action = candidate[i].action;
          out_error = candidate[i].error;
          candidate[i].valid = 1'b0;
        end
      end
    end

    for (int i = 0; i < HOLD; i++) begin
      queue_next[i] = '0;
    end
    kept = 0;
    for (int i = 0; i <= HOLD; i++) begin
      if (candidate[i].valid && kept < HOLD) begin
        queue_next[kept] = candidate[i];
        kept = kept + 1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < HOLD; i++) begin
        queue[i] <= '0;
      end
    end else begin
      for (int i = 0; i < HOLD; i++) begin
        queue[i] <= queue_next[i];
      end
    end
  end

  // Port registers, zero between results
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_hit <= 1'b0;
      result_action <= '0;
      result_error <= 1'b0;
    end else begin
      result_valid <= out_valid;
      result_hit <= out_hit;
      result_action <= out_action;
      result_error <= out_error;
    end
  end

endmodule
