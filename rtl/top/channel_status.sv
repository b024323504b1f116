// Channel status block shared by every output: bytes 0 to 22 from the
// registers and byte 23, their CRCC. Byte writes apply at once. A background
// engine then runs the CRC over the block one byte per cycle and updates the
// CRCC at the end of the pass, so the CRCC follows a write within 48 cycles.
module channel_status (
  input  logic       clk,
  input  logic       reset,
  input  logic       test_scan_en,
  input  logic       write,
  input  logic       read,
  input  logic [4:0] index,
  input  logic [7:0] write_data,
  output logic [7:0] read_data,
  input  logic [7:0] frame,
  output logic       status_bit
);

  // CRC-8 with x^8 + x^4 + x^3 + x^2 + 1, bits least significant first
  function automatic logic [7:0] crc_step(input logic [7:0] crc, input logic [7:0] data);
    logic [7:0] value;
    value = crc ^ data;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      value = value[0] ? ((value >> 1) ^ 8'hB8) : (value >> 1);
    end
    return value;
  endfunction

  // CRCC of 23 zero bytes, the reset block
  localparam logic [7:0] CRCC_RESET = 8'hB0;

  logic [7:0] block [24];

  // Bytes 0 to 22 behind one gate
  // Reset goes through the shared write data, so each bit needs only its hold multiplexer.
  logic       block_clk;
  logic [7:0] byte_data;

  assign byte_data = reset ? 8'd0 : write_data;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (write),
    .reset_active(reset),
    .test_scan_en(test_scan_en),
    .gated_clk   (block_clk)
  );

  for (genvar byte_index = 0; byte_index < 23; byte_index++) begin : g_byte
    logic [7:0] value;

    always_ff @(posedge block_clk) begin
      if (reset || index == 5'(byte_index)) begin
        value <= byte_data;
      end
    end

    assign block[byte_index] = value;
  end

  // CRC engine
  // A read borrows the byte multiplexer and holds the engine for that cycle.
  logic       dirty;
  logic       running;
  logic [4:0] step_index;
  logic [7:0] crc;
  logic [7:0] crc_next;
  logic [7:0] crcc;
  logic       advance;

  assign read_data = block[read ? index : step_index];
  assign crc_next = crc_step(crc, read_data);
  assign advance = running && !read;

  always_ff @(posedge clk) begin
    if (reset) begin
      dirty <= 1'b0;
      running <= 1'b0;
      crcc <= CRCC_RESET;
    end else begin
      if (!running) begin
        running <= dirty;
        dirty <= write;
      end else begin
        dirty <= dirty | write;
        if (advance && step_index == 5'd22) begin
          running <= 1'b0;
          crcc <= crc_next;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!running) begin
      step_index <= '0;
      crc <= 8'hFF;
    end else if (advance) begin
      step_index <= step_index + 5'd1;
      crc <= crc_next;
    end
  end

  assign block[23] = crcc;

  // Channel status bit of a frame
  logic [7:0] frame_byte;

  assign frame_byte = block[frame[7:3]];
  assign status_bit = frame_byte[frame[2:0]];

endmodule
