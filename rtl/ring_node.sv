// One register node of the configuration ring. Every byte passes the node's
// output register. A read frame for the node's address leaves with the value
// taken when its command byte passed, and a write frame loads the register
// when its last data byte passes.
module ring_node #(
  parameter logic [6:0]       ADDRESS = 7'h00,
  // Address bits compared, so that one node can answer a range
  parameter logic [6:0]       ADDRESS_MASK = 7'h7F,
  parameter bit               WRITABLE = 1'b0,
  // A reserved node reads as zero and keeps no value
  parameter bit               RESERVED = 1'b0,
  parameter int               WIDTH = 32,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [7:0]       in_data,
  output logic             out_valid,
  output logic [7:0]       out_data,
  input  logic [WIDTH-1:0] read_value,
  output logic [WIDTH-1:0] value,
  output logic             written
);

  // Byte position in the frame, 0 for the command byte
  logic [2:0]       position;
  logic             command_byte;
  logic             data_byte;
  logic             last_byte;
  logic             address_hit;
  logic             reading;
  logic             writing;
  logic [7:0]       read_byte;

  // Read-only and reserved nodes leave some of these unused
  /* verilator lint_off UNUSEDSIGNAL */
  logic             read_command;
  logic [WIDTH-1:0] readback;
  logic [WIDTH-1:0] write_value;
  /* verilator lint_on UNUSEDSIGNAL */

  assign command_byte = in_valid && position == 3'd0;
  assign data_byte = in_valid && position != 3'd0 && position <= 3'd4;
  assign last_byte = in_valid && position == 3'd4;
  assign address_hit = ((in_data[6:0] ^ ADDRESS) & ADDRESS_MASK) == 7'h00;
  assign read_command = command_byte && address_hit && !in_data[7];
  assign readback = WRITABLE ? value : read_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= '0;
      reading <= 1'b0;
      writing <= 1'b0;
    end else begin
      if (!in_valid) begin
        position <= '0;
      end else if (position != 3'd5) begin
        position <= position + 3'd1;
      end
      if (command_byte) begin
        reading <= address_hit && !in_data[7];
        writing <= address_hit && in_data[7] && WRITABLE;
      end else if (!in_valid || last_byte) begin
        reading <= 1'b0;
        writing <= 1'b0;
      end
    end
  end

  // Read value out and write data in, least significant byte first
  if (RESERVED) begin : g_reserved
    assign read_byte = 8'h00;
    assign write_value = '0;
  end else if (WIDTH > 8) begin : g_wide
    // One register serves both directions: a read loads it and shifts it out,
    // a write shifts the data bytes in
    logic [31:0] shift;
    logic [31:0] shifted_in;

    always_ff @(posedge clk) begin
      if (read_command) begin
        shift <= 32'(readback);
      end else if (data_byte && reading) begin
        shift <= {8'h00, shift[31:8]};
      end else if (data_byte && writing) begin
        shift <= shifted_in;
      end
    end

    assign shifted_in = {in_data, shift[31:8]};
    assign read_byte = shift[7:0];
    assign write_value = shifted_in[WIDTH-1:0];
  end else begin : g_narrow
    // The whole value travels in the first data byte
    logic [WIDTH-1:0] held;

    always_ff @(posedge clk) begin
      if (read_command) begin
        held <= readback;
      end else if (data_byte && writing && position == 3'd1) begin
        held <= in_data[WIDTH-1:0];
      end
    end

    assign read_byte = position == 3'd1 ? 8'(held) : 8'h00;
    assign write_value = held;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data <= '0;
    end else begin
      out_valid <= in_valid;
      out_data <= (data_byte && reading) ? read_byte : in_data;
    end
  end

  // Register, loaded as the last data byte passes
  assign written = WRITABLE && last_byte && writing;

  if (WRITABLE) begin : g_value
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        value <= RESET_VALUE;
      end else if (written) begin
        value <= write_value;
      end
    end
  end else begin : g_no_value
    assign value = RESET_VALUE;
  end

endmodule
