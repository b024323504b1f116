// Scan shift through every chain of a gate-level netlist
`timescale 1ns/1ps

module scan_shift_tb;

`ifdef TOP_LEVEL
  localparam int CHAINS = 20;
`else
  localparam int CHAINS = 4;
`endif
  localparam int MAX_CYCLES = 20000;

  logic clk = 1'b0;
  always #20 clk = ~clk;

  // Shift mode, reset inactive, every functional input idle
  logic              rst_n = 1'b1;
  logic              test_scan_en = 1'b1;
  logic [CHAINS-1:0] test_scan_in = '0;
  wire  [CHAINS-1:0] test_scan_out;

`ifdef TOP_LEVEL
  logic [9:0] anc_rx0_data = '0, anc_rx1_data = '0, anc_rx2_data = '0, anc_rx3_data = '0;
  logic [9:0] anc_rx4_data = '0, anc_rx5_data = '0, anc_rx6_data = '0, anc_rx7_data = '0;
  logic anc_rx0_valid = 0, anc_rx1_valid = 0, anc_rx2_valid = 0, anc_rx3_valid = 0;
  logic anc_rx4_valid = 0, anc_rx5_valid = 0, anc_rx6_valid = 0, anc_rx7_valid = 0;
  logic anc_tx0_ready = 1, anc_tx1_ready = 1, anc_tx2_ready = 1, anc_tx3_ready = 1;
  logic anc_tx4_ready = 1, anc_tx5_ready = 1, anc_tx6_ready = 1, anc_tx7_ready = 1;
  wire  anc_rx0_ready, anc_rx1_ready, anc_rx2_ready, anc_rx3_ready;
  wire  anc_rx4_ready, anc_rx5_ready, anc_rx6_ready, anc_rx7_ready;
  wire  [9:0] anc_tx0_data, anc_tx1_data, anc_tx2_data, anc_tx3_data;
  wire  [9:0] anc_tx4_data, anc_tx5_data, anc_tx6_data, anc_tx7_data;
  wire  anc_tx0_valid, anc_tx1_valid, anc_tx2_valid, anc_tx3_valid;
  wire  anc_tx4_valid, anc_tx5_valid, anc_tx6_valid, anc_tx7_valid;
  logic [9:0] ctl_data = '0;
  logic ctl_valid = 0, sts_ready = 1;
  wire  ctl_ready, sts_valid;
  wire  [9:0] sts_data;
  logic house_sample = 0, house_block = 0, house_line = 0, house_field = 0;

  audio_shuffle dut (.*);
`else
  logic [9:0]  rx0_data = '0, rx1_data = '0;
  logic        rx0_valid = 0, rx1_valid = 0;
  wire         rx0_ready, rx1_ready;
  logic        house_sample = 0;
  logic [3:0]  house_slot = '0;
  logic        cfg_req = 0, cfg_we = 0;
  logic [13:0] cfg_addr = '0;
  logic [15:0] cfg_wdata = '0;
  wire         cfg_ack;
  wire  [15:0] cfg_rdata;
  wire         bank_we;
  wire  [8:0]  bank_addr;
  wire  [31:0] bank_wdata;

  audio_part dut (.*);
`endif

  // Chain lengths from +length<N>=, pattern bits from +bits=
  int length [CHAINS];
  int bits;
  int longest;
  bit pattern [CHAINS][MAX_CYCLES];

  // One xorshift stream per chain, each with its own seed
  initial begin
    if (!$value$plusargs("bits=%d", bits)) begin
      bits = 0;
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int given;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), given) || given < 1) begin
        $display("SCAN FAIL no length given for chain %0d", chain);
        $finish;
      end
      length[chain] = given;
      longest = length[chain] > longest ? length[chain] : longest;
    end
    if (bits == 0) begin
      bits = longest;
    end
    if (longest + bits + 1 > MAX_CYCLES) begin
      $display("SCAN FAIL %0d cycles needed, bench holds %0d", longest + bits + 1, MAX_CYCLES);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [31:0] state;
      state = 32'h9E3779B9 ^ (32'h01000193 * (chain + 1));
      for (int cycle = 0; cycle < MAX_CYCLES; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][cycle] = state[0];
      end
    end
  end

  // After edge k, chain c shows the bit that went in at edge k - length[c] + 1
  int errors [CHAINS];
  int first_error [CHAINS];

  initial begin
    int failed;
    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain] = 0;
      first_error[chain] = -1;
    end

    for (int edges = 0; edges <= longest + bits; edges++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        index = edges - length[chain];
        if (index >= 0 && index < bits && test_scan_out[chain] !== pattern[chain][index]) begin
          if (errors[chain] == 0) begin
            first_error[chain] = edges;
          end
          errors[chain]++;
        end
        test_scan_in[chain] = pattern[chain][edges];
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d length %0d bits %0d errors %0d first at edge %0d", chain, length[chain], bits,
               errors[chain], first_error[chain]);
      failed += errors[chain] != 0;
    end
    if (failed != 0) begin
      $display("SCAN FAIL %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("SCAN PASS %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
