// Testbench of the top from a random start state, with the core reset asserted alone.
`timescale 1ns/1ps
module kaslo_rda_start_tb;

  parameter int SEED = 1;

  localparam realtime CORE_HALF = 0.4705;
  localparam realtime HCLK_HALF = 1.25;
  localparam realtime LANE_HALF = 1.6;
  localparam int      SETTLE    = 12;        // hclk edges until the bridge's random state is flushed
  localparam int      BEATS     = 16384;

  localparam logic [11:0] ID          = 12'h000;
  localparam logic [11:0] FRAME_CFG   = 12'h004;
  localparam logic [11:0] TIMEOUT     = 12'h008;
  localparam logic [11:0] STATUS      = 12'h00C;
  localparam logic [11:0] DROPPED     = 12'h010;
  localparam logic [11:0] SATURATED   = 12'h014;
  localparam logic [11:0] FFT_CYCLES  = 12'h018;
  localparam logic [11:0] CHIRPS_DONE = 12'h01C;

  // CLOCKS AND RESETS
  // Only the core reset is ever low. hresetn and every lane reset stay high
  // from time 0, and every clock runs.
  logic        core_clk = 1'b0;
  logic        hclk = 1'b0;
  logic [15:0] lane_clk = '0;
  logic        core_rst_n = 1'b0;

  always #CORE_HALF core_clk = ~core_clk;

  initial begin
    #(0.11 * SEED);
    forever #HCLK_HALF hclk = ~hclk;
  end

  for (genvar lane = 0; lane < 16; lane++) begin : g_lane
    initial begin
      #(0.19 * lane + 0.07 * SEED);
      forever #LANE_HALF lane_clk[lane] = ~lane_clk[lane];
    end
  end

  // DUT
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tready = 1'b0;
  logic        strobe_frame_start = 1'b0;
  logic        strobe_chirp_done;
  logic        strobe_frame_done;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic [19:0] scan_out;

  kaslo_rda dut (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .phy0_rxa_clk        (lane_clk[0]),
    .phy0_rxa_rst_n      (1'b1),
    .phy0_rxa_data       (16'hAAAA),
    .phy0_rxb_clk        (lane_clk[1]),
    .phy0_rxb_rst_n      (1'b1),
    .phy0_rxb_data       (16'hAAAA),
    .phy1_rxa_clk        (lane_clk[2]),
    .phy1_rxa_rst_n      (1'b1),
    .phy1_rxa_data       (16'hAAAA),
    .phy1_rxb_clk        (lane_clk[3]),
    .phy1_rxb_rst_n      (1'b1),
    .phy1_rxb_data       (16'hAAAA),
    .phy2_rxa_clk        (lane_clk[4]),
    .phy2_rxa_rst_n      (1'b1),
    .phy2_rxa_data       (16'hAAAA),
    .phy2_rxb_clk        (lane_clk[5]),
    .phy2_rxb_rst_n      (1'b1),
    .phy2_rxb_data       (16'hAAAA),
    .phy3_rxa_clk        (lane_clk[6]),
    .phy3_rxa_rst_n      (1'b1),
    .phy3_rxa_data       (16'hAAAA),
    .phy3_rxb_clk        (lane_clk[7]),
    .phy3_rxb_rst_n      (1'b1),
    .phy3_rxb_data       (16'hAAAA),
    .phy4_rxa_clk        (lane_clk[8]),
    .phy4_rxa_rst_n      (1'b1),
    .phy4_rxa_data       (16'hAAAA),
    .phy4_rxb_clk        (lane_clk[9]),
    .phy4_rxb_rst_n      (1'b1),
    .phy4_rxb_data       (16'hAAAA),
    .phy5_rxa_clk        (lane_clk[10]),
    .phy5_rxa_rst_n      (1'b1),
    .phy5_rxa_data       (16'hAAAA),
    .phy5_rxb_clk        (lane_clk[11]),
    .phy5_rxb_rst_n      (1'b1),
    .phy5_rxb_data       (16'hAAAA),
    .phy6_rxa_clk        (lane_clk[12]),
    .phy6_rxa_rst_n      (1'b1),
    .phy6_rxa_data       (16'hAAAA),
    .phy6_rxb_clk        (lane_clk[13]),
    .phy6_rxb_rst_n      (1'b1),
    .phy6_rxb_data       (16'hAAAA),
    .phy7_rxa_clk        (lane_clk[14]),
    .phy7_rxa_rst_n      (1'b1),
    .phy7_rxa_data       (16'hAAAA),
    .phy7_rxb_clk        (lane_clk[15]),
    .phy7_rxb_rst_n      (1'b1),
    .phy7_rxb_data       (16'hAAAA),
    .m_axis_tdata        (m_axis_tdata),
    .m_axis_tvalid       (m_axis_tvalid),
    .m_axis_tlast        (m_axis_tlast),
    .m_axis_tready       (m_axis_tready),
    .strobe_frame_start  (strobe_frame_start),
    .strobe_chirp_done   (strobe_chirp_done),
    .strobe_frame_done   (strobe_frame_done),
    .hclk                (hclk),
    .hresetn             (1'b1),
    .ahb_hsel            (ahb_hsel),
    .ahb_haddr           (ahb_haddr),
    .ahb_htrans          (ahb_htrans),
    .ahb_hwrite          (ahb_hwrite),
    .ahb_hsize           (ahb_hsize),
    .ahb_hwdata          (ahb_hwdata),
    .ahb_hready          (ahb_hreadyout),
    .ahb_hreadyout       (ahb_hreadyout),
    .ahb_hrdata          (ahb_hrdata),
    .ahb_hresp           (ahb_hresp),
    .scan_mode           (1'b0),
    .scan_en             (1'b0),
    .scan_in             (20'd0),
    .scan_out            (scan_out)
  );

  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      if (errors <= 20)
        $display("MISS at %t: %s", $realtime, message);
    end
  endtask

  // EDGE COUNTS
  // Counted on the falling edge, so a rising edge sees the number of rising
  // edges before it.
  int core_edges = 0;
  int hclk_edges = 0;

  always @(negedge core_clk)
    core_edges++;

  always @(negedge hclk)
    hclk_edges++;

  // START STATE
  int words_set = 0;

  initial begin
    #0.01;
    for (int address = 0; address < 256; address++)
      words_set += (dut.g_bank[0].u_bank.g_sram[0].u_sram.u_macro.mem[address] != '0);
    $display("top start, seed %0d: bank 0 SRAM 0 starts with %0d of 256 words nonzero, frame phase %0d, m_axis_tvalid %b",
             SEED, words_set, dut.u_frame_ctrl.phase, m_axis_tvalid);
  end

  // The design's own assertions are held off until the reset has reached
  // every register, because the random start can break them at the first
  // edge.
  initial begin
    $assertoff(0, dut);
    wait (core_edges >= 3);
    $asserton(0, dut);
  end

  // STREAM AND STROBES
  // From the third core edge of the reset the valid outputs and strobes are
  // low, and m_axis_tdata is 0 one edge later. A beat once offered stays
  // until it is taken.
  bit          released = 1'b0;
  int          chirp_strobes = 0;
  int          frame_strobes = 0;
  int          beats = 0;
  logic [63:0] beat_before;
  logic        waiting_before = 1'b0;
  logic [3:0]  frame_number;

  always @(posedge core_clk) begin
    if (!released && core_edges >= 3)
      check(!m_axis_tvalid && !m_axis_tlast && !strobe_chirp_done && !strobe_frame_done,
            "stream valid, last or a strobe high in the core reset");
    if (!released && core_edges >= 4)
      check(m_axis_tdata == '0, $sformatf("m_axis_tdata %h in the core reset", m_axis_tdata));

    if (released) begin
      if (waiting_before)
        check(m_axis_tvalid && m_axis_tdata == beat_before, "beat withdrawn or changed before it was taken");
      if (!m_axis_tvalid)
        check(!m_axis_tlast, "m_axis_tlast without m_axis_tvalid");
      if (m_axis_tvalid && m_axis_tready) begin
        check(m_axis_tdata == {4'd0, frame_number, 8'(beats / 64), 6'(beats % 64), 6'd0, 36'd0},
              $sformatf("beat %0d is %h, expected only zeros at range %0d Doppler %0d", beats, m_axis_tdata,
                        beats / 64, beats % 64));
        check(m_axis_tlast == (beats % 64 == 63), $sformatf("m_axis_tlast wrong on beat %0d", beats));
        beats++;
      end
      chirp_strobes += strobe_chirp_done;
      frame_strobes += strobe_frame_done;
      if (strobe_frame_done)
        check(beats == BEATS, $sformatf("frame done after %0d beats", beats));
    end
    waiting_before = m_axis_tvalid && !m_axis_tready;
    beat_before = m_axis_tdata;
  end

  always @(posedge core_clk)
    m_axis_tready <= ($urandom % 4) != 0;

  // AHB RESPONSES
  // Once settled, the bridge shows no response while no transfer is open.
  bit   bus_open = 1'b0;
  logic hresp_before = 1'b0;
  logic hreadyout_before = 1'b1;

  always @(posedge hclk) begin
    if (hclk_edges >= SETTLE) begin
      if (!bus_open)
        check(ahb_hreadyout && !ahb_hresp, "AHB response with no transfer open");
      if (ahb_hresp && ahb_hreadyout)
        check(hresp_before && !hreadyout_before, "ERROR second cycle without the first");
      if (hresp_before && !hreadyout_before)
        check(ahb_hresp && ahb_hreadyout, "ERROR first cycle not followed by the second");
    end
    hresp_before = ahb_hresp;
    hreadyout_before = ahb_hreadyout;
  end

  // AHB MASTER
  task automatic hclk_edge();
    @(posedge hclk);
    #0.1;
  endtask

  task automatic transfer(input bit is_write, input logic [11:0] address, input logic [31:0] data,
                          output logic response, output logic [31:0] result);
    int waited = 0;
    bus_open = 1'b1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = is_write;
    @(posedge hclk);
    while (!ahb_hreadyout)
      @(posedge hclk);
    #0.1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = is_write ? data : 32'h0;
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

  task automatic expect_read(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                             input string what);
    logic        response;
    logic [31:0] result;
    transfer(1'b0, address, '0, response, result);
    check(!response, $sformatf("%s: ERROR", what));
    if (!response)
      check((result & mask) == value, $sformatf("%s: read %08h, expected %08h under mask %08h", what, result, value, mask));
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] data, input string what);
    logic        response;
    logic [31:0] result;
    transfer(1'b1, address, data, response, result);
    check(!response, $sformatf("%s: ERROR", what));
  endtask

  task automatic expect_error(input bit is_write, input logic [11:0] address, input logic [31:0] data,
                              input string what);
    logic        response;
    logic [31:0] result;
    transfer(is_write, address, data, response, result);
    check(response, $sformatf("%s: no ERROR", what));
  endtask

  // TEST
  int          length;
  int          flag_edges;
  logic [11:0] port;

  initial begin
    $timeformat(-9, 3, " ns", 0);
    frame_number = 4'($urandom);

    // core reset alone from time 0, 128 to 227 core cycles, with a read and
    // a write in it that must get ERROR and not act
    length = 128 + $urandom % 100;
    while (hclk_edges < SETTLE)
      hclk_edge();
    expect_error(1'b0, STATUS, '0, "read in the core reset");
    expect_error(1'b1, FRAME_CFG, 32'h0000_0400, "write in the core reset");
    while (core_edges < length)
      @(posedge core_clk);
    #0.2;
    core_rst_n = 1'b1;
    released = 1'b1;

    // frame start at the third core edge after the release, kept pending
    // through the clearing pass
    repeat (2) @(posedge core_clk);
    #0.2;
    strobe_frame_start = 1'b1;
    @(posedge core_clk);
    #0.2;
    strobe_frame_start = 1'b0;

    // first transfer in the first hclk cycle of the core-ready flag, then
    // the empty frame's settings, before the clearing pass ends
    flag_edges = 0;
    while (!dut.u_ahb_bridge.ready_h && flag_edges < 400) begin
      hclk_edge();
      flag_edges++;
    end
    check(dut.u_ahb_bridge.ready_h, "core-ready flag never rose");
    expect_read(STATUS, 32'h0001_FF0F, 32'h0000_0008, "STATUS in the first cycle of the flag (clear, start pending)");
    expect_read(FRAME_CFG, '1, 32'h0000_40FF, "FRAME_CFG");
    expect_write(FRAME_CFG, {12'd0, frame_number, 1'b0, 7'd4, 8'h00}, "FRAME_CFG write");
    expect_read(STATUS, 32'h0000_000F, 32'h0000_0008, "STATUS still clear with the start pending");

    // reset values of every register
    expect_read(ID, '1, 32'h4B52_4441, "ID");
    expect_read(TIMEOUT, '1, '0, "TIMEOUT");
    expect_read(DROPPED, '1, '0, "DROPPED");
    expect_read(SATURATED, '1, '0, "SATURATED");
    expect_read(FFT_CYCLES, '1, '0, "FFT_CYCLES");
    expect_read(CHIRPS_DONE, '1, '0, "CHIRPS_DONE");
    for (int n = 0; n < 8; n++) begin
      port = 12'h100 + 12'(n) * 12'h040;
      expect_read(port + 12'h00, '1, 32'h0000_0310, $sformatf("port %0d PORT_CTRL", n));
      expect_read(port + 12'h04, '1, '0, $sformatf("port %0d CAL_BIN", n));
      expect_read(port + 12'h08, '1, '0, $sformatf("port %0d REF_PHASE", n));
      for (int channel = 0; channel < 4; channel++)
        expect_read(port + 12'h10 + 12'(4 * channel), '1, 32'h0000_7FFF, $sformatf("port %0d WEIGHT%0d", n, channel));
      expect_read(port + 12'h20, 32'h0000_000C, '0, $sformatf("port %0d loop state", n));
      expect_read(port + 12'h24, '1, '0, $sformatf("port %0d LOST_CHIRPS", n));
      expect_read(port + 12'h28, '1, '0, $sformatf("port %0d LINK_ERRORS", n));
      expect_read(port + 12'h2C, '1, '0, $sformatf("port %0d NCO_FREQ", n));
      expect_read(port + 12'h30, '1, '0, $sformatf("port %0d NCO_PHASE", n));
      expect_read(port + 12'h34, '1, '0, $sformatf("port %0d TONE_PHASE", n));
    end

    // the empty frame runs its FFT and is read out as zeros
    wait (frame_strobes != 0);
    repeat (20) @(posedge core_clk);
    check(beats == BEATS, $sformatf("%0d beats read out, expected %0d", beats, BEATS));
    check(frame_strobes == 1, $sformatf("%0d frame strobes", frame_strobes));
    check(chirp_strobes == 4, $sformatf("%0d chirp strobes for an empty frame of 4 chirps", chirp_strobes));
    expect_read(STATUS, 32'h0001_FF0F, 32'h0000_0001, "STATUS after the frame (idle)");
    expect_read(DROPPED, '1, '0, "DROPPED after the frame");
    expect_read(SATURATED, '1, '0, "SATURATED after the frame");
    expect_read(CHIRPS_DONE, '1, 32'd4, "CHIRPS_DONE after the frame");

    $display("top start, seed %0d: core reset alone for %0d core cycles, flag %0d hclk edges after the release, frame %0d, %0d beats, end at %t",
             SEED, length, flag_edges, frame_number, beats, $realtime);
    if (errors == 0)
      $display("BENCH PASS kaslo_rda_start");
    else begin
      $display("BENCH FAIL kaslo_rda_start, %0d misses", errors);
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("BENCH FAIL kaslo_rda_start: time limit");
    $fatal(1);
  end

endmodule
