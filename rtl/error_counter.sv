// Saturating 32-bit event counter, up to two events per cycle
module error_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  events,
  output logic [31:0] count
);

  logic [32:0] sum;

  assign sum = {1'b0, count} + 33'(events);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (sum[32]) begin
      count <= '1;
    end else begin
      count <= sum[31:0];
    end
  end

endmodule
