// Configuration ring and its crossings to the core. The ring side holds the
// node chain (SEED, ENABLE, the two counters and the reserved block 0x04 to
// 0x07). SEED and ENABLE are sent to the core after a write and whenever the
// core asks after its reset, and the core's counters are sent to the ring
// continuously. While the core asks, the ring side's counters read zero.
module config_ring (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        clk,
  input  logic        core_rst_n,

  // Ring ports
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  // Core side
  input  logic        config_request,
  output logic [31:0] seed,
  output logic [2:0]  enable,
  output logic        config_update,
  input  logic [31:0] direct_errors,
  input  logic [31:0] rebuild_failures
);

  localparam int NODES = 5;

  // Pin registers
  logic [NODES:0]      stream_valid;
  logic [NODES:0][7:0] stream_data;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      stream_valid[0] <= 1'b0;
      stream_data[0] <= '0;
    end else begin
      stream_valid[0] <= ring_in_valid;
      stream_data[0] <= ring_in_data;
    end
  end

  // Node chain
  logic [31:0] seed_value;
  logic [2:0]  enable_value;
  logic        seed_written;
  logic        enable_written;
  logic [63:0] counters;

  ring_node #(
    .ADDRESS      (7'h00),
    .ADDRESS_MASK (7'h7F),
    .WRITABLE     (1'b1),
    .WIDTH        (32),
    .RESET_VALUE  (32'hFFFF_FFFF)
  ) u_seed (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .in_valid   (stream_valid[0]),
    .in_data    (stream_data[0]),
    .out_valid  (stream_valid[1]),
    .out_data   (stream_data[1]),
    .read_value ('0),
    .value      (seed_value),
    .written    (seed_written)
  );

  ring_node #(
    .ADDRESS      (7'h01),
    .ADDRESS_MASK (7'h7F),
    .WRITABLE     (1'b1),
    .WIDTH        (3),
    .RESET_VALUE  (3'h7)
  ) u_enable (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .in_valid   (stream_valid[1]),
    .in_data    (stream_data[1]),
    .out_valid  (stream_valid[2]),
    .out_data   (stream_data[2]),
    .read_value ('0),
    .value      (enable_value),
    .written    (enable_written)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  ring_node #(
    .ADDRESS      (7'h02),
    .ADDRESS_MASK (7'h7F),
    .WRITABLE     (1'b0),
    .WIDTH        (32),
    .RESET_VALUE  ('0)
  ) u_direct_errors (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .in_valid   (stream_valid[2]),
    .in_data    (stream_data[2]),
    .out_valid  (stream_valid[3]),
    .out_data   (stream_data[3]),
    .read_value (counters[31:0]),
    .value      (),
    .written    ()
  );

  ring_node #(
    .ADDRESS      (7'h03),
    .ADDRESS_MASK (7'h7F),
    .WRITABLE     (1'b0),
    .WIDTH        (32),
    .RESET_VALUE  ('0)
  ) u_rebuild_failures (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .in_valid   (stream_valid[3]),
    .in_data    (stream_data[3]),
    .out_valid  (stream_valid[4]),
    .out_data   (stream_data[4]),
    .read_value (counters[63:32]),
    .value      (),
    .written    ()
  );

  // Reserved for the scrubber's counters, read as zero. The node keeps the
  // ring delay the same in both revisions.
  ring_node #(
    .ADDRESS      (7'h04),
    .ADDRESS_MASK (7'h7C),
    .WRITABLE     (1'b0),
    .RESERVED     (1'b1),
    .WIDTH        (1),
    .RESET_VALUE  (1'b0)
  ) u_reserved (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .in_valid   (stream_valid[4]),
    .in_data    (stream_data[4]),
    .out_valid  (stream_valid[5]),
    .out_data   (stream_data[5]),
    .read_value ('0),
    .value      (),
    .written    ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign ring_out_valid = stream_valid[NODES];
  assign ring_out_data = stream_data[NODES];

  // Seed and enables to the core. Each register goes after a write to it, and
  // both go when the core asks after its reset. The core takes only the ones
  // marked, so a ring reset followed by a write to one register leaves the
  // other in the core as it was.
  logic        want;
  logic        seed_dirty;
  logic        enable_dirty;
  logic        config_taken;
  logic [36:0] config_word;
  logic        config_arrived;

  sync_cell #(
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) u_want_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (config_request),
    .q     (want)
  );

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      seed_dirty <= 1'b0;
      enable_dirty <= 1'b0;
    end else begin
      seed_dirty <= (seed_dirty && !config_taken) || seed_written;
      enable_dirty <= (enable_dirty && !config_taken) || enable_written;
    end
  end

  ring_crossing #(
    .WIDTH     (37),
    .TWO_PHASE (1'b0)
  ) u_config_crossing (
    .source_clk   (ring_clk),
    .source_rst_n (ring_rst_n),
    .source_send  (seed_dirty || enable_dirty || want),
    .source_data  ({enable_dirty || want, seed_dirty || want, enable_value, seed_value}),
    .source_taken (config_taken),
    .dest_clk     (clk),
    .dest_rst_n   (core_rst_n),
    .dest_word    (config_word),
    .dest_update  (config_arrived)
  );

  // Core copies
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      seed <= 32'hFFFF_FFFF;
      enable <= 3'h7;
    end else if (config_arrived) begin
      if (config_word[35]) begin
        seed <= config_word[31:0];
      end
      if (config_word[36]) begin
        enable <= config_word[34:32];
      end
    end
  end

  assign config_update = config_arrived && config_word[35] && config_word[36];

  // Counters to the ring, one word after another. The two-phase handshake
  // keeps a counter read within 100 clk cycles of the count.
  logic [63:0] counter_word;
  logic        counter_arrived;

  /* verilator lint_off PINCONNECTEMPTY */
  ring_crossing #(
    .WIDTH     (64),
    .TWO_PHASE (1'b1)
  ) u_counter_crossing (
    .source_clk   (clk),
    .source_rst_n (core_rst_n),
    .source_send  (1'b1),
    .source_data  ({rebuild_failures, direct_errors}),
    .source_taken (),
    .dest_clk     (ring_clk),
    .dest_rst_n   (ring_rst_n),
    .dest_word    (counter_word),
    .dest_update  (counter_arrived)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // The core asks for its configuration from its reset until the word has
  // arrived, and its counts are zero all that time. The crossing moves no
  // word while the core is in reset, and the word that the ring side took
  // last may carry the counts from before it, so the ring side's copy reads
  // zero while the request stands.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      counters <= '0;
    end else if (want) begin
      counters <= '0;
    end else if (counter_arrived) begin
      counters <= counter_word;
    end
  end

endmodule
