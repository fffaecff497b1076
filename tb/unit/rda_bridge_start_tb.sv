// Unit testbench of the AHB bridge from a random start state, with one of its two resets asserted alone.
`timescale 1ns/1ps
module rda_bridge_start_tb;

  parameter int RESET = 0;                   // 0 hresetn, 1 core reset
  parameter int SEED  = 1;

  localparam realtime HCLK_HALF = 1.25;
  localparam realtime CORE_HALF = 0.4705;
  localparam int      SETTLE    = 10;        // hclk edges until the random state is flushed

  // CLOCKS AND RESETS
  // The reset under test is low from time 0 and passes its synchronizer. The
  // other domain is never reset, so its synchronized reset is tied high.
  logic hclk = 1'b0;
  logic core_clk = 1'b0;
  logic hresetn = (RESET != 0);
  logic core_rst_raw_n = (RESET != 1);
  logic hclk_rst_n;
  logic core_rst_n;
  logic bus_rst_core_n;
  logic hclk_rst_sync_n;
  logic core_rst_sync_n;
  logic bus_rst_core_sync_n;

  initial begin
    #(0.13 * SEED);
    forever #HCLK_HALF hclk = ~hclk;
  end

  always #CORE_HALF core_clk = ~core_clk;

  rda_reset_sync u_hclk_reset (
    .clk       (hclk),
    .rst_n_in  (hresetn),
    .scan_mode (1'b0),
    .rst_n_out (hclk_rst_sync_n)
  );

  rda_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_raw_n),
    .scan_mode (1'b0),
    .rst_n_out (core_rst_sync_n)
  );

  rda_reset_sync u_bus_core_reset (
    .clk       (core_clk),
    .rst_n_in  (hclk_rst_sync_n),
    .scan_mode (1'b0),
    .rst_n_out (bus_rst_core_sync_n)
  );

  assign hclk_rst_n = (RESET == 0) ? hclk_rst_sync_n : 1'b1;
  assign bus_rst_core_n = (RESET == 0) ? bus_rst_core_sync_n : 1'b1;
  assign core_rst_n = (RESET == 1) ? core_rst_sync_n : 1'b1;

  // Partitions leave reset a few cycles after the top.
  logic [5:0] partition_ready = '0;
  logic       core_ready;

  always @(posedge core_clk)
    partition_ready <= core_rst_n ? {partition_ready[4:0], 1'b1} : '0;

  assign core_ready = partition_ready[5];

  // DUT
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        req;
  logic        write;
  logic [11:0] addr;
  logic [31:0] wdata;
  logic        ack = 1'b0;
  logic [31:0] rdata = '0;

  rda_ahb_bridge dut (
    .hclk, .hclk_rst_n, .hresetn,
    .ahb_hsel, .ahb_haddr, .ahb_htrans, .ahb_hwrite, .ahb_hsize, .ahb_hwdata,
    .ahb_hready (ahb_hreadyout),
    .ahb_hreadyout, .ahb_hrdata, .ahb_hresp,
    .core_clk, .core_rst_n, .bus_rst_core_n, .core_ready,
    .req, .write, .addr, .wdata, .ack, .rdata
  );

  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      if (errors <= 20)
        $display("MISS at %t: %s", $realtime, message);
    end
  endtask

  // CORE REGISTER MODEL
  // Every request after the settling time must be one that the master
  // issued and that may reach a register, in order.
  logic [31:0] memory [1024];
  int          core_latency = 1;
  bit          core_pending = 1'b0;
  int          core_wait = 0;
  logic        core_write_q;
  logic [11:0] core_addr_q;
  logic [31:0] core_wdata_q;
  int          early_requests = 0;
  int          core_accesses = 0;
  bit          settled = 1'b0;
  logic [44:0] expected_access[$];           // {write, addr, wdata}

  always @(posedge core_clk) begin
    ack <= 1'b0;
    if (!core_rst_n) begin
      core_pending = 1'b0;
    end
    else begin
      if (req) begin
        if (!settled)
          early_requests++;
        else if (expected_access.size() == 0)
          check(1'b0, $sformatf("core request (write %0d, address %03h) with no transfer", write, addr));
        else begin
          check(expected_access[0] == {write, addr, write ? wdata : 32'h0},
                $sformatf("core request %0d %03h %08h, expected %0d %03h %08h", write, addr, wdata,
                          expected_access[0][44], expected_access[0][43:32], expected_access[0][31:0]));
          void'(expected_access.pop_front());
        end
        core_pending = 1'b1;
        core_wait = core_latency;
        core_write_q = write;
        core_addr_q = addr;
        core_wdata_q = wdata;
        core_accesses++;
      end
      else if (core_pending) begin
        core_wait--;
        if (core_wait <= 0) begin
          if (core_write_q)
            memory[core_addr_q[11:2]] = core_wdata_q;
          rdata <= memory[core_addr_q[11:2]];
          ack <= 1'b1;
          core_pending = 1'b0;
        end
      end
    end
  end

  // RESPONSE SHAPE
  // From the third hclk edge of hresetn, HREADYOUT is high and HRESP low,
  // also in the data phase of an address phase taken in the reset. HRDATA is
  // cleared one edge later. Once settled, the bridge shows no response while
  // no transfer is open.
  bit   bus_open = 1'b0;
  logic hresp_before = 1'b0;
  logic hreadyout_before = 1'b1;
  int   low_edges = 0;
  int   edges = 0;

  always @(posedge hclk) begin
    edges++;
    if (low_edges >= 3) begin
      check(ahb_hresp === 1'b0, "HRESP high in hresetn");
      check(ahb_hreadyout === 1'b1, "HREADYOUT low in hresetn");
    end
    if (low_edges >= 4)
      check(ahb_hrdata === '0, $sformatf("HRDATA %08h in hresetn", ahb_hrdata));

    if (settled && hresetn) begin
      if (!bus_open)
        check(ahb_hreadyout && !ahb_hresp, "response with no transfer open");
      if (ahb_hresp && ahb_hreadyout)
        check(hresp_before && !hreadyout_before, "ERROR second cycle without the first");
      if (hresp_before && !hreadyout_before)
        check(ahb_hresp && ahb_hreadyout, "ERROR first cycle not followed by the second");
    end

    low_edges = (hresetn === 1'b0) ? low_edges + 1 : 0;
    hresp_before = ahb_hresp;
    hreadyout_before = ahb_hreadyout;
  end

  // AHB MASTER
  task automatic hclk_edge();
    @(posedge hclk);
    #0.1;
  endtask

  task automatic transfer(input bit is_write, input logic [11:0] address, input logic [2:0] size,
                          input logic [31:0] data, input bit reaches_core, output logic response,
                          output logic [31:0] result);
    int waited = 0;
    bus_open = 1'b1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = is_write;
    ahb_hsize = size;
    @(posedge hclk);
    while (!ahb_hreadyout)
      @(posedge hclk);
    if (reaches_core)
      expected_access.push_back({is_write, address, is_write ? data : 32'h0});
    #0.1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = is_write ? data : 32'hX;
    @(posedge hclk);
    while (!ahb_hreadyout && waited < 400) begin
      @(posedge hclk);
      waited++;
    end
    check(ahb_hreadyout, $sformatf("transfer at %03h never ended", address));
    response = ahb_hresp;
    result = ahb_hrdata;
    #0.1;
    bus_open = 1'b0;
  endtask

  task automatic expect_okay(input bit is_write, input logic [11:0] address, input logic [31:0] data, input string what);
    logic        response;
    logic [31:0] result;
    int          accesses_before;
    accesses_before = core_accesses;
    transfer(is_write, address, 3'd2, data, 1'b1, response, result);
    check(!response, $sformatf("%s: ERROR", what));
    if (!is_write && !response)
      check(result == data, $sformatf("%s: read %08h, expected %08h", what, result, data));
    repeat (4) @(posedge core_clk);
    check(core_accesses == accesses_before + 1,
          $sformatf("%s: %0d core accesses", what, core_accesses - accesses_before));
  endtask

  task automatic expect_error(input bit is_write, input logic [11:0] address, input logic [2:0] size, input string what);
    logic        response;
    logic [31:0] result;
    int          accesses_before;
    accesses_before = core_accesses;
    transfer(is_write, address, size, 32'hBAD0_BAD0, 1'b0, response, result);
    check(response, $sformatf("%s: no ERROR", what));
    repeat (20) @(posedge core_clk);
    check(core_accesses == accesses_before, $sformatf("%s: reached the core", what));
  endtask

  // START STATE
  initial begin
    #0.01;
    $display("bridge start, seed %0d: bus state %0d, request %b, core state %0d, answer %b, flag %b",
             SEED, dut.bus_state, dut.request_h, dut.core_state, dut.answer_c, dut.ready_c);
  end

  // TESTS
  int          length;
  int          release_edge;
  logic        response;
  logic [31:0] result;
  int          accesses_before;

  initial begin
    $timeformat(-9, 3, " ns", 0);
    for (int a = 0; a < 1024; a++)
      memory[a] = 32'hC0DE_0000 + a;

    repeat (SETTLE) @(posedge hclk);
    settled = 1'b1;
    $display("bridge start, seed %0d: %0d core requests from the random state before settling", SEED, early_requests);

    if (RESET == 0) begin
      // hresetn alone: held 32 to 71 hclk cycles, with an address phase in it
      // that must be answered OKAY without reaching a register
      length = 32 + $urandom % 40;
      #0.1;
      accesses_before = core_accesses;
      transfer(1'b1, 12'h0C0, 3'd2, 32'hDEAD_0000 + SEED, 1'b0, response, result);
      check(!response, "address phase in hresetn: ERROR");
      repeat (12) @(posedge core_clk);
      check(core_accesses == accesses_before, "address phase in hresetn reached the core");
      while (edges < length)
        hclk_edge();
      hresetn = 1'b1;

      // first transfer at the first, second or third edge after the release
      release_edge = 1 + $urandom % 3;
      repeat (release_edge - 1) hclk_edge();
      expect_okay(1'b1, 12'h044, 32'hA500_0000 + SEED, $sformatf("write at edge %0d after hresetn", release_edge));
      expect_okay(1'b0, 12'h044, 32'hA500_0000 + SEED, "read back");
      expect_okay(1'b0, 12'h0C0, memory[12'h0C0 >> 2], "read of the address written in hresetn");
    end
    else begin
      // core reset alone: held 128 to 327 core cycles, with a read and a
      // write in it that must get ERROR
      length = 128 + $urandom % 200;
      #0.1;
      expect_error(1'b0, 12'h040, 3'd2, "read in the core reset");
      expect_error(1'b1, 12'h040, 3'd2, "write in the core reset");
      check(!dut.ready_h, "core-ready flag set in the core reset");
      while ($realtime < length * 2 * CORE_HALF)
        @(posedge core_clk);
      #0.05;
      core_rst_raw_n = 1'b1;

      // first transfer in the first hclk cycle of the flag
      release_edge = 0;
      while (!dut.ready_h && release_edge < 200) begin
        hclk_edge();
        release_edge++;
      end
      check(dut.ready_h, "core-ready flag never rose");
      expect_okay(1'b0, 12'h040, memory[12'h040 >> 2], "read in the first cycle of the flag");
      expect_okay(1'b1, 12'h044, 32'hA600_0000 + SEED, "write after the flag");
      expect_okay(1'b0, 12'h044, 32'hA600_0000 + SEED, "read back");
    end

    // plain traffic after the reset
    expect_error(1'b1, 12'h048, 3'd1, "halfword write");
    for (int i = 0; i < 4; i++) begin
      expect_okay(1'b1, 12'h100 + 4 * i, $urandom, $sformatf("write %0d", i));
      expect_okay(1'b0, 12'h100 + 4 * i, memory[(12'h100 + 4 * i) >> 2], $sformatf("read %0d", i));
    end
    repeat (40) @(posedge hclk);
    check(expected_access.size() == 0, $sformatf("%0d transfers never reached the core", expected_access.size()));

    $display("bridge start, seed %0d: %s alone for %0d cycles, first transfer %0d edges after the release",
             SEED, (RESET == 0) ? "hresetn" : "core reset", length, release_edge);
    if (errors == 0)
      $display("BENCH PASS rda_bridge_start");
    else begin
      $display("BENCH FAIL rda_bridge_start, %0d misses", errors);
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #20000;
    $display("BENCH FAIL rda_bridge_start: time limit");
    $fatal(1);
  end

endmodule
