// Output stream formatter. It sends a line marker for every house line (after
// the packet in progress), the four audio control packets after the marker of
// a field line, and the four audio data packets of every due sample in slot
// order. The words of a group are read from the banks while the packet before
// it is sent, and the clock phase, multiplex flag and channel status bit of a
// sample come from the record of the house pulse that made it due.
module anc_formatter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_scan_en,
  input  logic        clear_soon,
  input  logic        house_sample,
  input  logic        house_line,
  input  logic        house_field,
  input  logic [3:0]  house_slot,
  input  logic [15:0] house_pending,
  input  logic [3:0]  record_index,
  input  logic [11:0] record_clock,
  input  logic        record_mpf,
  input  logic        record_status,
  input  logic        record_frame0,
  output logic        fetch_valid,
  output logic [1:0]  fetch_group,
  output logic [3:0]  read_slot,
  input  logic        return_valid,
  input  logic [25:0] return_word,
  output logic [9:0]  tx_data,
  output logic        tx_valid,
  input  logic        tx_ready,
  output logic [7:0]  slip_count
);

  import anc_pkg::*;

  logic reset;

  always_ff @(posedge clk) begin
    reset <= ~rst_n;
  end

  // Own copy of u_reset's clear_done, equal to it in every cycle
  logic clear_done;

  always_ff @(posedge clk) begin
    if (reset) begin
      clear_done <= 1'b0;
    end else begin
      clear_done <= clear_soon;
    end
  end

  typedef enum logic [1:0] {
    ITEM_IDLE,
    ITEM_MARKER,
    ITEM_CONTROL,
    ITEM_DATA
  } item_t;

  // House events once clearing is over
  logic line_event;
  logic field_event;
  logic sample_event;

  assign line_event = house_line & clear_done;
  assign field_event = house_field & line_event;
  assign sample_event = house_sample & clear_done;

  // Item sequencer
  item_t      item;
  logic [4:0] word_index;
  logic [1:0] item_group;
  logic       space;
  logic       produce;
  logic       item_last;
  logic       channel_last;

  assign produce = item != ITEM_IDLE && space;
  assign channel_last = item == ITEM_DATA && word_index[1:0] == 2'd3 && word_index >= 5'd8 && word_index <= 5'd23;

  always_comb begin
    case (item)
      ITEM_MARKER: item_last = word_index == 5'd3;
      ITEM_CONTROL: item_last = word_index == 5'd17;
      default: item_last = word_index == 5'd30;
    endcase
  end

  // Owed line marker
  // Line pulses that pass while the output is held back give one marker, and
  // the control packets follow it when any of them started a field.
  logic       marker_owed;
  logic       field_owed;
  logic [2:0] control_left;
  logic       take_marker;

  assign take_marker = item == ITEM_IDLE && (marker_owed || line_event);

  always_ff @(posedge clk) begin
    if (reset) begin
      marker_owed <= 1'b0;
      field_owed <= 1'b0;
    end else if (take_marker) begin
      marker_owed <= 1'b0;
      field_owed <= 1'b0;
    end else if (item != ITEM_MARKER) begin
      // A line that starts while the last marker is still held back by the
      // output joins that marker, so several lines in one hold give one marker
      marker_owed <= marker_owed | line_event;
      field_owed <= field_owed | field_event;
    end
  end

  // Read slot, due samples and overrun
  logic [3:0] slip_slot;
  logic       primed;
  logic       in_sample;
  logic       sample_started;
  logic       flush;
  logic [1:0] group;
  logic [3:0] lag;
  logic [3:0] record_slot;
  logic       due;
  logic       released;
  logic       overrun;
  logic       sample_done;
  logic       start_sample;
  logic       start_data;
  logic       fetch_next;
  logic [2:0] returns_left;
  logic       fetch_idle;
  logic       record_ok;
  logic [1:0] record_guard;
  logic       packet_ready;

  assign lag = house_slot - 4'd3 - read_slot;
  assign record_slot = read_slot + 4'd4;
  assign due = primed && lag != 4'd0;
  assign released = !house_pending[record_slot];
  // While a slipped sample is flushed its read slot is no longer read, and the
  // slip target is the slot that must not be overwritten
  assign overrun = sample_event && house_slot == (flush ? slip_slot : read_slot);
  assign fetch_idle = returns_left == 3'd0;
  assign start_sample = clear_done && !in_sample && due && released && fetch_idle && !overrun;
  assign packet_ready = record_ok && (flush || fetch_idle);
  assign start_data = item == ITEM_IDLE && !take_marker && control_left == 3'd0 && in_sample && packet_ready && !overrun;
  assign sample_done = produce && item == ITEM_DATA && item_last && item_group == 2'd3;
  assign fetch_next = produce && item == ITEM_DATA && word_index == 5'd23 && item_group != 2'd3 && !flush;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_slot <= '0;
      primed <= 1'b0;
      slip_slot <= '0;
      in_sample <= 1'b0;
      sample_started <= 1'b0;
      flush <= 1'b0;
      group <= '0;
      slip_count <= '0;
    end else if (!clear_done) begin
      read_slot <= house_slot;
    end else begin
      // The first three pulses after clearing make no sample due
      if (sample_event && house_slot == record_slot) begin
        primed <= 1'b1;
      end
      if (start_sample) begin
        in_sample <= 1'b1;
        group <= '0;
      end
      if (start_data) begin
        sample_started <= 1'b1;
      end
      if (produce && item == ITEM_DATA && item_last) begin
        group <= item_group + 2'd1;
      end
      if (sample_done) begin
        in_sample <= 1'b0;
        sample_started <= 1'b0;
        flush <= 1'b0;
        read_slot <= flush ? slip_slot : read_slot + 4'd1;
      end
      // A sample with no packet sent yet is dropped at once, a sample in
      // progress is finished with invalid zeros first.
      if (overrun) begin
        if (slip_count != 8'hFF) begin
          slip_count <= slip_count + 8'd1;
        end
        if (in_sample && sample_started && !sample_done) begin
          flush <= 1'b1;
          slip_slot <= house_slot - 4'd4;
        end else begin
          in_sample <= 1'b0;
          read_slot <= house_slot - 4'd4;
        end
      end
    end
  end

  // Pulse record of the sample
  // The guard skips records that left the table before the sample was
  // released, because the scan reaches us up to three cycles after the read.
  logic [11:0] clock_word;
  logic        mpf;
  logic        status;
  logic        frame0;
  logic        record_take;

  assign record_take = record_guard == 2'd0 && !record_ok && record_index == record_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      record_ok <= 1'b0;
      record_guard <= '0;
    end else if (start_sample) begin
      record_ok <= 1'b0;
      record_guard <= 2'd3;
    end else if (record_guard != 2'd0) begin
      record_guard <= record_guard - 2'd1;
    end else if (in_sample && record_take) begin
      record_ok <= 1'b1;
    end
  end

  logic record_clk;

  clock_gate u_record_gate (
    .clk         (clk),
    .enable      (record_take),
    .reset_active(1'b0),
    .test_scan_en(test_scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    clock_word <= record_clock;
    mpf <= record_mpf;
    status <= record_status;
    frame0 <= record_frame0;
  end

  // Bank reads, one group at a time
  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_valid <= 1'b0;
      fetch_group <= '0;
      returns_left <= '0;
    end else begin
      fetch_valid <= start_sample | fetch_next;
      if (start_sample) begin
        fetch_group <= '0;
      end else if (fetch_next) begin
        fetch_group <= item_group + 2'd1;
      end
      if (start_sample || fetch_next) begin
        returns_left <= 3'd4;
      end else if (return_valid) begin
        returns_left <= returns_left - 3'd1;
      end
    end
  end

  // Group words in slot order
  // Words shift down on arrival and again after each channel is sent, so
  // entry 0 always holds the channel being sent. Arrivals for a group start
  // only after the last channel of the previous group has gone.
  logic [3:0][25:0] channel_word;
  logic             channel_clk;

  clock_gate u_channel_gate (
    .clk         (clk),
    .enable      (return_valid || (produce && channel_last)),
    .reset_active(1'b0),
    .test_scan_en(test_scan_en),
    .gated_clk   (channel_clk)
  );

  always_ff @(posedge channel_clk) begin
    channel_word[0] <= channel_word[1];
    channel_word[1] <= channel_word[2];
    channel_word[2] <= channel_word[3];
    channel_word[3] <= return_word;
  end

  // Item choice
  logic       zero_fill;
  logic [7:0] block_number [4];
  logic [7:0] block_current;

  assign block_current = block_number[item_group];

  always_ff @(posedge clk) begin
    if (reset) begin
      item <= ITEM_IDLE;
      word_index <= '0;
      item_group <= '0;
      control_left <= '0;
      zero_fill <= 1'b0;
      for (int index = 0; index < 4; index++) begin
        block_number[index] <= 8'd1;
      end
    end else begin
      if ((take_marker && (field_owed || field_event)) || (item == ITEM_MARKER && field_event)) begin
        control_left <= 3'd4;
      end
      if (item == ITEM_IDLE) begin
        word_index <= '0;
        if (take_marker) begin
          item <= ITEM_MARKER;
        end else if (control_left != 3'd0) begin
          item <= ITEM_CONTROL;
          item_group <= 2'(3'd4 - control_left);
        end else if (start_data) begin
          item <= ITEM_DATA;
          item_group <= group;
          zero_fill <= flush;
        end
      end else if (produce) begin
        word_index <= word_index + 5'd1;
        if (item_last) begin
          item <= ITEM_IDLE;
          if (item == ITEM_CONTROL) begin
            control_left <= control_left - 3'd1;
          end
          if (item == ITEM_DATA) begin
            block_number[item_group] <= block_current == 8'd255 ? 8'd1 : block_current + 8'd1;
          end
        end
      end
    end
  end

  // Channel byte
  logic [23:0] sample;
  logic        invalid;
  logic        parity;
  logic        frame_z;
  logic [7:0]  channel_byte;

  assign sample = zero_fill ? 24'd0 : channel_word[0][23:0];
  assign invalid = zero_fill | channel_word[0][24];
  assign parity = zero_fill | channel_word[0][25];
  assign frame_z = frame0 & ~word_index[2];

  always_comb begin
    case (word_index[1:0])
      2'd0: channel_byte = {sample[3:0], 3'b000, frame_z};
      2'd1: channel_byte = sample[11:4];
      2'd2: channel_byte = sample[19:12];
      default: channel_byte = {parity ^ status, status, 1'b0, invalid, sample[23:20]};
    endcase
  end

  // Next word: a raw word or an encoded byte
  logic [47:0] ecc;
  logic [8:0]  checksum;
  logic [2:0]  ecc_index;
  logic [9:0]  raw_word;
  logic [7:0]  data_byte;
  logic        encoded;
  logic [9:0]  word;

  assign ecc_index = 3'(word_index - 5'd24);

  always_comb begin
    raw_word = 10'h000;
    data_byte = 8'h00;
    encoded = 1'b0;
    case (item)
      ITEM_MARKER: begin
        if (word_index[1:0] == 2'd0) begin
          raw_word = 10'h3FF;
        end else if (word_index[1:0] == 2'd3) begin
          raw_word = 10'h274;
        end
      end
      ITEM_CONTROL: begin
        if (word_index == 5'd1 || word_index == 5'd2) begin
          raw_word = 10'h3FF;
        end else if (word_index == 5'd3) begin
          raw_word = did_control(2'(item_group));
        end else if (word_index == 5'd17) begin
          raw_word = {~checksum[8], checksum};
        end else if (word_index != 5'd0) begin
          encoded = 1'b1;
          if (word_index == 5'd5) begin
            data_byte = 8'd11;
          end else if (word_index == 5'd8) begin
            data_byte = 8'h0F;
          end
        end
      end
      default: begin
        if (word_index == 5'd1 || word_index == 5'd2) begin
          raw_word = 10'h3FF;
        end else if (word_index == 5'd3) begin
          raw_word = did_audio(2'(item_group));
        end else if (word_index == 5'd5) begin
          raw_word = DC_AUDIO;
        end else if (word_index == 5'd30) begin
          raw_word = {~checksum[8], checksum};
        end else if (word_index != 5'd0) begin
          encoded = 1'b1;
          if (word_index == 5'd4) begin
            data_byte = block_current;
          end else if (word_index == 5'd6) begin
            data_byte = clock_word[7:0];
          end else if (word_index == 5'd7) begin
            data_byte = {3'b000, mpf, clock_word[11:8]};
          end else if (word_index <= 5'd23) begin
            data_byte = channel_byte;
          end else begin
            data_byte = ecc[8 * ecc_index +: 8];
          end
        end
      end
    endcase
  end

  assign word = encoded ? anc_word(data_byte) : raw_word;

  // ECC over words 0 to 23, checksum from the DID on
  logic ecc_clk;
  logic checksum_clk;

  clock_gate u_ecc_gate (
    .clk         (clk),
    .enable      (produce && word_index <= 5'd23),
    .reset_active(1'b0),
    .test_scan_en(test_scan_en),
    .gated_clk   (ecc_clk)
  );

  clock_gate u_checksum_gate (
    .clk         (clk),
    .enable      (produce),
    .reset_active(1'b0),
    .test_scan_en(test_scan_en),
    .gated_clk   (checksum_clk)
  );

  always_ff @(posedge ecc_clk) begin
    if (word_index == 5'd0) begin
      ecc <= '0;
    end else begin
      ecc <= ecc_step(ecc, word[7:0]);
    end
  end

  always_ff @(posedge checksum_clk) begin
    if (word_index <= 5'd2) begin
      checksum <= '0;
    end else begin
      checksum <= checksum + word[8:0];
    end
  end

  word_buffer u_output (
    .clk      (clk),
    .reset    (reset),
    .push     (produce),
    .push_data(word),
    .space    (space),
    .out_data (tx_data),
    .out_valid(tx_valid),
    .out_ready(tx_ready)
  );

endmodule
