// No control output of the bank group may be unknown after reset
`timescale 1ns/1ps

module reset_tb;

  localparam int RESET_CYCLES = 80;
  localparam int READY_LIMIT = 300;
  localparam int IDLE_CYCLES = 200;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  wire         lookup0_ready, lookup1_ready, update_ready;
  wire         lookup0_result_valid, lookup0_result_hit, lookup0_result_error;
  wire         lookup1_result_valid, lookup1_result_hit, lookup1_result_error;
  wire [19:0]  lookup0_result_action, lookup1_result_action;
  wire         ring_out_valid;
  wire [7:0]   ring_out_data;
  wire [23:0]  scan_out;

  bank_group dut (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .ring_clk              (ring_clk),
    .ring_rst_n            (ring_rst_n),
    .lookup0_valid         (1'b0),
    .lookup0_ready         (lookup0_ready),
    .lookup0_key           (104'd0),
    .lookup0_result_valid  (lookup0_result_valid),
    .lookup0_result_hit    (lookup0_result_hit),
    .lookup0_result_action (lookup0_result_action),
    .lookup0_result_error  (lookup0_result_error),
    .lookup1_valid         (1'b0),
    .lookup1_ready         (lookup1_ready),
    .lookup1_key           (104'd0),
    .lookup1_result_valid  (lookup1_result_valid),
    .lookup1_result_hit    (lookup1_result_hit),
    .lookup1_result_action (lookup1_result_action),
    .lookup1_result_error  (lookup1_result_error),
    .update_valid          (1'b0),
    .update_ready          (update_ready),
    .update_op             (2'd0),
    .update_key            (104'd0),
    .update_action         (20'd0),
    .update_way            (3'd0),
    .update_dest_way       (3'd0),
    .ring_in_valid         (1'b0),
    .ring_in_data          (8'd0),
    .ring_out_valid        (ring_out_valid),
    .ring_out_data         (ring_out_data),
    .scan_en               (1'b0),
    .test_mode             (1'b0),
    .scan_in               (24'd0),
    .scan_out              (scan_out)
  );

  // The ring clock is offset so that no edge meets a core clock edge.
  always #0.5 clk = ~clk;
  initial begin
    #0.25;
    forever #5 ring_clk = ~ring_clk;
  end

  int failures = 0;
  int samples = 0;

  // Control outputs, most significant first
  localparam int CONTROLS = 18;
  localparam string NAMES [CONTROLS] = '{
    "lookup0_ready", "lookup1_ready", "update_ready",
    "lookup0_result_valid", "lookup0_result_hit", "lookup0_result_error",
    "lookup1_result_valid", "lookup1_result_hit", "lookup1_result_error",
    "ring_out_valid", "ring_out_data[7]", "ring_out_data[6]", "ring_out_data[5]", "ring_out_data[4]",
    "ring_out_data[3]", "ring_out_data[2]", "ring_out_data[1]", "ring_out_data[0]"
  };
  wire [CONTROLS-1:0] controls = {
    lookup0_ready, lookup1_ready, update_ready,
    lookup0_result_valid, lookup0_result_hit, lookup0_result_error,
    lookup1_result_valid, lookup1_result_hit, lookup1_result_error,
    ring_out_valid, ring_out_data
  };

  task automatic check_outputs(string phase, int cycle);
    samples++;
    for (int bit_index = 0; bit_index < CONTROLS; bit_index++) begin
      if ($isunknown(controls[CONTROLS-1-bit_index])) begin
        failures++;
        if (failures <= 20) begin
          $display("RESET FAIL %s is %b in the %s, cycle %0d", NAMES[bit_index], controls[CONTROLS-1-bit_index], phase, cycle);
        end
      end
    end
  // Data outputs count only while their valid is high
    if (lookup0_result_valid === 1'b1 && $isunknown(lookup0_result_action)) begin
      failures++;
      $display("RESET FAIL lookup0_result_action is unknown with valid high, cycle %0d", cycle);
    end
    if (lookup1_result_valid === 1'b1 && $isunknown(lookup1_result_action)) begin
      failures++;
      $display("RESET FAIL lookup1_result_action is unknown with valid high, cycle %0d", cycle);
    end
  endtask

  // Both resets are held well past their synchronizers, then released between clock edges.
  initial begin
    int cycle;
    repeat (RESET_CYCLES) @(posedge clk);
    #0.2 ring_rst_n = 1'b1;
    @(posedge clk);
    #0.3 rst_n = 1'b1;

    cycle = 0;
    while (!(lookup0_ready === 1'b1 && lookup1_ready === 1'b1 && update_ready === 1'b1)) begin
      @(negedge clk);
      cycle++;
      check_outputs("table clear", cycle);
      if (cycle > READY_LIMIT) begin
        $display("RESET FAIL ready did not rise within %0d cycles of rst_n rising", READY_LIMIT);
        $fatal(1, "ready stayed low");
      end
    end
    $display("RESET ready rose %0d cycles after rst_n", cycle);

    repeat (IDLE_CYCLES) begin
      @(negedge clk);
      cycle++;
      check_outputs("idle", cycle);
    end

    if (failures != 0) begin
      $display("RESET FAIL %0d unknown values in %0d samples", failures, samples);
      $fatal(1, "unknown control outputs");
    end
    $display("RESET PASS %0d samples of %0d control outputs", samples, CONTROLS);
    $finish;
  end

endmodule
