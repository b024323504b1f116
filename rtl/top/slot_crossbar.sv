// Time-slot crossbar between the eight formatters and the four banks. A
// formatter asks for the four slots of one group; its requester looks up each
// slot's channel in the output's slot table and sends one bank read at a time
// to the holder of that output beside the bank, the next only after the grant.
// Every bank returns its word a fixed two cycles after the grant, so the
// requester takes it from the bus of the bank that granted, in slot order.
module slot_crossbar (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_scan_en,
  input  logic [7:0]       fetch_valid,
  input  logic [7:0][1:0]  fetch_group,
  input  logic [7:0][3:0]  fetch_slot,
  output logic [7:0]       return_valid,
  output logic [7:0][25:0] return_word,
  output logic [3:0]       bank_read,
  output logic [3:0][8:0]  bank_read_addr,
  input  logic [3:0][31:0] bank_rdata,
  input  logic             table_write,
  input  logic             table_read,
  input  logic [6:0]       table_addr,
  input  logic [6:0]       table_wdata,
  output logic [6:0]       table_rdata
);

  logic reset;

  always_ff @(posedge clk) begin
    reset <= ~rst_n;
  end

  // Table requests, registered beside the table
  //
  // u_config sits at the west edge, and a read's lookup that took the
  // request straight from there missed setup by 0.072 ns in run C3. Reads and
  // writes both take one cycle more and stay in order.
  //
  // Each output registers its own copy of the request, decoded: the read
  // and write selects, and the slot address and write data loaded only when
  // a request addresses that output. One shared request register fed all
  // eight requesters along the strip and missed setup by 0.015 ns in run T8
  // (table_read_local to sent_addr). An output uses the slot and data copies
  // only in a cycle in which its own select is set, so they hold the same
  // values as a shared copy would at every use.
  logic [7:0]      read_select_local;
  logic [7:0]      write_select_local;
  logic [7:0][3:0] slot_local;
  logic [7:0][6:0] wdata_local;

  for (genvar output_index = 0; output_index < 8; output_index++) begin : g_request
    logic addressed;

    assign addressed = table_addr[6:4] == 3'(output_index);

    always_ff @(posedge clk) begin
      if (reset) begin
        read_select_local[output_index] <= 1'b0;
        write_select_local[output_index] <= 1'b0;
      end else begin
        read_select_local[output_index] <= table_read && addressed;
        write_select_local[output_index] <= table_write && addressed;
      end
    end

    always_ff @(posedge clk) begin
      if ((table_read || table_write) && addressed) begin
        slot_local[output_index] <= table_addr[3:0];
      end
      if (table_write && addressed) begin
        wdata_local[output_index] <= table_wdata;
      end
    end
  end

  logic [7:0]      request_valid;
  logic [7:0][1:0] request_bank;
  logic [7:0][8:0] request_addr;
  logic [7:0]      read_back;
  logic [7:0][6:0] read_back_channel;
  logic [3:0][7:0]  grant;
  logic [3:0][25:0] bank_word;

  for (genvar output_index = 0; output_index < 8; output_index++) begin : g_output

    // Slot table, reset to the identity map
    // One gate serves the output's sixteen entries, and each entry keeps its value
    // unless it is the one addressed. The reset value is merged into the shared
    // write data, so each bit needs only its hold multiplexer.
    logic [6:0] slot_channel [16];
    logic       table_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write_select_local[output_index]),
      .reset_active(reset),
      .test_scan_en(test_scan_en),
      .gated_clk   (table_clk)
    );

    for (genvar slot = 0; slot < 16; slot++) begin : g_slot
      localparam logic [6:0] IDENTITY = 7'(16 * output_index + slot);

      logic [6:0] entry;
      logic [6:0] entry_data;

      assign entry_data = (wdata_local[output_index] & ~{7{reset}}) | (IDENTITY & {7{reset}});

      always_ff @(posedge table_clk) begin
        if (reset || slot_local[output_index] == 4'(slot)) begin
          entry <= entry_data;
        end
      end

      assign slot_channel[slot] = entry;
    end

    // Requester
    // A configuration read borrows the table lookup and the request register
    // for one cycle, and no request is sent in that cycle.
    logic       active;
    logic [1:0] step;
    logic       waiting;
    logic       granted;
    logic       read_select;
    logic [3:0] lookup_slot;
    logic [6:0] channel;
    logic       send;
    logic       sent;
    logic       sent_read;
    logic [1:0] sent_bank;
    logic [8:0] sent_addr;
    logic       word_valid;
    logic [1:0] request_bank_held;
    logic [1:0] word_bank;

    assign granted = grant[0][output_index] | grant[1][output_index] | grant[2][output_index] | grant[3][output_index];
    assign read_select = read_select_local[output_index];
    assign lookup_slot = read_select ? slot_local[output_index] : {fetch_group[output_index], step};
    assign channel = slot_channel[lookup_slot];
    assign send = (active || fetch_valid[output_index]) && (!waiting || granted) && !read_select;

    always_ff @(posedge clk) begin
      if (reset) begin
        active <= 1'b0;
        step <= '0;
        waiting <= 1'b0;
        sent <= 1'b0;
        sent_read <= 1'b0;
        word_valid <= 1'b0;
      end else begin
        if (send) begin
          active <= step != 2'd3;
          step <= step + 2'd1;
          waiting <= 1'b1;
        end else begin
          active <= active | fetch_valid[output_index];
          waiting <= waiting & ~granted;
        end
        sent <= send;
        sent_read <= read_select;
        word_valid <= granted;
      end
    end

    // The bank is kept apart from the request register, which a
    // configuration read may reuse while the request waits for its grant.
    always_ff @(posedge clk) begin
      if (send) begin
        request_bank_held <= channel[6:5];
      end
      word_bank <= request_bank_held;
    end

    always_ff @(posedge clk) begin
      if (send || read_select) begin
        sent_bank <= channel[6:5];
        sent_addr <= {fetch_slot[output_index], channel[4:0]};
      end
    end

    assign request_valid[output_index] = sent;
    assign request_bank[output_index] = sent_bank;
    assign request_addr[output_index] = sent_addr;
    assign read_back[output_index] = sent_read;
    assign read_back_channel[output_index] = {sent_bank, sent_addr[4:0]};

    // Word of the granted request
    assign return_valid[output_index] = word_valid;
    assign return_word[output_index] = bank_word[word_bank];
  end

  // Table read-back from the request register of the selected output
  always_comb begin
    table_rdata = '0;
    for (int output_index = 0; output_index < 8; output_index++) begin
      if (read_back[output_index]) begin
        table_rdata = table_rdata | read_back_channel[output_index];
      end
    end
  end

  // One arbiter and return bus per bank
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic [7:0] bank_request;

    for (genvar source = 0; source < 8; source++) begin : g_source
      assign bank_request[source] = request_valid[source] && request_bank[source] == 2'(bank);
    end

    bank_arbiter u_arbiter (
      .clk         (clk),
      .reset       (reset),
      .request     (bank_request),
      .request_addr(request_addr),
      .grant       (grant[bank]),
      .read        (bank_read[bank]),
      .read_addr   (bank_read_addr[bank]),
      .read_data   (bank_rdata[bank]),
      .return_word (bank_word[bank])
    );
  end

endmodule
