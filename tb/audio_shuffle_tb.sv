// Self-checking top-level testbench of audio_shuffle, one case folder per run
`timescale 1ns / 1ps

module audio_shuffle_tb;

  import anc_pkg::*;

  localparam int STIM_DEPTH = 1 << 20;
  localparam int EXPECT_DEPTH = 1 << 18;
  localparam int RESET_DEPTH = 64;
  localparam int STREAMS = 9;
  localparam int STATUS = 8;
  localparam longint IDLE_LIMIT = 200000;
  localparam longint CYCLE_LIMIT = 4000000;
  localparam longint READY_DELAY = 516;
  localparam longint RESET_REACH = 4;
  localparam longint MIN_RESET = 4;
  localparam longint BARRED_SETTLE = 10000;
  localparam logic [10:0] BARRED_FIRST = 11'd7;
  localparam logic [10:0] BARRED_SECOND = 11'd569;

  localparam int UNIT_NONE = 0;
  localparam int UNIT_MARKER = 1;
  localparam int UNIT_PACKET = 2;
  localparam int LAST_NONE = 0;
  localparam int LAST_MARKER = 1;
  localparam int LAST_AUDIO = 2;
  localparam int LAST_CONTROL = 3;

  // Clock
  real period_ns;
  logic clk;

  initial begin
    clk = 1'b0;
    period_ns = 8.695;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.695;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Design under test
  logic        rst_n;
  logic [9:0]  rx_data [8];
  logic        rx_valid [8];
  logic        rx_ready [8];
  logic [9:0]  out_data [STREAMS];
  logic        out_valid [STREAMS];
  logic        out_ready [STREAMS];
  logic [9:0]  ctl_data;
  logic        ctl_valid;
  logic        ctl_ready;
  logic        house_sample;
  logic        house_block;
  logic        house_line;
  logic        house_field;
  logic [19:0] test_scan_out;

  audio_shuffle dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .anc_rx0_data  (rx_data[0]),
    .anc_rx0_valid (rx_valid[0]),
    .anc_rx0_ready (rx_ready[0]),
    .anc_rx1_data  (rx_data[1]),
    .anc_rx1_valid (rx_valid[1]),
    .anc_rx1_ready (rx_ready[1]),
    .anc_rx2_data  (rx_data[2]),
    .anc_rx2_valid (rx_valid[2]),
    .anc_rx2_ready (rx_ready[2]),
    .anc_rx3_data  (rx_data[3]),
    .anc_rx3_valid (rx_valid[3]),
    .anc_rx3_ready (rx_ready[3]),
    .anc_rx4_data  (rx_data[4]),
    .anc_rx4_valid (rx_valid[4]),
    .anc_rx4_ready (rx_ready[4]),
    .anc_rx5_data  (rx_data[5]),
    .anc_rx5_valid (rx_valid[5]),
    .anc_rx5_ready (rx_ready[5]),
    .anc_rx6_data  (rx_data[6]),
    .anc_rx6_valid (rx_valid[6]),
    .anc_rx6_ready (rx_ready[6]),
    .anc_rx7_data  (rx_data[7]),
    .anc_rx7_valid (rx_valid[7]),
    .anc_rx7_ready (rx_ready[7]),
    .anc_tx0_data  (out_data[0]),
    .anc_tx0_valid (out_valid[0]),
    .anc_tx0_ready (out_ready[0]),
    .anc_tx1_data  (out_data[1]),
    .anc_tx1_valid (out_valid[1]),
    .anc_tx1_ready (out_ready[1]),
    .anc_tx2_data  (out_data[2]),
    .anc_tx2_valid (out_valid[2]),
    .anc_tx2_ready (out_ready[2]),
    .anc_tx3_data  (out_data[3]),
    .anc_tx3_valid (out_valid[3]),
    .anc_tx3_ready (out_ready[3]),
    .anc_tx4_data  (out_data[4]),
    .anc_tx4_valid (out_valid[4]),
    .anc_tx4_ready (out_ready[4]),
    .anc_tx5_data  (out_data[5]),
    .anc_tx5_valid (out_valid[5]),
    .anc_tx5_ready (out_ready[5]),
    .anc_tx6_data  (out_data[6]),
    .anc_tx6_valid (out_valid[6]),
    .anc_tx6_ready (out_ready[6]),
    .anc_tx7_data  (out_data[7]),
    .anc_tx7_valid (out_valid[7]),
    .anc_tx7_ready (out_ready[7]),
    .ctl_data      (ctl_data),
    .ctl_valid     (ctl_valid),
    .ctl_ready     (ctl_ready),
    .sts_data      (out_data[STATUS]),
    .sts_valid     (out_valid[STATUS]),
    .sts_ready     (out_ready[STATUS]),
    .house_sample  (house_sample),
    .house_block   (house_block),
    .house_line    (house_line),
    .house_field   (house_field),
    .test_scan_en  (1'b0),
    .test_scan_in  (20'd0),
    .test_scan_out (test_scan_out)
  );

  // Case files
  string case_name;
  string case_path;
  logic [63:0] stimulus [STIM_DEPTH];
  logic [11:0] expected [STREAMS * EXPECT_DEPTH];
  logic [31:0] ready_cycles [RESET_DEPTH];
  int stim_count;
  int expect_length [STREAMS];
  int ready_count;
  bit ready_file;
  longint end_cycle;
  bit figure_wanted [256];
  int figure_reads;

  // Run state
  longint cycle;
  bit failed;
  bit finished;
  int stim_index;
  longint last_progress;
  longint accepted [STREAMS];
  logic held_valid [STREAMS];
  logic [9:0] held_data [STREAMS];

  // Stimulus drive state
  logic [9:0] drive_rx_data [8];
  logic drive_rx_valid [8];
  logic [3:0] drive_house;
  logic drive_ready [STREAMS];
  int reset_remaining;

  typedef struct {
    int stream;
    longint threshold;
    logic level;
  } ready_change_t;
  ready_change_t ready_changes [$];

  typedef struct {
    logic [9:0] word;
    bit timed;
    longint due;
  } control_word_t;
  control_word_t control_queue [$];

  // Reset tracking
  int reset_count;
  longint reset_start;
  longint ready_cycle;
  longint previous_ready_cycle;
  bit ready_known;
  bit ready_seen;

  // Control commands sent, as the design decodes them
  int command_position;
  logic [9:0] command_words [5];
  logic [3:0] read_targets [$];
  logic [10:0] barred [2];
  longint barred_written;

  // Output framing
  int unit_kind [8];
  int unit_position [8];
  int unit_length [8];
  int unit_group [8];
  bit unit_audio [8];
  logic [9:0] unit_words [8][32];
  int last_unit [8];
  int last_control_group [8];
  int next_audio_group [8];
  int last_dbn [8][4];
  logic [9:0] sample_clock [8][2];
  logic sample_z [8];
  logic sample_c [8];
  bit line_known [8];
  int line_index [8];

  // Status answers
  int answer_position;
  logic [15:0] answer_value;
  int answer_count;
  bit figure_seen;
  int figure_max;
  int figure_found;

  function automatic string stream_name(int stream);
    if (stream == STATUS)
      return "sts";
    return $sformatf("tx%0d", stream);
  endfunction

  task automatic fail(string reason);
    if (!failed)
      $display("BENCH FAIL run=%s cycle=%0d %s", case_name, cycle, reason);
    failed = 1;
    finished = 1;
    $finish;
  endtask

  function automatic logic [9:0] checksum(int stream, int last);
    logic [8:0] sum;
    sum = 9'd0;
    for (int position = 3; position <= last; position++)
      sum = sum + unit_words[stream][position][8:0];
    return {~sum[8], sum};
  endfunction

  // Case loading
  task automatic load_case();
    int file;
    bit first_reset;
    longint previous;
    logic [63:0] entry;

    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "none";
      fail("no +case=NAME given");
      return;
    end
    case_path = {"tests/cases/", case_name, "/"};

    for (int index = 0; index < STIM_DEPTH; index++)
      stimulus[index] = '1;
    $readmemh({case_path, "stim.hex"}, stimulus);
    stim_count = 0;
    while (stim_count < STIM_DEPTH && stimulus[stim_count] !== '1)
      stim_count++;
    first_reset = 0;
    for (int index = 0; index < stim_count && stimulus[index][63:32] == 32'd0; index++)
      if (stimulus[index][31:28] == 4'd4)
        first_reset = 1;
    if (!first_reset) begin
      fail({case_path, "stim.hex is missing or has no reset at cycle 0"});
      return;
    end
    if (stim_count == STIM_DEPTH) begin
      fail("stim.hex is longer than the bench holds");
      return;
    end

    // Scan events for order, figures and the end
    end_cycle = -1;
    figure_reads = 0;
    previous = 0;
    for (int index = 0; index < stim_count; index++) begin
      entry = stimulus[index];
      if (longint'(entry[63:32]) < previous) begin
        fail($sformatf("stim.hex is not sorted by cycle at line %0d", index));
        return;
      end
      previous = longint'(entry[63:32]);
      if (entry[31:28] == 4'd5 && !figure_wanted[entry[7:0]]) begin
        figure_wanted[entry[7:0]] = 1;
        figure_reads++;
      end
      if (entry[31:28] == 4'd15 && end_cycle < 0)
        end_cycle = longint'(entry[63:32]);
    end
    if (end_cycle < 0) begin
      fail("stim.hex has no end event");
      return;
    end
    if (end_cycle > CYCLE_LIMIT) begin
      fail($sformatf("end event at %0d is past the cycle limit %0d", end_cycle, CYCLE_LIMIT));
      return;
    end

    // Expected streams
    for (int index = 0; index < STREAMS * EXPECT_DEPTH; index++)
      expected[index] = 12'hF00;
    for (int stream = 0; stream < STREAMS; stream++) begin
      string name;
      name = (stream == STATUS) ? "expect_sts.hex" : $sformatf("expect_tx%0d.hex", stream);
      $readmemh({case_path, name}, expected, stream * EXPECT_DEPTH);
      expect_length[stream] = 0;
      while (expect_length[stream] < EXPECT_DEPTH && expected[stream * EXPECT_DEPTH + expect_length[stream]] <= 12'h3FF)
        expect_length[stream]++;
      if (expect_length[stream] == EXPECT_DEPTH || expected[stream * EXPECT_DEPTH + expect_length[stream]] != 12'hFFF) begin
        fail({case_path, name, " is missing, too long or not ended by FFF"});
        return;
      end
    end

    // Reset-to-ready cycles, when the case gives them
    ready_file = 0;
    ready_count = 0;
    file = $fopen({case_path, "expect_ready.hex"}, "r");
    if (file != 0) begin
      $fclose(file);
      for (int index = 0; index < RESET_DEPTH; index++)
        ready_cycles[index] = 32'hEEEE_EEEE;
      $readmemh({case_path, "expect_ready.hex"}, ready_cycles);
      while (ready_count < RESET_DEPTH && ready_cycles[ready_count] != 32'hFFFF_FFFF && ready_cycles[ready_count] != 32'hEEEE_EEEE)
        ready_count++;
      if (ready_count == RESET_DEPTH || ready_cycles[ready_count] != 32'hFFFF_FFFF) begin
        fail("expect_ready.hex is too long or not ended by FFFFFFFF");
        return;
      end
      ready_file = 1;
    end
  endtask

  // Reset of the bench's own view of the design
  task automatic forget_state();
    for (int stream = 0; stream < 8; stream++) begin
      unit_kind[stream] = UNIT_NONE;
      unit_position[stream] = 0;
      unit_length[stream] = 0;
      unit_group[stream] = 0;
      unit_audio[stream] = 0;
      last_unit[stream] = LAST_NONE;
      last_control_group[stream] = 0;
      next_audio_group[stream] = 0;
      line_known[stream] = 0;
      line_index[stream] = 0;
      sample_z[stream] = 0;
      sample_c[stream] = 0;
      for (int group = 0; group < 4; group++)
        last_dbn[stream][group] = 0;
      for (int word = 0; word < 32; word++)
        unit_words[stream][word] = '0;
      sample_clock[stream][0] = '0;
      sample_clock[stream][1] = '0;
    end
    for (int stream = 0; stream < STREAMS; stream++) begin
      held_valid[stream] = 0;
      held_data[stream] = '0;
    end
    answer_position = 0;
    answer_value = '0;
    command_position = 0;
    for (int word = 0; word < 5; word++)
      command_words[word] = '0;
    read_targets.delete();
    barred[0] = BARRED_FIRST;
    barred[1] = BARRED_SECOND;
  endtask

  // Control stream decoding
  task automatic control_accepted(logic [9:0] word);
    logic [1:0] operation;
    logic [3:0] target;
    logic [13:0] address;
    logic [15:0] value;

    if (word[9]) begin
      command_position = 0;
    end else if (command_position == 0) begin
      return;
    end
    command_words[command_position] = word;
    command_position++;

    operation = command_words[0][8:7];
    target = command_words[0][3:0];
    if (operation == 2'd1 && command_position == 3) begin
      read_targets.push_back(target);
      command_position = 0;
    end
    if ((operation == 2'd0 || operation == 2'd2) && command_position == 5) begin
      address = {command_words[1][6:0], command_words[2][6:0]};
      value = {command_words[3][7:0], command_words[4][7:0]};
      if (operation == 2'd0 && target == 4'd4 && address == 14'h121) begin
        barred[0] = value[10:0];
        barred_written = cycle;
      end
      if (operation == 2'd0 && target == 4'd4 && address == 14'h122) begin
        barred[1] = value[10:0];
        barred_written = cycle;
      end
      command_position = 0;
    end
    if (operation == 2'd3 && command_position == 5)
      command_position = 0;
  endtask

  // Audio data packet
  task automatic finish_audio(int stream, int group);
    logic [47:0] ecc;
    logic [7:0] clock_high;
    logic mpf;
    logic [23:0] sample;
    logic [7:0] byte0;
    logic [7:0] byte3;
    logic z;
    logic c;
    int dbn;
    string where;

    where = $sformatf("output=%s word=%0d group=%0d", stream_name(stream), accepted[stream] - 1, group + 1);

    for (int position = 3; position < 30; position++)
      if (unit_words[stream][position] !== anc_word(unit_words[stream][position][7:0])) begin
        fail($sformatf("%s packet word %0d = %03h has bad parity", where, position, unit_words[stream][position]));
        return;
      end

    // Block number, counted per output and group
    dbn = int'(unit_words[stream][4][7:0]);
    if (dbn == 0 || (last_dbn[stream][group] != 0 && dbn != (last_dbn[stream][group] % 255) + 1) ||
        (last_dbn[stream][group] == 0 && dbn != 1)) begin
      fail($sformatf("%s DBN %0d follows %0d", where, dbn, last_dbn[stream][group]));
      return;
    end
    last_dbn[stream][group] = dbn;

    // Groups of one sample go out 1 to 4 and share the clock-phase word and frame
    if (group != next_audio_group[stream]) begin
      fail($sformatf("%s audio packet out of group order, group %0d expected", where, next_audio_group[stream] + 1));
      return;
    end
    next_audio_group[stream] = (group + 1) % 4;

    clock_high = unit_words[stream][7][7:0];
    mpf = clock_high[4];
    if (clock_high[7:5] != 3'b000) begin
      fail($sformatf("%s CLK1 %03h has reserved bits set", where, unit_words[stream][7]));
      return;
    end

    for (int channel = 0; channel < 4; channel++) begin
      byte0 = unit_words[stream][8 + 4 * channel][7:0];
      byte3 = unit_words[stream][11 + 4 * channel][7:0];
      sample = {byte3[3:0], unit_words[stream][10 + 4 * channel][7:0], unit_words[stream][9 + 4 * channel][7:0], byte0[7:4]};
      if (byte0[3:1] != 3'b000) begin
        fail($sformatf("%s channel %0d word 0 has reserved bits set", where, channel + 1));
        return;
      end
      if (byte3[5]) begin
        fail($sformatf("%s channel %0d user bit is set", where, channel + 1));
        return;
      end
      if (byte3[7] != ^{sample, byte3[6:4]}) begin
        fail($sformatf("%s channel %0d AES parity bit is wrong", where, channel + 1));
        return;
      end
      if ((channel == 1 || channel == 3) && byte0[0]) begin
        fail($sformatf("%s z bit set in channel %0d", where, channel + 1));
        return;
      end
      if (channel == 0) begin
        z = byte0[0];
        c = byte3[6];
      end else if ((channel == 2 && byte0[0] != z) || byte3[6] != c) begin
        fail($sformatf("%s channel %0d disagrees with channel 1 on z or c", where, channel + 1));
        return;
      end
    end

    if (group == 0) begin
      sample_clock[stream][0] = unit_words[stream][6];
      sample_clock[stream][1] = unit_words[stream][7];
      sample_z[stream] = z;
      sample_c[stream] = c;
    end else if (unit_words[stream][6] != sample_clock[stream][0] || unit_words[stream][7] != sample_clock[stream][1] ||
                 z != sample_z[stream] || c != sample_c[stream]) begin
      fail($sformatf("%s clock-phase word, z or c differs from group 1 of the same sample", where));
      return;
    end

    // ECC over ADF to the last channel word
    ecc = '0;
    for (int position = 0; position < 24; position++)
      ecc = ecc_step(ecc, unit_words[stream][position][7:0]);
    for (int index = 0; index < 6; index++)
      if (unit_words[stream][24 + index] != anc_word(ecc[8 * index +: 8])) begin
        fail($sformatf("%s ECC%0d expected=%03h got=%03h", where, index, anc_word(ecc[8 * index +: 8]),
                       unit_words[stream][24 + index]));
        return;
      end

    if (unit_words[stream][30] != checksum(stream, 29)) begin
      fail($sformatf("%s checksum expected=%03h got=%03h", where, checksum(stream, 29), unit_words[stream][30]));
      return;
    end

    // A sample that starts in a barred line must carry mpf
    if (group == 0 && line_known[stream] && !mpf && cycle > barred_written + BARRED_SETTLE &&
        (line_index[stream] == int'(barred[0]) || line_index[stream] == int'(barred[1]))) begin
      fail($sformatf("%s sample sent with mpf 0 in barred line %0d", where, line_index[stream]));
      return;
    end
    last_unit[stream] = LAST_AUDIO;
  endtask

  // Audio control packet
  task automatic finish_control(int stream, int group);
    logic [9:0] wanted;
    string where;

    where = $sformatf("output=%s word=%0d control group=%0d", stream_name(stream), accepted[stream] - 1, group + 1);
    if (unit_words[stream][4] != anc_word(8'd0)) begin
      fail($sformatf("%s DBN %03h", where, unit_words[stream][4]));
      return;
    end
    for (int position = 6; position < 17; position++) begin
      wanted = (position == 8) ? anc_word(8'h0F) : anc_word(8'h00);
      if (unit_words[stream][position] != wanted) begin
        fail($sformatf("%s user word %0d expected=%03h got=%03h", where, position - 6, wanted, unit_words[stream][position]));
        return;
      end
    end
    if (unit_words[stream][17] != checksum(stream, 16)) begin
      fail($sformatf("%s checksum expected=%03h got=%03h", where, checksum(stream, 16), unit_words[stream][17]));
      return;
    end

    // Control packets follow a line marker, groups 1 to 4
    if ((group == 0 && last_unit[stream] != LAST_MARKER) ||
        (group != 0 && (last_unit[stream] != LAST_CONTROL || last_control_group[stream] != group - 1))) begin
      fail($sformatf("%s control packet out of place", where));
      return;
    end
    if (group == 0) begin
      line_known[stream] = 1;
      line_index[stream] = 0;
    end
    last_unit[stream] = LAST_CONTROL;
    last_control_group[stream] = group;
  endtask

  // Framing of one accepted output word
  task automatic frame_word(int stream, logic [9:0] word);
    int position;
    string where;

    position = unit_position[stream];
    where = $sformatf("output=%s word=%0d got=%03h", stream_name(stream), accepted[stream] - 1, word);

    if (position == 0) begin
      if (word == 10'h3FF) begin
        unit_kind[stream] = UNIT_MARKER;
        unit_length[stream] = 4;
      end else if (word == 10'h000) begin
        unit_kind[stream] = UNIT_PACKET;
        unit_length[stream] = 7;
      end else begin
        fail($sformatf("%s is neither a line marker nor an ADF", where));
        return;
      end
    end else if (unit_kind[stream] == UNIT_MARKER) begin
      if (word != ((position == 3) ? 10'h274 : 10'h000)) begin
        fail($sformatf("%s breaks line marker 3FF 000 000 274", where));
        return;
      end
    end else begin
      if ((position == 1 || position == 2) && word != 10'h3FF) begin
        fail($sformatf("%s breaks ADF 000 3FF 3FF", where));
        return;
      end
      if (position == 3) begin
        unit_group[stream] = -1;
        for (int group = 0; group < 4; group++) begin
          if (word == did_audio(2'(group))) begin
            unit_group[stream] = group;
            unit_audio[stream] = 1;
          end
          if (word == did_control(2'(group))) begin
            unit_group[stream] = group;
            unit_audio[stream] = 0;
          end
        end
        if (unit_group[stream] < 0) begin
          fail($sformatf("%s is not an audio DID", where));
          return;
        end
      end
      if (position == 5) begin
        if (unit_audio[stream] && word != DC_AUDIO) begin
          fail($sformatf("%s audio data packet DC is not %03h", where, DC_AUDIO));
          return;
        end
        if (!unit_audio[stream] && word != anc_word(8'd11)) begin
          fail($sformatf("%s audio control packet DC is not %03h", where, anc_word(8'd11)));
          return;
        end
        unit_length[stream] = 7 + int'(word[7:0]);
      end
    end

    unit_words[stream][position] = word;
    position++;
    unit_position[stream] = position;
    if (position < unit_length[stream])
      return;

    // Unit complete
    unit_position[stream] = 0;
    if (unit_kind[stream] == UNIT_MARKER) begin
      if (line_known[stream])
        line_index[stream]++;
      last_unit[stream] = LAST_MARKER;
      return;
    end
    if (unit_audio[stream])
      finish_audio(stream, unit_group[stream]);
    else
      finish_control(stream, unit_group[stream]);
  endtask

  // Status answers
  task automatic status_word(logic [9:0] word);
    string where;
    where = $sformatf("output=sts word=%0d got=%03h", accepted[STATUS] - 1, word);
    if (word[9]) begin
      if (answer_position != 0) begin
        fail($sformatf("%s starts an answer before the last one ended", where));
        return;
      end
      if (word[8:4] != 5'b0_0000) begin
        fail($sformatf("%s is not an answer header", where));
        return;
      end
      if (read_targets.size() == 0) begin
        fail($sformatf("%s answers no outstanding read", where));
        return;
      end
      if (word[3:0] != read_targets[0]) begin
        fail($sformatf("%s answers target %0d, read was to target %0d", where, word[3:0], read_targets[0]));
        return;
      end
      void'(read_targets.pop_front());
      answer_position = 1;
      return;
    end
    if (answer_position == 0) begin
      fail($sformatf("%s lies outside an answer", where));
      return;
    end
    answer_value = {answer_value[7:0], word[7:0]};
    answer_position++;
    if (answer_position < 3)
      return;
    answer_position = 0;
    if (answer_count < 256 && figure_wanted[answer_count]) begin
      figure_found++;
      if (!figure_seen || int'(answer_value) > figure_max)
        figure_max = int'(answer_value);
      figure_seen = 1;
    end
    answer_count++;
  endtask

  // Checks of the cycle just sampled at the rising edge
  task automatic check_cycle();
    bit reset_window;
    bit low_required;
    bit high_required;
    int expect_index;
    logic [11:0] wanted;

    if (cycle > CYCLE_LIMIT) begin
      fail($sformatf("hard cycle limit %0d reached", CYCLE_LIMIT));
      return;
    end
    if (cycle - last_progress > IDLE_LIMIT) begin
      fail($sformatf("watchdog: no output word or stimulus event for %0d cycles", IDLE_LIMIT));
      return;
    end

    if (reset_count > 0 && cycle == reset_start + RESET_REACH)
      forget_state();
    reset_window = reset_count > 0 && cycle > reset_start && cycle <= reset_start + RESET_REACH;

    // No unknown output once reset has acted
    if (reset_count > 0 && cycle >= reset_start + RESET_REACH || reset_count > 1) begin
      for (int stream = 0; stream < STREAMS; stream++)
        if ($isunknown({out_valid[stream], out_data[stream]})) begin
          fail($sformatf("output=%s is unknown", stream_name(stream)));
          return;
        end
      for (int input_index = 0; input_index < 8; input_index++)
        if ($isunknown(rx_ready[input_index])) begin
          fail($sformatf("anc_rx%0d_ready is unknown", input_index));
          return;
        end
      if ($isunknown({ctl_ready, test_scan_out})) begin
        fail("ctl_ready or test_scan_out is unknown");
        return;
      end
    end

    // Ready outputs around reset and clearing
    if (reset_count > 0 && !ready_known && !ready_seen && cycle >= reset_start + RESET_REACH) begin
      ready_seen = 1;
      for (int input_index = 0; input_index < 8; input_index++)
        ready_seen &= rx_ready[input_index];
      if (ready_seen)
        ready_cycle = cycle;
    end
    low_required = reset_count > 0 && cycle >= reset_start + RESET_REACH && cycle < ready_cycle &&
                   (ready_known || !ready_seen);
    high_required = (reset_count > 0 && cycle >= ready_cycle && (ready_known || ready_seen)) ||
                    (reset_count > 1 && cycle == reset_start && cycle >= previous_ready_cycle);
    for (int input_index = 0; input_index < 8; input_index++) begin
      if (low_required && rx_ready[input_index]) begin
        fail($sformatf("anc_rx%0d_ready high during reset or clearing, expected from cycle %0d", input_index, ready_cycle));
        return;
      end
      if (high_required && !rx_ready[input_index]) begin
        fail($sformatf("anc_rx%0d_ready low after clearing ended at cycle %0d", input_index, ready_cycle));
        return;
      end
    end
    if (low_required && ctl_ready) begin
      fail($sformatf("ctl_ready high during reset or clearing, expected from cycle %0d", ready_cycle));
      return;
    end
    if (ready_known && reset_count > 0 && cycle == ready_cycle && !ctl_ready) begin
      fail("ctl_ready low at the end of clearing");
      return;
    end
    if (low_required)
      for (int stream = 0; stream < STREAMS; stream++)
        if (out_valid[stream]) begin
          fail($sformatf("output=%s valid during reset or clearing", stream_name(stream)));
          return;
        end

    // Input words need ready
    for (int input_index = 0; input_index < 8; input_index++)
      if (rx_valid[input_index] && !rx_ready[input_index]) begin
        fail($sformatf("rx not ready: anc_rx%0d_ready low for a stimulus word", input_index));
        return;
      end

    // Control and output streams are judged only once the first reset has
    // acted: a netlist started from random register values can show valid
    // words and ready before that
    if (reset_count == 0 || (reset_count == 1 && cycle < reset_start + RESET_REACH))
      return;

    // Control stream
    if (control_queue.size() > 0) begin
      if (ctl_ready) begin
        control_accepted(control_queue[0].word);
        void'(control_queue.pop_front());
        last_progress = cycle;
      end else if (control_queue[0].timed && control_queue[0].due == cycle) begin
        fail($sformatf("timed control word late: %03h not accepted at cycle %0d", control_queue[0].word, cycle));
        return;
      end
    end

    // Output streams
    for (int stream = 0; stream < STREAMS; stream++) begin
      if (held_valid[stream] && !reset_window && (!out_valid[stream] || out_data[stream] != held_data[stream])) begin
        fail($sformatf("output=%s dropped or changed a word while not ready: held=%03h now valid=%0d data=%03h",
                       stream_name(stream), held_data[stream], out_valid[stream], out_data[stream]));
        return;
      end
      held_valid[stream] = out_valid[stream] && !out_ready[stream];
      held_data[stream] = out_data[stream];
      if (!out_ready[stream] && stream < 8)
        line_known[stream] = 0;
      if (!(out_valid[stream] && out_ready[stream]))
        continue;

      expect_index = int'(accepted[stream]);
      accepted[stream]++;
      last_progress = cycle;
      if (expect_index < expect_length[stream]) begin
        wanted = expected[stream * EXPECT_DEPTH + expect_index];
        if (out_data[stream] != wanted[9:0]) begin
          fail($sformatf("mismatch output=%s word=%0d expected=%03h got=%03h", stream_name(stream), expect_index,
                         wanted, out_data[stream]));
          return;
        end
      end
      if (stream == STATUS)
        status_word(out_data[stream]);
      else
        frame_word(stream, out_data[stream]);
      if (failed)
        return;
    end
  endtask

  // Stimulus events of the next cycle
  task automatic prepare_cycle(longint next);
    logic [63:0] entry;
    logic [3:0] kind;
    int index;
    logic [23:0] value;
    control_word_t control;
    ready_change_t change;
    ready_change_t waiting [$];

    for (int input_index = 0; input_index < 8; input_index++)
      drive_rx_valid[input_index] = 0;
    drive_house = 4'b0000;

    while (stim_index < stim_count && longint'(stimulus[stim_index][63:32]) == next) begin
      entry = stimulus[stim_index];
      kind = entry[31:28];
      index = int'(entry[27:24]);
      value = entry[23:0];
      stim_index++;
      last_progress = next;
      case (kind)
        4'd0: begin
          if (index > 7 || drive_rx_valid[index]) begin
            fail($sformatf("stim.hex line %0d: bad input event", stim_index - 1));
            return;
          end
          drive_rx_valid[index] = 1;
          drive_rx_data[index] = value[9:0];
        end
        4'd1: drive_house = value[3:0];
        4'd2: begin
          if (value[10] && control_queue.size() > 0) begin
            fail($sformatf("timed control word late: %03h queued behind %0d words", value[9:0], control_queue.size()));
            return;
          end
          control.word = value[9:0];
          control.timed = value[10];
          control.due = next;
          control_queue.push_back(control);
        end
        4'd3: begin
          if (index > 8) begin
            fail($sformatf("stim.hex line %0d: bad ready event", stim_index - 1));
            return;
          end
          change.stream = index;
          change.threshold = longint'(value[23:1]);
          change.level = value[0];
          ready_changes.push_back(change);
        end
        4'd4: begin
          reset_remaining = int'(value[15:0]);
          if (reset_count > 0)
            previous_ready_cycle = ready_cycle;
          reset_start = next;
          ready_seen = 0;
          ready_known = 1;
          if (ready_file) begin
            if (reset_count >= ready_count) begin
              fail($sformatf("expect_ready.hex has no cycle for reset %0d", reset_count));
              return;
            end
            ready_cycle = longint'(ready_cycles[reset_count]);
          end else if (value[15:0] >= MIN_RESET) begin
            ready_cycle = next + longint'(value[15:0]) + READY_DELAY;
          end else begin
            ready_known = 0;
            ready_cycle = CYCLE_LIMIT + 1;
          end
          reset_count++;
        end
        4'd5, 4'd15: ;
        default: begin
          fail($sformatf("stim.hex line %0d: unknown event kind %0d", stim_index - 1, kind));
          return;
        end
      endcase
    end

    // Ready levels wait for their word counts
    waiting.delete();
    foreach (ready_changes[position]) begin
      change = ready_changes[position];
      if (accepted[change.stream] >= longint'(change.threshold))
        drive_ready[change.stream] = change.level;
      else
        waiting.push_back(change);
    end
    ready_changes = waiting;
  endtask

  task automatic drive_cycle();
    rst_n = !(reset_remaining > 0);
    if (reset_remaining > 0)
      reset_remaining--;
    rx_valid = drive_rx_valid;
    rx_data = drive_rx_data;
    {house_field, house_line, house_block, house_sample} = drive_house;
    out_ready = drive_ready;
    ctl_valid = control_queue.size() > 0;
    ctl_data = (control_queue.size() > 0) ? control_queue[0].word : 10'd0;
  endtask

  // Main loop
  initial begin
    failed = 0;
    finished = 0;
    cycle = 0;
    stim_index = 0;
    stim_count = 0;
    last_progress = 0;
    reset_count = 0;
    reset_start = 0;
    reset_remaining = 0;
    ready_cycle = 0;
    previous_ready_cycle = 0;
    ready_known = 1;
    ready_seen = 0;
    barred_written = -BARRED_SETTLE - 1;
    answer_count = 0;
    figure_seen = 0;
    figure_max = 0;
    figure_found = 0;
    for (int index = 0; index < 256; index++)
      figure_wanted[index] = 0;
    for (int stream = 0; stream < STREAMS; stream++) begin
      accepted[stream] = 0;
      drive_ready[stream] = 1;
    end
    for (int input_index = 0; input_index < 8; input_index++) begin
      drive_rx_data[input_index] = '0;
      drive_rx_valid[input_index] = 0;
    end
    drive_house = 4'b0000;
    forget_state();

    rst_n = 1'b0;
    ctl_valid = 1'b0;
    ctl_data = '0;
    {house_field, house_line, house_block, house_sample} = 4'b0000;
    rx_valid = '{default: 1'b0};
    rx_data = '{default: 10'd0};
    out_ready = '{default: 1'b1};

    load_case();
    if (!failed)
      prepare_cycle(0);

    // Inputs change on the falling edge, outputs are sampled on the rising edge
    forever begin
      if (!failed)
        drive_cycle();
      @(posedge clk);
      if (finished)
        continue;
      check_cycle();
      if (!failed && cycle == end_cycle)
        finish_run();
      if (!finished)
        prepare_cycle(cycle + 1);
      cycle++;
      @(negedge clk);
    end
  end

  // End of the run
  task automatic finish_run();
    for (int stream = 0; stream < STREAMS; stream++)
      if (accepted[stream] < longint'(expect_length[stream])) begin
        fail($sformatf("output=%s ended short: %0d words accepted, %0d expected", stream_name(stream), accepted[stream],
                       expect_length[stream]));
        return;
      end
    if (control_queue.size() > 0) begin
      fail($sformatf("%0d control words were never accepted", control_queue.size()));
      return;
    end
    if (figure_reads > 0) begin
      if (figure_found < figure_reads) begin
        fail($sformatf("only %0d of %0d figure reads were answered", figure_found, figure_reads));
        return;
      end
      $display("FIGURE mac_cycles %0d", figure_max);
    end
    $display("run=%s cycles=%0d words tx=%0d,%0d,%0d,%0d,%0d,%0d,%0d,%0d sts=%0d", case_name, cycle, accepted[0],
             accepted[1], accepted[2], accepted[3], accepted[4], accepted[5], accepted[6], accepted[7], accepted[STATUS]);
    $display("BENCH PASS");
    finished = 1;
    $finish;
  endtask

endmodule
