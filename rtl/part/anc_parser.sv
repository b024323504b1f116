// Ancillary stream parser for one partition input.
// Outside packets we watch a three-word history for line references and audio packet
// flags, and keep the time stamps of the last three line starts. Inside an audio packet
// the words are counted by index while the checksum and ECC run, the samples are
// assembled, and a serial multiply turns the clock-phase word into cycles, so the whole
// pending entry is ready in the cycle after the checksum word.
module anc_parser
  import anc_pkg::*;
(
  input  logic        clk,
  input  logic        reset_active,
  input  logic [9:0]  word_data,
  input  logic        word_valid,
  input  logic [23:0] now,
  input  logic        rate_drop,
  output logic        entry_write,
  output logic [1:0]  entry_group,
  output logic [95:0] entry_samples,
  output logic [3:0]  entry_invalid,
  output logic        entry_ok,
  output logic [23:0] entry_instant,
  output logic [7:0]  error_count
);

  // ECC register after the three flag words 000 3FF 3FF
  localparam logic [47:0] ECC_AFTER_FLAG = ecc_step(ecc_step(ecc_step(48'd0, 8'h00), 8'hFF), 8'hFF);

  localparam int unsigned PHASE_BITS = 12;
  localparam int unsigned PRODUCT_BITS = 29;

  typedef enum logic [2:0] {
    FIND,
    READ_DID,
    READ_DBN,
    READ_DC,
    AUDIO_BODY,
    SKIP_BODY
  } parse_state_t;

  // Synthesis keeps the binary encoding: the one-hot recoding of the first
  // synthesis pass left the sign-off's register comparison without partners
  // for parser 1 (run R3)
  (* fsm_encoding = "none" *) parse_state_t state;

  logic [1:0]  history_zero;
  logic [2:0]  history_ones;
  logic [23:0] reference_time;
  logic [23:0] line_start [3];

  logic        audio_did;
  logic [1:0]  did_group;
  logic [8:0]  checksum;
  logic [47:0] ecc;
  logic        ecc_match;
  logic [4:0]  word_index;
  logic [8:0]  skip_remaining;

  logic [7:0]  phase_low;
  logic        multiplex_flag;
  logic [PHASE_BITS-1:0] phase_shift;
  logic [PRODUCT_BITS-1:0] product;
  logic [3:0]  multiply_count;
  logic        instant_pending;
  logic [16:0] ratio;

  logic [23:0] sample [4];
  logic [3:0]  invalid_bit;

  logic        word_zero;
  logic        word_ones;
  logic        flag_found;
  logic        reference_found;
  logic [7:0]  byte_value;
  logic [3:0]  did_match;
  logic        checksum_good;
  logic        packet_good;
  logic [3:0]  sample_index;
  logic [1:0]  channel;
  logic [1:0]  channel_word;

  assign byte_value = word_data[7:0];
  assign word_zero = (word_data == 10'h000);
  assign word_ones = (word_data == 10'h3FF);
  assign flag_found = history_zero[1] & history_ones[0] & word_ones;
  assign reference_found = history_ones[2] & history_zero[1] & history_zero[0];

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      did_match[n] = (word_data == did_audio(2'(n)));
    end
  end

  assign checksum_good = (word_data[8:0] == checksum) & (word_data[9] == ~word_data[8]);
  assign packet_good = ecc_match & checksum_good;
  assign sample_index = word_index[3:0] - 4'd8;
  assign channel = sample_index[3:2];
  assign channel_word = sample_index[1:0];

  // Packet framing
  always_ff @(posedge clk) begin
    if (reset_active) begin
      state <= FIND;
      history_zero <= '0;
      history_ones <= '0;
      entry_write <= 1'b0;
      error_count <= '0;
    end else begin
      entry_write <= 1'b0;
      if (word_valid) begin
        case (state)
          FIND: begin
            if (flag_found) begin
              state <= READ_DID;
              history_zero <= '0;
              history_ones <= '0;
            end else if (reference_found) begin
              history_zero <= '0;
              history_ones <= '0;
            end else begin
              history_zero <= {history_zero[0], word_zero};
              history_ones <= {history_ones[1:0], word_ones};
            end
          end

          READ_DID: begin
            state <= READ_DBN;
          end

          READ_DBN: begin
            state <= READ_DC;
          end

          READ_DC: begin
            if (audio_did && word_data == DC_AUDIO) begin
              state <= AUDIO_BODY;
            end else begin
              state <= SKIP_BODY;
            end
          end

          AUDIO_BODY: begin
            if (word_index == 5'd30) begin
              state <= FIND;
              entry_write <= 1'b1;
              if (!packet_good && error_count != 8'hFF) begin
                error_count <= error_count + 8'd1;
              end
            end
          end

          // An audio packet with a wrong count is counted at its last word
          SKIP_BODY: begin
            if (skip_remaining == 9'd1) begin
              state <= FIND;
              if (audio_did && error_count != 8'hFF) begin
                error_count <= error_count + 8'd1;
              end
            end
          end

          default: begin
            state <= FIND;
          end
        endcase
      end
    end
  end

  // Line starts
  always_ff @(posedge clk) begin
    if (reset_active) begin
      reference_time <= '0;
      for (int n = 0; n < 3; n++) begin
        line_start[n] <= '0;
      end
    end else if (word_valid && state == FIND) begin
      if (word_ones) begin
        reference_time <= now;
      end
      if (reference_found && word_data[6]) begin
        line_start[0] <= reference_time;
        line_start[1] <= line_start[0];
        line_start[2] <= line_start[1];
      end
    end
  end

  // Header fields, checksum and ECC
  always_ff @(posedge clk) begin
    if (word_valid) begin
      case (state)
        FIND: begin
          ecc <= ECC_AFTER_FLAG;
          ecc_match <= 1'b1;
        end

        READ_DID: begin
          audio_did <= |did_match;
          did_group[0] <= did_match[1] | did_match[3];
          did_group[1] <= did_match[2] | did_match[3];
          checksum <= word_data[8:0];
          ecc <= ecc_step(ecc, byte_value);
        end

        READ_DBN: begin
          checksum <= checksum + word_data[8:0];
          ecc <= ecc_step(ecc, byte_value);
        end

        READ_DC: begin
          checksum <= checksum + word_data[8:0];
          ecc <= ecc_step(ecc, byte_value);
          word_index <= 5'd6;
          skip_remaining <= {1'b0, byte_value} + 9'd1;
        end

        AUDIO_BODY: begin
          word_index <= word_index + 5'd1;
          checksum <= checksum + word_data[8:0];
          if (word_index < 5'd24) begin
            ecc <= ecc_step(ecc, byte_value);
          end else if (word_index < 5'd30) begin
            ecc <= {8'd0, ecc[47:8]};
            if (word_data != anc_word(ecc[7:0])) begin
              ecc_match <= 1'b0;
            end
          end
        end

        SKIP_BODY: begin
          skip_remaining <= skip_remaining - 9'd1;
        end

        default: begin
        end
      endcase
    end
  end

  // Samples and validity bits
  always_ff @(posedge clk) begin
    if (word_valid && state == AUDIO_BODY && word_index >= 5'd8 && word_index < 5'd24) begin
      case (channel_word)
        2'd0: sample[channel][3:0] <= byte_value[7:4];
        2'd1: sample[channel][11:4] <= byte_value;
        2'd2: sample[channel][19:12] <= byte_value;
        default: begin
          sample[channel][23:20] <= byte_value[3:0];
          invalid_bit[channel] <= byte_value[4];
        end
      endcase
    end
  end

  // Clock phase to cycles, one multiplier bit per cycle
  assign ratio = rate_drop ? 17'(RATIO_IN_DROP) : 17'(RATIO_IN_STD);

  always_ff @(posedge clk) begin
    if (reset_active) begin
      multiply_count <= '0;
      instant_pending <= 1'b0;
    end else if (word_valid && state == AUDIO_BODY && word_index == 5'd7) begin
      multiply_count <= 4'(PHASE_BITS);
      instant_pending <= 1'b1;
    end else if (multiply_count != 4'd0) begin
      multiply_count <= multiply_count - 4'd1;
    end else begin
      instant_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid && state == AUDIO_BODY && word_index == 5'd6) begin
      phase_low <= byte_value;
    end
    if (word_valid && state == AUDIO_BODY && word_index == 5'd7) begin
      phase_shift <= {byte_value[3:0], phase_low};
      multiplex_flag <= byte_value[4];
      product <= '0;
    end else if (multiply_count != 4'd0) begin
      phase_shift <= {phase_shift[PHASE_BITS-2:0], 1'b0};
      if (phase_shift[PHASE_BITS-1]) begin
        product <= {product[PRODUCT_BITS-2:0], 1'b0} + PRODUCT_BITS'(ratio);
      end else begin
        product <= {product[PRODUCT_BITS-2:0], 1'b0};
      end
    end else if (instant_pending) begin
      if (multiplex_flag) begin
        entry_instant <= line_start[2] + 24'(product[28:16]) + 24'(product[15]);
      end else begin
        entry_instant <= line_start[1] + 24'(product[28:16]) + 24'(product[15]);
      end
    end
  end

  // Entry result
  always_ff @(posedge clk) begin
    if (word_valid && state == AUDIO_BODY && word_index == 5'd30) begin
      entry_ok <= packet_good;
      entry_group <= did_group;
    end
  end

  assign entry_samples = {sample[3], sample[2], sample[1], sample[0]};
  assign entry_invalid = invalid_bit;

endmodule
