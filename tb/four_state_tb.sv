// Four-state reset run, in which no control output may be unknown once reset has acted
`timescale 1ns/1ps

module four_state_tb;

  localparam int RESET_CYCLES = 4;
  localparam int IDLE_CYCLES = 700;
  localparam int TAIL_CYCLES = 300;
  localparam int WAIT_LIMIT = 3000;

  logic clk = 1'b0;
  always #4.3475 clk = ~clk;

  logic rst_n = 1'b0;
  logic test_scan_en = 1'b0;
  int   cycle = 0;
  bit   checking = 0;
  int   unknown_count = 0;
  int   checked_cycles = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic report_unknown(string name, logic [63:0] value, int width = 1);
    if ($isunknown(value)) begin
      if (unknown_count < 20) begin
        string bits;
        bits = $sformatf("%b", value);
        $display("unknown %s = %s in cycle %0d", name, bits.substr(64 - width, 63), cycle);
      end
      unknown_count++;
    end
  endtask

`ifdef TOP_LEVEL
  logic [19:0] test_scan_in = '0;
  wire  [19:0] test_scan_out;
  logic [9:0]  anc_rx0_data = '0, anc_rx1_data = '0, anc_rx2_data = '0, anc_rx3_data = '0;
  logic [9:0]  anc_rx4_data = '0, anc_rx5_data = '0, anc_rx6_data = '0, anc_rx7_data = '0;
  logic        anc_rx0_valid = 0, anc_rx1_valid = 0, anc_rx2_valid = 0, anc_rx3_valid = 0;
  logic        anc_rx4_valid = 0, anc_rx5_valid = 0, anc_rx6_valid = 0, anc_rx7_valid = 0;
  logic        anc_tx0_ready = 1, anc_tx1_ready = 1, anc_tx2_ready = 1, anc_tx3_ready = 1;
  logic        anc_tx4_ready = 1, anc_tx5_ready = 1, anc_tx6_ready = 1, anc_tx7_ready = 1;
  wire         anc_rx0_ready, anc_rx1_ready, anc_rx2_ready, anc_rx3_ready;
  wire         anc_rx4_ready, anc_rx5_ready, anc_rx6_ready, anc_rx7_ready;
  wire  [9:0]  anc_tx0_data, anc_tx1_data, anc_tx2_data, anc_tx3_data;
  wire  [9:0]  anc_tx4_data, anc_tx5_data, anc_tx6_data, anc_tx7_data;
  wire         anc_tx0_valid, anc_tx1_valid, anc_tx2_valid, anc_tx3_valid;
  wire         anc_tx4_valid, anc_tx5_valid, anc_tx6_valid, anc_tx7_valid;
  logic [9:0]  ctl_data = '0;
  logic        ctl_valid = 0;
  logic        sts_ready = 1;
  wire         ctl_ready, sts_valid;
  wire  [9:0]  sts_data;
  logic        house_sample = 0, house_block = 0, house_line = 0, house_field = 0;

  audio_shuffle dut (.*);

  // Every output is a control output except anc_txN_data and sts_data,
  // which carry a word only while their valid is high
  wire [7:0] rx_ready = {anc_rx7_ready, anc_rx6_ready, anc_rx5_ready, anc_rx4_ready,
                         anc_rx3_ready, anc_rx2_ready, anc_rx1_ready, anc_rx0_ready};
  wire [7:0] tx_valid = {anc_tx7_valid, anc_tx6_valid, anc_tx5_valid, anc_tx4_valid,
                         anc_tx3_valid, anc_tx2_valid, anc_tx1_valid, anc_tx0_valid};
  wire [7:0][9:0] tx_data = {anc_tx7_data, anc_tx6_data, anc_tx5_data, anc_tx4_data,
                             anc_tx3_data, anc_tx2_data, anc_tx1_data, anc_tx0_data};
  wire ready = ctl_ready;

  always @(negedge clk) begin
    if (checking) begin
      checked_cycles++;
      report_unknown("anc_rx*_ready (7 to 0)", rx_ready, 8);
      report_unknown("anc_tx*_valid (7 to 0)", tx_valid, 8);
      report_unknown("ctl_ready", ctl_ready);
      report_unknown("sts_valid", sts_valid);
      report_unknown("test_scan_out", test_scan_out, 20);
      for (int stream = 0; stream < 8; stream++) begin
        if (tx_valid[stream] === 1'b1) begin
          report_unknown($sformatf("anc_tx%0d_data while valid", stream), tx_data[stream], 10);
        end
      end
      if (sts_valid === 1'b1) begin
        report_unknown("sts_data while valid", sts_data, 10);
      end
    end
  end

  // Commands on the control stream
  int status_words = 0;

  always @(posedge clk) begin
    if (sts_valid === 1'b1 && sts_ready) begin
      status_words <= status_words + 1;
    end
  end

  task automatic send_word(logic [9:0] word);
    int waited;
    ctl_data = word;
    ctl_valid = 1'b1;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (ctl_ready !== 1'b1 && waited < WAIT_LIMIT);
    @(negedge clk);
    ctl_valid = 1'b0;
    if (waited >= WAIT_LIMIT) begin
      $display("FOUR-STATE FAIL control word %h not accepted in %0d cycles", word, WAIT_LIMIT);
      $finish;
    end
  endtask

  task automatic command(logic [1:0] op, logic [3:0] target, logic [13:0] addr, logic [15:0] wdata);
    send_word({1'b1, op, 3'b000, target});
    send_word({3'b000, addr[13:7]});
    send_word({3'b000, addr[6:0]});
    if (op != 2'd1) begin
      send_word({2'b00, wdata[15:8]});
      send_word({2'b00, wdata[7:0]});
    end
  endtask

  task automatic configure;
    command(2'd0, 4'd4, 14'h121, 16'd9);
    command(2'd1, 4'd4, 14'h121, 16'd0);
    command(2'd0, 4'd4, 14'h005, 16'd37);
    command(2'd0, 4'd1, 14'h1001, 16'd5);
    command(2'd1, 4'd1, 14'h1001, 16'd0);
    command(2'd2, 4'd0, 14'h1002, 16'd6);
    command(2'd1, 4'd3, 14'h1002, 16'd0);
    command(2'd1, 4'd0, 14'h1010, 16'd0);
    repeat (100) @(negedge clk);
    if (status_words != 12) begin
      $display("FOUR-STATE FAIL %0d status words for four reads, expected 12", status_words);
      $finish;
    end
  endtask
`else
  logic [3:0]  test_scan_in = '0;
  wire  [3:0]  test_scan_out;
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

  // Every output is a control output except cfg_rdata, valid with cfg_ack,
  // and bank_addr and bank_wdata, which carry a write only with bank_we
  wire ready = rx0_ready;

  always @(negedge clk) begin
    if (checking) begin
      checked_cycles++;
      report_unknown("rx0_ready", rx0_ready);
      report_unknown("rx1_ready", rx1_ready);
      report_unknown("cfg_ack", cfg_ack);
      report_unknown("bank_we", bank_we);
      report_unknown("test_scan_out", test_scan_out, 4);
      if (cfg_ack === 1'b1) begin
        report_unknown("cfg_rdata while cfg_ack", cfg_rdata, 16);
      end
      if (bank_we === 1'b1) begin
        report_unknown("bank_addr while bank_we", bank_addr, 9);
        report_unknown("bank_wdata while bank_we", bank_wdata, 32);
      end
    end
  end

  // Accesses as the top makes them, a one-cycle request with address and
  // data held until the acknowledge
  task automatic access(logic write, logic [13:0] addr, logic [15:0] wdata);
    int waited;
    cfg_req = 1'b1;
    cfg_we = write;
    cfg_addr = addr;
    cfg_wdata = wdata;
    waited = 0;
    do begin
      @(negedge clk);
      cfg_req = 1'b0;
      waited++;
    end while (cfg_ack !== 1'b1 && waited < WAIT_LIMIT);
    if (waited >= WAIT_LIMIT) begin
      $display("FOUR-STATE FAIL no acknowledge for address %h in %0d cycles", addr, WAIT_LIMIT);
      $finish;
    end
  endtask

  task automatic configure;
    access(1'b1, 14'h1001, 16'd5);
    access(1'b0, 14'h1001, 16'd0);
    access(1'b1, 14'h1002, 16'd6);
    access(1'b0, 14'h1010, 16'd0);
    access(1'b0, 14'h1040, 16'd0);
    access(1'b1, 14'h1000, 16'd1);
    access(1'b0, 14'h1000, 16'd0);
  endtask
`endif

  // Reset of the minimum length, idle until and past ready, then commands
  initial begin
    int ready_cycle;
    int reset_end;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    reset_end = cycle;
    checking = 1;

    ready_cycle = -1;
    repeat (IDLE_CYCLES) begin
      @(negedge clk);
      if (ready_cycle < 0 && ready === 1'b1) begin
        ready_cycle = cycle;
      end
    end
    if (ready_cycle < 0) begin
      $display("ready not high in %0d cycles after reset, %0d cycles checked, %0d unknown values", IDLE_CYCLES,
               checked_cycles, unknown_count);
      $display("FOUR-STATE FAIL");
      $finish;
    end

    configure();
    repeat (TAIL_CYCLES) @(negedge clk);

    $display("ready %0d cycles after reset, %0d cycles checked, %0d unknown values", ready_cycle - reset_end,
             checked_cycles, unknown_count);
    if (unknown_count != 0) begin
      $display("FOUR-STATE FAIL");
    end else begin
      $display("FOUR-STATE PASS");
    end
    $finish;
  end

endmodule
