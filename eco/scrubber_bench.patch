diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst	2026-12-22 06:54:44.178066881 +0000
+++ b/tb/README.rst	2026-12-22 07:05:53.497914650 +0000
@@ -209,6 +209,96 @@
 ports every lookup takes at least 12 cycles, so the runs keep the interface
 bound of 14.
 
+Scrubber runs (final revision)
+------------------------------
+
+The final revision's scrubber has no ports, so its runs judge it through the
+ring registers and the SRAM models. While a scrubber run is going, every SRAM
+model logs its reads and writes in ``sram_fault_pkg``, and the testbench
+follows the walk from them. A scrub read shows as all four ways of one or more
+banks read at one row, and the scrubber has left a row when it first reads the
+next one. Lookups and updates are kept to rows 128 to 255 whenever they run
+beside the walk, so that every read of rows 0 to 127 is the scrubber's.
+
+The checks below come on top of those of every run, which stay as they are.
+Lookup results, latency, ready and the final array are checked against the
+model as in the base runs.
+
+- Rows are scrubbed in order from row 0 after a core reset. When the scrubber
+  leaves a row, every one of the nine banks must have been read there after
+  the last write to the row, writes in the last five cycles aside.
+- ``SCRUB_ROWS`` equals the rows that the SRAMs show scrubbed. The testbench
+  clears bit 3 of ``ENABLE``, reads the four registers once they stand still,
+  and sets bit 3 again. The first read after that tells whether the last row
+  was finished, and ``SCRUB_STATUS`` must name that row.
+- ``SCRUB_REPAIRS`` equals the writes of a planted word's value back into its
+  own place. In a race between a repair and an update of the same word, the
+  word must hold the update's entry at the end, whichever write went first.
+- ``SCRUB_SYNDROMES`` and the unrepaired field of ``SCRUB_STATUS`` follow the
+  interface's table of faults.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Plusargs
+     - Checks
+     - Cycles
+   * - ``+test=scrub_cover``
+     - No SRAM access with the scrubber off. A walk of an idle, filled table
+       covers every row within 9,216 cycles and writes nothing. ``SCRUB_GAP``
+       = 255 holds the next visit back, ``SCRUB_STATUS`` shows the next row
+       meanwhile, and an ``ENABLE`` write with ``SCRUB_GAP`` = 1 starts a visit
+       at once and spaces later ones by at least 64 cycles. Then a full walk
+       beside the sustained workload (rows 128 to 255), and the counters.
+     - 37,100
+   * - ``+test=scrub_repair``
+     - One case of every row of the interface's fault table, with a stuck bit
+       made by flipping the word again after every write. A repair held back by
+       lookups on its bank (no new pass of the row before the write), an update
+       of the failed data word at 0 to 30 cycles after the row's first pass
+       read (review case S4), an update at the way of a failed parity word at 0
+       to 105 cycles (S1), and an update of another word of the row. Last, the
+       row with two failed words at one way answers error = 1.
+     - 12,500
+   * - ``+test=scrub_syndrome``
+     - Two flipped bits in a data word, in a parity word and at two ways of a
+       row, and equal flips in a data and the parity word of one way. Two
+       walks, each counting the three rows once, within 9,216 cycles and 160
+       per nonzero way. Lookups of a row with such an error stay exact.
+     - 16,400
+   * - ``+test=scrub_restart``
+     - Lookups on banks 2 and 6 split the passes while an update to bank 0 of
+       the row lands 0 to 11 cycles after the scrubber reaches it, over rows
+       holding a failed word in bank 2 (S3). Flagged lookups replaying and
+       joining beside pass reads of rows with failed words (S2). A ring reset
+       mid-scrub (the first frame reads the core's ``SCRUB_ROWS``, ``ENABLE``
+       reads 0x7 and the scrubber goes on) and a core reset just after a
+       repair read, with a lookup on both pipes and an update waiting for the
+       first ready cycle and the first scrub read of row 0.
+     - 27,600
+   * - ``+test=scrub_workload``
+     - The workload run with the scrubber at ``SCRUB_GAP`` = 0: at least 1.9
+       lookups per cycle, every lookup within 14 cycles, progress in
+       ``SCRUB_ROWS`` and no repair or syndrome counted. Prints ``FIGURE
+       scrub_lookup_rate`` and ``FIGURE scrub_lookup_latency_max``.
+     - 5,700
+
+Every check that these runs add can be made to fail once with
+``+scrub_corrupt=NAME``, which shifts one expected value or bound. The names
+are ``rows``, ``repairs``, ``syndromes``, ``unrepaired``, ``status_row``,
+``status_zero``, ``pass``, ``first_row``, ``walk``, ``gap``, ``gap_row``,
+``gap_restart``, ``word``, ``repair_once``, ``race_word``, ``held``,
+``ring_reset``, ``reset_row``, ``rate``, ``latency``, ``progress`` and
+``workload_repairs``. The other checks of these runs (no SRAM access with the
+scrubber off, no write to a row without a single fault, at most one write per
+repair, progress after a ring reset and the waiting update after a core
+reset) have no such switch yet. ``+scrub_trace`` prints every row that the
+scrubber leaves and every counter read.
+
+The runs are in ``scrub_tests.svh``, which ``bank_group_tb.sv`` includes, so
+the compile needs ``tb`` on the include path (``files.f`` carries
+``+incdir+tb``).
+
 Running
 -------
 
diff -ruN a/tb/bank_group_tb.sv b/tb/bank_group_tb.sv
--- a/tb/bank_group_tb.sv	2026-12-22 06:54:44.178210500 +0000
+++ b/tb/bank_group_tb.sv	2026-12-22 06:54:44.369970245 +0000
@@ -837,7 +837,7 @@
     if (rst_n !== 1'b1 && reset_fall_cycle >= 0 && cycle >= reset_fall_cycle + RESET_DROP_WINDOW) begin
       state = "in reset";
       macro_reset_edges++;
-    end else if (rst_n === 1'b1 && !core_starting && test_mode === 1'b0 && cycle > core_ready_cycle + MACRO_QUIET_AFTER &&
+    end else if (rst_n === 1'b1 && !core_starting && test_mode === 1'b0 && !scrub_may_run && cycle > core_ready_cycle + MACRO_QUIET_AFTER &&
                  cycle > last_lookup_cycle + MACRO_QUIET_AFTER && cycle > last_update_cycle + MACRO_QUIET_AFTER) begin
       state = "while idle";
       macro_idle_edges++;
@@ -857,6 +857,7 @@
   // inputs for the next one, so neither side races the other.
 
   function automatic void core_tick();
+    scrub_observe();
     if (cycle > watchdog_cycles)
       fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
     if (reset_fall_cycle >= 0 && cycle >= reset_fall_cycle + RESET_DROP_WINDOW && !outputs_armed)
@@ -896,7 +897,10 @@
         check = 0;
         return '0;
       end
-      7'h04, 7'h05, 7'h06, 7'h07: return '0;
+      7'h04, 7'h05, 7'h06, 7'h07: begin
+        check = !scrub_registers_live;
+        return '0;
+      end
       default: begin
         check = 0;
         return '0;
@@ -3655,6 +3659,8 @@
     check_counters("after the random phases");
   endtask
 
+  `include "scrub_tests.svh"
+
   initial begin
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", run_seed));
@@ -3676,7 +3682,7 @@
       "power_up": run_power_up();
       "random": run_random();
       "cases": run_cases();
-      default: fail($sformatf("unknown test %s", test_name));
+      default: run_scrub(test_name);
     endcase
     finish_run();
   end
diff -ruN a/tb/fakeram_256x128.sv b/tb/fakeram_256x128.sv
--- a/tb/fakeram_256x128.sv	2026-12-22 06:54:44.178357626 +0000
+++ b/tb/fakeram_256x128.sv	2026-12-22 06:54:44.369112687 +0000
@@ -37,6 +37,7 @@
   always @(posedge clk) begin
     sram_fault_pkg::note_enables(bank, way, ce_in || stuck_enable, we_in);
     if (ce_in) begin
+      sram_fault_pkg::note_access(bank, way, int'(addr_in), we_in, wd_in);
       rd_out <= mem[addr_in];
       if (we_in) begin
         mem[addr_in] = wd_in;
diff -ruN a/tb/files.f b/tb/files.f
--- a/tb/files.f	2026-12-22 06:54:44.178423480 +0000
+++ b/tb/files.f	2026-12-22 06:54:44.370149562 +0000
@@ -1,4 +1,5 @@
 --timescale 1ns/1ps
++incdir+tb
 tb/sram_fault_pkg.sv
 tb/bank_group_model_pkg.sv
 tb/fakeram_256x128.sv
diff -ruN a/tb/scrub_tests.svh b/tb/scrub_tests.svh
--- a/tb/scrub_tests.svh	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/scrub_tests.svh	2026-12-22 07:05:37.135963137 +0000
@@ -0,0 +1,1031 @@
+// Background scrubber runs of the final revision, included into bank_group_tb
+
+  localparam logic [6:0] REG_SCRUB_ROWS = 7'h04;
+  localparam logic [6:0] REG_SCRUB_REPAIRS = 7'h05;
+  localparam logic [6:0] REG_SCRUB_SYNDROMES = 7'h06;
+  localparam logic [6:0] REG_SCRUB_STATUS = 7'h07;
+  localparam longint SCRUB_WALK_LIMIT = 9216;
+  localparam longint SCRUB_SYNDROME_ALLOWANCE = 160;
+  localparam int ALL_BANKS = MODEL_BANKS + 1;
+
+  bit scrub_registers_live = 0;
+  bit scrub_trace = 0;
+  string scrub_corrupt = "";
+
+  // ---------------------------------------------------------------------------
+  // SRAM activity
+
+  typedef struct {
+    longint moment;
+    int bank;
+    int way;
+    int row;
+    logic [127:0] data;
+  } scrub_write_t;
+
+  scrub_write_t scrub_writes [$];
+  longint last_write [MODEL_ROWS];
+  longint last_read [MODEL_ROWS][ALL_BANKS];
+  int edge_row [ALL_BANKS];
+  int edge_banks = 0;
+
+  // Walk as the SRAMs see it
+  bit scrub_watch [MODEL_ROWS];
+  bit scrub_noisy [MODEL_ROWS];
+  bit scrub_tracking = 0;
+  bit scrub_resync = 0;
+  int scrub_first_row = -1;
+  int scrub_row = -1;
+  longint scrub_rows_seen = 0;
+  longint scrub_row_since = -1;
+  longint scrub_last_read = -1;
+  longint resume_mark = -1;
+  longint resume_rows = -1;
+  int resume_row = -1;
+  longint row_entered [MODEL_ROWS];
+  longint walk_longest = 0;
+  longint walks_seen = 0;
+  longint visit_starts [$];
+  longint rows_seen_at [$];
+  bit scrub_covered [MODEL_ROWS];
+
+  // A bit that reads back against what was written
+  int stuck_bank = -1;
+  int stuck_way = 0;
+  int stuck_row = 0;
+  int stuck_bit = 0;
+  logic stuck_value = 1'b0;
+
+  // Core copy of the scrubber fields. Idle macros are allowed while the
+  // scrubber may run, and for a while after it stops.
+  bit scrub_on = 0;
+  int scrub_gap = 0;
+  bit scrub_starting = 0;
+  bit scrub_may_run = 0;
+  longint scrub_quiet_from = 0;
+
+  // A plusarg shifts one expected value, so that each check can be seen failing
+  function automatic longint bent(string name, longint value);
+    return scrub_corrupt == name ? value + 1 : value;
+  endfunction
+
+  // Upper bounds fall far below and lower bounds rise far above any real value
+  function automatic longint bound(string name, longint value);
+    return scrub_corrupt == name ? -(longint'(1) << 40) : value;
+  endfunction
+
+  function automatic longint floor(string name, longint value);
+    return scrub_corrupt == name ? longint'(1) << 40 : value;
+  endfunction
+
+  function automatic void observe_access(sram_fault_pkg::access_t access);
+    scrub_write_t write;
+    if (access.write) begin
+      last_write[access.row] = cycle;
+      write.moment = cycle;
+      write.bank = access.bank;
+      write.way = access.way;
+      write.row = access.row;
+      write.data = access.data;
+      scrub_writes.push_back(write);
+      return;
+    end
+    if (edge_row[access.bank] >= 0 && edge_row[access.bank] != access.row)
+      fail($sformatf("bank %0d read rows 0x%02h and 0x%02h in one cycle", access.bank, edge_row[access.bank], access.row));
+    if (edge_row[access.bank] < 0)
+      edge_banks++;
+    edge_row[access.bank] = access.row;
+    last_read[access.row][access.bank] = cycle;
+  endfunction
+
+  function automatic void scrub_observe();
+    scrub_may_run = scrub_starting || scrub_on || cycle < scrub_quiet_from;
+    if (!sram_fault_pkg::log_accesses)
+      return;
+    edge_banks = 0;
+    for (int bank = 0; bank < ALL_BANKS; bank++)
+      edge_row[bank] = -1;
+    while (sram_fault_pkg::accesses.size() != 0)
+      observe_access(sram_fault_pkg::accesses.pop_front());
+
+    // Stuck bit: flip the word again whenever it holds the other value
+    if (stuck_bank >= 0 && sram_fault_pkg::image[stuck_bank][stuck_way][stuck_row][stuck_bit] !== stuck_value &&
+        sram_fault_pkg::pending.size() == 0)
+      inject(stuck_bank, stuck_way, stuck_row, stuck_bit);
+
+    if (scrub_tracking)
+      follow_walk();
+    if (resume_mark >= 0 && resume_rows < 0 && scrub_last_read > resume_mark) begin
+      resume_rows = scrub_rows_seen;
+      resume_row = scrub_row;
+    end
+  endfunction
+
+  // Last write to the row that the pass leaving it at this moment must have seen.
+  // A write in the last few edges may follow the final judgement, so it is left out.
+  function automatic longint write_before(int row, longint moment);
+    for (int i = scrub_writes.size() - 1; i >= 0; i--)
+      if (scrub_writes[i].row == row && scrub_writes[i].moment <= moment)
+        return scrub_writes[i].moment;
+    return -1;
+  endfunction
+
+  function automatic void leave_row(int row, int next);
+    longint written;
+    int distance;
+    written = write_before(row, cycle - 5);
+    for (int bank = 0; bank < ALL_BANKS; bank++)
+      if (last_read[row][bank] <= floor("pass", written))
+        fail($sformatf("scrubber left row 0x%02h for 0x%02h with bank %0d last read at %0d, not after the write at %0d",
+                       row, next, bank, last_read[row][bank], written));
+    distance = (next - row + MODEL_ROWS) % MODEL_ROWS;
+    for (int i = 0; i < distance; i++) begin
+      scrub_covered[(row + i) % MODEL_ROWS] = 1;
+      rows_seen_at.push_back(cycle);
+    end
+    scrub_rows_seen += longint'(distance);
+    if (scrub_trace)
+      $display("[%0d] scrubber leaves row 0x%02h for 0x%02h, %0d rows seen", cycle, row, next, scrub_rows_seen);
+    if (next <= row)
+      walks_seen++;
+    if (row_entered[next] >= 0 && cycle - row_entered[next] > walk_longest)
+      walk_longest = cycle - row_entered[next];
+    row_entered[next] = cycle;
+    visit_starts.push_back(cycle);
+    scrub_row = next;
+    scrub_row_since = cycle;
+  endfunction
+
+  function automatic bit rows_between_watched(int from, int to);
+    for (int row = (from + 1) % MODEL_ROWS; row != to; row = (row + 1) % MODEL_ROWS)
+      if (scrub_watch[row])
+        return 1;
+    return 0;
+  endfunction
+
+  function automatic void follow_walk();
+    int row;
+    for (int bank = 0; bank < ALL_BANKS; bank++) begin
+      row = edge_row[bank];
+      if (row >= 0 && scrub_watch[row])
+        scrub_last_read = cycle;
+      if (row < 0 || !scrub_watch[row] || row == scrub_row)
+        continue;
+      if (scrub_row < 0) begin
+        if (scrub_first_row >= 0 && row != bent("first_row", scrub_first_row) && !scrub_noisy[row])
+          fail($sformatf("first scrub read is of row 0x%02h, expected row 0x%02h", row, scrub_first_row));
+        scrub_row = row;
+        scrub_row_since = cycle;
+        row_entered[row] = cycle;
+        visit_starts.push_back(cycle);
+      end else if (scrub_resync || !rows_between_watched(scrub_row, row)) begin
+        scrub_resync = 0;
+        leave_row(scrub_row, row);
+      end else if (!scrub_noisy[row]) begin
+        fail($sformatf("scrubber read row 0x%02h while at row 0x%02h", row, scrub_row));
+      end
+    end
+  endfunction
+
+  function automatic void clear_laps();
+    for (int row = 0; row < MODEL_ROWS; row++)
+      row_entered[row] = -1;
+    walk_longest = 0;
+    walks_seen = 0;
+  endfunction
+
+  function automatic void scrub_track(int first_row);
+    scrub_tracking = 1;
+    scrub_first_row = first_row;
+    scrub_row = -1;
+    clear_laps();
+    visit_starts.delete();
+  endfunction
+
+  // A wider watch takes the next read as the scrubber's place, since it may
+  // have gone on through rows that were not watched
+  function automatic void watch_rows(int low, int high);
+    for (int row = 0; row < MODEL_ROWS; row++)
+      scrub_watch[row] = row >= low && row <= high;
+    scrub_resync = scrub_row >= 0;
+  endfunction
+
+  function automatic longint rows_seen_by(longint moment);
+    longint count;
+    count = scrub_rows_seen;
+    for (int i = rows_seen_at.size() - 1; i >= 0 && rows_seen_at[i] > moment; i--)
+      count--;
+    return count;
+  endfunction
+
+  function automatic int writes_of(int bank, int way, int row, logic [127:0] value, longint from);
+    int count;
+    count = 0;
+    foreach (scrub_writes[i])
+      if (scrub_writes[i].moment >= from && scrub_writes[i].bank == bank && scrub_writes[i].way == way &&
+          scrub_writes[i].row == row && scrub_writes[i].data === value)
+        count++;
+    return count;
+  endfunction
+
+  function automatic longint last_write_of(int bank, int way, int row);
+    for (int i = scrub_writes.size() - 1; i >= 0; i--)
+      if (scrub_writes[i].bank == bank && scrub_writes[i].way == way && scrub_writes[i].row == row)
+        return scrub_writes[i].moment;
+    return -1;
+  endfunction
+
+  function automatic void start_logging();
+    sram_fault_pkg::accesses.delete();
+    sram_fault_pkg::log_accesses = 1;
+    scrub_registers_live = 1;
+    for (int row = 0; row < MODEL_ROWS; row++) begin
+      last_write[row] = -1;
+      scrub_noisy[row] = 0;
+      scrub_covered[row] = 0;
+      for (int bank = 0; bank < ALL_BANKS; bank++)
+        last_read[row][bank] = -1;
+    end
+    watch_rows(0, MODEL_ROWS - 1);
+  endfunction
+
+  // ---------------------------------------------------------------------------
+  // Words
+
+  function automatic logic [127:0] model_word(int bank, int way, int row);
+    logic [127:0] word;
+    if (bank < MODEL_BANKS)
+      return model.entry(bucket_at(bank, row), way);
+    word = '0;
+    for (int data_bank = 0; data_bank < MODEL_BANKS; data_bank++)
+      word ^= model.entry(bucket_at(data_bank, row), way);
+    return word;
+  endfunction
+
+  function automatic logic [127:0] stored_word(int bank, int way, int row);
+    return sram_fault_pkg::image[bank][way][row];
+  endfunction
+
+  function automatic void flip(int bank, int way, int row, logic [127:0] mask);
+    sram_fault_pkg::inject(bank, way, row, mask);
+  endfunction
+
+  function automatic logic [127:0] bits(int first, int second = -1, int third = -1);
+    logic [127:0] mask;
+    mask = '0;
+    mask[first] = 1'b1;
+    if (second >= 0)
+      mask[second] = 1'b1;
+    if (third >= 0)
+      mask[third] = 1'b1;
+    return mask;
+  endfunction
+
+  function automatic void allow_mask(int bank, int way, int row, logic [127:0] mask);
+    allowance_t allowance;
+    allowance.bank = bank;
+    allowance.way = way;
+    allowance.row = row;
+    allowance.mask = mask;
+    fault_allowances.push_back(allowance);
+  endfunction
+
+  function automatic void expect_word(string what, int bank, int way, int row, logic [127:0] value);
+    if (stored_word(bank, way, row) !== (value ^ 128'(bent("word", 0))))
+      fail($sformatf("%s: bank %0d way %0d row 0x%02h holds %h, expected %h", what, bank, way, row,
+                     stored_word(bank, way, row), value));
+  endfunction
+
+  // ---------------------------------------------------------------------------
+  // Ring
+
+  task automatic scrub_enable(bit on, int gap);
+    longint out_cycle;
+    logic [31:0] value;
+    value = {16'h0, 8'(gap), 4'h0, on, enable_core};
+    scrub_starting = on;
+    ring_write(REG_ENABLE, value, out_cycle);
+    wait_until(out_cycle + REGISTER_DELAY + 1);
+    scrub_on = on;
+    scrub_gap = gap;
+    scrub_starting = 0;
+    scrub_quiet_from = cycle + MACRO_QUIET_AFTER;
+  endtask
+
+  task automatic scrub_registers(output logic [31:0] rows, output logic [31:0] repairs,
+                                 output logic [31:0] syndromes, output logic [31:0] status);
+    ring_read(REG_SCRUB_ROWS, rows);
+    if (scrub_trace)
+      $display("[%0d] SCRUB_ROWS frame out: %0d", cycle, rows);
+    ring_read(REG_SCRUB_REPAIRS, repairs);
+    ring_read(REG_SCRUB_SYNDROMES, syndromes);
+    ring_read(REG_SCRUB_STATUS, status);
+  endtask
+
+  // Stop the scrubber, read its registers once they stand still, and start it
+  // again. The first read after the restart shows whether the scrubber had
+  // finished the row it was on, which the SRAMs alone cannot tell.
+  task automatic scrub_checkpoint(string where, longint repairs, longint syndromes, longint unrepaired);
+    logic [31:0] rows_value;
+    logic [31:0] repairs_value;
+    logic [31:0] syndromes_value;
+    logic [31:0] status;
+    longint deadline;
+    int gap;
+    gap = scrub_gap;
+    scrub_enable(0, gap);
+    if (scrub_trace)
+      $display("[%0d] scrubber off in the core", cycle);
+    clear_laps();
+    step(2 * REGISTER_DELAY);
+    scrub_registers(rows_value, repairs_value, syndromes_value, status);
+    resume_rows = -1;
+    resume_mark = cycle;
+    scrub_enable(1, gap);
+    deadline = cycle + 300;
+    while (resume_rows < 0) begin
+      if (cycle > deadline)
+        fail($sformatf("%s: no scrub read after the scrubber was enabled again", where));
+      @(tick_done);
+    end
+    resume_mark = -1;
+    $display("scrub %s: SCRUB_ROWS %0d, SCRUB_REPAIRS %0d, SCRUB_SYNDROMES %0d, SCRUB_STATUS %h, rows seen %0d",
+             where, rows_value, repairs_value, syndromes_value, status, resume_rows);
+    if (longint'(rows_value) != bent("rows", resume_rows))
+      fail($sformatf("%s: SCRUB_ROWS reads %0d, the SRAMs show %0d rows scrubbed", where, rows_value, resume_rows));
+    if (longint'(repairs_value) != bent("repairs", repairs))
+      fail($sformatf("%s: SCRUB_REPAIRS reads %0d, expected %0d", where, repairs_value, repairs));
+    if (longint'(syndromes_value) != bent("syndromes", syndromes))
+      fail($sformatf("%s: SCRUB_SYNDROMES reads %0d, expected %0d", where, syndromes_value, syndromes));
+    if (longint'(status[31:24]) != bent("unrepaired", unrepaired))
+      fail($sformatf("%s: SCRUB_STATUS unrepaired reads %0d, expected %0d", where, status[31:24], unrepaired));
+    if (status[23:19] != 5'(bent("status_zero", 0)))
+      fail($sformatf("%s: SCRUB_STATUS bits 23:19 read %b", where, status[23:19]));
+    if (int'(status[7:0]) != bent("status_row", resume_row))
+      fail($sformatf("%s: SCRUB_STATUS row reads 0x%02h, the scrubber went on at row 0x%02h", where, status[7:0], resume_row));
+  endtask
+
+  function automatic int banks_at(int row);
+    int count;
+    count = 0;
+    for (int bank = 0; bank < ALL_BANKS; bank++)
+      if (edge_row[bank] == row)
+        count++;
+    return count;
+  endfunction
+
+  task automatic wait_scrub_row(int row, longint limit);
+    longint deadline;
+    deadline = cycle + limit;
+    while (scrub_row != row) begin
+      if (cycle > deadline)
+        fail($sformatf("scrubber did not reach row 0x%02h in %0d cycles (at row 0x%02h)", row, limit, scrub_row));
+      @(tick_done);
+    end
+  endtask
+
+  // Edge at which only the given bank was read at the row
+  task automatic wait_probe(int bank, int row, longint limit, output longint moment);
+    longint deadline;
+    deadline = cycle + limit;
+    forever begin
+      if (edge_row[bank] == row && banks_at(row) == 1)
+        break;
+      if (cycle > deadline)
+        fail($sformatf("no scrub read of bank %0d alone at row 0x%02h within %0d cycles", bank, row, limit));
+      @(tick_done);
+    end
+    moment = cycle;
+  endtask
+
+  task automatic wait_full_read(int row, longint limit, output longint moment);
+    longint deadline;
+    deadline = cycle + limit;
+    forever begin
+      if (banks_at(row) == ALL_BANKS)
+        break;
+      if (cycle > deadline)
+        fail($sformatf("no scrub read of all nine banks at row 0x%02h within %0d cycles", row, limit));
+      @(tick_done);
+    end
+    moment = cycle;
+  endtask
+
+  function automatic void keep_rows(int low, int high);
+    key_t kept [$];
+    int row;
+    foreach (background_keys[i]) begin
+      row = row_of(bucket_of(core_seed, background_keys[i]));
+      if (row >= low && row <= high)
+        kept.push_back(background_keys[i]);
+    end
+    background_keys = kept;
+    for (int bank = 0; bank < MODEL_BANKS; bank++)
+      bank_keys[bank].delete();
+    foreach (kept[i])
+      bank_keys[bank_of(bucket_of(core_seed, kept[i]))].push_back(kept[i]);
+    row_low = low;
+    row_high = high;
+  endfunction
+
+  function automatic void fill_rows(int low, int high);
+    for (int row = low; row <= high; row++)
+      for (int bank = 0; bank < MODEL_BANKS; bank++)
+        for (int way = 0; way < MODEL_WAYS; way++)
+          if (rng.chance(60))
+            insert(key_at(bank, row), rng.action(), way);
+  endfunction
+
+  // Every word of a row holds an entry, so that no flip lands on a word the
+  // testbench cannot tell from its repair
+  function automatic void fill_whole_row(int row);
+    for (int bank = 0; bank < MODEL_BANKS; bank++)
+      for (int way = 0; way < MODEL_WAYS; way++)
+        insert(key_at(bank, row), rng.action(), way);
+  endfunction
+
+  // ---------------------------------------------------------------------------
+  // Cover: every row, the walk time, the gap, and traffic beside the scrubber
+
+  task automatic run_scrub_cover();
+    longint first_visit;
+    longint out_cycle;
+    longint spacing;
+    logic [31:0] status;
+    longint next_visit;
+    longint idle_walk;
+    watchdog_cycles = 60000;
+    prefill(640);
+    settle();
+    start_logging();
+    scrub_track(0);
+
+    phase("scrubber off");
+    step(300);
+    if (scrub_row >= 0 || scrub_writes.size() != 0)
+      fail("SRAM accesses on an idle core with the scrubber off");
+
+    phase("walk on an idle core");
+    scrub_enable(1, 0);
+    while (walks_seen < 1)
+      @(tick_done);
+    for (int row = 0; row < MODEL_ROWS; row++)
+      if (!scrub_covered[row])
+        fail($sformatf("row 0x%02h was not scrubbed in the walk", row));
+    idle_walk = walk_longest;
+    $display("scrub walk on an idle core: %0d cycles", idle_walk);
+    if (scrub_writes.size() != 0)
+      fail($sformatf("%0d SRAM writes during a walk of a clean table", scrub_writes.size()));
+    wait_scrub_row(40, SCRUB_WALK_LIMIT);
+    scrub_checkpoint("after the idle walk", 0, 0, 0);
+
+    // A visit starts at once after every ENABLE write, then waits the gap
+    phase("gap");
+    scrub_enable(1, 255);
+    step(600);
+    first_visit = visit_starts[visit_starts.size() - 1];
+    ring_read(REG_SCRUB_STATUS, status);
+    if (int'(status[7:0]) != bent("gap_row", (scrub_row + 1) % MODEL_ROWS))
+      fail($sformatf("SCRUB_STATUS row reads 0x%02h while waiting after row 0x%02h", status[7:0], scrub_row));
+    if (visit_starts[visit_starts.size() - 1] != first_visit)
+      fail("a visit started during a gap of 16,320 cycles");
+    ring_write(REG_ENABLE, {16'h0, 8'd1, 4'h0, 1'b1, enable_core}, out_cycle);
+    scrub_gap = 1;
+    wait_until(out_cycle + REGISTER_DELAY + 1);
+    step(400);
+    next_visit = -1;
+    foreach (visit_starts[i])
+      if (next_visit < 0 && visit_starts[i] > first_visit)
+        next_visit = visit_starts[i];
+    if (next_visit < 0 || next_visit > out_cycle + bound("gap_restart", REGISTER_DELAY + 60))
+      fail($sformatf("the ENABLE write left the ring at %0d, and the next visit started at %0d", out_cycle, next_visit));
+    for (int i = visit_starts.size() - 4; i < visit_starts.size(); i++) begin
+      spacing = visit_starts[i] - visit_starts[i - 1];
+      if (visit_starts[i - 1] > out_cycle + REGISTER_DELAY && spacing < floor("gap", 64))
+        fail($sformatf("visits started %0d cycles apart with SCRUB_GAP 1", spacing));
+    end
+    scrub_enable(1, 0);
+    scrub_checkpoint("after the gap", 0, 0, 0);
+
+    // Lookups and updates keep to rows 128 to 255, so that every read of rows
+    // 0 to 127 is the scrubber's
+    phase("traffic beside the scrubber");
+    keep_rows(128, 255);
+    watch_rows(0, 127);
+    hit_percent = 75;
+    traffic[0] = TRAFFIC_RANDOM;
+    traffic[1] = TRAFFIC_RANDOM;
+    update_every = 16;
+    wait_scrub_row(0, 30000);
+    wait_scrub_row(127, 12000);
+    stop_traffic();
+    settle();
+    watch_rows(0, MODEL_ROWS - 1);
+    scrub_checkpoint("after traffic", 0, 0, 0);
+    scrub_enable(0, 0);
+    step(200);
+    check_array("after the scrub walks");
+    check_counters("after the scrub walks");
+
+    // Checked last, so that a slow walk does not hide the other results
+    if (idle_walk > bound("walk", SCRUB_WALK_LIMIT))
+      fail($sformatf("a walk of the idle core took %0d cycles, more than %0d", idle_walk, SCRUB_WALK_LIMIT));
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Repairs
+
+  typedef struct {
+    int bank;
+    int way;
+    int row;
+    logic [127:0] mask;
+    logic [127:0] good;
+  } scrub_fault_t;
+
+  scrub_fault_t scrub_faults [$];
+
+  function automatic void plant(int bank, int way, int row, logic [127:0] mask);
+    scrub_fault_t fault;
+    fault.bank = bank;
+    fault.way = way;
+    fault.row = row;
+    fault.mask = mask;
+    fault.good = model_word(bank, way, row);
+    scrub_faults.push_back(fault);
+    flip(bank, way, row, mask);
+  endfunction
+
+  function automatic int repair_writes(int index, longint from);
+    return writes_of(scrub_faults[index].bank, scrub_faults[index].way, scrub_faults[index].row,
+                     scrub_faults[index].good, from);
+  endfunction
+
+  // An update of the word or the row at an offset from the first read of the row
+  task automatic race_update(int row, longint offset, int bank, int way, output key_t key);
+    longint moment;
+    wait_full_read(row, 3000, moment);
+    wait_until(moment + offset);
+    key = key_at(bank, row);
+    scrub_noisy[row] = 1;
+    insert(key, rng.action(), way);
+  endtask
+
+  function automatic void fill_way(int row, int way);
+    for (int bank = 0; bank < MODEL_BANKS; bank++)
+      insert(key_at(bank, row), rng.action(), way);
+  endfunction
+
+  function automatic void check_repaired_once(string what, int first, int count, longint since);
+    for (int i = first; i < first + count; i++) begin
+      if (repair_writes(i, since) != bent("repair_once", 1))
+        fail($sformatf("%s: bank %0d way %0d row 0x%02h written back %0d times", what, scrub_faults[i].bank,
+                       scrub_faults[i].way, scrub_faults[i].row, repair_writes(i, since)));
+      expect_word(what, scrub_faults[i].bank, scrub_faults[i].way, scrub_faults[i].row, scrub_faults[i].good);
+    end
+  endfunction
+
+  // A race counts the repair only if its write reached the array, and the
+  // update must stand whichever went first
+  function automatic int raced_repairs(string what, int first, int count, int step_cycles, longint since);
+    int observed;
+    int total;
+    total = 0;
+    for (int i = first; i < first + count; i++) begin
+      observed = repair_writes(i, since);
+      if (observed > 1)
+        fail($sformatf("%s: row 0x%02h written back %0d times", what, scrub_faults[i].row, observed));
+      if (stored_word(scrub_faults[i].bank, scrub_faults[i].way, scrub_faults[i].row) !==
+          (model_word(scrub_faults[i].bank, scrub_faults[i].way, scrub_faults[i].row) ^ 128'(bent("race_word", 0))))
+        fail($sformatf("%s: bank %0d way %0d row 0x%02h holds %h after the race, expected %h", what,
+                       scrub_faults[i].bank, scrub_faults[i].way, scrub_faults[i].row,
+                       stored_word(scrub_faults[i].bank, scrub_faults[i].way, scrub_faults[i].row),
+                       model_word(scrub_faults[i].bank, scrub_faults[i].way, scrub_faults[i].row)));
+      $display("scrub race %s, row 0x%02h, update %0d cycles after the first pass read: repair written %0d", what,
+               scrub_faults[i].row, step_cycles * (i - first), observed);
+      total += observed;
+    end
+    return total;
+  endfunction
+
+  task automatic run_scrub_repair();
+    int held;
+    int races;
+    int expected_repairs;
+    int unrepaired;
+    int row;
+    longint since;
+    longint probe_edge;
+    key_t key;
+    key_t hot;
+    logic [127:0] word;
+    watchdog_cycles = 40000;
+    for (row = 4; row <= 18; row += 2)
+      fill_whole_row(row);
+    fill_way(34, 0);
+    for (row = 40; row < 56; row++)
+      fill_way(row, 0);
+    for (row = 60; row < 76; row++)
+      fill_way(row, 0);
+    for (row = 80; row < 86; row++) begin
+      fill_way(row, 0);
+      fill_way(row, 2);
+    end
+    hot = key_at(1, 200);
+    insert(hot, rng.action(), 0);
+    settle();
+    start_logging();
+    watch_rows(0, 127);
+    scrub_track(0);
+    since = cycle;
+
+    // One case of every row of the fault table
+    phase("faults of every kind");
+    plant(5, 2, 4, bits(17));
+    plant(8, 1, 6, bits(3));
+    plant(0, 3, 8, bits(1, 60, 99));
+    plant(1, 0, 10, bits(20));
+    plant(6, 3, 10, bits(21));
+    expected_repairs = 5;
+    plant(2, 1, 12, bits(5));
+    plant(7, 1, 12, bits(9));
+    plant(3, 0, 14, bits(30));
+    plant(8, 0, 14, bits(31));
+    plant(4, 2, 16, bits(40));
+    plant(6, 2, 16, bits(40));
+    unrepaired = 2;
+    for (int i = 5; i < 11; i++)
+      allow_mask(scrub_faults[i].bank, scrub_faults[i].way, scrub_faults[i].row, scrub_faults[i].mask);
+    stuck_way = 1;
+    stuck_row = 18;
+    stuck_bit = 77;
+    word = model_word(1, 1, 18);
+    stuck_value = ~word[77];
+    stuck_bank = 1;
+    allow_mask(1, 1, 18, bits(77));
+
+    // Rows for the later cases, planted now so that the scrubber finds them on this walk
+    held = scrub_faults.size();
+    plant(1, 0, 34, bits(64));
+    for (int i = 0; i < 16; i++)
+      plant(1, 0, 40 + i, bits(10 + i));
+    for (int i = 0; i < 16; i++)
+      plant(8, 0, 60 + i, bits(40 + i));
+    for (int i = 0; i < 6; i++)
+      plant(1, 0, 80 + i, bits(90 + i));
+    step(4);
+    scrub_enable(1, 0);
+    wait_scrub_row(19, 4000);
+    stuck_bank = -1;
+    check_repaired_once("single fault", 0, 5, since);
+    for (int i = 5; i < 11; i++)
+      expect_word("word left in place", scrub_faults[i].bank, scrub_faults[i].way, scrub_faults[i].row,
+                  scrub_faults[i].good ^ scrub_faults[i].mask);
+    if (writes_of(1, 1, 18, model_word(1, 1, 18), since) != 1)
+      fail($sformatf("stuck word written back %0d times in one visit", writes_of(1, 1, 18, model_word(1, 1, 18), since)));
+    expected_repairs += 1;
+    unrepaired += 1;
+    foreach (scrub_writes[i])
+      if (scrub_writes[i].moment >= since && !(scrub_writes[i].row inside {4, 6, 8, 10, 18}))
+        fail($sformatf("scrubber wrote bank %0d way %0d row 0x%02h, which held no single fault", scrub_writes[i].bank,
+                       scrub_writes[i].way, scrub_writes[i].row));
+
+    // Lookups on the failed word's bank start with its probe, so the repair
+    // write must wait, and no new pass of the row may start before it goes
+    phase("repair write behind a busy bank");
+    wait_probe(1, 34, 4000, probe_edge);
+    hot_key[0] = hot;
+    traffic[0] = TRAFFIC_HOT;
+    step(80);
+    if (last_write_of(1, 0, 34) >= 0 && last_write_of(1, 0, 34) < probe_edge + floor("held", 40))
+      fail($sformatf("the repair write went at %0d, %0d cycles after its probe, while lookups held its bank",
+                     last_write_of(1, 0, 34), last_write_of(1, 0, 34) - probe_edge));
+    for (int bank = 0; bank < ALL_BANKS; bank++)
+      if (last_read[34][bank] > probe_edge && last_read[34][bank] < last_write_of(1, 0, 34))
+        fail($sformatf("bank %0d of row 0x22 was read at %0d while its repair write waited", bank, last_read[34][bank]));
+    traffic[0] = TRAFFIC_IDLE;
+    wait_lookups();
+    wait_scrub_row(35, 2000);
+    check_repaired_once("repair held behind a busy bank", held, 1, since);
+    expected_repairs += 1;
+
+    // S4: an update of the failed word, swept over the pass, probes and write
+    phase("update of the word under repair");
+    for (int i = 0; i < 16; i++) begin
+      race_update(40 + i, longint'(2 * i), 1, 0, key);
+      remember(key);
+    end
+    wait_scrub_row(57, 4000);
+    settle();
+    races = raced_repairs("data word", held + 1, 16, 2, since);
+    expected_repairs += races;
+
+    // S1: an update at the way of a parity word under repair, in a data bank
+    phase("update at the way of a parity word under repair");
+    for (int i = 0; i < 16; i++) begin
+      race_update(60 + i, longint'(7 * i), 2 + i % 5, 0, key);
+      remember(key);
+    end
+    wait_scrub_row(77, 6000);
+    settle();
+    races = raced_repairs("parity word", held + 17, 16, 7, since);
+    expected_repairs += races;
+
+    // Another word of the row: both writes stand
+    phase("update of another word under repair");
+    for (int i = 0; i < 6; i++) begin
+      race_update(80 + i, longint'(4 * i), 3, 2, key);
+      remember(key);
+    end
+    wait_scrub_row(87, 3000);
+    settle();
+    check_repaired_once("repaired beside an update", held + 33, 6, since);
+    for (int i = 0; i < 6; i++)
+      expect_word("update beside a repair", 3, 2, 80 + i, model_word(3, 2, 80 + i));
+    expected_repairs += 6;
+    scrub_checkpoint("after the repairs", expected_repairs, 0, unrepaired);
+
+    // The two words at one way answer error = 1
+    phase("lookups of the unrepaired row");
+    scrub_enable(0, 0);
+    scrub_tracking = 0;
+    poison(2, 12);
+    poison(7, 12);
+    lookup_alone(0, key_at(2, 12));
+    lookup_alone(1, key_at(7, 12));
+    lookup_rebuilt(key_at(2, 12));
+    expect_direct_errors(0, 3);
+    wait_directed();
+    quiet(100);
+    check_array("after the scrub repairs");
+    check_counters("after the scrub repairs");
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Errors that entry parity cannot see
+
+  task automatic run_scrub_syndrome();
+    int syndromes;
+    logic [127:0] spares;
+    logic [127:0] word;
+    longint syndrome_walk;
+    watchdog_cycles = 40000;
+    for (int row = 2; row < 12; row++)
+      fill_whole_row(row);
+    settle();
+    start_logging();
+    scrub_track(0);
+
+    // Spare bits keep every lookup and rebuild of these rows exact
+    phase("even errors");
+    spares = bits(125, 126);
+    flip(4, 1, 3, spares);
+    allow_mask(4, 1, 3, spares);
+    flip(8, 2, 5, spares);
+    allow_mask(8, 2, 5, spares);
+    flip(0, 0, 9, spares);
+    allow_mask(0, 0, 9, spares);
+    flip(6, 3, 9, bits(100, 101));
+    allow_mask(6, 3, 9, bits(100, 101));
+    syndromes = 3;
+
+    // Equal flips in two words of one way cancel in the syndrome
+    flip(0, 2, 7, bits(77));
+    flip(8, 2, 7, bits(77));
+    allow_mask(0, 2, 7, bits(77));
+    allow_mask(8, 2, 7, bits(77));
+    step(4);
+    scrub_enable(1, 0);
+    wait_scrub_row(12, 2000);
+    scrub_checkpoint("after one walk over even errors", 0, syndromes, 0);
+
+    // Every walk counts the rows again
+    phase("second walk");
+    wait_scrub_row(0, SCRUB_WALK_LIMIT + 4 * SCRUB_SYNDROME_ALLOWANCE);
+    wait_scrub_row(16, 2000);
+    syndrome_walk = walk_longest;
+    $display("scrub walk over three nonzero syndromes: %0d cycles", syndrome_walk);
+    scrub_checkpoint("after two walks over even errors", 0, 2 * syndromes, 0);
+    if (scrub_writes.size() != 0)
+      fail($sformatf("%0d SRAM writes over rows with no word to repair", scrub_writes.size()));
+
+    phase("lookups of row 3");
+    scrub_enable(0, 0);
+    scrub_tracking = 0;
+    for (int bank = 0; bank < MODEL_BANKS; bank++) begin
+      word = model.entry(bucket_at(bank, 3), 1);
+      lookup_rebuilt(word[KEY_BITS-1:0]);
+      lookup_alone(bank % 2, word[KEY_BITS-1:0]);
+    end
+    wait_directed();
+    quiet(100);
+    check_array("after the syndrome walks");
+    check_counters("after the syndrome walks");
+    if (syndrome_walk > bound("walk", SCRUB_WALK_LIMIT + 3 * SCRUB_SYNDROME_ALLOWANCE))
+      fail($sformatf("a walk over three nonzero syndromes took %0d cycles", syndrome_walk));
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Writes that meet a pass, joins beside it, and resets
+
+  task automatic run_scrub_restart();
+    int first;
+    int repairs;
+    int reset_row;
+    longint moment;
+    longint since;
+    longint out_cycle;
+    logic [31:0] rows_value;
+    key_t key;
+    key_t flagged [24];
+    watchdog_cycles = 60000;
+    for (int row = 0; row < 64; row++)
+      fill_whole_row(row);
+    prefill(300);
+    for (int i = 0; i < 24; i++) begin
+      flagged[i] = key_at(3, 150 + i);
+      insert(flagged[i], rng.action(), 0);
+    end
+    settle();
+    start_logging();
+    keep_rows(128, 255);
+    watch_rows(0, 127);
+    scrub_track(0);
+    since = cycle;
+    repairs = 0;
+
+    // S3: lookups on banks 2 and 6 split most passes over two or more slots,
+    // and an update to bank 0 of the row lands between them
+    phase("writes between pass reads");
+    first = scrub_faults.size();
+    for (int i = 0; i < 24; i++)
+      plant(2, i % 4, 8 + i, bits(i));
+    step(4);
+    scrub_enable(1, 0);
+    for (int slot = 0; slot < 3000; slot++) begin
+      if (rng.chance(60))
+        offer(0, bank_miss_key(2));
+      else
+        skip(0);
+      if (rng.chance(60))
+        offer(1, bank_miss_key(6));
+      else
+        skip(1);
+    end
+    for (int i = 0; i < 24; i++) begin
+      wait_scrub_row(8 + i, 3000);
+      step(longint'(i % 12));
+      key = key_at(0, 8 + i);
+      scrub_noisy[8 + i] = 1;
+      insert(key, rng.action(), (i + 1) % 4);
+    end
+    wait_scrub_row(33, 3000);
+    directed[0].delete();
+    directed[1].delete();
+    wait_lookups();
+    settle();
+    check_repaired_once("word after a restarted pass", first, 24, since);
+    repairs += 24;
+
+    // S2: flagged lookups replay and join while the scrubber reads rows with faults
+    phase("joins beside pass reads");
+    first = scrub_faults.size();
+    for (int i = 0; i < 16; i++)
+      plant(i % 8, 1, 40 + i, bits(30 + i));
+    wait_scrub_row(40, 3000);
+    for (int i = 0; i < 24 && scrub_row < 56; i++) begin
+      flip(3, 0, 150 + i, bits(i));
+      step(2);
+      for (int slot = 0; slot < 4; slot++)
+        lookup_pair(flagged[i], flagged[i]);
+      lookup_alone(0, flagged[i]);
+      expect_direct_errors(0, 9);
+      wait_directed();
+    end
+    wait_scrub_row(57, 4000);
+    check_repaired_once("word repaired beside joins", first, 16, since);
+    repairs += 16;
+    scrub_checkpoint("after writes and joins", repairs, 0, 0);
+
+    // A ring reset keeps the core's copy of ENABLE and its counters
+    phase("ring reset mid-scrub");
+    traffic[0] = TRAFFIC_RANDOM;
+    traffic[1] = TRAFFIC_RANDOM;
+    update_every = 16;
+    step(200);
+    ring_idle();
+    ring_reset_assert();
+    repeat (3) @(ring_tick_done);
+    ring_reset_release();
+    ring_read(REG_SCRUB_ROWS, rows_value);
+    moment = cycle;
+    if (longint'(rows_value) < floor("ring_reset", rows_seen_by(moment - REGISTER_DELAY - 160)) ||
+        longint'(rows_value) > rows_seen_by(moment) + 1)
+      fail($sformatf("SCRUB_ROWS reads %0d in the first frame after the ring reset, the SRAMs show %0d to %0d",
+                     rows_value, rows_seen_by(moment - REGISTER_DELAY - 160), rows_seen_by(moment) + 1));
+    expect_register(REG_ENABLE, 32'h7);
+    since = scrub_rows_seen;
+    step(1000);
+    if (scrub_rows_seen <= since)
+      fail("the scrubber stopped after a ring reset");
+    ring_write(REG_ENABLE, {16'h0, 8'd0, 4'h0, 1'b1, enable_core}, out_cycle);
+    step(200);
+
+    // A core reset lands just after the repair read of a planted fault, and an
+    // update and both lookups wait across it for the first ready cycle
+    phase("core reset mid-repair");
+    update_every = 0;
+    wait_updates();
+    reset_row = scrub_row + 2 < 120 ? scrub_row + 2 : 2;
+    plant(4, 2, reset_row, bits(50));
+    wait_probe(4, reset_row, 8000, moment);
+    scrub_tracking = 0;
+    @(tick_done);
+    core_reset_assert();
+    step(RESET_DROP_WINDOW + 2);
+    key = key_at(5, 140);
+    insert(key, rng.action(), 1);
+    step(6);
+    core_reset_release();
+    scrub_rows_seen = 0;
+    rows_seen_at.delete();
+    scrub_track(0);
+    wait_ready();
+    check_first_requests("core reset mid-scrub");
+    if (first_accept_cycle[2] != ready_rise_cycle[2] + 1)
+      fail($sformatf("update_ready rose at %0d but the waiting update was accepted at %0d",
+                     ready_rise_cycle[2], first_accept_cycle[2]));
+    remember(key);
+    step(40);
+    if (scrub_row != bent("reset_row", 0))
+      fail($sformatf("the first scrub read after the core reset was not of row 0 (row %0d)", scrub_row));
+    wait_scrub_row(3, 2000);
+    wait_until(first_accept_cycle[2] + VISIBLE_AFTER + 2);
+    lookup_alone(0, key);
+    wait_directed();
+    stop_traffic();
+    settle();
+    watch_rows(0, MODEL_ROWS - 1);
+    scrub_checkpoint("after the core reset", 0, 0, 0);
+    scrub_enable(0, 0);
+    step(200);
+    check_array("after the scrub restarts");
+    check_counters("after the scrub restarts");
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Sustained workload with the scrubber at its highest rate
+
+  task automatic run_scrub_workload();
+    logic [31:0] rows_before;
+    logic [31:0] rows_after;
+    logic [31:0] value;
+    watchdog_cycles = 12000;
+    scrub_registers_live = 1;
+    prefill(640);
+    wait_updates();
+    scrub_enable(1, 0);
+    ring_read(REG_SCRUB_ROWS, rows_before);
+    hit_percent = 75;
+    traffic[0] = TRAFFIC_RANDOM;
+    traffic[1] = TRAFFIC_RANDOM;
+    update_every = 16;
+    step(200);
+    measure(2000);
+    $display("scrub workload: %0d lookups in %0d cycles, ready low in %0d cycles", measure_lookups, measure_cycles,
+             measure_ready_low);
+    if (measured_rate() < (scrub_corrupt == "rate" ? 2.1 : 1.9))
+      fail($sformatf("lookup rate %0.3f with the scrubber on and one update every 16 cycles, below 1.9", measured_rate()));
+    if (latency_max > bound("latency", LATENCY_LIMIT))
+      fail($sformatf("a lookup took %0d cycles with the scrubber on", latency_max));
+    ring_read(REG_SCRUB_ROWS, rows_after);
+    $display("scrub workload: SCRUB_ROWS went from %0d to %0d", rows_before, rows_after);
+    if (rows_after <= rows_before + (scrub_corrupt == "progress" ? 32'h1000_0000 : 32'h0))
+      fail("the scrubber made no progress under the workload");
+    quiet();
+    ring_read(REG_SCRUB_REPAIRS, value);
+    if (value != 32'(bent("workload_repairs", 0)))
+      fail($sformatf("SCRUB_REPAIRS reads %0d after a workload without faults", value));
+    ring_read(REG_SCRUB_SYNDROMES, value);
+    if (value != 0)
+      fail($sformatf("SCRUB_SYNDROMES reads %0d after a workload without faults", value));
+    scrub_enable(0, 0);
+    step(200);
+    check_array("after the scrub workload");
+    check_counters("after the scrub workload");
+    $display("FIGURE scrub_lookup_rate %0.3f", measured_rate());
+    $display("FIGURE scrub_lookup_latency_max %0d", latency_max);
+  endtask
+
+  task automatic run_scrub(string name);
+    void'($value$plusargs("scrub_corrupt=%s", scrub_corrupt));
+    scrub_trace = $test$plusargs("scrub_trace");
+    case (name)
+      "scrub_cover": run_scrub_cover();
+      "scrub_repair": run_scrub_repair();
+      "scrub_syndrome": run_scrub_syndrome();
+      "scrub_restart": run_scrub_restart();
+      "scrub_workload": run_scrub_workload();
+      default: fail($sformatf("unknown test %s", name));
+    endcase
+  endtask
diff -ruN a/tb/sram_fault_pkg.sv b/tb/sram_fault_pkg.sv
--- a/tb/sram_fault_pkg.sv	2026-12-22 06:54:44.178467833 +0000
+++ b/tb/sram_fault_pkg.sv	2026-12-22 06:54:44.368882856 +0000
@@ -33,6 +33,30 @@
   logic macro_ce [MACRO_BANKS][MACRO_WAYS];
   logic macro_we [MACRO_BANKS][MACRO_WAYS];
 
+  // Accesses of the last clock edge, kept only while a run asks for them
+  typedef struct {
+    int bank;
+    int way;
+    int row;
+    bit write;
+    logic [127:0] data;
+  } access_t;
+
+  bit log_accesses = 0;
+  access_t accesses [$];
+
+  function automatic void note_access(int bank, int way, int row, bit write, logic [127:0] data);
+    access_t access;
+    if (!log_accesses || bank < 0 || way < 0)
+      return;
+    access.bank = bank;
+    access.way = way;
+    access.row = row;
+    access.write = write;
+    access.data = data;
+    accesses.push_back(access);
+  endfunction
+
   function automatic void inject(int bank, int way, int row, logic [127:0] mask);
     fault_t fault;
     fault.bank = bank;
