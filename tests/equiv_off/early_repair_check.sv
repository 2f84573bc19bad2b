// Property of the revision check: a valid early repair names one of the repair records

module early_repair_check #(
  parameter int REPAIRS = 6,
  parameter int REPAIR_W = 3
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                early_valid,
  input  logic [REPAIR_W-1:0] early_index
);

  // The run starts with a clock edge under reset
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end else begin
      assert (!early_valid || early_index < REPAIR_W'(REPAIRS));
    end
  end

endmodule

bind scheduler early_repair_check #(.REPAIRS(REPAIRS), .REPAIR_W(REPAIR_W)) u_early_repair_check (.*);
