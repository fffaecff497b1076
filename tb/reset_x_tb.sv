// Four-state reset test of the control outputs after resets of minimum length from an unknown start.
`timescale 1ns/1ps

module reset_x_tb #(
  parameter bit TOP = 1'b0   // kaslo_rda, else rda_port
);

  localparam string LEVEL = TOP ? "kaslo_rda" : "rda_port";
  localparam int LANES = TOP ? 16 : 2;
  localparam realtime CORE_PERIOD = 0.942;
  localparam realtime LANE_PERIOD = 3.2;
  localparam realtime HCLK_PERIOD = 2.5;

  // Minimum lengths from the interface note's reset table
  localparam int CORE_RESET_CORE = 128;
  localparam int CORE_RESET_HCLK = 32;
  localparam int LANE_RESET_LANE = 16;
  localparam int HRESET_HCLK = 32;
  localparam int HRESET_CORE = 32;

  // The clearing pass of the map takes 4096 / NUM_BANKS core cycles after
  // the core reset; the run goes on past it.
  localparam int CORE_CYCLES_AFTER = TOP ? 1500 : 300;

  logic             core_clk = 1'b0;
  logic             hclk = 1'b0;
  logic [LANES-1:0] lane_clk = '0;
  logic             core_rst_n = 1'b0;
  logic             hresetn = 1'b0;
  logic [LANES-1:0] lane_rst_n = '0;

  // Control outputs of either level, packed for the checks
  localparam int CORE_CONTROLS = TOP ? 4 : 6;
  logic [CORE_CONTROLS-1:0] core_controls;
  logic [CORE_CONTROLS-1:0] core_pulses;
  logic [1:0]               bus_controls;
  event                     finished;

  int errors = 0;
  int checks = 0;

  // CLOCKS
  // Functional periods, each lane clock at its own phase.
  initial forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
  initial begin
    #0.3;
    forever #(HCLK_PERIOD / 2) hclk = ~hclk;
  end
  for (genvar k = 0; k < LANES; k++) begin : g_lane_clock
    initial begin
      #(0.1 + 0.17 * k);
      forever #(LANE_PERIOD / 2) lane_clk[k] = ~lane_clk[k];
    end
  end

  // RESETS
  // All asserted from time 0, each released as soon as its minimum length
  // has passed in every clock that it names.
  initial begin
    fork
      repeat (CORE_RESET_CORE) @(posedge core_clk);
      if (TOP) repeat (CORE_RESET_HCLK) @(posedge hclk);
    join
    #0.1 core_rst_n = 1'b1;
  end

  initial begin
    fork
      repeat (HRESET_HCLK) @(posedge hclk);
      repeat (HRESET_CORE) @(posedge core_clk);
    join
    #0.1 hresetn = 1'b1;
  end

  for (genvar k = 0; k < LANES; k++) begin : g_lane_reset
    initial begin
      repeat (LANE_RESET_LANE) @(posedge lane_clk[k]);
      #0.1 lane_rst_n[k] = 1'b1;
    end
  end

  // DEVICE UNDER TEST
  // Inputs rest: idle lane words, no register request, no AHB transfer, no
  // frame start, the stream ready.
  if (TOP) begin : g_top
    logic [63:0] m_axis_tdata;
    logic        m_axis_tvalid;
    logic        m_axis_tlast;
    logic        strobe_chirp_done;
    logic        strobe_frame_done;
    logic        ahb_hreadyout;
    logic [31:0] ahb_hrdata;
    logic        ahb_hresp;
    logic [19:0] scan_out;

    kaslo_rda u_dut (
      .core_clk           (core_clk),
      .core_rst_n         (core_rst_n),
      .phy0_rxa_clk       (lane_clk[0]),
      .phy0_rxa_rst_n     (lane_rst_n[0]),
      .phy0_rxa_data      (16'hAAAA),
      .phy0_rxb_clk       (lane_clk[1]),
      .phy0_rxb_rst_n     (lane_rst_n[1]),
      .phy0_rxb_data      (16'hAAAA),
      .phy1_rxa_clk       (lane_clk[2]),
      .phy1_rxa_rst_n     (lane_rst_n[2]),
      .phy1_rxa_data      (16'hAAAA),
      .phy1_rxb_clk       (lane_clk[3]),
      .phy1_rxb_rst_n     (lane_rst_n[3]),
      .phy1_rxb_data      (16'hAAAA),
      .phy2_rxa_clk       (lane_clk[4]),
      .phy2_rxa_rst_n     (lane_rst_n[4]),
      .phy2_rxa_data      (16'hAAAA),
      .phy2_rxb_clk       (lane_clk[5]),
      .phy2_rxb_rst_n     (lane_rst_n[5]),
      .phy2_rxb_data      (16'hAAAA),
      .phy3_rxa_clk       (lane_clk[6]),
      .phy3_rxa_rst_n     (lane_rst_n[6]),
      .phy3_rxa_data      (16'hAAAA),
      .phy3_rxb_clk       (lane_clk[7]),
      .phy3_rxb_rst_n     (lane_rst_n[7]),
      .phy3_rxb_data      (16'hAAAA),
      .phy4_rxa_clk       (lane_clk[8]),
      .phy4_rxa_rst_n     (lane_rst_n[8]),
      .phy4_rxa_data      (16'hAAAA),
      .phy4_rxb_clk       (lane_clk[9]),
      .phy4_rxb_rst_n     (lane_rst_n[9]),
      .phy4_rxb_data      (16'hAAAA),
      .phy5_rxa_clk       (lane_clk[10]),
      .phy5_rxa_rst_n     (lane_rst_n[10]),
      .phy5_rxa_data      (16'hAAAA),
      .phy5_rxb_clk       (lane_clk[11]),
      .phy5_rxb_rst_n     (lane_rst_n[11]),
      .phy5_rxb_data      (16'hAAAA),
      .phy6_rxa_clk       (lane_clk[12]),
      .phy6_rxa_rst_n     (lane_rst_n[12]),
      .phy6_rxa_data      (16'hAAAA),
      .phy6_rxb_clk       (lane_clk[13]),
      .phy6_rxb_rst_n     (lane_rst_n[13]),
      .phy6_rxb_data      (16'hAAAA),
      .phy7_rxa_clk       (lane_clk[14]),
      .phy7_rxa_rst_n     (lane_rst_n[14]),
      .phy7_rxa_data      (16'hAAAA),
      .phy7_rxb_clk       (lane_clk[15]),
      .phy7_rxb_rst_n     (lane_rst_n[15]),
      .phy7_rxb_data      (16'hAAAA),
      .m_axis_tdata       (m_axis_tdata),
      .m_axis_tvalid      (m_axis_tvalid),
      .m_axis_tlast       (m_axis_tlast),
      .m_axis_tready      (1'b1),
      .strobe_frame_start (1'b0),
      .strobe_chirp_done  (strobe_chirp_done),
      .strobe_frame_done  (strobe_frame_done),
      .hclk               (hclk),
      .hresetn            (hresetn),
      .ahb_hsel           (1'b0),
      .ahb_haddr          (12'h0),
      .ahb_htrans         (2'b00),
      .ahb_hwrite         (1'b0),
      .ahb_hsize          (3'd2),
      .ahb_hwdata         (32'h0),
      .ahb_hready         (1'b1),
      .ahb_hreadyout      (ahb_hreadyout),
      .ahb_hrdata         (ahb_hrdata),
      .ahb_hresp          (ahb_hresp),
      .scan_mode          (1'b0),
      .scan_en            (1'b0),
      .scan_in            (20'h0),
      .scan_out           (scan_out)
    );

    assign core_controls = {m_axis_tvalid, m_axis_tlast, strobe_chirp_done, strobe_frame_done};
    assign core_pulses = {m_axis_tvalid, 1'b0, strobe_chirp_done, strobe_frame_done};
    assign bus_controls = {ahb_hreadyout, ahb_hresp};

    // Data outputs may stay unknown while their valid is low.
    always @(finished)
      $display("data outputs: m_axis_tdata %s, ahb_hrdata %s", state(m_axis_tdata), state(ahb_hrdata));
  end
  else begin : g_port
    logic        part_valid;
    logic [3:0]  part_frame;
    logic [7:0]  part_range;
    logic [5:0]  part_chirp;
    logic [31:0] part_i;
    logic [31:0] part_q;
    logic        cfg_ack;
    logic [31:0] cfg_rdata;
    logic        stat_ready;
    logic [1:0]  stat_lock;
    logic        stat_chirp_lost;
    logic [2:0]  scan_out;

    rda_port u_dut (
      .core_clk        (core_clk),
      .core_rst_n      (core_rst_n),
      .rxa_clk         (lane_clk[0]),
      .rxa_rst_n       (lane_rst_n[0]),
      .rxa_data        (16'hAAAA),
      .rxb_clk         (lane_clk[1]),
      .rxb_rst_n       (lane_rst_n[1]),
      .rxb_data        (16'hAAAA),
      .part_valid      (part_valid),
      .part_frame      (part_frame),
      .part_range      (part_range),
      .part_chirp      (part_chirp),
      .part_i          (part_i),
      .part_q          (part_q),
      .cfg_req         (1'b0),
      .cfg_write       (1'b0),
      .cfg_addr        (4'h0),
      .cfg_wdata       (32'h0),
      .cfg_ack         (cfg_ack),
      .cfg_rdata       (cfg_rdata),
      .stat_ready      (stat_ready),
      .stat_lock       (stat_lock),
      .stat_chirp_lost (stat_chirp_lost),
      .scan_mode       (1'b0),
      .scan_en         (1'b0),
      .scan_in         (3'h0),
      .scan_out        (scan_out)
    );

    assign core_controls = {part_valid, cfg_ack, stat_ready, stat_lock, stat_chirp_lost};
    assign core_pulses = {part_valid, cfg_ack, 1'b0, 2'b00, stat_chirp_lost};
    assign bus_controls = 2'b00;

    always @(finished)
      $display("data outputs: part_frame %s, part_range %s, part_chirp %s, part_i %s, part_q %s, cfg_rdata %s",
               state(part_frame), state(part_range), state(part_chirp), state(part_i), state(part_q),
               state(cfg_rdata));
  end

  function automatic string state(logic [63:0] value);
    return $isunknown(value) ? "unknown" : "known";
  endfunction

  // CHECKS
  // A reset acts at the second edge of its clock after assertion, so from
  // the third edge on the valid outputs and strobes are low. Every control
  // output must be known from then on, through the release and after it.
  function automatic void fail(string text);
    errors++;
    if (errors <= 10)
      $display("%0.3f ns: %s", $realtime, text);
  endfunction

  int core_edges = 0;
  int hclk_edges = 0;

  always @(posedge core_clk)
    core_edges++;
  always @(posedge hclk)
    hclk_edges++;

  always @(negedge core_clk) begin
    if (core_edges >= 3) begin
      checks++;
      if ($isunknown(core_controls))
        fail($sformatf("core control outputs unknown: %b", core_controls));
      else if (core_pulses != '0)
        fail($sformatf("a valid or strobe is high with no traffic: %b", core_pulses));
    end
  end

  always @(negedge hclk) begin
    if (TOP && hclk_edges >= 3) begin
      checks++;
      if ($isunknown(bus_controls))
        fail($sformatf("AHB control outputs unknown: %b", bus_controls));
      else if (!bus_controls[1] && !hresetn)
        fail("ahb_hreadyout is low in reset");
      else if (bus_controls[0])
        fail("ahb_hresp is high with no transfer");
    end
  end

  // RUN
  initial begin
    #0.05;
    if (!$isunknown({core_controls, bus_controls})) begin
      $display("the control outputs are known before the first clock edge, so the run did not start from X");
      errors++;
    end
    wait (core_rst_n && hresetn && &lane_rst_n);
    repeat (CORE_CYCLES_AFTER) @(posedge core_clk);
    @(negedge core_clk);
    $display("%s after %0d core cycles: controls %b, bus %b", LEVEL, core_edges, core_controls, bus_controls);
    -> finished;
    #0;
    if (TOP && bus_controls !== 2'b10)
      fail($sformatf("ahb_hreadyout and ahb_hresp at rest are %b, not 10", bus_controls));
    if (!TOP && core_controls[3] !== 1'b1)
      fail("stat_ready is not high after the resets");
    $display("%0d checks, %0d errors", checks, errors);
    if (errors != 0 || checks == 0) begin
      $display("RESET X FAIL");
      $fatal(1, "the control outputs were not all known and at rest");
    end
    $display("RESET X PASS");
    $finish;
  end

endmodule
