// Property of the revision check: the stream at the ENABLE node's input already keeps the scrubber off

// Bound into config_ring. The node's own filter must pass every byte unchanged.
module enable_stream_check #(
  parameter int TICKS = 1
) (
  input  logic            clk,
  input  logic            ring_clk,
  input  logic            ring_rst_n,
  input  logic [5:0]      stream_valid,
  input  logic [5:0][7:0] stream_data
);

  logic       passed;
  logic [7:0] filtered_data;

  window_passed #(.TICKS(TICKS)) u_window (
    .clk      (clk),
    .ring_clk (ring_clk),
    .passed   (passed)
  );

  enable_node_filter u_filter (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .in_valid (stream_valid[1]),
    .in_data  (stream_data[1]),
    .out_data (filtered_data)
  );

  always_comb begin
    if (passed) begin
      assert (filtered_data == stream_data[1]);
    end
  end

endmodule
