// Rate tracker of the eight groups, one shared datapath over eight saved states.
// After a house pulse we load each group's state into working registers, fetch its two
// oldest pending entries, run up to two commits of three cycles each, and write the state
// back through the group's clock gate while the history commit takes over the result.
// A separate serial divider turns a group's prev and per into the output phase mu when
// the sequencer asks for it.
module rate_tracker (
  input  logic            clk,
  input  logic            reset_active,
  input  logic            test_scan_en,
  input  logic [3:0]      gain_phase,
  input  logic [3:0]      gain_period,
  input  logic [23:0]     output_time,

  input  logic            track_start,
  input  logic [7:0][2:0] snapshot_count,
  output logic [2:0]      timing_group,
  output logic            timing_offset,
  input  logic [23:0]     timing_instant,
  input  logic            timing_ok,

  output logic            step_valid,
  input  logic            step_accept,
  output logic [2:0]      step_group,
  output logic [1:0]      step_took,
  output logic            step_discard,
  output logic            track_busy,

  input  logic            mu_start,
  input  logic [2:0]      mu_group,
  output logic            mu_done,
  output logic [19:0]     mu_value,

  output logic [7:0]      locked,
  output logic [7:0][23:0] period
);

  localparam int unsigned GROUPS = 8;
  localparam logic [23:0] PERIOD_NOMINAL = 24'd9813333;
  localparam logic [25:0] PERIOD_MIN = 26'd9420800;
  localparam logic [25:0] PERIOD_MAX = 26'd10240000;
  localparam logic signed [24:0] ERROR_MAX = 25'sd8388608;
  localparam logic signed [24:0] ERROR_MIN = -25'sd8388608;

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    FETCH,
    COMPARE,
    CLAMP,
    UPDATE,
    WRITE
  } track_state_t;

  track_state_t state;

  // Saved states
  logic        state_locked [GROUPS];
  logic [2:0]  state_miss [GROUPS];
  logic [35:0] state_phi [GROUPS];
  logic [35:0] state_prev [GROUPS];
  logic [23:0] state_per [GROUPS];

  // Working registers
  logic [2:0]  group;
  logic        work_locked;
  logic [2:0]  work_miss;
  logic [35:0] work_phi;
  logic [35:0] work_prev;
  logic [23:0] work_per;
  logic        iteration;
  logic        used;
  logic [1:0]  took;
  logic        discard;

  logic [23:0] entry_instant [2];
  logic [1:0]  entry_ok;

  logic        commit_due;
  logic        entry_taken;
  logic        entry_good;
  logic [35:0] entry_difference;
  logic [35:0] phi_advanced;
  logic signed [24:0] error_clamped;

  logic [2:0]  available;
  logic [23:0] current_instant;
  logic        current_ok;
  logic        current_available;
  logic        phi_reached;
  logic [35:0] time_difference;
  logic [35:0] instant_difference;
  logic signed [24:0] error_phase;
  logic signed [24:0] error_period;
  logic signed [25:0] period_sum;
  logic [23:0] period_next;
  logic [35:0] instant_fixed;
  logic        write_back;

  assign available = snapshot_count[group];
  assign current_instant = used ? entry_instant[1] : entry_instant[0];
  assign current_ok = used ? entry_ok[1] : entry_ok[0];
  assign current_available = available > 3'(used);
  assign instant_fixed = {current_instant, 12'd0};
  assign time_difference = {output_time, 12'd0} - work_phi;
  assign phi_reached = ~time_difference[35];
  assign instant_difference = instant_fixed - work_phi;

  assign timing_group = group;
  assign timing_offset = (state == FETCH);

  // Step sequence
  always_ff @(posedge clk) begin
    if (reset_active) begin
      state <= IDLE;
      group <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (track_start) begin
            state <= LOAD;
            group <= '0;
          end
        end

        LOAD: begin
          state <= FETCH;
        end

        FETCH: begin
          state <= COMPARE;
        end

        COMPARE: begin
          // A fresh lock fetches its head entry again and commits what is
          // already due in the same step, so a due sample never waits a period
          if (!work_locked) begin
            state <= track_state_t'((current_available && current_ok) ? FETCH : WRITE);
          end else begin
            state <= CLAMP;
          end
        end

        CLAMP: begin
          if (!commit_due) begin
            state <= WRITE;
          end else begin
            state <= UPDATE;
          end
        end

        UPDATE: begin
          if (iteration || !entry_taken && work_miss == 3'd7) begin
            state <= WRITE;
          end else begin
            state <= COMPARE;
          end
        end

        WRITE: begin
          if (step_accept) begin
            if (group == 3'(GROUPS - 1)) begin
              state <= IDLE;
            end else begin
              state <= LOAD;
              group <= group + 3'd1;
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Pending entries of the group
  always_ff @(posedge clk) begin
    if (state == FETCH) begin
      entry_instant[0] <= timing_instant;
      entry_ok[0] <= timing_ok;
    end
    if (state == COMPARE && iteration == 1'b0) begin
      entry_instant[1] <= timing_instant;
      entry_ok[1] <= timing_ok;
    end
  end

  // Comparison stage
  always_ff @(posedge clk) begin
    if (state == COMPARE) begin
      commit_due <= phi_reached;
      entry_taken <= current_available;
      entry_good <= current_available & current_ok;
      entry_difference <= instant_difference;
      phi_advanced <= work_phi + {12'd0, work_per};
    end
  end

  // Error clamp and loop gains
  always_comb begin
    if (!entry_good) begin
      error_clamped = '0;
    end else if (!entry_difference[35] && entry_difference[34:23] != 12'd0) begin
      error_clamped = ERROR_MAX;
    end else if (entry_difference[35] && entry_difference[34:23] != 12'hFFF) begin
      error_clamped = ERROR_MIN;
    end else begin
      error_clamped = entry_difference[24:0];
    end
  end

  always_ff @(posedge clk) begin
    if (state == CLAMP) begin
      error_phase <= error_clamped >>> gain_phase;
      error_period <= error_clamped >>> gain_period;
    end
  end

  // Loop update
  assign period_sum = $signed({2'b00, work_per}) + 26'(error_period);

  always_comb begin
    if (period_sum < $signed(PERIOD_MIN)) begin
      period_next = PERIOD_MIN[23:0];
    end else if (period_sum > $signed(PERIOD_MAX)) begin
      period_next = PERIOD_MAX[23:0];
    end else begin
      period_next = period_sum[23:0];
    end
  end

  always_ff @(posedge clk) begin
    case (state)
      LOAD: begin
        work_locked <= state_locked[group];
        work_miss <= state_miss[group];
        work_phi <= state_phi[group];
        work_prev <= state_prev[group];
        work_per <= state_per[group];
        iteration <= 1'b0;
        used <= 1'b0;
        took <= 2'b00;
        discard <= 1'b0;
      end

      COMPARE: begin
        if (!work_locked && current_available) begin
          if (current_ok) begin
            work_locked <= 1'b1;
            work_miss <= '0;
            work_phi <= instant_fixed;
            work_prev <= instant_fixed - {12'd0, PERIOD_NOMINAL};
            work_per <= PERIOD_NOMINAL;
          end else begin
            discard <= 1'b1;
          end
        end
      end

      UPDATE: begin
        iteration <= 1'b1;
        work_prev <= work_phi;
        if (entry_taken) begin
          work_phi <= phi_advanced + 36'(error_phase);
          work_per <= period_next;
          work_miss <= '0;
          used <= 1'b1;
          took[iteration] <= 1'b1;
        end else begin
          work_phi <= phi_advanced;
          if (work_miss == 3'd7) begin
            work_locked <= 1'b0;
            work_miss <= '0;
          end else begin
            work_miss <= work_miss + 3'd1;
          end
        end
      end

      default: begin
      end
    endcase
  end

  assign step_valid = (state == WRITE);
  assign step_group = group;
  assign step_took = took;
  assign step_discard = discard;
  assign track_busy = (state != IDLE) | track_start;
  assign write_back = (state == WRITE) & step_accept;

  // Saved states, one clock gate per group
  for (genvar g = 0; g < GROUPS; g++) begin : gen_state
    logic state_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write_back && group == 3'(g)),
      .reset_active(reset_active),
      .test_scan_en(test_scan_en),
      .gated_clk   (state_clk)
    );

    logic        saved_locked;
    logic [2:0]  saved_miss;
    logic [35:0] saved_phi;
    logic [35:0] saved_prev;
    logic [23:0] saved_per;

    always_ff @(posedge state_clk) begin
      if (reset_active) begin
        saved_locked <= 1'b0;
        saved_miss <= '0;
        saved_phi <= '0;
        saved_prev <= '0;
        saved_per <= '0;
      end else begin
        saved_locked <= work_locked;
        saved_miss <= work_miss;
        saved_phi <= work_phi;
        saved_prev <= work_prev;
        saved_per <= work_per;
      end
    end

    assign state_locked[g] = saved_locked;
    assign state_miss[g] = saved_miss;
    assign state_phi[g] = saved_phi;
    assign state_prev[g] = saved_prev;
    assign state_per[g] = saved_per;
    assign locked[g] = saved_locked;
    assign period[g] = saved_per;
  end

  // Output phase divider
  typedef enum logic [2:0] {
    DIVIDE_IDLE,
    DIVIDE_READ,
    DIVIDE_SETUP,
    DIVIDE_RANGE,
    DIVIDE_STEP
  } divide_state_t;

  divide_state_t divide_state;
  logic [2:0]  divide_group;
  logic [35:0] divide_prev;
  logic [35:0] numerator;
  logic [23:0] divisor;
  logic [23:0] remainder;
  logic [24:0] remainder_shifted;
  logic [4:0]  divide_count;
  logic        numerator_large;

  assign remainder_shifted = {remainder, 1'b0};
  assign numerator_large = (numerator[35:24] != 12'd0) | (numerator[23:0] >= divisor);

  always_ff @(posedge clk) begin
    if (reset_active) begin
      divide_state <= DIVIDE_IDLE;
      mu_done <= 1'b0;
    end else begin
      mu_done <= 1'b0;
      case (divide_state)
        DIVIDE_IDLE: begin
          if (mu_start) begin
            divide_state <= DIVIDE_READ;
          end
        end

        DIVIDE_READ: begin
          divide_state <= DIVIDE_SETUP;
        end

        DIVIDE_SETUP: begin
          divide_state <= DIVIDE_RANGE;
        end

        DIVIDE_RANGE: begin
          if (numerator[35] || numerator_large) begin
            divide_state <= DIVIDE_IDLE;
            mu_done <= 1'b1;
          end else begin
            divide_state <= DIVIDE_STEP;
          end
        end

        DIVIDE_STEP: begin
          if (divide_count == 5'd0) begin
            divide_state <= DIVIDE_IDLE;
            mu_done <= 1'b1;
          end
        end

        default: begin
          divide_state <= DIVIDE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (divide_state)
      DIVIDE_IDLE: begin
        divide_group <= mu_group;
      end

      DIVIDE_READ: begin
        divide_prev <= state_prev[divide_group];
        divisor <= state_per[divide_group];
      end

      DIVIDE_SETUP: begin
        numerator <= {output_time, 12'd0} - divide_prev;
      end

      DIVIDE_RANGE: begin
        remainder <= numerator[23:0];
        divide_count <= 5'd19;
        if (numerator[35]) begin
          mu_value <= '0;
        end else if (numerator_large) begin
          mu_value <= '1;
        end
      end

      DIVIDE_STEP: begin
        divide_count <= divide_count - 5'd1;
        if (remainder_shifted >= {1'b0, divisor}) begin
          remainder <= 24'(remainder_shifted - {1'b0, divisor});
          mu_value <= {mu_value[18:0], 1'b1};
        end else begin
          remainder <= remainder_shifted[23:0];
          mu_value <= {mu_value[18:0], 1'b0};
        end
      end

      default: begin
      end
    endcase
  end

endmodule
