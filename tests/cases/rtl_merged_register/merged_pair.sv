// Two ready flags raised together after reset, with a counter behind the second
module merged_pair (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  input  logic       b_valid,
  output logic       a_ready,
  output logic       b_ready,
  output logic [3:0] b_count
);

  logic [1:0] ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= '0;
    end else if (start) begin
      ready <= '1;
    end
  end

  assign a_ready = ready[0];
  assign b_ready = ready[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_count <= '0;
    end else if (b_valid && ready[1]) begin
      b_count <= b_count + 4'd1;
    end
  end

endmodule
