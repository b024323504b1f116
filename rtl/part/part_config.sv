// Partition registers and the configuration handshake with the top.
// Each one-cycle request is decoded once and acknowledged once, and the top sends no
// other request until the acknowledge. Register accesses are answered two cycles after the
// request reaches the pins. Coefficient accesses are handed to the sequencer: a write is
// acknowledged as soon as the sequencer has taken it, a read once its data is captured.
module part_config (
  input  logic             clk,
  input  logic             reset_active,
  input  logic             test_scan_en,

  input  logic             cfg_req,
  input  logic             cfg_we,
  input  logic [13:0]      cfg_addr,
  input  logic [15:0]      cfg_wdata,
  output logic             cfg_ack,
  output logic [15:0]      cfg_rdata,

  output logic             mute,
  output logic [1:0]       rate_drop,
  output logic [3:0]       gain_phase,
  output logic [3:0]       gain_period,

  input  logic [7:0]       locked,
  input  logic [7:0][7:0]  drop_count,
  input  logic [7:0][23:0] period,
  input  logic [1:0][7:0]  error_count,
  input  logic [15:0]      worst_cycles,

  output logic             coef_request,
  output logic             coef_request_write,
  output logic [10:0]      coef_request_addr,
  output logic [15:0]      coef_request_data,
  input  logic             coef_done,
  input  logic [63:0]      coef_capture
);

  typedef enum logic {
    WAIT_REQUEST,
    COEF_WAIT
  } config_state_t;

  config_state_t state;

  logic        coef_space;
  logic        control_write;
  logic [15:0] read_value;
  logic [2:0]  index;
  logic [23:0] period_selected;
  logic        config_clk;

  assign coef_space = (cfg_addr[13:11] == 3'b000);
  assign index = cfg_addr[2:0];
  assign control_write = (state == WAIT_REQUEST) & cfg_req & cfg_we & (cfg_addr[13:2] == 12'h400)
                       & (cfg_addr[1:0] != 2'b11);

  assign coef_request = (state == COEF_WAIT);
  assign coef_request_write = cfg_we;
  assign coef_request_addr = cfg_addr[10:0];
  assign coef_request_data = cfg_wdata;

  // Handshake
  always_ff @(posedge clk) begin
    if (reset_active) begin
      state <= WAIT_REQUEST;
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_ack <= 1'b0;
      case (state)
        WAIT_REQUEST: begin
          if (cfg_req) begin
            if (coef_space) begin
              state <= COEF_WAIT;
            end else begin
              cfg_ack <= 1'b1;
              cfg_rdata <= cfg_we ? 16'd0 : read_value;
            end
          end
        end

        COEF_WAIT: begin
          if (coef_done) begin
            state <= WAIT_REQUEST;
            cfg_ack <= 1'b1;
            cfg_rdata <= cfg_we ? 16'd0 : coef_capture[16*cfg_addr[1:0] +: 16];
          end
        end
      endcase
    end
  end

  // Control registers behind one clock gate
  clock_gate u_gate (
    .clk         (clk),
    .enable      (control_write),
    .reset_active(reset_active),
    .test_scan_en(test_scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (reset_active) begin
      mute <= 1'b1;
      rate_drop <= 2'b00;
      gain_phase <= 4'd3;
      gain_period <= 4'd8;
    end else if (control_write) begin
      case (cfg_addr[1:0])
        2'd0: begin
          mute <= cfg_wdata[0];
          rate_drop <= cfg_wdata[2:1];
        end
        2'd1: gain_phase <= cfg_wdata[3:0];
        default: gain_period <= cfg_wdata[3:0];
      endcase
    end
  end

  // Register reads
  assign period_selected = period[index];

  always_comb begin
    read_value = 16'd0;
    case (cfg_addr)
      14'h1000: read_value = {13'd0, rate_drop, mute};
      14'h1001: read_value = {12'd0, gain_phase};
      14'h1002: read_value = {12'd0, gain_period};
      14'h1040: read_value = worst_cycles;
      default: begin
        if (cfg_addr[13:3] == 11'h202) begin
          read_value = {locked[index], 7'd0, drop_count[index]};
        end else if (cfg_addr[13:3] == 11'h204) begin
          read_value = period_selected[23:8];
        end else if (cfg_addr[13:1] == 13'h0818) begin
          read_value = {8'd0, error_count[cfg_addr[0]]};
        end
      end
    endcase
  end

endmodule
