// Unit testbench of the global registers and the port register bus with its pipeline stages.
`timescale 1ns/1ps
module rda_regs_tb;

  localparam int NUM_BANKS = 4;
  localparam int SAT_BITS = 2;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  // BRIDGE SIDE
  logic        req = 1'b0;
  logic        write = 1'b0;
  logic [11:0] addr = '0;
  logic [31:0] wdata = '0;
  logic        ack;
  logic [31:0] rdata;

  // FRAME CONTROL SIDE
  logic [7:0]  cfg_port_en;
  logic [6:0]  cfg_chirps;
  logic [3:0]  cfg_frame_num;
  logic [31:0] cfg_timeout;
  logic        cmd_start;
  logic        cmd_abort;
  logic [2:0]  status_state = 3'd2;
  logic        status_start_pending = 1'b1;
  logic [7:0]  status_missing = 8'hA5;
  logic        status_timed_out = 1'b1;
  logic [15:0] fft_cycles = 16'd25017;
  logic [6:0]  chirps_done = 7'd37;

  logic [7:0]                    port_drop = '0;
  logic [NUM_BANKS*SAT_BITS-1:0] bank_saturations = '0;

  // PORT BUS
  logic        bus_req;
  logic        bus_write;
  logic [3:0]  bus_addr;
  logic [31:0] bus_wdata;
  logic [7:0]  bus_select;
  logic        bus_ack;
  logic [31:0] bus_rdata;

  rda_regs #(.NUM_BANKS(NUM_BANKS), .SAT_BITS(SAT_BITS)) dut (
    .clk, .rst_n, .req, .write, .addr, .wdata, .ack, .rdata,
    .cfg_port_en, .cfg_chirps, .cfg_frame_num, .cfg_timeout, .cmd_start, .cmd_abort,
    .status_state, .status_start_pending, .status_missing, .status_timed_out,
    .fft_cycles, .chirps_done, .port_drop, .bank_saturations,
    .cfg_req (bus_req), .cfg_write (bus_write), .cfg_addr (bus_addr),
    .cfg_wdata (bus_wdata), .cfg_select (bus_select),
    .cfg_ack (bus_ack), .cfg_rdata (bus_rdata)
  );

  // PIPELINE STAGES AS IN THE TOP
  logic        east_req;
  logic        east_write;
  logic [3:0]  east_addr;
  logic [31:0] east_wdata;
  logic [7:0]  east_select;
  logic        middle_req;
  logic        middle_write;
  logic [3:0]  middle_addr;
  logic [31:0] middle_wdata;
  logic [7:0]  middle_select;
  logic        middle_ack;
  logic [31:0] middle_rdata;
  logic        west_req;
  logic        west_write;
  logic [3:0]  west_addr;
  logic [31:0] west_wdata;
  logic [7:0]  west_select;
  logic        west_ack;
  logic [31:0] west_rdata;

  logic [7:0]      port_req;
  logic [7:0]      port_ack;
  logic [32*8-1:0] port_rdata;

  rda_cfg_pipe #(.ANSWERS(5)) u_pipe_east (
    .clk, .rst_n,
    .req_in (bus_req), .write_in (bus_write), .addr_in (bus_addr),
    .wdata_in (bus_wdata), .select_in (bus_select),
    .req_out (east_req), .write_out (east_write), .addr_out (east_addr),
    .wdata_out (east_wdata), .select_out (east_select),
    .ack_in ({middle_ack, port_ack[7:4]}),
    .rdata_in ({middle_rdata, port_rdata[32*4 +: 128]}),
    .ack_out (bus_ack), .rdata_out (bus_rdata)
  );

  rda_cfg_pipe #(.ANSWERS(1)) u_pipe_middle (
    .clk, .rst_n,
    .req_in (east_req), .write_in (east_write), .addr_in (east_addr),
    .wdata_in (east_wdata), .select_in (east_select),
    .req_out (middle_req), .write_out (middle_write), .addr_out (middle_addr),
    .wdata_out (middle_wdata), .select_out (middle_select),
    .ack_in (west_ack), .rdata_in (west_rdata),
    .ack_out (middle_ack), .rdata_out (middle_rdata)
  );

  rda_cfg_pipe #(.ANSWERS(4)) u_pipe_west (
    .clk, .rst_n,
    .req_in (middle_req), .write_in (middle_write), .addr_in (middle_addr),
    .wdata_in (middle_wdata), .select_in (middle_select),
    .req_out (west_req), .write_out (west_write), .addr_out (west_addr),
    .wdata_out (west_wdata), .select_out (west_select),
    .ack_in (port_ack[3:0]), .rdata_in (port_rdata[0 +: 128]),
    .ack_out (west_ack), .rdata_out (west_rdata)
  );

  assign port_req[3:0] = {4{west_req}} & west_select[3:0];
  assign port_req[7:4] = {4{east_req}} & east_select[7:4];

  // PARTITION MODELS
  // Each answers two cycles after its request and drives random read data
  // when idle, so a merge that ignores ack shows up.
  logic [31:0] port_memory [8][16];
  int          port_requests [8];

  for (genvar n = 0; n < 8; n++) begin : g_port
    logic        stage_req;
    logic        stage_write;
    logic [3:0]  stage_addr;
    logic [31:0] stage_wdata;
    logic        ack_q;
    logic [31:0] rdata_q;
    logic        pipe_write;
    logic [3:0]  pipe_addr;
    logic [31:0] pipe_wdata;

    assign pipe_write = (n < 4) ? west_write : east_write;
    assign pipe_addr = (n < 4) ? west_addr : east_addr;
    assign pipe_wdata = (n < 4) ? west_wdata : east_wdata;

    always @(posedge clk) begin
      stage_req <= rst_n && port_req[n];
      if (port_req[n]) begin
        stage_write <= pipe_write;
        stage_addr <= pipe_addr;
        stage_wdata <= pipe_wdata;
        port_requests[n] = port_requests[n] + 1;
      end
      ack_q <= stage_req;
      if (stage_req) begin
        if (stage_write)
          port_memory[n][stage_addr] = stage_wdata;
        rdata_q <= port_memory[n][stage_addr];
      end
      else
        rdata_q <= $urandom;
    end

    assign port_ack[n] = ack_q;
    assign port_rdata[32*n +: 32] = rdata_q;
  end

  // CHECKS
  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("MISS at %0t: %s", $time, message);
    end
  endtask

  task automatic tick(input int count = 1);
    repeat (count) @(negedge clk);
  endtask

  task automatic access(input bit is_write, input logic [11:0] address, input logic [31:0] data, output logic [31:0] result);
    int waited = 0;
    req = 1'b1;
    write = is_write;
    addr = address;
    wdata = data;
    tick();
    req = 1'b0;
    while (!ack && waited < 50) begin
      tick();
      waited++;
    end
    check(ack, $sformatf("no answer at %03h", address));
    result = rdata;
    tick();
  endtask

  task automatic write_reg(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    access(1'b1, address, data, unused);
  endtask

  task automatic expect_reg(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] value;
    access(1'b0, address, '0, value);
    check(value === expected, $sformatf("read %03h = %08h, expected %08h", address, value, expected));
  endtask

  int starts = 0;
  int aborts = 0;

  always @(posedge clk) begin
    if (cmd_start)
      starts++;
    if (cmd_abort)
      aborts++;
  end

  initial begin
    for (int n = 0; n < 8; n++) begin
      port_requests[n] = 0;
      for (int a = 0; a < 16; a++)
        port_memory[n][a] = 32'hDEAD_0000 | (n << 8) | a;
    end
    tick(4);
    rst_n = 1'b1;
    tick(2);

    // reset values and read-only registers
    expect_reg(12'h000, 32'h4B52_4441);
    expect_reg(12'h004, 32'h0000_40FF);
    expect_reg(12'h008, 32'h0000_0000);
    expect_reg(12'h00C, 32'h0001_A50A);
    expect_reg(12'h010, 32'h0000_0000);
    expect_reg(12'h014, 32'h0000_0000);
    expect_reg(12'h018, 32'd25017);
    expect_reg(12'h01C, 32'd37);
    expect_reg(12'h020, 32'h0000_0000);
    check(cfg_port_en == 8'hFF && cfg_chirps == 7'd64 && cfg_frame_num == 4'd0, "FRAME_CFG fields after reset");

    // read-write registers keep only their fields
    write_reg(12'h004, 32'hFFFF_FFFF);
    expect_reg(12'h004, 32'h000F_7FFF);
    write_reg(12'h004, 32'h0003_2005);
    check(cfg_port_en == 8'h05 && cfg_chirps == 7'd32 && cfg_frame_num == 4'd3, "FRAME_CFG fields");
    write_reg(12'h008, 32'h8765_4321);
    expect_reg(12'h008, 32'h8765_4321);
    check(cfg_timeout == 32'h8765_4321, "TIMEOUT value");

    // writes to read-only and unmapped addresses are ignored, reads give 0
    write_reg(12'h000, 32'h1234_5678);
    expect_reg(12'h000, 32'h4B52_4441);
    write_reg(12'h018, 32'h1234_5678);
    expect_reg(12'h018, 32'd25017);
    write_reg(12'h024, 32'hFFFF_FFFF);
    expect_reg(12'h024, 32'h0000_0000);
    expect_reg(12'h0FC, 32'h0000_0000);
    expect_reg(12'h300, 32'h0000_0000);
    expect_reg(12'hFFC, 32'h0000_0000);
    write_reg(12'h300, 32'hFFFF_FFFF);
    for (int n = 0; n < 8; n++)
      check(port_requests[n] == 0, "unmapped access reached a port");

    // frame commands
    write_reg(12'h020, 32'h0000_0001);
    write_reg(12'h020, 32'h0000_0002);
    write_reg(12'h020, 32'h0000_0003);
    write_reg(12'h020, 32'h0000_0000);
    check(starts == 2 && aborts == 2, $sformatf("FRAME_CMD gave %0d starts and %0d aborts", starts, aborts));

    // drop counter, up to eight a cycle
    port_drop = 8'b0000_0001;
    tick();
    port_drop = 8'hFF;
    tick();
    port_drop = 8'b1010_0000;
    tick();
    port_drop = '0;
    tick(4);
    expect_reg(12'h010, 32'd11);
    write_reg(12'h010, 32'h0);
    expect_reg(12'h010, 32'd0);

    // the clearing write wins over a count in the same cycle
    port_drop = 8'h03;
    tick(3);
    port_drop = '0;
    tick(4);
    expect_reg(12'h010, 32'd6);
    // The count of a pulse lands two cycles after it enters, here in the
    // cycle of the clearing write.
    port_drop = 8'h01;
    tick();
    port_drop = '0;
    tick();
    write_reg(12'h010, 32'h0);
    tick(4);
    expect_reg(12'h010, 32'd0);
    port_drop = 8'h01;
    tick();
    port_drop = '0;
    tick(3);
    expect_reg(12'h010, 32'd1);
    write_reg(12'h010, 32'h0);

    // saturation at the maximum
    port_drop = 8'hFF;
    tick(8200);
    port_drop = '0;
    tick(4);
    expect_reg(12'h010, 32'h0000_FFFF);
    write_reg(12'h010, 32'h0);
    tick(4);
    expect_reg(12'h010, 32'd0);

    // bank saturations
    bank_saturations = {2'd2, 2'd1, 2'd0, 2'd2};
    tick();
    bank_saturations = '0;
    tick(4);
    expect_reg(12'h014, 32'd5);
    bank_saturations = {2'd2, 2'd2, 2'd2, 2'd2};
    tick(8200);
    bank_saturations = '0;
    tick(4);
    expect_reg(12'h014, 32'h0000_FFFF);
    write_reg(12'h014, 32'h0);
    tick(4);
    expect_reg(12'h014, 32'd0);

    // port registers through the pipeline stages
    for (int n = 0; n < 8; n++)
      for (int a = 0; a < 16; a++)
        expect_reg(12'(12'h100 + 12'h40 * n + 4 * a), 32'hDEAD_0000 | (n << 8) | a);
    for (int n = 0; n < 8; n++)
      write_reg(12'(12'h100 + 12'h40 * n + 12'h10), 32'h5000_0000 + n);
    for (int n = 0; n < 8; n++) begin
      expect_reg(12'(12'h100 + 12'h40 * n + 12'h10), 32'h5000_0000 + n);
      check(port_memory[n][4] == 32'h5000_0000 + n, $sformatf("port %0d WEIGHT0", n));
      check(port_memory[n][5] == (32'hDEAD_0005 | (n << 8)), $sformatf("port %0d WEIGHT1 touched", n));
      check(port_requests[n] == 18, $sformatf("port %0d saw %0d requests", n, port_requests[n]));
    end

    tick(5);
    if (errors == 0)
      $display("BENCH PASS rda_regs");
    else begin
      $display("BENCH FAIL rda_regs, %0d misses", errors);
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("BENCH FAIL rda_regs: time limit");
    $fatal(1);
  end

endmodule
