// Period sequencer of the partition: history clearing, tracker steps, history commits,
// the filter schedule and coefficient accesses, all through registered memory ports.
// A house pulse starts the tracker. Each finished step is committed to both history
// memories, one write flag per commit slot, and when all eight groups are done the filter
// runs as a stream of frames of 20/LANES cycles, one frame per four taps of a group. In
// every frame the history words of the frame are read, the coefficients of a later frame
// are fetched and interpolated, and the MAC descriptors go to the array, so the groups
// follow each other without a gap.
module filter_sequencer
  import anc_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic            clk,
  input  logic            reset_active,

  input  logic            house_pulse,
  input  logic [3:0]      house_slot,
  input  logic [23:0]     now,
  input  logic            mute,
  output logic            snapshot,
  output logic            clear_ending,
  output logic [23:0]     output_time,
  output logic [3:0]      period_slot,
  output logic            period_mute,
  output logic            period_start,

  output logic            track_start,
  input  logic            track_busy,
  input  logic            step_valid,
  output logic            step_accept,
  input  logic [2:0]      step_group,
  input  logic [1:0]      step_took,
  input  logic            step_discard,
  output logic            mu_start,
  output logic [2:0]      mu_group,
  input  logic            mu_done,
  input  logic [19:0]     mu_value,

  output logic [2:0]      sample_group,
  output logic            sample_offset,
  input  logic [95:0]     sample_data,
  input  logic [3:0]      sample_invalid,
  input  logic            sample_ok,
  output logic            free_valid,
  output logic [2:0]      free_group,
  output logic [1:0]      free_count,

  output logic [1:0]      hist_enable,
  output logic [1:0]      hist_write,
  output logic [1:0][8:0] hist_addr,
  output logic [1:0][63:0] hist_wdata,
  output logic [1:0][63:0] hist_wmask,
  output logic            coef_enable,
  output logic            coef_write,
  output logic [8:0]      coef_addr,
  output logic [63:0]     coef_wdata,
  output logic [63:0]     coef_wmask,

  output logic [2:0]      hist_tag,
  output logic [1:0]      coef_tag,
  output logic [1:0]      stream_active,
  output logic [1:0]      stream_valid,
  output logic [1:0][1:0] stream_tap,
  output logic [1:0]      stream_first,
  output logic [1:0]      stream_last,
  output logic [1:0]      stream_misaligned,
  output logic            interp_valid,
  output logic            interp_second,
  output logic [14:0]     interp_alpha,
  output logic            interp_wrap,
  output logic            interp_tail,

  input  logic            coef_request,
  input  logic            coef_request_write,
  input  logic [10:0]     coef_request_addr,
  input  logic [15:0]     coef_request_data,
  output logic            coef_done,

  input  logic            last_write,
  output logic [15:0]     worst_cycles
);

  localparam int FRAME = 20 / LANES;
  localparam int STREAM_B_SLOT = (LANES == 2) ? 4 : 1;
  localparam int INTERP_SLOT = (LANES == 2) ? 1 : 2;
  localparam int EXTRA_SLOT = (INTERP_SLOT - 4 + FRAME) % FRAME;
  localparam int FIRST_SLOT = (INTERP_SLOT - 3 + FRAME) % FRAME;
  localparam int NEXT_SLOT = (INTERP_SLOT - 2 + FRAME) % FRAME;
  localparam logic [7:0] POSITION_LEAD = 8'd14;
  localparam logic [7:0] POSITION_END = 8'd160;

  // History entry {ok, v, s} in a 32-bit half
  localparam logic [31:0] CLEAR_HALF = 32'h0300_0000;

  // Tags of reads, resolved by the MAC array two cycles later
  localparam logic [2:0] HIST_NONE = 3'd0;
  localparam logic [2:0] HIST_WORD_A = 3'd1;
  localparam logic [2:0] HIST_WORD_B = 3'd2;
  localparam logic [2:0] HIST_NEXT_A = 3'd3;
  localparam logic [2:0] HIST_NEXT_B = 3'd4;
  localparam logic [1:0] COEF_NONE = 2'd0;
  localparam logic [1:0] COEF_EXTRA = 2'd1;
  localparam logic [1:0] COEF_FIRST = 2'd2;
  localparam logic [1:0] COEF_NEXT = 2'd3;

  typedef enum logic [2:0] {
    CLEAR,
    IDLE,
    COEF_ACCESS,
    TRACK,
    FILTER
  } phase_t;

  typedef enum logic [2:0] {
    COMMIT_IDLE,
    COMMIT_READ,
    COMMIT_FLAG,
    COMMIT_WRITE_LOW,
    COMMIT_WRITE_HIGH,
    COMMIT_FREE
  } commit_state_t;

  phase_t phase;
  logic   start_pending;
  logic   period_active;
  logic   pulse_accept;
  logic [1:0] coef_count;
  logic       coef_write_take;
  logic [15:0] elapsed;

  // Period control
  assign period_active = start_pending | (phase == TRACK) | (phase == FILTER);
  assign pulse_accept = house_pulse & (phase != CLEAR) & ~period_active;
  assign snapshot = pulse_accept;
  assign track_start = (phase == IDLE) & start_pending;
  assign clear_ending = (phase == CLEAR) & (hist_addr[0] == 9'd511);
  assign coef_done = ((phase == COEF_ACCESS) & (coef_count == 2'd2)) | coef_write_take;

  logic commit_idle;
  logic mu_ready;
  logic filter_ready;
  logic [7:0] position;
  logic [3:0] slot;

  assign filter_ready = (phase == TRACK) & ~track_busy & commit_idle & ~step_valid & mu_ready;

  always_ff @(posedge clk) begin
    if (reset_active) begin
      phase <= CLEAR;
      start_pending <= 1'b0;
      coef_count <= '0;
      period_start <= 1'b0;
    end else begin
      period_start <= 1'b0;
      if (pulse_accept) begin
        start_pending <= 1'b1;
      end
      case (phase)
        CLEAR: begin
          if (clear_ending) begin
            phase <= IDLE;
          end
        end

        IDLE: begin
          if (start_pending) begin
            phase <= TRACK;
            start_pending <= 1'b0;
          end else if (coef_request && !coef_request_write) begin
            phase <= COEF_ACCESS;
            coef_count <= '0;
          end
        end

        COEF_ACCESS: begin
          coef_count <= coef_count + 2'd1;
          if (coef_done) begin
            phase <= IDLE;
          end
        end

        TRACK: begin
          if (filter_ready) begin
            phase <= FILTER;
            period_start <= 1'b1;
          end
        end

        FILTER: begin
          if (last_write) begin
            phase <= IDLE;
          end
        end

        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (pulse_accept) begin
      output_time <= now - 24'(HOUSE_DELAY);
      period_slot <= house_slot;
      period_mute <= mute;
    end
  end

  // Cycles from the pulse to the last bank write
  always_ff @(posedge clk) begin
    if (reset_active) begin
      elapsed <= '0;
      worst_cycles <= '0;
    end else begin
      if (pulse_accept) begin
        elapsed <= 16'd1;
      end else if (elapsed != 16'hFFFF) begin
        elapsed <= elapsed + 16'd1;
      end
      if (last_write && elapsed > worst_cycles) begin
        worst_cycles <= elapsed;
      end
    end
  end

  // History commit
  commit_state_t commit_state;
  logic [2:0]  commit_group;
  logic [1:0]  commit_take;
  logic        commit_discard;
  logic        commit_slot;
  logic [5:0]  commit_position;
  logic [1:0]  commit_write_flag;
  logic [5:0]  write_pointer [8];

  assign commit_idle = (commit_state == COMMIT_IDLE);
  assign step_accept = commit_idle & step_valid;
  assign sample_group = commit_group;
  assign sample_offset = commit_slot & commit_take[0];

  always_ff @(posedge clk) begin
    if (reset_active) begin
      commit_state <= COMMIT_IDLE;
      commit_write_flag <= '0;
      free_valid <= 1'b0;
      for (int g = 0; g < 8; g++) begin
        write_pointer[g] <= '0;
      end
    end else begin
      free_valid <= 1'b0;
      case (commit_state)
        COMMIT_IDLE: begin
          if (step_valid) begin
            commit_group <= step_group;
            commit_take <= step_took;
            commit_discard <= step_discard;
            commit_position <= write_pointer[step_group];
            commit_write_flag <= '0;
            commit_slot <= ~step_took[0];
            if (step_took != 2'b00) begin
              commit_state <= COMMIT_READ;
            end else begin
              commit_state <= COMMIT_FREE;
            end
          end
        end

        COMMIT_READ: begin
          commit_state <= COMMIT_FLAG;
        end

        // The slot's own write flag alone enables its two history writes.
        COMMIT_FLAG: begin
          commit_write_flag[commit_slot] <= commit_take[commit_slot];
          commit_state <= COMMIT_WRITE_LOW;
        end

        COMMIT_WRITE_LOW: begin
          commit_state <= COMMIT_WRITE_HIGH;
        end

        COMMIT_WRITE_HIGH: begin
          commit_position <= commit_position + 6'(commit_write_flag[commit_slot]);
          if (!commit_slot && commit_take[1]) begin
            commit_slot <= 1'b1;
            commit_state <= COMMIT_READ;
          end else begin
            commit_state <= COMMIT_FREE;
          end
        end

        COMMIT_FREE: begin
          write_pointer[commit_group] <= commit_position;
          free_valid <= 1'b1;
          commit_state <= COMMIT_IDLE;
        end

        default: begin
          commit_state <= COMMIT_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (commit_state == COMMIT_FREE) begin
      free_group <= commit_group;
      free_count <= 2'(commit_take[0]) + 2'(commit_take[1]) + 2'(commit_discard);
    end
  end

  // Output phase of each group
  logic [19:0] mu_this;
  logic [19:0] mu_next;
  logic        mu_zero_request;

  always_ff @(posedge clk) begin
    if (reset_active) begin
      mu_ready <= 1'b0;
      mu_zero_request <= 1'b0;
    end else begin
      mu_zero_request <= step_accept & (step_group == 3'd0);
      if (track_start) begin
        mu_ready <= 1'b0;
      end else if (mu_done) begin
        mu_ready <= 1'b1;
      end
    end
  end

  logic       frame_end;
  logic [3:0] frame_index;
  logic [3:0] group_index;
  logic       group_change;

  assign frame_index = position[3:0];
  assign group_index = position[7:4];
  assign frame_end = (slot == 4'(FRAME - 1));
  assign group_change = (phase == FILTER) & frame_end & (frame_index == 4'd15);

  always_ff @(posedge clk) begin
    if (mu_done) begin
      mu_next <= mu_value;
    end
    if (group_change) begin
      mu_this <= mu_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_active) begin
      mu_start <= 1'b0;
      mu_group <= '0;
    end else begin
      mu_start <= 1'b0;
      if (mu_zero_request) begin
        mu_start <= 1'b1;
        mu_group <= 3'd0;
      end else if (group_change && group_index < 4'd7) begin
        mu_start <= 1'b1;
        mu_group <= 3'(group_index + 4'd1);
      end
    end
  end

  // Frame counters
  always_ff @(posedge clk) begin
    if (phase == TRACK) begin
      position <= POSITION_LEAD;
      slot <= '0;
    end else if (phase == FILTER && position != POSITION_END) begin
      if (frame_end) begin
        slot <= '0;
        position <= position + 8'd1;
      end else begin
        slot <= slot + 4'd1;
      end
    end
  end

  // Attributes of the MAC frame and of the next group
  logic       mac_frame;
  logic       filter_frame;
  logic [2:0] mac_group;
  logic [5:0] mac_pointer;
  logic       misaligned;
  logic [4:0] newest_word;
  logic       next_group_valid;
  logic [2:0] next_group;
  logic [5:0] next_pointer;
  logic [4:0] next_newest_word;

  assign filter_frame = (phase == FILTER) & (position < 8'd144);
  assign mac_frame = filter_frame & (group_index != 4'd0);
  assign mac_group = 3'(group_index - 4'd1);
  assign mac_pointer = write_pointer[mac_group];
  assign misaligned = mac_frame & mac_pointer[0];
  assign newest_word = mac_pointer[5:1] - {4'd0, ~mac_pointer[0]};
  assign next_group_valid = filter_frame & (group_index < 4'd8);
  assign next_group = group_index[2:0];
  assign next_pointer = write_pointer[next_group];
  assign next_newest_word = next_pointer[5:1] - {4'd0, ~next_pointer[0]};

  // History reads of the frame
  logic       read_a_first;
  logic       read_a_second;
  logic       read_b_first;
  logic       read_b_second;
  logic       prefetch_a;
  logic       prefetch_b;
  logic [4:0] word_step;
  logic [4:0] read_word;

  assign read_a_first = mac_frame & (slot == 4'(misaligned));
  assign read_a_second = mac_frame & (slot == 4'(misaligned) + 4'd2);
  assign read_b_first = mac_frame & (slot == 4'(misaligned) + 4'(STREAM_B_SLOT));
  assign read_b_second = mac_frame & (slot == 4'(misaligned) + 4'(STREAM_B_SLOT + 2));

  generate
    if (LANES == 2) begin : gen_prefetch_two
      assign prefetch_a = next_group_valid & (frame_index == 4'd14) & (slot == 4'd8);
      assign prefetch_b = next_group_valid & (frame_index == 4'd14) & (slot == 4'd9);
    end else begin : gen_prefetch_four
      logic [3:0] free_slot;

      assign free_slot = misaligned ? 4'd0 : 4'd4;
      assign prefetch_a = next_group_valid & (frame_index == 4'd14) & (slot == free_slot);
      assign prefetch_b = next_group_valid & (frame_index == 4'd15) & (slot == free_slot);
    end
  endgenerate

  assign word_step = {frame_index, 1'b0} + 5'(misaligned) + 5'(read_a_second | read_b_second);
  assign read_word = newest_word - word_step;

  // Coefficient reads for later frames
  logic       coef_slot;
  logic       coef_far;
  logic [4:0] coef_frame_sum;
  logic       coef_target_valid;
  logic [3:0] coef_target_frame;
  logic [4:0] coef_phase;
  logic       coef_wrap;

  assign coef_slot = (slot == 4'(EXTRA_SLOT)) | (slot == 4'(FIRST_SLOT)) | (slot == 4'(NEXT_SLOT));
  assign coef_far = (slot >= 4'(INTERP_SLOT));
  assign coef_frame_sum = {1'b0, frame_index} + (coef_far ? 5'd2 : 5'd1);
  assign coef_target_valid = (phase == FILTER) & (position + (coef_far ? 8'd2 : 8'd1) >= 8'd16)
                           & (position + (coef_far ? 8'd2 : 8'd1) < 8'd144);
  assign coef_target_frame = coef_frame_sum[3:0];
  assign coef_phase = coef_frame_sum[4] ? mu_next[19:15] : mu_this[19:15];
  assign coef_wrap = (coef_phase == 5'd31);

  // Interpolation for the next frame
  logic        interp_slot;
  logic        interp_target_valid;
  logic [19:0] interp_mu;
  logic [3:0]  interp_frame;

  assign interp_slot = (slot == 4'(INTERP_SLOT)) | (slot == 4'(INTERP_SLOT + 1));
  assign interp_target_valid = (phase == FILTER) & (position >= 8'd15) & (position < 8'd143);
  assign interp_mu = (frame_index == 4'd15) ? mu_next : mu_this;
  assign interp_frame = frame_index + 4'd1;

  // MAC array control
  logic       stream_a_slot;
  logic       stream_b_slot;

  assign stream_a_slot = (slot < 4'd4);
  assign stream_b_slot = (slot >= 4'(STREAM_B_SLOT)) & (slot < 4'(STREAM_B_SLOT + 4));

  always_ff @(posedge clk) begin
    if (reset_active) begin
      hist_tag <= HIST_NONE;
      coef_tag <= COEF_NONE;
      stream_active <= '0;
      stream_valid <= '0;
      interp_valid <= 1'b0;
    end else begin
      hist_tag <= HIST_NONE;
      if (read_a_first || read_a_second) begin
        hist_tag <= HIST_WORD_A;
      end else if (read_b_first || read_b_second) begin
        hist_tag <= HIST_WORD_B;
      end else if (prefetch_a) begin
        hist_tag <= HIST_NEXT_A;
      end else if (prefetch_b) begin
        hist_tag <= HIST_NEXT_B;
      end

      coef_tag <= COEF_NONE;
      if (coef_target_valid) begin
        if (slot == 4'(EXTRA_SLOT) && coef_wrap && coef_target_frame == 4'd0) begin
          coef_tag <= COEF_EXTRA;
        end else if (slot == 4'(FIRST_SLOT)) begin
          coef_tag <= COEF_FIRST;
        end else if (slot == 4'(NEXT_SLOT) && !(coef_wrap && coef_target_frame == 4'd15)) begin
          coef_tag <= COEF_NEXT;
        end
      end

      stream_active[0] <= filter_frame & stream_a_slot;
      stream_active[1] <= filter_frame & stream_b_slot;
      stream_valid[0] <= mac_frame & stream_a_slot;
      stream_valid[1] <= mac_frame & stream_b_slot;
      interp_valid <= interp_target_valid & interp_slot;
    end
  end

  always_ff @(posedge clk) begin
    stream_tap[0] <= slot[1:0];
    stream_tap[1] <= 2'(slot - 4'(STREAM_B_SLOT));
    stream_first <= {2{frame_index == 4'd0}};
    stream_last <= {2{frame_index == 4'd15}};
    stream_misaligned <= {2{misaligned}};
    interp_second <= (slot == 4'(INTERP_SLOT + 1));
    interp_alpha <= interp_mu[14:0];
    interp_wrap <= (interp_mu[19:15] == 5'd31);
    interp_tail <= (interp_mu[19:15] == 5'd31) & (interp_frame == 4'd15);
  end

  // History memory ports, shared address and schedule on both memories
  logic [31:0] commit_half [4];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      commit_half[c] = {6'd0, sample_ok, sample_invalid[c], sample_data[24*c +: 24]};
    end
  end

  for (genvar m = 0; m < 2; m++) begin : gen_hist_port
    always_ff @(posedge clk) begin
      if (reset_active) begin
        hist_enable[m] <= 1'b1;
        hist_write[m] <= 1'b1;
        hist_addr[m] <= '0;
        hist_wdata[m] <= {CLEAR_HALF, CLEAR_HALF};
        hist_wmask[m] <= '1;
      end else if (phase == CLEAR) begin
        hist_addr[m] <= hist_addr[m] + 9'd1;
        if (clear_ending) begin
          hist_enable[m] <= 1'b0;
          hist_write[m] <= 1'b0;
        end
      end else if (commit_state == COMMIT_WRITE_LOW || commit_state == COMMIT_WRITE_HIGH) begin
        hist_enable[m] <= commit_write_flag[commit_slot];
        hist_write[m] <= 1'b1;
        hist_addr[m] <= {commit_group, commit_state == COMMIT_WRITE_HIGH, commit_position[5:1]};
        if (commit_state == COMMIT_WRITE_HIGH) begin
          hist_wdata[m] <= {2{commit_half[2*m+1]}};
        end else begin
          hist_wdata[m] <= {2{commit_half[2*m]}};
        end
        hist_wmask[m] <= commit_position[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
      end else if (read_a_first || read_a_second) begin
        hist_enable[m] <= 1'b1;
        hist_write[m] <= 1'b0;
        hist_addr[m] <= {mac_group, 1'b0, read_word};
      end else if (read_b_first || read_b_second) begin
        hist_enable[m] <= 1'b1;
        hist_write[m] <= 1'b0;
        hist_addr[m] <= {mac_group, 1'b1, read_word};
      end else if (prefetch_a || prefetch_b) begin
        hist_enable[m] <= 1'b1;
        hist_write[m] <= 1'b0;
        hist_addr[m] <= {next_group, prefetch_b, next_newest_word};
      end else begin
        hist_enable[m] <= 1'b0;
        hist_write[m] <= 1'b0;
      end
    end
  end

  // Coefficient memory port
  // A write is taken in any cycle in which the filter leaves the port free, so a load
  // goes on while the filter runs. A period filtered meanwhile sees a mix of old and new
  // taps, which is why the host mutes the partition around a load.
  logic       coef_filter_read;
  logic [8:0] coef_read_addr;

  assign coef_filter_read = coef_target_valid & coef_slot;
  assign coef_write_take = coef_request & coef_request_write & (phase != CLEAR) & ~coef_filter_read;

  always_comb begin
    coef_read_addr = {coef_phase, coef_target_frame};
    if (slot == 4'(EXTRA_SLOT)) begin
      coef_read_addr = 9'd0;
    end else if (slot == 4'(NEXT_SLOT)) begin
      if (coef_wrap) begin
        coef_read_addr = {5'd0, coef_target_frame + 4'd1};
      end else begin
        coef_read_addr = {coef_phase + 5'd1, coef_target_frame};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_active) begin
      coef_enable <= 1'b0;
      coef_write <= 1'b0;
    end else if (coef_write_take || (phase == IDLE && !start_pending && coef_request && !coef_request_write)) begin
      coef_enable <= 1'b1;
      coef_write <= coef_request_write;
      coef_addr <= coef_request_addr[10:2];
      coef_wdata <= {4{coef_request_data}};
      coef_wmask <= 64'(16'hFFFF) << (16 * coef_request_addr[1:0]);
    end else if (coef_filter_read) begin
      coef_enable <= 1'b0;
      coef_write <= 1'b0;
      coef_addr <= coef_read_addr;
      if (slot == 4'(EXTRA_SLOT)) begin
        coef_enable <= coef_wrap && coef_target_frame == 4'd0;
      end else if (slot == 4'(FIRST_SLOT)) begin
        coef_enable <= 1'b1;
      end else begin
        coef_enable <= !(coef_wrap && coef_target_frame == 4'd15);
      end
    end else begin
      coef_enable <= 1'b0;
      coef_write <= 1'b0;
    end
  end

endmodule
