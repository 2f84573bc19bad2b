diff --git a/rtl/bank_group.sv b/rtl/bank_group.sv
--- a/rtl/bank_group.sv
+++ b/rtl/bank_group.sv
@@ -1,7 +1,8 @@
 // Bank group top level. The lookup front ends hash both keys, the scheduler
 // turns them, the update queue and the replays into one command per slot for
 // the four pairs and the parity partition, and the result merge returns each
-// pipe's results in order at a fixed edge.
+// pipe's results in order at a fixed edge. The scrubber fills the slots that
+// are left with reads and repairs of its own.
 module bank_group
   import bank_group_pkg::*;
 (
@@ -82,6 +83,13 @@
   logic [1:0]  rebuild_failure_events;
   logic [31:0] direct_errors;
   logic [31:0] rebuild_failures;
+  logic        scrub_enable;
+  logic [7:0]  scrub_gap;
+  logic        enable_update;
+  logic [31:0] scrub_rows;
+  logic [31:0] scrub_repairs;
+  logic [31:0] scrub_syndromes;
+  logic [26:0] scrub_status;
 
   config_ring u_ring (
     .ring_clk         (ring_clk),
@@ -95,9 +103,16 @@
     .config_request   (config_request),
     .seed             (seed),
     .enable           (enable),
+    .scrub_enable     (scrub_enable),
+    .scrub_gap        (scrub_gap),
+    .enable_update    (enable_update),
     .config_update    (config_update),
     .direct_errors    (direct_errors),
-    .rebuild_failures (rebuild_failures)
+    .rebuild_failures (rebuild_failures),
+    .scrub_rows       (scrub_rows),
+    .scrub_repairs    (scrub_repairs),
+    .scrub_syndromes  (scrub_syndromes),
+    .scrub_status     (scrub_status)
   );
 
   assign rebuild_failure_events = 2'(lookup1_result_valid && lookup1_result_error) + 2'(lookup0_result_valid && lookup0_result_error);
@@ -340,6 +355,13 @@
   logic [ENTRY_W-1:0]          next_write_entry;
   logic [1:0]                  fate_waiting;
   logic [1:0]                  fate_failed;
+  logic                        scrub_read;
+  logic                        scrub_write;
+  logic [BANKS:0]              scrub_banks;
+  logic [ROW_W-1:0]            scrub_row;
+  logic [WAY_W-1:0]            scrub_way;
+  logic [ENTRY_W-1:0]          scrub_entry;
+  logic                        scrub_write_issue;
 
   scheduler #(
     .FLAG_STAGES (FLAG_STAGES)
@@ -402,6 +424,13 @@
     .readback_valid        (readback_valid),
     .readback_entry        (readback_entry),
     .readback_flag         (readback_flag),
+    .scrub_read            (scrub_read),
+    .scrub_write           (scrub_write),
+    .scrub_banks           (scrub_banks),
+    .scrub_row             (scrub_row),
+    .scrub_way             (scrub_way),
+    .scrub_entry           (scrub_entry),
+    .scrub_write_issue     (scrub_write_issue),
     .next_bank_op          (next_bank_op),
     .next_bank_row         (next_bank_row),
     .next_bus_enable       (next_bus_enable),
@@ -509,6 +538,36 @@
     .row_entry               (row_entry)
   );
 
+  // Scrubber
+  scrubber u_scrubber (
+    .clk                   (clk),
+    .rst_n                 (core_rst_n),
+    .enable                (scrub_enable),
+    .gap                   (scrub_gap),
+    .enable_update         (enable_update),
+    .scrub_read            (scrub_read),
+    .scrub_write           (scrub_write),
+    .scrub_banks           (scrub_banks),
+    .scrub_row             (scrub_row),
+    .scrub_way             (scrub_way),
+    .scrub_entry           (scrub_entry),
+    .scrub_write_issue     (scrub_write_issue),
+    .pair_op               (pair_op),
+    .pair_row              (pair_row),
+    .pair_bus_enable       (pair_bus_enable),
+    .pair_write_ways       (pair_write_ways),
+    .parity_op             (parity_op),
+    .parity_row            (parity_row),
+    .parity_include_parity (parity_include_parity),
+    .readback_valid        (readback_valid),
+    .readback_entry        (readback_entry),
+    .readback_flag         (readback_flag),
+    .rows                  (scrub_rows),
+    .repairs               (scrub_repairs),
+    .syndromes             (scrub_syndromes),
+    .status                (scrub_status)
+  );
+
   // Partitions: pairs 0 and 1 north, 2 and 3 south
   logic [PAIRS-1:0][ROW_DATA_W-1:0]    pair_bus;
   logic [PAIRS-1:0][1:0]               pair_result_valid;
diff --git a/rtl/config_ring.sv b/rtl/config_ring.sv
--- a/rtl/config_ring.sv
+++ b/rtl/config_ring.sv
@@ -1,5 +1,5 @@
 // Configuration ring and its crossings to the core. The ring side holds the
-// node chain (SEED, ENABLE, the two counters and the reserved block 0x04 to
+// node chain (SEED, ENABLE, the two counters and the scrubber's block 0x04 to
 // 0x07). SEED and ENABLE are sent to the core after a write and whenever the
 // core asks after its reset, and the core's counters are sent to the ring
 // continuously. While the core asks, the ring side's counters read zero.
@@ -19,11 +19,20 @@
   input  logic        config_request,
   output logic [31:0] seed,
   output logic [2:0]  enable,
+  output logic        scrub_enable,
+  output logic [7:0]  scrub_gap,
+  output logic        enable_update,
   output logic        config_update,
   input  logic [31:0] direct_errors,
-  input  logic [31:0] rebuild_failures
+  input  logic [31:0] rebuild_failures,
+  input  logic [31:0] scrub_rows,
+  input  logic [31:0] scrub_repairs,
+  input  logic [31:0] scrub_syndromes,
+  input  logic [26:0] scrub_status
 );
 
+  localparam int COUNTER_W = 64 + 3 * 32 + 27;
+
   localparam int NODES = 5;
 
   // Pin registers
@@ -41,11 +50,14 @@
   end
 
   // Node chain
-  logic [31:0] seed_value;
-  logic [2:0]  enable_value;
-  logic        seed_written;
-  logic        enable_written;
-  logic [63:0] counters;
+  logic [31:0]          seed_value;
+  // Bits 7:4 always read as zero
+  /* verilator lint_off UNUSEDSIGNAL */
+  logic [15:0]          enable_value;
+  /* verilator lint_on UNUSEDSIGNAL */
+  logic                 seed_written;
+  logic                 enable_written;
+  logic [COUNTER_W-1:0] counters;
 
   ring_node #(
     .ADDRESS      (7'h00),
@@ -69,8 +81,9 @@
     .ADDRESS      (7'h01),
     .ADDRESS_MASK (7'h7F),
     .WRITABLE     (1'b1),
-    .WIDTH        (3),
-    .RESET_VALUE  (3'h7)
+    .WIDTH        (16),
+    .RESET_VALUE  (16'h0007),
+    .WRITE_MASK   (16'hFF0F)
   ) u_enable (
     .clk        (ring_clk),
     .rst_n      (ring_rst_n),
@@ -120,23 +133,37 @@
     .written    ()
   );
 
-  // Reserved for the scrubber's counters, read as zero. The node keeps the
-  // ring delay the same in both revisions.
+  // One node serves the scrubber's four addresses, so the ring delay is that of
+  // the base revision. The low address bits pick the value as the command byte
+  // enters the node.
+  logic [31:0] scrub_value;
+  logic [31:0] status_value;
+
+  assign status_value = {counters[186:179], 5'd0, counters[178:160]};
+
+  always_comb begin
+    case (stream_data[4][1:0])
+      2'd0: scrub_value = counters[95:64];
+      2'd1: scrub_value = counters[127:96];
+      2'd2: scrub_value = counters[159:128];
+      default: scrub_value = status_value;
+    endcase
+  end
+
   ring_node #(
     .ADDRESS      (7'h04),
     .ADDRESS_MASK (7'h7C),
     .WRITABLE     (1'b0),
-    .RESERVED     (1'b1),
-    .WIDTH        (1),
-    .RESET_VALUE  (1'b0)
-  ) u_reserved (
+    .WIDTH        (32),
+    .RESET_VALUE  ('0)
+  ) u_scrub (
     .clk        (ring_clk),
     .rst_n      (ring_rst_n),
     .in_valid   (stream_valid[4]),
     .in_data    (stream_data[4]),
     .out_valid  (stream_valid[5]),
     .out_data   (stream_data[5]),
-    .read_value ('0),
+    .read_value (scrub_value),
     .value      (),
     .written    ()
   );
@@ -153,7 +180,7 @@
   logic        seed_dirty;
   logic        enable_dirty;
   logic        config_taken;
-  logic [36:0] config_word;
+  logic [45:0] config_word;
   logic        config_arrived;
 
   sync_cell #(
@@ -177,13 +204,13 @@
   end
 
   ring_crossing #(
-    .WIDTH     (37),
+    .WIDTH     (46),
     .TWO_PHASE (1'b0)
   ) u_config_crossing (
     .source_clk   (ring_clk),
     .source_rst_n (ring_rst_n),
     .source_send  (seed_dirty || enable_dirty || want),
-    .source_data  ({enable_dirty || want, seed_dirty || want, enable_value, seed_value}),
+    .source_data  ({enable_value[15:8], enable_value[3], enable_dirty || want, seed_dirty || want, enable_value[2:0], seed_value}),
     .source_taken (config_taken),
     .dest_clk     (clk),
     .dest_rst_n   (core_rst_n),
@@ -196,32 +223,37 @@
     if (!core_rst_n) begin
       seed <= 32'hFFFF_FFFF;
       enable <= 3'h7;
+      scrub_enable <= 1'b0;
+      scrub_gap <= '0;
     end else if (config_arrived) begin
       if (config_word[35]) begin
         seed <= config_word[31:0];
       end
       if (config_word[36]) begin
         enable <= config_word[34:32];
+        scrub_enable <= config_word[37];
+        scrub_gap <= config_word[45:38];
       end
     end
   end
 
   assign config_update = config_arrived && config_word[35] && config_word[36];
+  assign enable_update = config_arrived && config_word[36];
 
   // Counters to the ring, one word after another. The two-phase handshake
   // keeps a counter read within 100 clk cycles of the count.
-  logic [63:0] counter_word;
+  logic [COUNTER_W-1:0] counter_word;
   logic        counter_arrived;
 
   /* verilator lint_off PINCONNECTEMPTY */
   ring_crossing #(
-    .WIDTH     (64),
+    .WIDTH     (COUNTER_W),
     .TWO_PHASE (1'b1)
   ) u_counter_crossing (
     .source_clk   (clk),
     .source_rst_n (core_rst_n),
     .source_send  (1'b1),
-    .source_data  ({rebuild_failures, direct_errors}),
+    .source_data  ({scrub_status, scrub_syndromes, scrub_repairs, scrub_rows, rebuild_failures, direct_errors}),
     .source_taken (),
     .dest_clk     (ring_clk),
     .dest_rst_n   (ring_rst_n),
diff --git a/rtl/parity_bank.sv b/rtl/parity_bank.sv
--- a/rtl/parity_bank.sv
+++ b/rtl/parity_bank.sv
@@ -2,7 +2,8 @@
 // is read at c+2 and XORed with the four pair buses into the rebuilt row at c+4,
 // which feeds the rebuild and replay compares, the read-back port and the new
 // parity of an update read. New parity waits in a four-entry pending buffer
-// until a WRITE stores its changed ways into the macros.
+// until a WRITE stores its changed ways into the macros. A WRITE with
+// cmd_include_parity stores write_entry into one way instead (scrubber repair).
 module parity_bank
   import bank_group_pkg::*;
 (
@@ -170,6 +171,11 @@
     command_c4 <= command_c3;
   end
 
+  // Scrubber repair of one parity word
+  logic entry_write_c1;
+
+  assign entry_write_c1 = op_c1 == PARITY_WRITE && include_c1;
+
   // Pending parity buffer
   logic [WAYS-1:0][ENTRY_W-1:0]        buffer_parity [BUFFER_ENTRIES];
   logic [BUFFER_ENTRIES-1:0][WAYS-1:0] buffer_mask;
@@ -182,9 +188,23 @@
     logic               access;
     logic [ENTRY_W-1:0] write_data;
 
-    assign write = op_c1 == PARITY_CLEAR || (op_c1 == PARITY_WRITE && buffer_mask[command_c1.buffer_index][w]);
+    logic               pending_write;
+    logic               direct_write;
+
+    assign pending_write = op_c1 == PARITY_WRITE && !include_c1 && buffer_mask[command_c1.buffer_index][w];
+    assign direct_write = entry_write_c1 && command_c1.update_way == WAY_W'(w);
+    assign write = op_c1 == PARITY_CLEAR || pending_write || direct_write;
     assign access = parity_read_c1 || write;
-    assign write_data = op_c1 == PARITY_CLEAR ? '0 : buffer_parity[command_c1.buffer_index][w];
+
+    always_comb begin
+      if (op_c1 == PARITY_CLEAR) begin
+        write_data = '0;
+      end else if (entry_write_c1) begin
+        write_data = write_entry_c1;
+      end else begin
+        write_data = buffer_parity[command_c1.buffer_index][w];
+      end
+    end
 
     sram_256x128 u_sram (
       .clk   (clk),
@@ -415,7 +435,7 @@
 
   // A join has no rebuilt row of its own, so it reads back the held row that
   // it compares. The scheduler repairs the joined word from it.
-  assign readback_active = op_c4 inside {PARITY_REPLAY, PARITY_JOIN, PARITY_UPDATE_READ};
+  assign readback_active = op_c4 inside {PARITY_REPLAY, PARITY_JOIN, PARITY_UPDATE_READ, PARITY_SCRUB_READ};
   assign readback_row = (op_c4 == PARITY_JOIN) ? held_row : rebuilt;
 
   always_comb begin
diff --git a/rtl/ring_node.sv b/rtl/ring_node.sv
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -10,7 +10,9 @@
   // A reserved node reads as zero and keeps no value
   parameter bit               RESERVED = 1'b0,
   parameter int               WIDTH = 32,
-  parameter logic [WIDTH-1:0] RESET_VALUE = '0
+  parameter logic [WIDTH-1:0] RESET_VALUE = '0,
+  // Bits that a write can set; the others stay zero
+  parameter logic [WIDTH-1:0] WRITE_MASK = '1
 ) (
   input  logic             clk,
   input  logic             rst_n,
@@ -125,7 +127,7 @@
       if (!rst_n) begin
         value <= RESET_VALUE;
       end else if (written) begin
-        value <= write_value;
+        value <= write_value & WRITE_MASK;
       end
     end
   end else begin : g_no_value
diff --git a/rtl/scheduler.sv b/rtl/scheduler.sv
--- a/rtl/scheduler.sv
+++ b/rtl/scheduler.sv
@@ -2,7 +2,8 @@
 // the table clear after reset, a replay or join for a lookup whose read failed
 // parity three edges ago, the replay of a failed update read, or a normal slot
 // with both lookups and at most one update read, pending write or repair write
-// on the banks they leave free. Everything except the flags of the check stage
+// on the banks they leave free, and the scrubber's request on whatever the
+// normal slot leaves idle. Everything except the flags of the check stage
 // is known from registers, so each candidate command is formed early and the
 // flags only pick among them.
 module scheduler
@@ -80,6 +81,16 @@
   input  logic [ENTRY_W-1:0]           readback_entry,
   input  logic                         readback_flag,
 
+  // Scrubber request, registered one cycle before its slot. Bank 8 is the
+  // parity bank, and a write names exactly one bank.
+  input  logic                         scrub_read,
+  input  logic                         scrub_write,
+  input  logic [BANKS:0]               scrub_banks,
+  input  logic [ROW_W-1:0]             scrub_row,
+  input  logic [WAY_W-1:0]             scrub_way,
+  input  logic [ENTRY_W-1:0]           scrub_entry,
+  output logic                         scrub_write_issue,
+
   // Next command
   output logic [BANKS-1:0][1:0]        next_bank_op,
   output logic [BANKS-1:0][ROW_W-1:0]  next_bank_row,
@@ -897,6 +908,7 @@
   logic [REPAIR_W-1:0] ready_index;
   logic [REPAIR_W-1:0] ride_index;
   logic                ride_ok;
+  logic                scrub_write_go;
   logic [1:0]          ride_busy;
   logic                repair_issue;
 
@@ -916,7 +928,8 @@
   end
 
   assign ride_index = slot_repair ? repair_slot_index : ready_index;
-  assign ride_ok = running && !replay_valid && !normal_write && !normal_read && (normal_repair || ride_ready);
+  assign ride_ok = running && !replay_valid && !normal_write && !normal_read && !scrub_write_go
+                && (normal_repair || ride_ready);
   assign ride_busy = {lookup1 && bucket_bank[1] == repair_bank[ride_index], lookup0 && bucket_bank[0] == repair_bank[ride_index]};
 
   // Blind lookups. With both lookups in one bank at different rows, a lookup
@@ -1091,6 +1104,7 @@
     logic                        repair;
     logic                        forced;
     logic                        update_replay;
+    logic                        scrub_write;
     logic [1:0]                  blind;
     logic [1:0]                  taken;
   } command_t;
@@ -1243,6 +1257,9 @@
   command_t b_command;
   command_t both_command;
   command_t command;
+  logic [BANKS:0] scrub_free;
+  logic           scrub_bus_free;
+  logic           scrub_read_go;
 
   // Table clear, or lookups with a forced or free update read, pending write or repair
   always_comb begin
@@ -1288,6 +1305,44 @@
       normal_command.parity_row = write_row;
       normal_command.buffer_index = write_index;
     end
+
+    // Scrubber, on the banks and partition that the slot leaves idle. Its write
+    // also needs the write bus. A bank's row follows the request wherever the
+    // bank is idle, which keeps the any-bank test off the row select.
+    for (int b = 0; b < BANKS; b++) begin
+      scrub_free[b] = normal_command.bank_op[b] == BANK_IDLE;
+    end
+    scrub_free[BANKS] = !normal_rebuild && !normal_read && !normal_write;
+    scrub_bus_free = !normal_read && !normal_write && !normal_repair;
+    scrub_read_go = running && scrub_read && scrub_free[BANKS] && |(scrub_banks & scrub_free);
+    scrub_write_go = running && scrub_write && scrub_bus_free && |(scrub_banks & scrub_free);
+    for (int b = 0; b < BANKS; b++) begin
+      if ((scrub_read || scrub_write) && scrub_banks[b] && scrub_free[b]) begin
+        normal_command.bank_row[b] = scrub_row;
+      end
+      if (running && scrub_read && scrub_free[BANKS] && scrub_banks[b] && scrub_free[b]) begin
+        normal_command.bank_op[b] = BANK_READ;
+        normal_command.bus_enable[b] = 1'b1;
+      end
+      if (running && scrub_write && scrub_bus_free && scrub_banks[b] && scrub_free[b]) begin
+        normal_command.bank_op[b] = BANK_WRITE;
+        normal_command.write_ways[b] = way_mask(scrub_way);
+      end
+    end
+    if (scrub_read_go) begin
+      normal_command.parity_op = PARITY_SCRUB_READ;
+      normal_command.parity_row = scrub_row;
+      normal_command.include_parity = scrub_banks[BANKS];
+      normal_command.readback_way = scrub_way;
+    end
+    if (scrub_write_go && scrub_banks[BANKS]) begin
+      normal_command.parity_op = PARITY_WRITE;
+      normal_command.parity_row = scrub_row;
+      normal_command.include_parity = 1'b1;
+      normal_command.update_way = scrub_way;
+    end
+    normal_command.scrub_write = scrub_write_go;
+
     if (clearing) begin
       normal_command = '0;
       for (int b = 0; b < BANKS; b++) begin
@@ -1417,6 +1472,7 @@
   assign repair_issue = command.repair;
   assign forced_issue = command.forced;
   assign replay_issue = command.update_replay;
+  assign scrub_write_issue = command.scrub_write;
   // A join of a replayed direct read repairs its word from the held row. A
   // join of the previous row comes only after that word's repair was recorded.
   // A blind lookup's word was recorded before it issued, and once that repair
@@ -1473,6 +1529,8 @@
       next_write_entry = buffer_entry;
     end else if (normal_read) begin
       next_write_entry = head_entry;
+    end else if (scrub_write_go) begin
+      next_write_entry = scrub_entry;
     end else begin
       next_write_entry = repair_data[ride_index];
     end
diff --git a/rtl/scrubber.sv b/rtl/scrubber.sv
new file mode 100644
--- /dev/null
+++ b/rtl/scrubber.sv
@@ -0,0 +1,424 @@
+// Background scrubber. It walks the rows, and within a row the ways, asking the
+// scheduler for scrub reads of the banks that a slot leaves idle and XORing
+// the parity partition's read-back of the pass's way into the syndrome. A
+// nonzero syndrome is followed by probes of one bank at a time, whose read-back
+// flag finds the failed word; the syndrome XOR that word is written back. Every
+// outcome is read from the command registers one cycle after the slot.
+module scrubber
+  import bank_group_pkg::*;
+(
+  input  logic                          clk,
+  input  logic                          rst_n,
+
+  // Configuration
+  input  logic                          enable,
+  input  logic [7:0]                    gap,
+  input  logic                          enable_update,
+
+  // Request, registered one cycle before its slot
+  output logic                          scrub_read,
+  output logic                          scrub_write,
+  output logic [BANKS:0]                scrub_banks,
+  output logic [ROW_W-1:0]              scrub_row,
+  output logic [WAY_W-1:0]              scrub_way,
+  output logic [ENTRY_W-1:0]            scrub_entry,
+  input  logic                          scrub_write_issue,
+
+  // Command registers of the last slot
+  input  logic [PAIRS-1:0][2*2-1:0]     pair_op,
+  input  logic [PAIRS-1:0][2*ROW_W-1:0] pair_row,
+  input  logic [PAIRS-1:0][1:0]         pair_bus_enable,
+  input  logic [PAIRS-1:0][2*WAYS-1:0]  pair_write_ways,
+  input  logic [2:0]                    parity_op,
+  input  logic [ROW_W-1:0]              parity_row,
+  input  logic                          parity_include_parity,
+
+  // Read-back of the parity partition, at c+5
+  input  logic                          readback_valid,
+  input  logic [ENTRY_W-1:0]            readback_entry,
+  input  logic                          readback_flag,
+
+  // Counters
+  output logic [31:0]                   rows,
+  output logic [31:0]                   repairs,
+  output logic [31:0]                   syndromes,
+  output logic [26:0]                   status
+);
+
+  localparam int WAY_INDEX_W = $clog2(WAYS);
+  localparam int PARITY_BANK = BANKS;
+  localparam int TAGS = 5;
+  localparam logic [BANKS:0] ALL_BANKS = '1;
+
+  localparam logic [2:0] STATE_WAIT = 3'd0;
+  localparam logic [2:0] STATE_PASS = 3'd1;
+  localparam logic [2:0] STATE_PROBE = 3'd2;
+  localparam logic [2:0] STATE_CHECK = 3'd3;
+  localparam logic [2:0] STATE_RECORD = 3'd4;
+
+  // Command registers by bank
+  logic [BANKS-1:0][1:0]       bank_op;
+  logic [BANKS-1:0][ROW_W-1:0] bank_row;
+  logic [BANKS-1:0]            bank_enable;
+  logic [BANKS-1:0][WAYS-1:0]  bank_ways;
+
+  for (genvar b = 0; b < BANKS; b++) begin : g_bank
+    assign bank_op[b] = pair_op[b / 2][(b % 2) * 2 +: 2];
+    assign bank_row[b] = pair_row[b / 2][(b % 2) * ROW_W +: ROW_W];
+    assign bank_enable[b] = pair_bus_enable[b / 2][b % 2];
+    assign bank_ways[b] = pair_write_ways[b / 2][(b % 2) * WAYS +: WAYS];
+  end
+
+  // State
+  logic [2:0]             state;
+  logic [ROW_W-1:0]       row;
+  logic [WAY_INDEX_W-1:0] way;
+  logic [3:0]             probe_bank;
+  logic [BANKS:0]         banks_read;
+  logic [ENTRY_W-1:0]     syndrome;
+  logic [BANKS:0]         tried [WAYS];
+  logic                   row_syndrome;
+  logic                   row_unrepaired;
+  logic [13:0]            gap_count;
+  logic [7:0]             unrepaired;
+
+  // Request and its slot
+  logic           request_valid;
+  logic           request_write;
+  logic           request_start;
+  logic           request_probe;
+  logic           request_live;
+  logic [BANKS:0] request_banks;
+  logic           check_valid;
+  logic           check_write;
+  logic           check_start;
+  logic           check_probe;
+  logic           check_live;
+  logic           write_issued;
+
+  // Read tags, c+1 to c+5
+  logic [TAGS-1:0] tag_valid;
+  logic [TAGS-1:0] tag_live;
+  logic [TAGS-1:0] tag_start;
+  logic [TAGS-1:0] tag_probe;
+
+  // Outcome of the slot in the command registers
+  logic           read_granted;
+  logic [BANKS:0] granted_banks;
+  logic           write_done;
+  logic           row_written;
+  logic           word_written;
+
+  assign read_granted = check_valid && !check_write && parity_op == PARITY_SCRUB_READ;
+  assign granted_banks = read_granted ? {parity_include_parity, bank_enable} : '0;
+  assign write_done = check_valid && check_write && write_issued;
+
+  logic [BANKS-1:0] bank_row_written;
+  logic [BANKS-1:0] bank_word_written;
+  logic             parity_row_written;
+  logic             parity_word_written;
+  logic [BANKS:0]   probe_mask;
+
+  for (genvar b = 0; b < BANKS; b++) begin : g_written
+    assign bank_row_written[b] = bank_op[b] == BANK_WRITE && bank_row[b] == row;
+    assign bank_word_written[b] = bank_row_written[b] && bank_ways[b][way];
+  end
+
+  for (genvar b = 0; b <= BANKS; b++) begin : g_probe
+    assign probe_mask[b] = probe_bank == 4'(b);
+  end
+
+  assign parity_row_written = (parity_op == PARITY_WRITE || parity_op == PARITY_CLEAR) && parity_row == row;
+  assign row_written = parity_row_written || |bank_row_written;
+
+  // A parity word is stale after any data write to its way, because such an
+  // update forms its new parity from the data banks, and after any parity write
+  // to its row, whose ways the top does not see.
+  assign parity_word_written = (parity_op == PARITY_WRITE && parity_row == row) || |bank_word_written;
+  assign word_written = probe_mask[PARITY_BANK] ? parity_word_written : |(bank_word_written & probe_mask[BANKS-1:0]);
+
+  // Pass discard. Reads requested before the write was seen lose their place.
+  logic discard;
+  logic judging;
+
+  assign judging = state == STATE_PASS || state == STATE_PROBE || state == STATE_CHECK;
+  assign discard = judging && (row_written || !enable);
+
+  // Read-back of the oldest tag
+  logic readback_used;
+  logic pass_readback;
+  logic probe_readback;
+
+  assign readback_used = tag_valid[TAGS-1] && tag_live[TAGS-1] && readback_valid && !discard;
+  assign pass_readback = readback_used && !tag_probe[TAGS-1];
+  assign probe_readback = readback_used && tag_probe[TAGS-1];
+
+  // Pass and way results
+  logic [BANKS:0] banks_after;
+  logic           in_flight;
+  logic           pass_complete;
+  logic           syndrome_nonzero;
+  logic           syndrome_odd;
+  logic           way_done;
+  logic           way_syndrome;
+  logic           way_unrepaired;
+  logic           row_done;
+
+  assign banks_after = discard ? '0 : banks_read | ((check_live && !check_probe) ? granted_banks : '0);
+  assign in_flight = request_live || check_live || |tag_live;
+  assign pass_complete = state == STATE_PASS && !discard && banks_read == ALL_BANKS && !in_flight;
+  assign syndrome_nonzero = |syndrome;
+  assign syndrome_odd = entry_parity_error(syndrome);
+
+  always_comb begin
+    way_done = 1'b0;
+    way_syndrome = 1'b0;
+    way_unrepaired = 1'b0;
+    if (pass_complete && !syndrome_nonzero) begin
+      way_done = 1'b1;
+    end
+    if (state == STATE_PROBE && probe_readback) begin
+      if (readback_flag) begin
+        way_done = tried[way][probe_bank];
+        way_unrepaired = tried[way][probe_bank];
+      end else if (probe_bank == 4'(PARITY_BANK)) begin
+        way_done = 1'b1;
+        way_syndrome = 1'b1;
+      end
+    end
+    if (state == STATE_CHECK && !discard && syndrome_odd) begin
+      way_done = 1'b1;
+      way_unrepaired = 1'b1;
+    end
+  end
+
+  assign row_done = way_done && way == WAY_INDEX_W'(WAYS - 1);
+
+  // Walk. The next visit starts in the cycle the last way is done when the gap
+  // has run out, so that a row on an idle core takes four passes and no more.
+  logic visit_start;
+
+  assign visit_start = (state == STATE_WAIT || row_done) && enable && gap_count == '0;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      state <= STATE_WAIT;
+      row <= '0;
+      way <= '0;
+      probe_bank <= '0;
+      banks_read <= '0;
+      row_syndrome <= 1'b0;
+      row_unrepaired <= 1'b0;
+    end else begin
+      banks_read <= banks_after;
+      if (row_done) begin
+        row <= row + 1'b1;
+      end
+      if (visit_start) begin
+        state <= STATE_PASS;
+        way <= '0;
+        banks_read <= '0;
+        row_syndrome <= 1'b0;
+        row_unrepaired <= 1'b0;
+      end else if (row_done) begin
+        state <= STATE_WAIT;
+      end else if (way_done) begin
+        state <= STATE_PASS;
+        way <= way + 1'b1;
+        banks_read <= '0;
+        row_syndrome <= row_syndrome || way_syndrome;
+        row_unrepaired <= row_unrepaired || way_unrepaired;
+      end else begin
+        case (state)
+          STATE_PASS: begin
+            if (pass_complete) begin
+              state <= STATE_PROBE;
+              probe_bank <= '0;
+            end
+          end
+          STATE_PROBE: begin
+            if (discard) begin
+              state <= STATE_PASS;
+            end else if (probe_readback && readback_flag) begin
+              state <= STATE_CHECK;
+            end else if (probe_readback) begin
+              probe_bank <= probe_bank + 4'd1;
+            end
+          end
+          STATE_CHECK: begin
+            if (discard) begin
+              state <= STATE_PASS;
+            end else begin
+              state <= STATE_RECORD;
+            end
+          end
+          STATE_RECORD: begin
+            if (write_done || word_written) begin
+              state <= STATE_PASS;
+              banks_read <= '0;
+            end
+          end
+          default: begin
+            state <= STATE_WAIT;
+          end
+        endcase
+      end
+    end
+  end
+
+  // Words repaired in this visit
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      for (int w = 0; w < WAYS; w++) begin
+        tried[w] <= '0;
+      end
+    end else if (visit_start) begin
+      for (int w = 0; w < WAYS; w++) begin
+        tried[w] <= '0;
+      end
+    end else if (state == STATE_CHECK && !discard && !syndrome_odd) begin
+      tried[way][probe_bank] <= 1'b1;
+    end
+  end
+
+  // Syndrome, and the rebuilt word once a probe finds the failed one
+  always_ff @(posedge clk) begin
+    if (pass_readback && tag_start[TAGS-1]) begin
+      syndrome <= readback_entry;
+    end else if (pass_readback || (probe_readback && readback_flag)) begin
+      syndrome <= syndrome ^ readback_entry;
+    end
+  end
+
+  // Gap between visit starts
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      gap_count <= '0;
+    end else if (enable_update) begin
+      gap_count <= '0;
+    end else if (visit_start) begin
+      gap_count <= {gap, 6'd0};
+    end else if (gap_count != '0) begin
+      gap_count <= gap_count - 14'd1;
+    end
+  end
+
+  // Next request. Reads go in at most every other slot, probes and writes one
+  // at a time.
+  logic           quiet;
+  logic           read_next;
+  logic           probe_next;
+  logic           write_next;
+
+  assign quiet = !request_valid && !check_valid && !(|tag_live);
+  assign read_next = state == STATE_PASS && enable && !request_valid && banks_after != ALL_BANKS;
+  assign probe_next = state == STATE_PROBE && enable && !discard && quiet;
+  assign write_next = state == STATE_RECORD && !write_done && !word_written && !request_valid && !check_valid;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      request_valid <= 1'b0;
+      request_live <= 1'b0;
+    end else begin
+      request_valid <= read_next || probe_next || write_next;
+      request_live <= read_next || probe_next || write_next;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    request_write <= write_next;
+    request_probe <= probe_next;
+    request_start <= banks_after == '0;
+    if (read_next) begin
+      request_banks <= ~banks_after;
+    end else begin
+      request_banks <= probe_mask;
+    end
+  end
+
+  // The request's write is dropped when the slot before it wrote the same word
+  assign scrub_read = request_valid && !request_write;
+  assign scrub_write = request_valid && request_write && !word_written;
+  assign scrub_banks = request_banks;
+  assign scrub_row = row;
+  assign scrub_way = WAY_W'(way);
+  assign scrub_entry = syndrome;
+
+  // The request's slot, beside its command registers
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      check_valid <= 1'b0;
+      check_live <= 1'b0;
+      write_issued <= 1'b0;
+    end else begin
+      check_valid <= request_valid;
+      check_live <= request_live && !discard;
+      write_issued <= scrub_write_issue;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    check_write <= request_write;
+    check_start <= request_start;
+    check_probe <= request_probe;
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      tag_valid <= '0;
+      tag_live <= '0;
+    end else begin
+      tag_valid[0] <= read_granted;
+      tag_live[0] <= read_granted && check_live && !discard;
+      for (int s = 1; s < TAGS; s++) begin
+        tag_valid[s] <= tag_valid[s-1];
+        tag_live[s] <= tag_live[s-1] && !discard;
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    tag_start[0] <= check_start;
+    tag_probe[0] <= check_probe;
+    for (int s = 1; s < TAGS; s++) begin
+      tag_start[s] <= tag_start[s-1];
+      tag_probe[s] <= tag_probe[s-1];
+    end
+  end
+
+  // Counters
+  logic row_syndrome_final;
+  logic row_unrepaired_final;
+
+  assign row_syndrome_final = row_syndrome || way_syndrome;
+  assign row_unrepaired_final = row_unrepaired || way_unrepaired;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      rows <= '0;
+      repairs <= '0;
+      syndromes <= '0;
+      unrepaired <= '0;
+    end else begin
+      if (row_done) begin
+        rows <= rows + 32'd1;
+      end
+      if (row_done && row_syndrome_final && syndromes != '1) begin
+        syndromes <= syndromes + 32'd1;
+      end
+      if (row_done && row_unrepaired_final && unrepaired != '1) begin
+        unrepaired <= unrepaired + 8'd1;
+      end
+      if (state == STATE_RECORD && write_done && repairs != '1) begin
+        repairs <= repairs + 32'd1;
+      end
+    end
+  end
+
+  // Status: all nine banks while a repair is under way
+  logic [BANKS:0] status_banks;
+
+  assign status_banks = (state == STATE_PROBE || state == STATE_CHECK || state == STATE_RECORD) ? ALL_BANKS : banks_read;
+  assign status = {unrepaired, WAY_INDEX_W'(way), status_banks, row};
+
+endmodule
