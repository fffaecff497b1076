// Scan shift test that streams a pseudo-random pattern through every chain at once.
`timescale 1ns/1ps

module scan_shift_tb;

  // LEVEL, CHAINS, LENGTH, INVERT and CLOCK, written from the netlist
  `include "scan_chains.svh"

  localparam int CLOCKS = (LEVEL == "kaslo_rda") ? 18 : 3;
  localparam realtime PERIOD = 10.0;
  localparam int EXTRA = 32;

  function automatic int longest();
    int result = 0;
    for (int c = 0; c < CHAINS; c++)
      result = (LENGTH[c] > result) ? LENGTH[c] : result;
    return result;
  endfunction

  localparam int CYCLES = longest() + EXTRA;

  logic [CLOCKS-1:0] clock = '0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic              scan_mode = 1'b1;
  logic              scan_en = 1'b1;

  // Raw resets stay asserted, since scan_mode must hold them off.
  logic              reset_n = 1'b0;

  int compared [CHAINS];
  int mismatches [CHAINS];
  bit done [CHAINS];

  // CLOCKS
  // Every clock at 100 MHz from its own port, each at its own phase so that
  // a chain that crossed clocks would lose or gain a stage.
  for (genvar k = 0; k < CLOCKS; k++) begin : g_clock
    initial begin
      #(1.0 + 0.45 * k);
      forever begin
        clock[k] = 1'b1;
        #(PERIOD / 2);
        clock[k] = 1'b0;
        #(PERIOD / 2);
      end
    end
  end

  // DEVICE UNDER TEST
  if (LEVEL == "kaslo_rda") begin : g_top
    logic [63:0] m_axis_tdata;
    logic        m_axis_tvalid;
    logic        m_axis_tlast;
    logic        strobe_chirp_done;
    logic        strobe_frame_done;
    logic        ahb_hreadyout;
    logic [31:0] ahb_hrdata;
    logic        ahb_hresp;

    kaslo_rda u_dut (
      .core_clk           (clock[16]),
      .core_rst_n         (reset_n),
      .phy0_rxa_clk       (clock[0]),
      .phy0_rxa_rst_n     (reset_n),
      .phy0_rxa_data      (16'h0),
      .phy0_rxb_clk       (clock[1]),
      .phy0_rxb_rst_n     (reset_n),
      .phy0_rxb_data      (16'h0),
      .phy1_rxa_clk       (clock[2]),
      .phy1_rxa_rst_n     (reset_n),
      .phy1_rxa_data      (16'h0),
      .phy1_rxb_clk       (clock[3]),
      .phy1_rxb_rst_n     (reset_n),
      .phy1_rxb_data      (16'h0),
      .phy2_rxa_clk       (clock[4]),
      .phy2_rxa_rst_n     (reset_n),
      .phy2_rxa_data      (16'h0),
      .phy2_rxb_clk       (clock[5]),
      .phy2_rxb_rst_n     (reset_n),
      .phy2_rxb_data      (16'h0),
      .phy3_rxa_clk       (clock[6]),
      .phy3_rxa_rst_n     (reset_n),
      .phy3_rxa_data      (16'h0),
      .phy3_rxb_clk       (clock[7]),
      .phy3_rxb_rst_n     (reset_n),
      .phy3_rxb_data      (16'h0),
      .phy4_rxa_clk       (clock[8]),
      .phy4_rxa_rst_n     (reset_n),
      .phy4_rxa_data      (16'h0),
      .phy4_rxb_clk       (clock[9]),
      .phy4_rxb_rst_n     (reset_n),
      .phy4_rxb_data      (16'h0),
      .phy5_rxa_clk       (clock[10]),
      .phy5_rxa_rst_n     (reset_n),
      .phy5_rxa_data      (16'h0),
      .phy5_rxb_clk       (clock[11]),
      .phy5_rxb_rst_n     (reset_n),
      .phy5_rxb_data      (16'h0),
      .phy6_rxa_clk       (clock[12]),
      .phy6_rxa_rst_n     (reset_n),
      .phy6_rxa_data      (16'h0),
      .phy6_rxb_clk       (clock[13]),
      .phy6_rxb_rst_n     (reset_n),
      .phy6_rxb_data      (16'h0),
      .phy7_rxa_clk       (clock[14]),
      .phy7_rxa_rst_n     (reset_n),
      .phy7_rxa_data      (16'h0),
      .phy7_rxb_clk       (clock[15]),
      .phy7_rxb_rst_n     (reset_n),
      .phy7_rxb_data      (16'h0),
      .m_axis_tdata       (m_axis_tdata),
      .m_axis_tvalid      (m_axis_tvalid),
      .m_axis_tlast       (m_axis_tlast),
      .m_axis_tready      (1'b0),
      .strobe_frame_start (1'b0),
      .strobe_chirp_done  (strobe_chirp_done),
      .strobe_frame_done  (strobe_frame_done),
      .hclk               (clock[17]),
      .hresetn            (reset_n),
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
      .scan_mode          (scan_mode),
      .scan_en            (scan_en),
      .scan_in            (scan_in),
      .scan_out           (scan_out)
    );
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

    rda_port u_dut (
      .core_clk        (clock[2]),
      .core_rst_n      (reset_n),
      .rxa_clk         (clock[0]),
      .rxa_rst_n       (reset_n),
      .rxa_data        (16'h0),
      .rxb_clk         (clock[1]),
      .rxb_rst_n       (reset_n),
      .rxb_data        (16'h0),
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
      .scan_mode       (scan_mode),
      .scan_en         (scan_en),
      .scan_in         (scan_in),
      .scan_out        (scan_out)
    );
  end

  // SHIFT AND COMPARE
  // Each chain takes a new bit at the falling edge of its clock. After
  // rising edge j the chain's output holds the bit taken at edge
  // j - LENGTH + 1, inverted when the chain's parity is odd.
  for (genvar c = 0; c < CHAINS; c++) begin : g_chain
    initial begin
      bit pattern [$];
      automatic bit [31:0] lfsr = 32'h9E37_79B9 ^ (32'(c) * 32'h0101_0101);
      logic expected;

      if (CLOCK[c] < 0 || CLOCK[c] >= CLOCKS)
        $fatal(1, "chain %0d has no clock of its own (index %0d)", c, CLOCK[c]);

      for (int k = 0; k <= CYCLES; k++) begin
        @(negedge clock[CLOCK[c]]);
        if (k >= LENGTH[c]) begin
          expected = pattern[k - LENGTH[c]] ^ INVERT[c];
          compared[c]++;
          if (scan_out[c] !== expected) begin
            mismatches[c]++;
            if (mismatches[c] <= 4)
              $display("chain %0d: bit %0d came out as %b, expected %b", c, k - LENGTH[c], scan_out[c], expected);
          end
        end
        if (k < CYCLES) begin
          lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
          pattern.push_back(lfsr[0]);
          scan_in[c] = lfsr[0];
        end
      end
      done[c] = 1'b1;
    end
  end

  // RESULTS
  initial begin
    automatic int failed = 0;
    $display("scan shift of %s: %0d chains, %0d cycles at %0.1f ns", LEVEL, CHAINS, CYCLES, PERIOD);
    fork
      for (int c = 0; c < CHAINS; c++)
        wait (done[c]);
      begin
        #((CYCLES + 10) * PERIOD);
        $display("time-out: the chains did not finish");
        failed++;
      end
    join_any
    disable fork;
    $display("%5s %6s %6s %8s %10s", "chain", "length", "parity", "compared", "mismatches");
    for (int c = 0; c < CHAINS; c++) begin
      $display("%5d %6d %6s %8d %10d", c, LENGTH[c], INVERT[c] ? "odd" : "even", compared[c], mismatches[c]);
      if (!done[c] || mismatches[c] != 0 || compared[c] != CYCLES - LENGTH[c] + 1)
        failed++;
    end
    if (failed != 0) begin
      $display("SCAN SHIFT FAIL");
      $fatal(1, "%0d chains failed", failed);
    end
    $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
