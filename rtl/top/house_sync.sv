// House timing at the east edge. The strobes are registered twice and handed
// to the partitions with the slot count, and once more for the formatters, so
// every unit sees a pulse three cycles after the port. For every house pulse we
// also keep a record (clock-phase word, channel status frame, multiplex flag)
// in a table indexed by the new slot, and a pending bit per slot that clears at
// the first line start that is allowed to carry the sample. A free-running scan
// reads the table out to the formatters one entry per cycle.
module house_sync (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_scan_en,
  input  logic        house_sample,
  input  logic        house_block,
  input  logic        house_line,
  input  logic        house_field,
  input  logic        rate_drop,
  input  logic [10:0] barred_first,
  input  logic [10:0] barred_second,
  output logic        part_sample,
  output logic [3:0]  part_slot,
  output logic        sample_pulse,
  output logic        line_pulse,
  output logic        field_pulse,
  output logic [3:0]  slot,
  output logic [15:0] pending,
  output logic [3:0]  scan_index,
  output logic [11:0] scan_clock,
  output logic [7:0]  scan_frame,
  output logic        scan_mpf
);

  import anc_pkg::*;

  logic reset;

  always_ff @(posedge clk) begin
    reset <= ~rst_n;
  end

  // Stage 1 at the pins
  logic sample_1;
  logic block_1;
  logic line_1;
  logic field_1;

  always_ff @(posedge clk) begin
    if (reset) begin
      sample_1 <= 1'b0;
      block_1 <= 1'b0;
      line_1 <= 1'b0;
      field_1 <= 1'b0;
    end else begin
      sample_1 <= house_sample;
      block_1 <= house_block & house_sample;
      line_1 <= house_line;
      field_1 <= house_field & house_line;
    end
  end

  // Stage 2, also driven to the partitions
  logic block_2;
  logic line_2;
  logic field_2;

  always_ff @(posedge clk) begin
    if (reset) begin
      part_sample <= 1'b0;
      part_slot <= '0;
      block_2 <= 1'b0;
      line_2 <= 1'b0;
      field_2 <= 1'b0;
    end else begin
      part_sample <= sample_1;
      part_slot <= part_slot + {3'b000, sample_1};
      block_2 <= block_1;
      line_2 <= line_1;
      field_2 <= field_1;
    end
  end

  // Stage 3 for the formatters
  always_ff @(posedge clk) begin
    if (reset) begin
      sample_pulse <= 1'b0;
      line_pulse <= 1'b0;
      field_pulse <= 1'b0;
      slot <= '0;
    end else begin
      sample_pulse <= part_sample;
      line_pulse <= line_2;
      field_pulse <= field_2;
      slot <= part_slot;
    end
  end

  // Video clocks since the last line start, rounded
  // Each register holds n * Q + 2^15 for n cycles since the last line pulse,
  // one for each video rate, so the clock-phase word is the upper bits of the
  // one selected at the pulse. Bit 28 saturates the count, which also covers
  // a missing house_line.
  logic [1:0][28:0] phase_now;
  logic [12:0]      phase_selected;
  logic [11:0]      clock_now;

  for (genvar rate = 0; rate < 2; rate++) begin : g_rate
    localparam logic [28:0] PHASE_STEP = rate == 0 ? 29'(RATIO_OUT_STD) : 29'(RATIO_OUT_DROP);

    logic [28:0] phase;

    assign phase_now[rate] = line_2 ? 29'd32768 : phase;

    always_ff @(posedge clk) begin
      if (reset) begin
        phase <= 29'd32768;
      end else if (!phase_now[rate][28]) begin
        phase <= phase_now[rate] + PHASE_STEP;
      end else begin
        phase <= phase_now[rate];
      end
    end
  end

  assign phase_selected = rate_drop ? phase_now[1][28:16] : phase_now[0][28:16];
  assign clock_now = phase_selected[12] ? 12'hFFF : phase_selected[11:0];

  // Channel status frame of each pulse
  logic [7:0] frame;
  logic [7:0] frame_now;

  always_comb begin
    if (block_2 || frame == 8'd191) begin
      frame_now = 8'd0;
    end else begin
      frame_now = frame + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      frame <= '0;
    end else if (part_sample) begin
      frame <= frame_now;
    end
  end

  // Line index since the last field start
  logic [10:0] line_index;
  logic [10:0] line_index_now;
  logic        line_barred;
  logic        line_release;

  always_comb begin
    if (field_2) begin
      line_index_now = '0;
    end else if (line_index == 11'h7FF) begin
      line_index_now = line_index;
    end else begin
      line_index_now = line_index + 11'd1;
    end
  end

  assign line_barred = line_2 && (line_index_now == barred_first || line_index_now == barred_second);
  assign line_release = line_2 && !line_barred;

  always_ff @(posedge clk) begin
    if (reset) begin
      line_index <= '0;
    end else if (line_2) begin
      line_index <= line_index_now;
    end
  end

  // Pulse records, one gated entry per slot
  logic [15:0] record_write;
  logic [11:0] record_clock [16];
  logic [7:0]  record_frame [16];
  logic [15:0] mpf;

  for (genvar entry = 0; entry < 16; entry++) begin : g_record
    logic entry_clk;

    assign record_write[entry] = part_sample && part_slot == 4'(entry);

    // Records are data only and never read before they are written, so they
    // have no reset.
    clock_gate u_gate (
      .clk         (clk),
      .enable      (record_write[entry]),
      .reset_active(1'b0),
      .test_scan_en(test_scan_en),
      .gated_clk   (entry_clk)
    );

    logic [11:0] entry_clock;
    logic [7:0]  entry_frame;

    always_ff @(posedge entry_clk) begin
      entry_clock <= clock_now;
      entry_frame <= frame_now;
    end

    assign record_clock[entry] = entry_clock;
    assign record_frame[entry] = entry_frame;
  end

  // Pending and multiplex flags
  // A line pulse in the same cycle as the house pulse neither releases nor
  // delays that pulse's sample.
  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= '0;
      mpf <= '0;
    end else begin
      for (int entry = 0; entry < 16; entry++) begin
        if (record_write[entry]) begin
          pending[entry] <= 1'b1;
          mpf[entry] <= 1'b0;
        end else begin
          if (line_release) begin
            pending[entry] <= 1'b0;
          end
          if (line_barred && pending[entry]) begin
            mpf[entry] <= 1'b1;
          end
        end
      end
    end
  end

  // Record scan
  // The frame goes out two entries ahead of the rest, because the channel
  // status bit is looked up from it on the way and takes two more cycles.
  logic [3:0] scan_count;
  logic [3:0] frame_count;

  assign frame_count = scan_count + 4'd2;

  always_ff @(posedge clk) begin
    if (reset) begin
      scan_count <= '0;
      scan_index <= '0;
      scan_clock <= '0;
      scan_frame <= '0;
      scan_mpf <= 1'b0;
    end else begin
      scan_count <= scan_count + 4'd1;
      scan_index <= scan_count;
      scan_clock <= record_clock[scan_count];
      scan_frame <= record_frame[frame_count];
      scan_mpf <= mpf[scan_count];
    end
  end

endmodule
