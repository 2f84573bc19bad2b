// Behavioural 256 x 128 single-port SRAM with fault injection
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] mem [256];
  int bank = -1;
  int way = -1;
  bit stuck_enable = 0;

  // Own place in the bank group
  initial begin
    string path;
    path = $sformatf("%m");
    sram_fault_pkg::locate(path, bank, way);
    sram_fault_pkg::register_macro(bank, way, path);

    // Self-test of the enable checks: one macro reports its enable stuck high
    stuck_enable = $test$plusargs("selftest_enable") && bank == 3 && way == 1;

    // The testbench sets the switch at time 0 before its first delay, so wait one delta
    #0;
    if (sram_fault_pkg::power_up_garbage) begin
      for (int row = 0; row < 256; row++) begin
        mem[row] = sram_fault_pkg::garbage_word(bank < 0 ? 15 : bank, way < 0 ? 7 : way, row);
        sram_fault_pkg::record(bank, way, row, mem[row]);
      end
    end
  end

  // Read before write, then the write, then any fault of this edge
  always @(posedge clk) begin
    sram_fault_pkg::note_enables(bank, way, ce_in || stuck_enable, we_in);
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] = wd_in;
        sram_fault_pkg::record(bank, way, int'(addr_in), wd_in);
      end
    end
    if (bank >= 0 && sram_fault_pkg::pending.size() != 0) begin
      int row;
      logic [127:0] mask;
      while (sram_fault_pkg::take(bank, way, row, mask)) begin
        mem[row] = mem[row] ^ mask;
        sram_fault_pkg::record(bank, way, row, mem[row]);
      end
    end
  end

endmodule
