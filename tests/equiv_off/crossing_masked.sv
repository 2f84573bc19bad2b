// Ring crossing of the RTL with the word shown only on dest_update (revision check,
// config_crossing_mask)

module ring_crossing #(
  parameter int WIDTH = 32,
  parameter bit TWO_PHASE = 1'b0
) (
  // Source domain
  input  logic             source_clk,
  input  logic             source_rst_n,
  input  logic             source_send,
  input  logic [WIDTH-1:0] source_data,
  output logic             source_taken,

  // Destination domain
  input  logic             dest_clk,
  input  logic             dest_rst_n,
  output logic [WIDTH-1:0] dest_word,
  output logic             dest_update
);

  logic             request;
  logic             request_sync;
  logic             acknowledge;
  logic             acknowledge_sync;
  logic [WIDTH-1:0] hold;

  // Source side
  if (TWO_PHASE) begin : g_source_toggle
    assign source_taken = source_send && request == acknowledge_sync;

    always_ff @(posedge source_clk) begin
      if (!source_rst_n) begin
        request <= 1'b0;
      end else if (source_taken) begin
        request <= !request;
      end
    end
  end else begin : g_source_level
    assign source_taken = source_send && !request && !acknowledge_sync;

    always_ff @(posedge source_clk) begin
      if (!source_rst_n) begin
        request <= 1'b0;
      end else if (source_taken) begin
        request <= 1'b1;
      end else if (acknowledge_sync) begin
        request <= 1'b0;
      end
    end
  end

  always_ff @(posedge source_clk) begin
    if (source_taken) begin
      hold <= source_data;
    end
  end

  sync_cell #(
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) u_acknowledge_sync (
    .clk   (source_clk),
    .rst_n (source_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // Destination side: the held word is stable once the request is seen
  sync_cell #(
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk   (dest_clk),
    .rst_n (dest_rst_n),
    .d     (request),
    .q     (request_sync)
  );

  assign dest_update = TWO_PHASE ? request_sync != acknowledge : request_sync && !acknowledge;

  always_ff @(posedge dest_clk) begin
    if (!dest_rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_sync;
    end
  end

  assign dest_word = dest_update ? hold : '0;

endmodule
