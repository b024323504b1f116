// Read port of one sample bank. Each output has one request holder here, and a
// round-robin arbiter picks one holder per cycle for the SRAM read port. The
// word is captured at the macro pins and driven on the bank's return bus two
// cycles after the grant, where the requester that got the grant takes it.
module bank_arbiter (
  input  logic            clk,
  input  logic            reset,
  input  logic [7:0]      request,
  input  logic [7:0][8:0] request_addr,
  output logic [7:0]      grant,
  output logic            read,
  output logic [8:0]      read_addr,
  input  logic [31:0]     read_data,
  output logic [25:0]     return_word
);

  // Request holders
  logic [7:0]      held;
  logic [7:0][8:0] held_addr;

  // Round robin from the output after the last winner
  //
  // The winner is one-hot, and the last winner is kept as the mask of the
  // outputs after it: the lowest held output above the last winner wins,
  // or else the lowest held output. The address goes out through an
  // AND-OR of the holders. An index form (rotate, priority encode, add,
  // then an 8:1 multiplexer on three high-fanout select bits) took 5.4 ns
  // of the cycle before 2.2 mm of repeaters to u_bank3 in run T9 and
  // missed setup by 0.066 ns.
  logic [7:0] after_last;
  logic [7:0] after_held;
  logic [7:0] first_after;
  logic [7:0] first_held;
  logic [7:0] winner;

  assign after_held = held & after_last;

  always_comb begin
    first_after = '0;
    first_held = '0;
    for (int source = 7; source >= 0; source--) begin
      if (after_held[source]) begin
        first_after = 8'(1) << source;
      end
      if (held[source]) begin
        first_held = 8'(1) << source;
      end
    end
  end

  assign winner = |after_held ? first_after : first_held;
  assign read = |held;

  always_comb begin
    read_addr = '0;
    for (int source = 0; source < 8; source++) begin
      read_addr = read_addr | (held_addr[source] & {9{winner[source]}});
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      held <= '0;
      after_last <= '0;
      grant <= '0;
    end else begin
      for (int source = 0; source < 8; source++) begin
        if (request[source]) begin
          held[source] <= 1'b1;
        end else if (winner[source]) begin
          held[source] <= 1'b0;
        end
        grant[source] <= winner[source];
      end
      if (read) begin
        for (int source = 0; source < 8; source++) begin
          after_last[source] <= |(winner & ((8'(1) << source) - 8'(1)));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int source = 0; source < 8; source++) begin
      if (request[source]) begin
        held_addr[source] <= request_addr[source];
      end
    end
  end

  // Capture at the macro pins
  logic [25:0] capture;

  always_ff @(posedge clk) begin
    capture <= read_data[25:0];
  end

  // Return word: parity of sample and V, V or err, sample
  logic invalid;

  assign invalid = capture[25] | capture[24];
  assign return_word = {^capture[23:0] ^ invalid, invalid, capture[23:0]};

endmodule
