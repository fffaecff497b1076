// Top of the range-Doppler accumulator: eight lane partitions, the map banks, FFT, readout and registers.
module kaslo_rda #(
  parameter int NUM_BANKS = 4
) (
  // CORE CLOCK
  input  logic                 core_clk,
  input  logic                 core_rst_n,

  // PHY LANES
  input  logic                 phy0_rxa_clk,
  input  logic                 phy0_rxa_rst_n,
  input  logic [15:0]          phy0_rxa_data,
  input  logic                 phy0_rxb_clk,
  input  logic                 phy0_rxb_rst_n,
  input  logic [15:0]          phy0_rxb_data,
  input  logic                 phy1_rxa_clk,
  input  logic                 phy1_rxa_rst_n,
  input  logic [15:0]          phy1_rxa_data,
  input  logic                 phy1_rxb_clk,
  input  logic                 phy1_rxb_rst_n,
  input  logic [15:0]          phy1_rxb_data,
  input  logic                 phy2_rxa_clk,
  input  logic                 phy2_rxa_rst_n,
  input  logic [15:0]          phy2_rxa_data,
  input  logic                 phy2_rxb_clk,
  input  logic                 phy2_rxb_rst_n,
  input  logic [15:0]          phy2_rxb_data,
  input  logic                 phy3_rxa_clk,
  input  logic                 phy3_rxa_rst_n,
  input  logic [15:0]          phy3_rxa_data,
  input  logic                 phy3_rxb_clk,
  input  logic                 phy3_rxb_rst_n,
  input  logic [15:0]          phy3_rxb_data,
  input  logic                 phy4_rxa_clk,
  input  logic                 phy4_rxa_rst_n,
  input  logic [15:0]          phy4_rxa_data,
  input  logic                 phy4_rxb_clk,
  input  logic                 phy4_rxb_rst_n,
  input  logic [15:0]          phy4_rxb_data,
  input  logic                 phy5_rxa_clk,
  input  logic                 phy5_rxa_rst_n,
  input  logic [15:0]          phy5_rxa_data,
  input  logic                 phy5_rxb_clk,
  input  logic                 phy5_rxb_rst_n,
  input  logic [15:0]          phy5_rxb_data,
  input  logic                 phy6_rxa_clk,
  input  logic                 phy6_rxa_rst_n,
  input  logic [15:0]          phy6_rxa_data,
  input  logic                 phy6_rxb_clk,
  input  logic                 phy6_rxb_rst_n,
  input  logic [15:0]          phy6_rxb_data,
  input  logic                 phy7_rxa_clk,
  input  logic                 phy7_rxa_rst_n,
  input  logic [15:0]          phy7_rxa_data,
  input  logic                 phy7_rxb_clk,
  input  logic                 phy7_rxb_rst_n,
  input  logic [15:0]          phy7_rxb_data,
  // STREAM
  output logic [63:0]          m_axis_tdata,
  output logic                 m_axis_tvalid,
  output logic                 m_axis_tlast,
  input  logic                 m_axis_tready,

  // STROBES
  input  logic                 strobe_frame_start,
  output logic                 strobe_chirp_done,
  output logic                 strobe_frame_done,

  // AHB-LITE
  input  logic                 hclk,
  input  logic                 hresetn,
  input  logic                 ahb_hsel,
  input  logic [11:0]          ahb_haddr,
  input  logic [1:0]           ahb_htrans,
  input  logic                 ahb_hwrite,
  input  logic [2:0]           ahb_hsize,
  input  logic [31:0]          ahb_hwdata,
  input  logic                 ahb_hready,
  output logic                 ahb_hreadyout,
  output logic [31:0]          ahb_hrdata,
  output logic                 ahb_hresp,

  // SCAN
  input  logic                 scan_mode,
  input  logic                 scan_en,
  input  logic [19:0]          scan_in,
  output logic [19:0]          scan_out
);

  localparam int WORD_BITS = 12 - $clog2(NUM_BANKS);
  localparam int HALF = NUM_BANKS / 2;

  // Only 2, 4 and 8 banks divide the sixteen SRAMs and the 256 range bins.
  if (NUM_BANKS != 2 && NUM_BANKS != 4 && NUM_BANKS != 8) begin : g_bad_banks
    $error("kaslo_rda: NUM_BANKS is %0d, but must be 2, 4 or 8", NUM_BANKS);
  end

  // RESETS
  // Partitions synchronize the raw core reset themselves. The top's one
  // synchronizer also lets the frame controller take a frame start two edges
  // before its regions leave reset.
  logic core_rst_sync_n;
  logic hclk_rst_sync_n;

  rda_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_sync_n)
  );

  // The top's core logic spans the strip, so its reset reaches the three
  // regions (west end, middle, east end) through two register stages each,
  // so that no synchronized reset crosses the strip in one cycle and every
  // region leaves reset at the same edge, two after the synchronizer.
  logic core_rst_west_n;
  logic core_rst_middle_n;
  logic core_rst_east_n;

  rda_reset_region u_reset_west (
    .clk        (core_clk),
    .rst_n_raw  (core_rst_n),
    .rst_n_sync (core_rst_sync_n),
    .scan_mode  (scan_mode),
    .rst_n_out  (core_rst_west_n)
  );

  rda_reset_region u_reset_middle (
    .clk        (core_clk),
    .rst_n_raw  (core_rst_n),
    .rst_n_sync (core_rst_sync_n),
    .scan_mode  (scan_mode),
    .rst_n_out  (core_rst_middle_n)
  );

  rda_reset_region u_reset_east (
    .clk        (core_clk),
    .rst_n_raw  (core_rst_n),
    .rst_n_sync (core_rst_sync_n),
    .scan_mode  (scan_mode),
    .rst_n_out  (core_rst_east_n)
  );

  rda_reset_sync u_hclk_reset (
    .clk       (hclk),
    .rst_n_in  (hresetn),
    .scan_mode (scan_mode),
    .rst_n_out (hclk_rst_sync_n)
  );

  // hresetn also clears the bridge's core side. Its hclk reset passes a
  // synchronizer in the core clock, so that hresetn itself enters hclk
  // registers only.
  logic bus_rst_core_n;

  rda_reset_sync u_bus_core_reset (
    .clk       (core_clk),
    .rst_n_in  (hclk_rst_sync_n),
    .scan_mode (scan_mode),
    .rst_n_out (bus_rst_core_n)
  );

  // PARTITIONS
  logic [7:0]  part_valid;
  logic [3:0]  part_frame [8];
  logic [7:0]  part_range [8];
  logic [5:0]  part_chirp [8];
  logic [31:0] part_i [8];
  logic [31:0] part_q [8];
  logic [7:0]  port_cfg_req;
  logic [7:0]  port_cfg_write;
  logic [3:0]  port_cfg_addr [8];
  logic [31:0] port_cfg_wdata [8];
  logic [7:0]  port_cfg_ack;
  logic [31:0] port_cfg_rdata [8];
  logic [7:0]  stat_ready;
  logic [1:0]  stat_lock [8];
  logic [7:0]  stat_chirp_lost;
  logic [7:0]  core_chain;
  logic [7:0]  core_chain_out;

  // Core chain 16 runs through partitions 0 to 3 and chain 17 through 4 to
  // 7; the top's own core flops join both after placement.
  assign core_chain = {core_chain_out[6:4], scan_in[17], core_chain_out[2:0], scan_in[16]};
  assign scan_out[16] = core_chain_out[3];
  assign scan_out[17] = core_chain_out[7];
  assign scan_out[18] = 1'b0;
  assign scan_out[19] = 1'b0;

  rda_port u_port0 (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .rxa_clk         (phy0_rxa_clk),
    .rxa_rst_n       (phy0_rxa_rst_n),
    .rxa_data        (phy0_rxa_data),
    .rxb_clk         (phy0_rxb_clk),
    .rxb_rst_n       (phy0_rxb_rst_n),
    .rxb_data        (phy0_rxb_data),
    .part_valid      (part_valid[0]),
    .part_frame      (part_frame[0]),
    .part_range      (part_range[0]),
    .part_chirp      (part_chirp[0]),
    .part_i          (part_i[0]),
    .part_q          (part_q[0]),
    .cfg_req         (port_cfg_req[0]),
    .cfg_write       (port_cfg_write[0]),
    .cfg_addr        (port_cfg_addr[0]),
    .cfg_wdata       (port_cfg_wdata[0]),
    .cfg_ack         (port_cfg_ack[0]),
    .cfg_rdata       (port_cfg_rdata[0]),
    .stat_ready      (stat_ready[0]),
    .stat_lock       (stat_lock[0]),
    .stat_chirp_lost (stat_chirp_lost[0]),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         ({core_chain[0], scan_in[1], scan_in[0]}),
    .scan_out        ({core_chain_out[0], scan_out[1], scan_out[0]})
  );

  rda_port u_port1 (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .rxa_clk         (phy1_rxa_clk),
    .rxa_rst_n       (phy1_rxa_rst_n),
    .rxa_data        (phy1_rxa_data),
    .rxb_clk         (phy1_rxb_clk),
    .rxb_rst_n       (phy1_rxb_rst_n),
    .rxb_data        (phy1_rxb_data),
    .part_valid      (part_valid[1]),
    .part_frame      (part_frame[1]),
    .part_range      (part_range[1]),
    .part_chirp      (part_chirp[1]),
    .part_i          (part_i[1]),
    .part_q          (part_q[1]),
    .cfg_req         (port_cfg_req[1]),
    .cfg_write       (port_cfg_write[1]),
    .cfg_addr        (port_cfg_addr[1]),
    .cfg_wdata       (port_cfg_wdata[1]),
    .cfg_ack         (port_cfg_ack[1]),
    .cfg_rdata       (port_cfg_rdata[1]),
    .stat_ready      (stat_ready[1]),
    .stat_lock       (stat_lock[1]),
    .stat_chirp_lost (stat_chirp_lost[1]),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         ({core_chain[1], scan_in[3], scan_in[2]}),
    .scan_out        ({core_chain_out[1], scan_out[3], scan_out[2]})
  );

  rda_port u_port2 (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .rxa_clk         (phy2_rxa_clk),
    .rxa_rst_n       (phy2_rxa_rst_n),
    .rxa_data        (phy2_rxa_data),
    .rxb_clk         (phy2_rxb_clk),
    .rxb_rst_n       (phy2_rxb_rst_n),
    .rxb_data        (phy2_rxb_data),
    .part_valid      (part_valid[2]),
    .part_frame      (part_frame[2]),
    .part_range      (part_range[2]),
    .part_chirp      (part_chirp[2]),
    .part_i          (part_i[2]),
    .part_q          (part_q[2]),
    .cfg_req         (port_cfg_req[2]),
    .cfg_write       (port_cfg_write[2]),
    .cfg_addr        (port_cfg_addr[2]),
    .cfg_wdata       (port_cfg_wdata[2]),
    .cfg_ack         (port_cfg_ack[2]),
    .cfg_rdata       (port_cfg_rdata[2]),
    .stat_ready      (stat_ready[2]),
    .stat_lock       (stat_lock[2]),
    .stat_chirp_lost (stat_chirp_lost[2]),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         ({core_chain[2], scan_in[5], scan_in[4]}),
    .scan_out        ({core_chain_out[2], scan_out[5], scan_out[4]})
  );

  rda_port u_port3 (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .rxa_clk         (phy3_rxa_clk),
    .rxa_rst_n       (phy3_rxa_rst_n),
    .rxa_data        (phy3_rxa_data),
    .rxb_clk         (phy3_rxb_clk),
    .rxb_rst_n       (phy3_rxb_rst_n),
    .rxb_data        (phy3_rxb_data),
    .part_valid      (part_valid[3]),
    .part_frame      (part_frame[3]),
    .part_range      (part_range[3]),
    .part_chirp      (part_chirp[3]),
    .part_i          (part_i[3]),
    .part_q          (part_q[3]),
    .cfg_req         (port_cfg_req[3]),
    .cfg_write       (port_cfg_write[3]),
    .cfg_addr        (port_cfg_addr[3]),
    .cfg_wdata       (port_cfg_wdata[3]),
    .cfg_ack         (port_cfg_ack[3]),
    .cfg_rdata       (port_cfg_rdata[3]),
    .stat_ready      (stat_ready[3]),
    .stat_lock       (stat_lock[3]),
    .stat_chirp_lost (stat_chirp_lost[3]),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         ({core_chain[3], scan_in[7], scan_in[6]}),
    .scan_out        ({core_chain_out[3], scan_out[7], scan_out[6]})
  );

  rda_port u_port4 (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .rxa_clk         (phy4_rxa_clk),
    .rxa_rst_n       (phy4_rxa_rst_n),
    .rxa_data        (phy4_rxa_data),
    .rxb_clk         (phy4_rxb_clk),
    .rxb_rst_n       (phy4_rxb_rst_n),
    .rxb_data        (phy4_rxb_data),
    .part_valid      (part_valid[4]),
    .part_frame      (part_frame[4]),
    .part_range      (part_range[4]),
    .part_chirp      (part_chirp[4]),
    .part_i          (part_i[4]),
    .part_q          (part_q[4]),
    .cfg_req         (port_cfg_req[4]),
    .cfg_write       (port_cfg_write[4]),
    .cfg_addr        (port_cfg_addr[4]),
    .cfg_wdata       (port_cfg_wdata[4]),
    .cfg_ack         (port_cfg_ack[4]),
    .cfg_rdata       (port_cfg_rdata[4]),
    .stat_ready      (stat_ready[4]),
    .stat_lock       (stat_lock[4]),
    .stat_chirp_lost (stat_chirp_lost[4]),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         ({core_chain[4], scan_in[9], scan_in[8]}),
    .scan_out        ({core_chain_out[4], scan_out[9], scan_out[8]})
  );

  rda_port u_port5 (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .rxa_clk         (phy5_rxa_clk),
    .rxa_rst_n       (phy5_rxa_rst_n),
    .rxa_data        (phy5_rxa_data),
    .rxb_clk         (phy5_rxb_clk),
    .rxb_rst_n       (phy5_rxb_rst_n),
    .rxb_data        (phy5_rxb_data),
    .part_valid      (part_valid[5]),
    .part_frame      (part_frame[5]),
    .part_range      (part_range[5]),
    .part_chirp      (part_chirp[5]),
    .part_i          (part_i[5]),
    .part_q          (part_q[5]),
    .cfg_req         (port_cfg_req[5]),
    .cfg_write       (port_cfg_write[5]),
    .cfg_addr        (port_cfg_addr[5]),
    .cfg_wdata       (port_cfg_wdata[5]),
    .cfg_ack         (port_cfg_ack[5]),
    .cfg_rdata       (port_cfg_rdata[5]),
    .stat_ready      (stat_ready[5]),
    .stat_lock       (stat_lock[5]),
    .stat_chirp_lost (stat_chirp_lost[5]),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         ({core_chain[5], scan_in[11], scan_in[10]}),
    .scan_out        ({core_chain_out[5], scan_out[11], scan_out[10]})
  );

  rda_port u_port6 (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .rxa_clk         (phy6_rxa_clk),
    .rxa_rst_n       (phy6_rxa_rst_n),
    .rxa_data        (phy6_rxa_data),
    .rxb_clk         (phy6_rxb_clk),
    .rxb_rst_n       (phy6_rxb_rst_n),
    .rxb_data        (phy6_rxb_data),
    .part_valid      (part_valid[6]),
    .part_frame      (part_frame[6]),
    .part_range      (part_range[6]),
    .part_chirp      (part_chirp[6]),
    .part_i          (part_i[6]),
    .part_q          (part_q[6]),
    .cfg_req         (port_cfg_req[6]),
    .cfg_write       (port_cfg_write[6]),
    .cfg_addr        (port_cfg_addr[6]),
    .cfg_wdata       (port_cfg_wdata[6]),
    .cfg_ack         (port_cfg_ack[6]),
    .cfg_rdata       (port_cfg_rdata[6]),
    .stat_ready      (stat_ready[6]),
    .stat_lock       (stat_lock[6]),
    .stat_chirp_lost (stat_chirp_lost[6]),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         ({core_chain[6], scan_in[13], scan_in[12]}),
    .scan_out        ({core_chain_out[6], scan_out[13], scan_out[12]})
  );

  rda_port u_port7 (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .rxa_clk         (phy7_rxa_clk),
    .rxa_rst_n       (phy7_rxa_rst_n),
    .rxa_data        (phy7_rxa_data),
    .rxb_clk         (phy7_rxb_clk),
    .rxb_rst_n       (phy7_rxb_rst_n),
    .rxb_data        (phy7_rxb_data),
    .part_valid      (part_valid[7]),
    .part_frame      (part_frame[7]),
    .part_range      (part_range[7]),
    .part_chirp      (part_chirp[7]),
    .part_i          (part_i[7]),
    .part_q          (part_q[7]),
    .cfg_req         (port_cfg_req[7]),
    .cfg_write       (port_cfg_write[7]),
    .cfg_addr        (port_cfg_addr[7]),
    .cfg_wdata       (port_cfg_wdata[7]),
    .cfg_ack         (port_cfg_ack[7]),
    .cfg_rdata       (port_cfg_rdata[7]),
    .stat_ready      (stat_ready[7]),
    .stat_lock       (stat_lock[7]),
    .stat_chirp_lost (stat_chirp_lost[7]),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         ({core_chain[7], scan_in[15], scan_in[14]}),
    .scan_out        ({core_chain_out[7], scan_out[15], scan_out[14]})
  );

  // FRAME CONTROL
  logic                      accumulate;
  logic [7:0]                frame_port_en;
  logic [6:0]                frame_chirps;
  logic [3:0]                frame_num;
  logic [NUM_BANKS-1:0]      bank_ev_valid;
  logic [3*NUM_BANKS-1:0]    bank_ev_port;
  logic [6*NUM_BANKS-1:0]    bank_ev_chirp;
  logic [NUM_BANKS-1:0]      bank_ev_last;
  logic [NUM_BANKS-1:0]      bank_busy;
  logic                      clear_en;
  logic [WORD_BITS-1:0]      clear_addr;
  logic [2:0]                access_select;
  logic                      fft_start;
  logic                      fft_abort;
  logic [1:0]                fft_busy;
  logic [1:0]                fft_done;
  logic                      readout_start;
  logic                      readout_abort;
  logic                      readout_busy;
  logic                      readout_done;
  logic                      cmd_start;
  logic                      cmd_abort;
  logic [7:0]                cfg_port_en;
  logic [6:0]                cfg_chirps;
  logic [3:0]                cfg_frame_num;
  logic [31:0]               cfg_timeout;
  logic [2:0]                status_state;
  logic                      status_start_pending;
  logic [7:0]                status_missing;
  logic                      status_timed_out;
  logic [15:0]               fft_cycles;
  logic [6:0]                chirps_done;

  // Signals between the end regions and the far units or banks run about
  // 700 um along the strip. Each passes one register stage on the way (the
  // strip_ registers), so that no wire has to cross the strip in one cycle.
  logic [NUM_BANKS-1:0]      strip_bank_busy;
  logic [1:0]                strip_fft_busy;
  logic [1:0]                strip_fft_done;

  rda_frame_ctrl #(.NUM_BANKS(NUM_BANKS)) u_frame_ctrl (
    .clk                  (core_clk),
    .rst_n                (core_rst_east_n),
    .start_rst_n          (core_rst_sync_n),
    .strobe_frame_start   (strobe_frame_start),
    .cmd_start            (cmd_start),
    .cmd_abort            (cmd_abort),
    .cfg_port_en          (cfg_port_en),
    .cfg_chirps           (cfg_chirps),
    .cfg_frame_num        (cfg_frame_num),
    .cfg_timeout          (cfg_timeout),
    .accumulate           (accumulate),
    .frame_port_en        (frame_port_en),
    .frame_chirps         (frame_chirps),
    .frame_num            (frame_num),
    .ev_valid             (bank_ev_valid),
    .ev_port              (bank_ev_port),
    .ev_chirp             (bank_ev_chirp),
    .ev_last              (bank_ev_last),
    .bank_busy            (strip_bank_busy),
    .clear_en             (clear_en),
    .clear_addr           (clear_addr),
    .access_select        (access_select),
    .fft_start            (fft_start),
    .fft_abort            (fft_abort),
    .fft_busy             (strip_fft_busy),
    .fft_done             (strip_fft_done),
    .readout_start        (readout_start),
    .readout_abort        (readout_abort),
    .readout_busy         (readout_busy),
    .readout_done         (readout_done),
    .strobe_chirp_done    (strobe_chirp_done),
    .strobe_frame_done    (strobe_frame_done),
    .status_state         (status_state),
    .status_start_pending (status_start_pending),
    .status_missing       (status_missing),
    .status_timed_out     (status_timed_out),
    .fft_cycles           (fft_cycles),
    .chirps_done          (chirps_done)
  );

  // PORT BUSES
  logic [7:0]  port_drop;
  logic [7:0]  west_valid;
  logic [7:0]  west_range [8];
  logic [5:0]  west_chirp [8];
  logic [31:0] west_i [8];
  logic [31:0] west_q [8];
  logic [7:0]  east_valid;
  logic [7:0]  east_range [8];
  logic [5:0]  east_chirp [8];
  logic [31:0] east_i [8];
  logic [31:0] east_q [8];

  // Accept controls out, drops back. Each port has its own copy of the
  // controls, so that no one register drives all eight ports across the
  // strip. The copies belong to no placement region, so that each stands
  // between the frame controller and its own port.
  logic [7:0]  strip_drop;
  logic [7:0]  strip_accumulate;
  logic [7:0]  strip_port_en;
  logic [6:0]  strip_chirps [8];
  logic [3:0]  strip_frame_num [8];

  always_ff @(posedge core_clk) begin
    if (!core_rst_middle_n)
      strip_drop <= '0;
    else
      strip_drop <= port_drop;
  end

  for (genvar n = 0; n < 8; n++) begin : g_port_ctrl
    always_ff @(posedge core_clk) begin
      if (!((n < 4) ? core_rst_west_n : core_rst_east_n))
        strip_accumulate[n] <= 1'b0;
      else
        strip_accumulate[n] <= accumulate;
    end

    always_ff @(posedge core_clk) begin
      strip_port_en[n] <= frame_port_en[n];
      strip_chirps[n] <= frame_chirps;
      strip_frame_num[n] <= frame_num;
    end
  end

  for (genvar n = 0; n < 8; n++) begin : g_port_bus
    logic port_rst_n;

    assign port_rst_n = (n < 4) ? core_rst_west_n : core_rst_east_n;

    rda_port_bus #(.PORT(n)) u_port_bus (
      .clk         (core_clk),
      .rst_n       (port_rst_n),
      .part_valid  (part_valid[n]),
      .part_frame  (part_frame[n]),
      .part_range  (part_range[n]),
      .part_chirp  (part_chirp[n]),
      .part_i      (part_i[n]),
      .part_q      (part_q[n]),
      .accumulate  (strip_accumulate[n]),
      .port_enable (strip_port_en[n]),
      .frame_num   (strip_frame_num[n]),
      .chirps      (strip_chirps[n]),
      .drop        (port_drop[n]),
      .west_valid  (west_valid[n]),
      .west_range  (west_range[n]),
      .west_chirp  (west_chirp[n]),
      .west_i      (west_i[n]),
      .west_q      (west_q[n]),
      .east_valid  (east_valid[n]),
      .east_range  (east_range[n]),
      .east_chirp  (east_chirp[n]),
      .east_i      (east_i[n]),
      .east_q      (east_q[n])
    );
  end

  // BANKS
  localparam int SAT_BITS = 2;

  logic [NUM_BANKS-1:0]          bank_ext_en;
  logic [NUM_BANKS-1:0]          bank_ext_we;
  logic [NUM_BANKS*WORD_BITS-1:0] bank_ext_addr;
  logic [NUM_BANKS*256-1:0]      bank_ext_wdata;
  logic [NUM_BANKS*256-1:0]      bank_ext_rdata;
  logic [NUM_BANKS*SAT_BITS-1:0] bank_saturations;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    logic         bank_rst_n;
    logic [7:0]   in_valid;
    logic [63:0]  in_range;
    logic [47:0]  in_chirp;
    logic [255:0] in_i;
    logic [255:0] in_q;

    // Bank b takes the west copy of every port east of it.
    for (genvar n = 0; n < 8; n++) begin : g_take
      if ((2 * b + 1) * 8 < (2 * n + 1) * NUM_BANKS) begin : g_west
        assign in_valid[n] = west_valid[n];
        assign in_range[8*n +: 8] = west_range[n];
        assign in_chirp[6*n +: 6] = west_chirp[n];
        assign in_i[32*n +: 32] = west_i[n];
        assign in_q[32*n +: 32] = west_q[n];
      end
      else begin : g_east
        assign in_valid[n] = east_valid[n];
        assign in_range[8*n +: 8] = east_range[n];
        assign in_chirp[6*n +: 6] = east_chirp[n];
        assign in_i[32*n +: 32] = east_i[n];
        assign in_q[32*n +: 32] = east_q[n];
      end
    end

    assign bank_rst_n = (b < HALF) ? core_rst_west_n : core_rst_east_n;

    // The holding-register overflow flag serves the testbenches only; the
    // 12-cycle spacing of every port keeps it low.
    rda_bank #(.NUM_BANKS(NUM_BANKS), .BANK(b)) u_bank (
      .clk              (core_clk),
      .rst_n            (bank_rst_n),
      .scan_en          (scan_en),
      .port_valid       (in_valid),
      .port_range       (in_range),
      .port_chirp       (in_chirp),
      .port_i           (in_i),
      .port_q           (in_q),
      .ext_en           (bank_ext_en[b]),
      .ext_we           (bank_ext_we[b]),
      .ext_addr         (bank_ext_addr[WORD_BITS*b +: WORD_BITS]),
      .ext_wdata        (bank_ext_wdata[256*b +: 256]),
      .ext_rdata        (bank_ext_rdata[256*b +: 256]),
      .ev_valid         (bank_ev_valid[b]),
      .ev_port          (bank_ev_port[3*b +: 3]),
      .ev_chirp         (bank_ev_chirp[6*b +: 6]),
      .ev_last          (bank_ev_last[b]),
      .sat_count        (bank_saturations[SAT_BITS*b +: SAT_BITS]),
      .busy             (bank_busy[b]),
      .holding_overflow ()
    );
  end

  // busy flags, saturations and read data back
  logic [NUM_BANKS*SAT_BITS-1:0] strip_saturations;

  always_ff @(posedge core_clk) begin
    if (!core_rst_middle_n) begin
      strip_bank_busy <= '0;
      strip_saturations <= '0;
    end
    else begin
      strip_bank_busy <= bank_busy;
      strip_saturations <= bank_saturations;
    end
  end

  // ACCESS PORT SELECT
  // Clearing, FFT and readout each drive the banks only in their own frame
  // state, so the select is an AND-OR on the frame controller's one-hot.
  logic [NUM_BANKS-1:0]           fft_ext_en;
  logic [NUM_BANKS-1:0]           fft_ext_we;
  logic [NUM_BANKS*WORD_BITS-1:0] fft_ext_addr;
  logic [NUM_BANKS*256-1:0]       fft_ext_wdata;
  logic [NUM_BANKS-1:0]           readout_ext_en;
  logic [NUM_BANKS-1:0]           readout_ext_we;
  logic [NUM_BANKS*WORD_BITS-1:0] readout_ext_addr;
  logic [NUM_BANKS*256-1:0]       readout_ext_wdata;

  // Clearing, select and readout requests come from the east end and take
  // the same stage, so they keep their order at every bank. Each bank has
  // its own copy of the stage, so that no one register drives every bank's
  // write-data gates; the copies belong to no placement region, so that
  // each stands between its source and its bank. The FFT units' requests
  // reach their own banks directly, which is safe because the units start
  // one stage later as well. Readout writes only zeros, so its write data
  // needs no stage.
  //
  // Readout takes one 64-bit cell of a read word. The slot goes with the
  // request, and each bank picks the cell out of its own read word into a
  // register of its own, so that 38 wires a bank (the bits that readout
  // uses), not 256, run to readout. The slot passes the bank's request register and the SRAM read as the
  // request does, and the cell register stands where the whole word's
  // register stood, so readout sees the cell in the same cycle as before.
  logic [2*NUM_BANKS-1:0]         readout_ext_slot;
  logic [NUM_BANKS*64-1:0]        strip_rcell;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_select
    logic                 bank_rst_n;
    logic                 strip_clear_en;
    logic [WORD_BITS-1:0] strip_clear_addr;
    logic [2:1]           strip_select;
    logic                 strip_readout_en;
    logic                 strip_readout_we;
    logic [WORD_BITS-1:0] strip_readout_addr;
    logic [1:0]           strip_readout_slot;
    logic [1:0]           read_slot;
    logic [1:0]           word_slot;
    logic [63:0]          word_cell;
    logic [18:0]          cell_i;
    logic [18:0]          cell_q;

    assign bank_rst_n = (b < HALF) ? core_rst_west_n : core_rst_east_n;

    always_ff @(posedge core_clk) begin
      if (!bank_rst_n) begin
        strip_clear_en <= 1'b0;
        strip_select <= '0;
        strip_readout_en <= 1'b0;
        strip_readout_we <= 1'b0;
      end
      else begin
        strip_clear_en <= clear_en;
        strip_select <= access_select[2:1];
        strip_readout_en <= readout_ext_en[b];
        strip_readout_we <= readout_ext_we[b];
      end
    end

    always_ff @(posedge core_clk) begin
      strip_clear_addr <= clear_addr;
      strip_readout_addr <= readout_ext_addr[WORD_BITS*b +: WORD_BITS];
      strip_readout_slot <= readout_ext_slot[2*b +: 2];
      read_slot <= strip_readout_slot;
      word_slot <= read_slot;
    end

    // Readout uses bits 18:0 and 50:32 of a cell, so only they are kept.
    assign word_cell = bank_ext_rdata[256*b + 64*word_slot +: 64];

    always_ff @(posedge core_clk) begin
      cell_i <= word_cell[18:0];
      cell_q <= word_cell[50:32];
    end

    assign strip_rcell[64*b +: 64] = {13'd0, cell_q, 13'd0, cell_i};

    assign bank_ext_en[b] = strip_clear_en | (strip_select[1] & fft_ext_en[b]) | (strip_select[2] & strip_readout_en);
    assign bank_ext_we[b] = strip_clear_en | (strip_select[1] & fft_ext_we[b]) | (strip_select[2] & strip_readout_we);
    assign bank_ext_addr[WORD_BITS*b +: WORD_BITS] = ({WORD_BITS{strip_clear_en}} & strip_clear_addr)
                                                   | ({WORD_BITS{strip_select[1]}} & fft_ext_addr[WORD_BITS*b +: WORD_BITS])
                                                   | ({WORD_BITS{strip_select[2]}} & strip_readout_addr);
    assign bank_ext_wdata[256*b +: 256] = ({256{strip_select[1]}} & fft_ext_wdata[256*b +: 256])
                                        | ({256{strip_select[2]}} & readout_ext_wdata[256*b +: 256]);
  end

  // FFT
  // Both units take the start and answer the table through the stages, so
  // that they stay in step and readout sees one latency for both. Each unit
  // has its own copy of the table's range stage, so that the copy for the
  // west unit can stand between readout and that unit.
  logic [7:0] table_range;
  logic [4:0] table_exp [2];
  logic [1:0] table_shift [2];
  logic       strip_fft_start;
  logic       strip_fft_abort;
  logic [7:0] strip_table_range [2];
  logic [4:0] strip_table_exp [2];
  logic [1:0] strip_table_shift [2];

  always_ff @(posedge core_clk) begin
    if (!core_rst_middle_n) begin
      strip_fft_start <= 1'b0;
      strip_fft_abort <= 1'b0;
      strip_fft_busy <= '0;
      strip_fft_done <= '0;
    end
    else begin
      strip_fft_start <= fft_start;
      strip_fft_abort <= fft_abort;
      strip_fft_busy <= fft_busy;
      strip_fft_done <= fft_done;
    end
  end

  always_ff @(posedge core_clk) begin
    strip_table_range[0] <= table_range;
    strip_table_range[1] <= table_range;
    strip_table_exp <= table_exp;
    strip_table_shift <= table_shift;
  end

  rda_fft #(.NUM_BANKS(NUM_BANKS), .UNIT(0)) u_fft_a (
    .clk       (core_clk),
    .rst_n     (core_rst_west_n),
    .scan_en   (scan_en),
    .start     (strip_fft_start),
    .abort     (strip_fft_abort),
    .busy      (fft_busy[0]),
    .done      (fft_done[0]),
    .ext_en    (fft_ext_en[HALF-1:0]),
    .ext_we    (fft_ext_we[HALF-1:0]),
    .ext_addr  (fft_ext_addr[0 +: HALF*WORD_BITS]),
    .ext_wdata (fft_ext_wdata[0 +: HALF*256]),
    .ext_rdata (bank_ext_rdata[0 +: HALF*256]),
    .tab_range (strip_table_range[0]),
    .tab_exp   (table_exp[0]),
    .tab_shift (table_shift[0])
  );

  rda_fft #(.NUM_BANKS(NUM_BANKS), .UNIT(1)) u_fft_b (
    .clk       (core_clk),
    .rst_n     (core_rst_east_n),
    .scan_en   (scan_en),
    .start     (strip_fft_start),
    .abort     (strip_fft_abort),
    .busy      (fft_busy[1]),
    .done      (fft_done[1]),
    .ext_en    (fft_ext_en[NUM_BANKS-1:HALF]),
    .ext_we    (fft_ext_we[NUM_BANKS-1:HALF]),
    .ext_addr  (fft_ext_addr[HALF*WORD_BITS +: HALF*WORD_BITS]),
    .ext_wdata (fft_ext_wdata[HALF*256 +: HALF*256]),
    .ext_rdata (bank_ext_rdata[HALF*256 +: HALF*256]),
    .tab_range (strip_table_range[1]),
    .tab_exp   (table_exp[1]),
    .tab_shift (table_shift[1])
  );

  // READOUT
  rda_axis_out #(.NUM_BANKS(NUM_BANKS)) u_axis_out (
    .clk           (core_clk),
    .rst_n         (core_rst_east_n),
    .start         (readout_start),
    .abort         (readout_abort),
    .frame_num     (frame_num),
    .busy          (readout_busy),
    .done          (readout_done),
    .ext_en        (readout_ext_en),
    .ext_we        (readout_ext_we),
    .ext_addr      (readout_ext_addr),
    .ext_wdata     (readout_ext_wdata),
    .ext_slot      (readout_ext_slot),
    .ext_rcell     (strip_rcell),
    .tab_range     (table_range),
    .tab_exp0      (strip_table_exp[0]),
    .tab_shift0    (strip_table_shift[0]),
    .tab_exp1      (strip_table_exp[1]),
    .tab_shift1    (strip_table_shift[1]),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready)
  );

  // REGISTERS
  logic        core_req;
  logic        core_write;
  logic [11:0] core_addr;
  logic [31:0] core_wdata;
  logic        core_ack;
  logic [31:0] core_rdata;
  logic        cfg_req;
  logic        cfg_write;
  logic [3:0]  cfg_addr;
  logic [31:0] cfg_wdata;
  logic [7:0]  cfg_select;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;

  rda_regs #(.NUM_BANKS(NUM_BANKS), .SAT_BITS(SAT_BITS)) u_regs (
    .clk                  (core_clk),
    .rst_n                (core_rst_east_n),
    .req                  (core_req),
    .write                (core_write),
    .addr                 (core_addr),
    .wdata                (core_wdata),
    .ack                  (core_ack),
    .rdata                (core_rdata),
    .cfg_port_en          (cfg_port_en),
    .cfg_chirps           (cfg_chirps),
    .cfg_frame_num        (cfg_frame_num),
    .cfg_timeout          (cfg_timeout),
    .cmd_start            (cmd_start),
    .cmd_abort            (cmd_abort),
    .status_state         (status_state),
    .status_start_pending (status_start_pending),
    .status_missing       (status_missing),
    .status_timed_out     (status_timed_out),
    .fft_cycles           (fft_cycles),
    .chirps_done          (chirps_done),
    .port_drop            (strip_drop),
    .bank_saturations     (strip_saturations),
    .cfg_req              (cfg_req),
    .cfg_write            (cfg_write),
    .cfg_addr             (cfg_addr),
    .cfg_wdata            (cfg_wdata),
    .cfg_select           (cfg_select),
    .cfg_ack              (cfg_ack),
    .cfg_rdata            (cfg_rdata)
  );

  // REGISTER BUS
  // The registers sit at the east end. One stage serves ports 4 to 7 from
  // the middle of their half, two more carry the bus to the middle of ports
  // 0 to 3, so that no wire spans more than a quarter of the strip.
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
  logic [7:0]  stage_cfg_ack;
  logic [31:0] stage_cfg_rdata [8];

  rda_cfg_pipe #(.ANSWERS(5)) u_cfg_east (
    .clk        (core_clk),
    .rst_n      (core_rst_east_n),
    .req_in     (cfg_req),
    .write_in   (cfg_write),
    .addr_in    (cfg_addr),
    .wdata_in   (cfg_wdata),
    .select_in  (cfg_select),
    .req_out    (east_req),
    .write_out  (east_write),
    .addr_out   (east_addr),
    .wdata_out  (east_wdata),
    .select_out (east_select),
    .ack_in     ({middle_ack, stage_cfg_ack[7:4]}),
    .rdata_in   ({middle_rdata, stage_cfg_rdata[7], stage_cfg_rdata[6], stage_cfg_rdata[5], stage_cfg_rdata[4]}),
    .ack_out    (cfg_ack),
    .rdata_out  (cfg_rdata)
  );

  rda_cfg_pipe #(.ANSWERS(1)) u_cfg_middle (
    .clk        (core_clk),
    .rst_n      (core_rst_middle_n),
    .req_in     (east_req),
    .write_in   (east_write),
    .addr_in    (east_addr),
    .wdata_in   (east_wdata),
    .select_in  (east_select),
    .req_out    (middle_req),
    .write_out  (middle_write),
    .addr_out   (middle_addr),
    .wdata_out  (middle_wdata),
    .select_out (middle_select),
    .ack_in     (west_ack),
    .rdata_in   (west_rdata),
    .ack_out    (middle_ack),
    .rdata_out  (middle_rdata)
  );

  rda_cfg_pipe #(.ANSWERS(4)) u_cfg_west (
    .clk        (core_clk),
    .rst_n      (core_rst_west_n),
    .req_in     (middle_req),
    .write_in   (middle_write),
    .addr_in    (middle_addr),
    .wdata_in   (middle_wdata),
    .select_in  (middle_select),
    .req_out    (west_req),
    .write_out  (west_write),
    .addr_out   (west_addr),
    .wdata_out  (west_wdata),
    .select_out (west_select),
    .ack_in     (stage_cfg_ack[3:0]),
    .rdata_in   ({stage_cfg_rdata[3], stage_cfg_rdata[2], stage_cfg_rdata[1], stage_cfg_rdata[0]}),
    .ack_out    (west_ack),
    .rdata_out  (west_rdata)
  );

  // Each partition has a stage of its own just north of it, so that the
  // stage that serves four partitions drives one register a partition and
  // no partition pin is reached across a quarter of the strip in one cycle.
  for (genvar n = 0; n < 8; n++) begin : g_port_cfg
    logic port_rst_n;

    assign port_rst_n = (n < 4) ? core_rst_west_n : core_rst_east_n;

    rda_cfg_pipe #(.ANSWERS(1)) u_stage (
      .clk        (core_clk),
      .rst_n      (port_rst_n),
      .req_in     ((n < 4) ? west_req & west_select[n] : east_req & east_select[n]),
      .write_in   ((n < 4) ? west_write : east_write),
      .addr_in    ((n < 4) ? west_addr : east_addr),
      .wdata_in   ((n < 4) ? west_wdata : east_wdata),
      .select_in  ('0),
      .req_out    (port_cfg_req[n]),
      .write_out  (port_cfg_write[n]),
      .addr_out   (port_cfg_addr[n]),
      .wdata_out  (port_cfg_wdata[n]),
      .select_out (),
      .ack_in     (port_cfg_ack[n]),
      .rdata_in   (port_cfg_rdata[n]),
      .ack_out    (stage_cfg_ack[n]),
      .rdata_out  (stage_cfg_rdata[n])
    );
  end

  // AHB BRIDGE
  logic strip_ready;

  always_ff @(posedge core_clk) begin
    if (!core_rst_east_n)
      strip_ready <= 1'b0;
    else
      strip_ready <= &stat_ready;
  end

  rda_ahb_bridge u_ahb_bridge (
    .hclk          (hclk),
    .hclk_rst_n    (hclk_rst_sync_n),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_east_n),
    .bus_rst_core_n (bus_rst_core_n),
    .core_ready    (strip_ready),
    .req           (core_req),
    .write         (core_write),
    .addr          (core_addr),
    .wdata         (core_wdata),
    .ack           (core_ack),
    .rdata         (core_rdata)
  );

endmodule
