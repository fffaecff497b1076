// Port registers of one partition on the cfg_ request bus.
module rda_port_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_req,
  input  logic         cfg_write,
  input  logic [3:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,
  output logic         track_en,
  output logic [3:0]   kp,
  output logic [3:0]   ki,
  output logic [7:0]   cal_bin,
  output logic [15:0]  ref_phase,
  output logic [127:0] weights,
  input  logic [1:0]   lock,
  input  logic [1:0]   loop_state,
  input  logic [15:0]  nco_freq,
  input  logic [15:0]  nco_phase,
  input  logic [15:0]  tone_phase,
  input  logic [1:0]   ev_lost,
  input  logic [1:0]   ev_bad_header,
  input  logic [1:0]   ev_mismatch,
  input  logic [1:0]   ev_overflow
);

  // REGISTER INDEX (byte offset / 4)
  localparam logic [3:0] PORT_CTRL   = 4'h0;
  localparam logic [3:0] CAL_BIN     = 4'h1;
  localparam logic [3:0] REF_PHASE   = 4'h2;
  localparam logic [3:0] WEIGHT0     = 4'h4;
  localparam logic [3:0] WEIGHT1     = 4'h5;
  localparam logic [3:0] WEIGHT2     = 4'h6;
  localparam logic [3:0] WEIGHT3     = 4'h7;
  localparam logic [3:0] PORT_STATUS = 4'h8;
  localparam logic [3:0] LOST_CHIRPS = 4'h9;
  localparam logic [3:0] LINK_ERRORS = 4'hA;
  localparam logic [3:0] NCO_FREQ    = 4'hB;
  localparam logic [3:0] NCO_PHASE   = 4'hC;
  localparam logic [3:0] TONE_PHASE  = 4'hD;

  // REQUEST REGISTER
  logic        request;
  logic        request_write;
  logic [3:0]  request_addr;
  logic [31:0] request_data;
  logic        write_now;

  always_ff @(posedge clk) begin
    if (!rst_n)
      request <= 1'b0;
    else
      request <= cfg_req;
  end

  always_ff @(posedge clk) begin
    if (cfg_req) begin
      request_write <= cfg_write;
      request_addr  <= cfg_addr;
      request_data  <= cfg_wdata;
    end
  end

  assign write_now = request & request_write;

  // CONTROL REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      track_en  <= 1'b0;
      kp        <= 4'd1;
      ki        <= 4'd3;
      cal_bin   <= 8'd0;
      ref_phase <= 16'd0;
      weights   <= {4{32'h0000_7FFF}};
    end else if (write_now) begin
      case (request_addr)
        PORT_CTRL: begin
          track_en <= request_data[0];
          kp       <= request_data[7:4];
          ki       <= request_data[11:8];
        end
        CAL_BIN:   cal_bin   <= request_data[7:0];
        REF_PHASE: ref_phase <= request_data[15:0];
        WEIGHT0:   weights[31:0]   <= request_data;
        WEIGHT1:   weights[63:32]  <= request_data;
        WEIGHT2:   weights[95:64]  <= request_data;
        WEIGHT3:   weights[127:96] <= request_data;
        default: ;
      endcase
    end
  end

  // EVENT COUNTERS
  // A write clears a counter and wins over a count in the same cycle.
  logic [15:0] lost_count;
  logic [7:0]  bad_header_count;
  logic [7:0]  mismatch_count;
  logic [7:0]  overflow_count;
  logic        clear_lost;
  logic        clear_link;

  assign clear_lost = write_now & (request_addr == LOST_CHIRPS);
  assign clear_link = write_now & (request_addr == LINK_ERRORS);

  function automatic logic [15:0] count16(input logic [15:0] count, input logic [1:0] events);
    logic [16:0] sum;
    sum = {1'b0, count} + 17'(events);
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  function automatic logic [7:0] count8(input logic [7:0] count, input logic [1:0] events);
    logic [8:0] sum;
    sum = {1'b0, count} + 9'(events);
    return sum[8] ? 8'hFF : sum[7:0];
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n || clear_lost)
      lost_count <= 16'd0;
    else
      lost_count <= count16(lost_count, ev_lost);
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear_link) begin
      bad_header_count <= 8'd0;
      mismatch_count   <= 8'd0;
      overflow_count   <= 8'd0;
    end else begin
      bad_header_count <= count8(bad_header_count, ev_bad_header);
      mismatch_count   <= count8(mismatch_count, ev_mismatch);
      overflow_count   <= count8(overflow_count, ev_overflow);
    end
  end

  // READ DATA
  logic [31:0] read_value;

  always_comb begin
    case (request_addr)
      PORT_CTRL:   read_value = {20'd0, ki, kp, 3'd0, track_en};
      CAL_BIN:     read_value = {24'd0, cal_bin};
      REF_PHASE:   read_value = {16'd0, ref_phase};
      WEIGHT0:     read_value = weights[31:0];
      WEIGHT1:     read_value = weights[63:32];
      WEIGHT2:     read_value = weights[95:64];
      WEIGHT3:     read_value = weights[127:96];
      PORT_STATUS: read_value = {28'd0, loop_state, lock};
      LOST_CHIRPS: read_value = {16'd0, lost_count};
      LINK_ERRORS: read_value = {8'd0, overflow_count, mismatch_count, bad_header_count};
      NCO_FREQ:    read_value = {16'd0, nco_freq};
      NCO_PHASE:   read_value = {16'd0, nco_phase};
      TONE_PHASE:  read_value = {16'd0, tone_phase};
      default:     read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ack   <= 1'b0;
      cfg_rdata <= 32'd0;
    end else begin
      cfg_ack   <= request;
      cfg_rdata <= (request && !request_write) ? read_value : 32'd0;
    end
  end

endmodule
