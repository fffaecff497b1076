// Global register file and the request path to the port registers.
module rda_regs #(
  parameter int NUM_BANKS = 4,
  parameter int SAT_BITS = 2
) (
  input  logic                          clk,
  input  logic                          rst_n,

  // BRIDGE CORE SIDE
  input  logic                          req,
  input  logic                          write,
  input  logic [11:0]                   addr,
  input  logic [31:0]                   wdata,
  output logic                          ack,
  output logic [31:0]                   rdata,

  // FRAME CONTROL
  output logic [7:0]                    cfg_port_en,
  output logic [6:0]                    cfg_chirps,
  output logic [3:0]                    cfg_frame_num,
  output logic [31:0]                   cfg_timeout,
  output logic                          cmd_start,
  output logic                          cmd_abort,
  input  logic [2:0]                    status_state,
  input  logic                          status_start_pending,
  input  logic [7:0]                    status_missing,
  input  logic                          status_timed_out,
  input  logic [15:0]                   fft_cycles,
  input  logic [6:0]                    chirps_done,

  // EVENT COUNTS
  input  logic [7:0]                    port_drop,
  input  logic [NUM_BANKS*SAT_BITS-1:0] bank_saturations,

  // PORT REGISTER BUS
  output logic                          cfg_req,
  output logic                          cfg_write,
  output logic [3:0]                    cfg_addr,
  output logic [31:0]                   cfg_wdata,
  output logic [7:0]                    cfg_select,
  input  logic                          cfg_ack,
  input  logic [31:0]                   cfg_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h4B52_4441;

  // DECODE
  logic       global_space;
  logic       port_space;
  logic [2:0] port_index;
  logic       global_write;

  assign global_space = (addr[11:8] == 4'h0);
  assign port_space = (addr[11:10] == 2'b00) && (addr[9:8] != 2'b00) && (addr[9:8] != 2'b11);
  assign port_index = addr[8:6] ^ 3'b100;
  assign global_write = req && write && global_space;

  // RW REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_port_en <= 8'hFF;
      cfg_chirps <= 7'h40;
      cfg_frame_num <= 4'h0;
      cfg_timeout <= '0;
    end
    else if (global_write) begin
      if (addr[7:2] == 6'h01) begin
        cfg_port_en <= wdata[7:0];
        cfg_chirps <= wdata[14:8];
        cfg_frame_num <= wdata[19:16];
      end
      if (addr[7:2] == 6'h02)
        cfg_timeout <= wdata;
    end
  end

  // FRAME COMMANDS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_start <= 1'b0;
      cmd_abort <= 1'b0;
    end
    else begin
      cmd_start <= global_write && (addr[7:2] == 6'h08) && wdata[0];
      cmd_abort <= global_write && (addr[7:2] == 6'h08) && wdata[1];
    end
  end

  // DROPPED PARTIALS
  logic [7:0]  drop_q;
  logic [3:0]  drop_count;
  logic [3:0]  drop_sum;
  logic [16:0] dropped_next;
  logic [15:0] dropped;

  always_comb begin
    drop_count = '0;
    for (int n = 0; n < 8; n++)
      drop_count = drop_count + {3'd0, drop_q[n]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_q <= '0;
      drop_sum <= '0;
    end
    else begin
      drop_q <= port_drop;
      drop_sum <= drop_count;
    end
  end

  assign dropped_next = {1'b0, dropped} + {13'd0, drop_sum};

  always_ff @(posedge clk) begin
    if (!rst_n)
      dropped <= '0;
    else if (global_write && addr[7:2] == 6'h04)
      dropped <= '0;
    else
      dropped <= dropped_next[16] ? 16'hFFFF : dropped_next[15:0];
  end

  // SATURATIONS
  localparam int SUM_BITS = SAT_BITS + $clog2(NUM_BANKS);

  logic [NUM_BANKS*SAT_BITS-1:0] saturations_q;
  logic [SUM_BITS-1:0]           saturation_sum;
  logic [SUM_BITS-1:0]           saturation_total;
  logic [16:0]                   saturated_next;
  logic [15:0]                   saturated;

  always_comb begin
    saturation_total = '0;
    for (int b = 0; b < NUM_BANKS; b++)
      saturation_total = saturation_total + SUM_BITS'(saturations_q[b*SAT_BITS +: SAT_BITS]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      saturations_q <= '0;
      saturation_sum <= '0;
    end
    else begin
      saturations_q <= bank_saturations;
      saturation_sum <= saturation_total;
    end
  end

  assign saturated_next = {1'b0, saturated} + 17'(saturation_sum);

  always_ff @(posedge clk) begin
    if (!rst_n)
      saturated <= '0;
    else if (global_write && addr[7:2] == 6'h05)
      saturated <= '0;
    else
      saturated <= saturated_next[16] ? 16'hFFFF : saturated_next[15:0];
  end

  // GLOBAL READ
  logic [31:0] global_rdata;

  always_comb begin
    global_rdata = '0;
    case (addr[7:2])
      6'h00: global_rdata = ID_VALUE;
      6'h01: global_rdata = {12'd0, cfg_frame_num, 1'b0, cfg_chirps, cfg_port_en};
      6'h02: global_rdata = cfg_timeout;
      6'h03: global_rdata = {15'd0, status_timed_out, status_missing, 4'd0, status_start_pending, status_state};
      6'h04: global_rdata = {16'd0, dropped};
      6'h05: global_rdata = {16'd0, saturated};
      6'h06: global_rdata = {16'd0, fft_cycles};
      6'h07: global_rdata = {25'd0, chirps_done};
      default: global_rdata = '0;
    endcase
    if (!global_space)
      global_rdata = '0;
  end

  // PORT REQUESTS
  logic port_wait;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_req <= 1'b0;
      port_wait <= 1'b0;
    end
    else begin
      cfg_req <= req && port_space;
      if (req && port_space)
        port_wait <= 1'b1;
      else if (cfg_ack)
        port_wait <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (req) begin
      cfg_write <= write;
      cfg_addr <= addr[5:2];
      cfg_wdata <= wdata;
      cfg_select <= 8'b1 << port_index;
    end
  end

  // ANSWER
  always_ff @(posedge clk) begin
    if (!rst_n)
      ack <= 1'b0;
    else
      ack <= (req && !port_space) || (port_wait && cfg_ack);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      rdata <= '0;
    else if (req && !port_space)
      rdata <= (write) ? '0 : global_rdata;
    else if (port_wait && cfg_ack)
      rdata <= cfg_rdata;
  end

endmodule
