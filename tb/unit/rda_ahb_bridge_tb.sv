// Unit testbench of the AHB bridge with asynchronous hclk and core clock and both resets.
`timescale 1ns/1ps
module rda_ahb_bridge_tb;

  parameter real HCLK_PHASE = 0.37;

  localparam realtime HCLK_HALF = 1.25;
  localparam realtime CORE_HALF = 0.4705;

  // CLOCKS AND RESETS
  logic hclk = 1'b0;
  logic core_clk = 1'b0;
  logic hresetn = 1'b0;
  logic core_rst_raw_n = 1'b0;
  logic hclk_rst_n;
  logic core_rst_n;
  logic bus_rst_core_n;

  initial begin
    #HCLK_PHASE;
    forever #HCLK_HALF hclk = ~hclk;
  end

  always #CORE_HALF core_clk = ~core_clk;

  rda_reset_sync u_hclk_reset (
    .clk       (hclk),
    .rst_n_in  (hresetn),
    .scan_mode (1'b0),
    .rst_n_out (hclk_rst_n)
  );

  rda_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_raw_n),
    .scan_mode (1'b0),
    .rst_n_out (core_rst_n)
  );

  rda_reset_sync u_bus_core_reset (
    .clk       (core_clk),
    .rst_n_in  (hclk_rst_n),
    .scan_mode (1'b0),
    .rst_n_out (bus_rst_core_n)
  );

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
  logic        ack;
  logic [31:0] rdata;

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
      $display("MISS at %0t: %s", $time, message);
    end
  endtask

  // CORE REGISTER MODEL
  // Registers keep their values through either reset.
  logic [31:0] memory [1024];
  int          core_latency = 1;
  int          core_accesses = 0;
  int          core_writes = 0;
  bit          core_pending = 1'b0;
  int          core_wait = 0;
  logic        core_write_q;
  logic [11:0] core_addr_q;
  logic [31:0] core_wdata_q;

  initial begin
    ack = 1'b0;
    rdata = '0;
  end

  always @(posedge core_clk) begin
    ack <= 1'b0;
    if (!core_rst_n) begin
      core_pending = 1'b0;
    end
    else begin
      if (req) begin
        check(!core_pending, "core request while an access is open");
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
          if (core_write_q) begin
            memory[core_addr_q[11:2]] = core_wdata_q;
            core_writes++;
          end
          rdata <= memory[core_addr_q[11:2]];
          ack <= 1'b1;
          core_pending = 1'b0;
        end
      end
    end
  end

  // RESPONSE SHAPE
  logic hresp_before = 1'b0;
  logic hreadyout_before = 1'b1;
  int   low_edges = 0;
  bit   was_running = 1'b0;

  // From the third edge of hresetn low, HREADYOUT is high and HRESP low. At
  // power-on the bridge starts unknown and takes one edge more.
  always @(posedge hclk) begin
    if (hclk_rst_n === 1'b1) begin
      if (ahb_hresp && ahb_hreadyout)
        check(hresp_before && !hreadyout_before, "ERROR second cycle without the first");
      if (hresp_before && !hreadyout_before)
        check(ahb_hresp && ahb_hreadyout, "ERROR first cycle not followed by the second");
    end
    if (low_edges >= (was_running ? 3 : 4))
      check(ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0, "HREADYOUT not high in reset");
    low_edges = (hresetn === 1'b0) ? low_edges + 1 : 0;
    was_running |= (hclk_rst_n === 1'b1);
    hresp_before = ahb_hresp;
    hreadyout_before = ahb_hreadyout;
  end

  // AHB MASTER
  // A transfer is issued after the hclk edge and its address phase is taken
  // at the next edge with HREADY high.
  task automatic hclk_edge();
    @(posedge hclk);
    #0.1;
  endtask

  task automatic transfer(input bit is_write, input logic [11:0] address, input logic [2:0] size,
                          input logic [31:0] data, output logic response, output logic [31:0] result);
    int waited = 0;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = is_write;
    ahb_hsize = size;
    @(posedge hclk);
    while (!ahb_hreadyout)
      @(posedge hclk);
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
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] data, input logic response_expected, input string what);
    logic response;
    logic [31:0] result;
    transfer(1'b1, address, 3'd2, data, response, result);
    check(response == response_expected, $sformatf("%s: write response %0d", what, response));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] data, input logic response_expected, input string what);
    logic response;
    logic [31:0] result;
    transfer(1'b0, address, 3'd2, '0, response, result);
    check(response == response_expected, $sformatf("%s: read response %0d", what, response));
    if (!response_expected && !response)
      check(result == data, $sformatf("%s: read %08h, expected %08h", what, result, data));
  endtask

  task automatic expect_error(input bit is_write, input logic [11:0] address, input logic [2:0] size, input string what);
    logic response;
    logic [31:0] result;
    int accesses_before;
    accesses_before = core_accesses;
    transfer(is_write, address, size, 32'hBAD0_BAD0, response, result);
    check(response, $sformatf("%s: no ERROR", what));
    repeat (20) @(posedge core_clk);
    check(core_accesses == accesses_before, $sformatf("%s: reached the core", what));
  endtask

  task automatic core_reset(input int core_cycles);
    core_rst_raw_n = 1'b0;
    repeat (core_cycles) @(posedge core_clk);
    #0.05;
    core_rst_raw_n = 1'b1;
  endtask

  task automatic wait_ready();
    int waited = 0;
    while (!dut.ready_h && waited < 200) begin
      @(posedge hclk);
      waited++;
    end
    check(dut.ready_h, "core-ready flag never rose");
    #0.1;
  endtask

  task automatic check_rest(input string what);
    repeat (12) @(posedge hclk);
    check(!dut.request_h && !dut.answer_c && !dut.answer_h, $sformatf("%s: handshake not at rest", what));
  endtask

  // An address phase at the given hclk edge of hresetn, then IDLE. Every
  // cycle from the phase to the release must show HREADYOUT high and HRESP
  // low, and the write must not reach the core side.
  task automatic phase_in_hresetn(input int edge_index, input int length);
    int writes_before;
    int wait_cycles;
    writes_before = core_writes;
    wait_cycles = 0;
    hresetn = 1'b0;
    repeat (edge_index - 1) hclk_edge();
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = 12'h08C;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    hclk_edge();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = 32'h4400_0000 + edge_index;
    for (int index = edge_index; index <= length; index++) begin
      if (!ahb_hreadyout || ahb_hresp)
        wait_cycles++;
      if (index < length)
        hclk_edge();
    end
    check(wait_cycles == 0, $sformatf("address phase at edge %0d of hresetn: %0d cycles with HREADYOUT low or HRESP high",
                                      edge_index, wait_cycles));
    hresetn = 1'b1;
    ahb_hwdata = 'x;
    repeat (4) hclk_edge();
    check(core_writes == writes_before,
          $sformatf("address phase at edge %0d of hresetn reached the core", edge_index));
    expect_read(12'h08C, 32'hC0DE_0023, 1'b0, $sformatf("register kept after the phase at edge %0d of hresetn", edge_index));
  endtask

  // TESTS
  logic        response;
  logic [31:0] result;
  int          writes_before;
  int          accesses_before;
  realtime     started;

  initial begin
    for (int a = 0; a < 1024; a++)
      memory[a] = 32'hC0DE_0000 + a;

    repeat (40) @(posedge hclk);
    hresetn = 1'b1;

    // the flag is clear while the core is still in reset
    repeat (5) @(posedge hclk);
    #0.1;
    expect_error(1'b0, 12'h000, 3'd2, "read before the core is out of reset");
    core_rst_raw_n = 1'b1;

    // first hclk cycle after the flag rises
    while (!dut.ready_h)
      hclk_edge();
    expect_read(12'h010, 32'hC0DE_0004, 1'b0, "read in the first cycle of the flag");

    // plain accesses
    expect_write(12'h040, 32'h1234_5678, 1'b0, "write");
    expect_read(12'h040, 32'h1234_5678, 1'b0, "read back");
    core_latency = 14;
    expect_write(12'h104, 32'h0BAD_F00D, 1'b0, "slow write");
    expect_read(12'h104, 32'h0BAD_F00D, 1'b0, "slow read");
    core_latency = 1;

    // back-to-back write and read, the read's address phase in the write's data phase
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = 12'h048;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    @(posedge hclk);
    #0.1;
    ahb_hwdata = 32'h4848_4848;
    ahb_hwrite = 1'b0;
    @(posedge hclk);
    while (!ahb_hreadyout)
      @(posedge hclk);
    check(!ahb_hresp, "back-to-back write");
    #0.1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = 'x;
    @(posedge hclk);
    while (!ahb_hreadyout)
      @(posedge hclk);
    check(!ahb_hresp && ahb_hrdata == 32'h4848_4848, "back-to-back read");
    #0.1;

    // sizes and alignment
    for (int size = 0; size < 8; size++)
      if (size != 2)
        expect_error(1'b1, 12'h040, 3'(size), $sformatf("size %0d", size));
    expect_error(1'b1, 12'h041, 3'd2, "address offset 1");
    expect_error(1'b0, 12'h042, 3'd2, "address offset 2");
    expect_error(1'b1, 12'h043, 3'd2, "address offset 3");
    expect_read(12'h040, 32'h1234_5678, 1'b0, "value kept after ERRORs");

    // core reset, access during it and in the first cycle of the flag
    for (int offset = 0; offset < 6; offset++) begin
      fork
        core_reset(128);
      join_none
      repeat (4 + offset) @(posedge hclk);
      #0.1;
      expect_error(1'b0, 12'h040, 3'd2, $sformatf("read during core reset, offset %0d", offset));
      wait (core_rst_raw_n);
      wait_ready();
      expect_write(12'h044, 32'hA000_0000 + offset, 1'b0, $sformatf("write at the flag, offset %0d", offset));
      expect_read(12'h044, 32'hA000_0000 + offset, 1'b0, "read after the flag");
    end

    // an address phase in the last cycle before the flag rises gets ERROR
    fork
      core_reset(128);
    join_none
    repeat (10) @(posedge hclk);
    while (!dut.u_ready_sync.stage) begin
      @(posedge hclk);
      #0.1;
    end
    transfer(1'b0, 12'h040, 3'd2, '0, response, result);
    check(response, "address phase before the flag rose");
    expect_read(12'h040, 32'h1234_5678, 1'b0, "read right after");

    // core reset while an access waits, at every stage of the handshake
    core_latency = 30;
    for (int offset = 0; offset < 24; offset++) begin
      fork
        begin
          repeat (3 + offset) @(posedge core_clk);
          core_reset(128);
        end
      join_none
      transfer(1'b0, 12'h040, 3'd2, '0, response, result);
      check(response || result == 32'h1234_5678, $sformatf("core reset at offset %0d gave wrong data", offset));
      check(!core_rst_raw_n, $sformatf("core reset at offset %0d: transfer still waiting at the end of the reset", offset));
      wait (core_rst_raw_n);
      check_rest($sformatf("core reset at offset %0d", offset));
      wait_ready();
      expect_read(12'h040, 32'h1234_5678, 1'b0, $sformatf("read after core reset at offset %0d", offset));
    end
    core_latency = 1;

    // hresetn alone in mid-access: the core side finishes the write
    core_latency = 20;
    for (int offset = 0; offset < 16; offset++) begin
      writes_before = core_writes;
      ahb_hsel = 1'b1;
      ahb_htrans = 2'b10;
      ahb_haddr = 12'h080;
      ahb_hwrite = 1'b1;
      ahb_hsize = 3'd2;
      hclk_edge();
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      ahb_hwdata = 32'h7700_0000 + offset;
      repeat (1 + offset) hclk_edge();
      hresetn = 1'b0;
      ahb_hwdata = 'x;
      repeat (32) hclk_edge();
      hresetn = 1'b1;
      if (offset % 2 == 0)
        repeat (2) hclk_edge();
      if (core_writes > writes_before)
        expect_read(12'h080, 32'h7700_0000 + offset, 1'b0, $sformatf("hresetn at offset %0d: write finished", offset));
      else
        check(offset < 3, $sformatf("hresetn at offset %0d: write lost after it reached the core side", offset));
      check_rest($sformatf("hresetn at offset %0d", offset));
      expect_write(12'h084, 32'h6600_0000 + offset, 1'b0, "write after hresetn");
      expect_read(12'h084, 32'h6600_0000 + offset, 1'b0, "read after hresetn");
    end
    core_latency = 1;

    // a transfer in the first cycle after hresetn waits for the synchronizer
    hresetn = 1'b0;
    repeat (32) hclk_edge();
    hresetn = 1'b1;
    accesses_before = core_accesses;
    expect_read(12'h084, 32'h6600_000F, 1'b0, "read in the first cycle after hresetn");
    check(core_accesses == accesses_before + 1, "read in the first cycle after hresetn reached the core once");

    // address phase at the first to third edge after hresetn rises: the first
    // two fall while the bridge is still held in reset by its synchronizer
    for (int edge_index = 1; edge_index <= 3; edge_index++) begin
      hresetn = 1'b0;
      repeat (32) hclk_edge();
      hresetn = 1'b1;
      repeat (edge_index - 1) hclk_edge();
      writes_before = core_writes;
      expect_write(12'h088, 32'h5500_0000 + edge_index, 1'b0,
                   $sformatf("write at edge %0d after hresetn", edge_index));
      check(core_writes == writes_before + 1,
            $sformatf("write at edge %0d after hresetn reached the core once", edge_index));
      expect_read(12'h088, 32'h5500_0000 + edge_index, 1'b0,
                  $sformatf("read back the write at edge %0d after hresetn", edge_index));

      hresetn = 1'b0;
      repeat (32) hclk_edge();
      hresetn = 1'b1;
      repeat (edge_index - 1) hclk_edge();
      expect_error(1'b1, 12'h088, 3'd1, $sformatf("halfword write at edge %0d after hresetn", edge_index));
      expect_read(12'h088, 32'h5500_0000 + edge_index, 1'b0,
                  $sformatf("value kept after the ERROR at edge %0d", edge_index));
    end

    // both resets together, then a transfer in the first cycle after
    fork
      core_reset(128);
    join_none
    hresetn = 1'b0;
    repeat (48) @(posedge hclk);
    hresetn = 1'b1;
    #0.1;
    wait (core_rst_raw_n);
    wait_ready();
    accesses_before = core_accesses;
    expect_read(12'h044, 32'hA000_0005, 1'b0, "read after both resets");
    check(core_accesses == accesses_before + 1, "one core access for one transfer");

    // address phase inside hresetn, from the third edge to the last: a
    // zero-wait OKAY that reaches no register
    for (int edge_index = 3; edge_index <= 47; edge_index++) begin
      if (edge_index == 9)
        edge_index = 46;
      phase_in_hresetn(edge_index, 47);
    end

    // hresetn alone from a stuck core side: the unused state code with the
    // answer set, and an access with no register request behind it
    for (int stuck = 0; stuck < 2; stuck++) begin
      @(posedge core_clk);
      #0.1;
      if (stuck == 0) begin
        force dut.core_state = type(dut.core_state)'(3);
        force dut.answer_c = 1'b1;
      end
      else
        force dut.core_state = dut.CS_ACCESS;
      @(posedge core_clk);
      #0.1;
      release dut.core_state;
      release dut.answer_c;
      hresetn = 1'b0;
      repeat (33) hclk_edge();
      hresetn = 1'b1;
      started = $realtime;
      expect_read(12'h000, 32'hC0DE_0000, 1'b0, $sformatf("read after hresetn from stuck core state %0d", stuck));
      check($realtime - started < 24 * 2 * HCLK_HALF,
            $sformatf("read after hresetn from stuck core state %0d took %0.1f ns", stuck, $realtime - started));
      check_rest($sformatf("hresetn from stuck core state %0d", stuck));
    end

    repeat (10) @(posedge hclk);
    if (errors == 0)
      $display("BENCH PASS rda_ahb_bridge");
    else begin
      $display("BENCH FAIL rda_ahb_bridge, %0d misses", errors);
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #400000;
    $display("BENCH FAIL rda_ahb_bridge: time limit");
    $fatal(1);
  end

endmodule
