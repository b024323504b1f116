// Testbench of merged_pair
module merged_pair_tb;

  logic       clk = 0;
  logic       rst_n = 0;
  logic       start = 0;
  logic       b_valid = 0;
  logic       a_ready;
  logic       b_ready;
  logic [3:0] b_count;
  real        period_ns = 10.0;
  int         errors = 0;
  int         expected = 0;

  merged_pair dut (.*);

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = !clk;
  end

  // Watchdog
  initial begin
    #(period_ns * 1000.0);
    $display("BENCH FAIL watchdog");
    $finish;
  end

  task automatic check(input logic ready_want, input string step);
    if (a_ready !== ready_want || b_ready !== ready_want || b_count !== 4'(expected)) begin
      $display("step %s: a_ready %b b_ready %b b_count %0d, expected ready %b count %0d",
               step, a_ready, b_ready, b_count, ready_want, expected);
      errors++;
    end
  endtask

  initial begin
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1;
    b_valid = 1;
    repeat (4) @(posedge clk);
    #1;
    check(0, "idle after reset");

    // Raise both flags, then count transfers
    start = 1;
    @(posedge clk);
    #1;
    start = 0;
    check(1, "start");
    for (int cycle = 0; cycle < 20; cycle++) begin
      b_valid = cycle % 3 != 0;
      @(posedge clk);
      if (b_valid) expected = (expected + 1) % 16;
      #1;
      check(1, "count");
    end

    // Reset in mid-traffic
    b_valid = 1;
    rst_n = 0;
    @(posedge clk);
    #1;
    expected = 0;
    check(0, "reset");
    rst_n = 1;
    @(posedge clk);
    #1;
    check(0, "after reset");

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
