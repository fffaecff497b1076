// Lane partition that turns one chip's two PHY lanes into steered partials.
module rda_port (
  // CLOCKS AND RESETS
  input  logic        core_clk,
  input  logic        core_rst_n,

  // LANE A
  input  logic        rxa_clk,
  input  logic        rxa_rst_n,
  input  logic [15:0] rxa_data,

  // LANE B
  input  logic        rxb_clk,
  input  logic        rxb_rst_n,
  input  logic [15:0] rxb_data,

  // PARTIALS
  output logic        part_valid,
  output logic [3:0]  part_frame,
  output logic [7:0]  part_range,
  output logic [5:0]  part_chirp,
  output logic [31:0] part_i,
  output logic [31:0] part_q,

  // REGISTER BUS
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [3:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  // STATUS
  output logic        stat_ready,
  output logic [1:0]  stat_lock,
  output logic        stat_chirp_lost,

  // SCAN
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [2:0]  scan_in,
  output logic [2:0]  scan_out
);

  logic         core_rst_sync_n;
  logic         rxa_rst_sync_n;
  logic         rxb_rst_sync_n;

  logic         a_wr_en;
  logic [17:0]  a_wr_data;
  logic         a_wr_full;
  logic         a_wr_ready;
  logic         a_locked;
  logic         b_wr_en;
  logic [17:0]  b_wr_data;
  logic         b_wr_full;
  logic         b_wr_ready;
  logic         b_locked;

  logic         a_rd_en;
  logic [17:0]  a_rd_data;
  logic         a_rd_empty;
  logic         a_peer_reset;
  logic         b_rd_en;
  logic [17:0]  b_rd_data;
  logic         b_rd_empty;
  logic         b_peer_reset;

  logic         a_valid;
  logic         a_ready;
  logic [15:0]  a_word;
  logic         b_valid;
  logic         b_ready;
  logic [15:0]  b_word;
  logic         chirp_start;
  logic [5:0]   chirp;
  logic [3:0]   frame;
  logic         link_abort;
  logic         chirp_done;
  logic [1:0]   ev_lost;
  logic [1:0]   ev_bad_header;
  logic [1:0]   ev_mismatch;
  logic [1:0]   ev_overflow;

  logic         bin_valid;
  logic         bin_ready;
  logic         bin_first;
  logic         bin_last;
  logic [7:0]   bin_range;
  logic [5:0]   bin_chirp;
  logic [3:0]   bin_frame;
  logic [127:0] bin_sample;
  logic         chirp_abort;

  logic [15:0]  phasor_c;
  logic [15:0]  phasor_s;
  logic         phasor_valid;
  logic         phasor_take;
  logic [15:0]  phase_now;
  logic [15:0]  theta;
  logic         theta_update;
  logic [1:0]   loop_state;
  logic [15:0]  nco_freq;
  logic [15:0]  tone_phase;

  logic         track_en;
  logic [3:0]   kp;
  logic [3:0]   ki;
  logic [7:0]   cal_bin;
  logic [15:0]  ref_phase;
  logic [127:0] weights;
  logic [1:0]   lock_sync;

  logic         rot_valid;
  logic [3:0]   rot_frame;
  logic [7:0]   rot_range;
  logic [5:0]   rot_chirp;
  logic [31:0]  rot_i;
  logic [31:0]  rot_q;

  // RESET SYNCHRONIZERS
  rda_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_sync_n)
  );

  rda_reset_sync u_rxa_reset_sync (
    .clk       (rxa_clk),
    .rst_n_in  (rxa_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (rxa_rst_sync_n)
  );

  rda_reset_sync u_rxb_reset_sync (
    .clk       (rxb_clk),
    .rst_n_in  (rxb_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (rxb_rst_sync_n)
  );

  // LANE A
  rda_lane_framer #(.LANE(1'b0)) u_framer_a (
    .clk      (rxa_clk),
    .rst_n    (rxa_rst_sync_n),
    .rx_data  (rxa_data),
    .wr_ready (a_wr_ready),
    .wr_full  (a_wr_full),
    .wr_en    (a_wr_en),
    .wr_data  (a_wr_data),
    .locked   (a_locked)
  );

  rda_elastic_buffer u_buffer_a (
    .wr_clk        (rxa_clk),
    .wr_rst_n      (rxa_rst_sync_n),
    .wr_rst_n_in   (rxa_rst_n),
    .wr_en         (a_wr_en),
    .wr_data       (a_wr_data),
    .wr_full       (a_wr_full),
    .wr_ready      (a_wr_ready),
    .rd_clk        (core_clk),
    .rd_rst_n      (core_rst_sync_n),
    .rd_rst_n_in   (core_rst_n),
    .rd_en         (a_rd_en),
    .rd_data       (a_rd_data),
    .rd_empty      (a_rd_empty),
    .rd_peer_reset (a_peer_reset),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en)
  );

  // LANE B
  rda_lane_framer #(.LANE(1'b1)) u_framer_b (
    .clk      (rxb_clk),
    .rst_n    (rxb_rst_sync_n),
    .rx_data  (rxb_data),
    .wr_ready (b_wr_ready),
    .wr_full  (b_wr_full),
    .wr_en    (b_wr_en),
    .wr_data  (b_wr_data),
    .locked   (b_locked)
  );

  rda_elastic_buffer u_buffer_b (
    .wr_clk        (rxb_clk),
    .wr_rst_n      (rxb_rst_sync_n),
    .wr_rst_n_in   (rxb_rst_n),
    .wr_en         (b_wr_en),
    .wr_data       (b_wr_data),
    .wr_full       (b_wr_full),
    .wr_ready      (b_wr_ready),
    .rd_clk        (core_clk),
    .rd_rst_n      (core_rst_sync_n),
    .rd_rst_n_in   (core_rst_n),
    .rd_en         (b_rd_en),
    .rd_data       (b_rd_data),
    .rd_empty      (b_rd_empty),
    .rd_peer_reset (b_peer_reset),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en)
  );

  // DESKEW AND UNPACK
  rda_deskew u_deskew (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .a_rd_en       (a_rd_en),
    .a_rd_data     (a_rd_data),
    .a_rd_empty    (a_rd_empty),
    .a_peer_reset  (a_peer_reset),
    .b_rd_en       (b_rd_en),
    .b_rd_data     (b_rd_data),
    .b_rd_empty    (b_rd_empty),
    .b_peer_reset  (b_peer_reset),
    .a_valid       (a_valid),
    .a_ready       (a_ready),
    .a_word        (a_word),
    .b_valid       (b_valid),
    .b_ready       (b_ready),
    .b_word        (b_word),
    .chirp_start   (chirp_start),
    .chirp         (chirp),
    .frame         (frame),
    .chirp_abort   (link_abort),
    .chirp_done    (chirp_done),
    .ev_lost       (ev_lost),
    .ev_bad_header (ev_bad_header),
    .ev_mismatch   (ev_mismatch),
    .ev_overflow   (ev_overflow)
  );

  rda_unpack u_unpack (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .a_valid     (a_valid),
    .a_ready     (a_ready),
    .a_word      (a_word),
    .b_valid     (b_valid),
    .b_ready     (b_ready),
    .b_word      (b_word),
    .chirp_start (chirp_start),
    .chirp       (chirp),
    .frame       (frame),
    .link_abort  (link_abort),
    .chirp_done  (chirp_done),
    .bin_valid   (bin_valid),
    .bin_ready   (bin_ready),
    .bin_first   (bin_first),
    .bin_last    (bin_last),
    .bin_range   (bin_range),
    .bin_chirp   (bin_chirp),
    .bin_frame   (bin_frame),
    .bin_sample  (bin_sample),
    .chirp_abort (chirp_abort)
  );

  // PHASE TRACKING
  rda_tracker u_tracker (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .track_en     (track_en),
    .kp           (kp),
    .ki           (ki),
    .cal_bin      (cal_bin),
    .ref_phase    (ref_phase),
    .bin_accept   (bin_valid & bin_ready),
    .bin_first    (bin_first),
    .bin_last     (bin_last),
    .bin_range    (bin_range),
    .bin_sample0  (bin_sample[31:0]),
    .chirp_abort  (chirp_abort),
    .theta        (theta),
    .theta_update (theta_update),
    .loop_state   (loop_state),
    .nco_freq     (nco_freq),
    .tone_phase   (tone_phase)
  );

  rda_nco u_nco (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .theta        (theta),
    .theta_update (theta_update),
    .phasor_take  (phasor_take),
    .phasor_c     (phasor_c),
    .phasor_s     (phasor_s),
    .phasor_valid (phasor_valid),
    .phase_now    (phase_now)
  );

  // ROTATION AND CHANNEL SUM
  rda_rotator u_rotator (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .bin_valid    (bin_valid),
    .bin_ready    (bin_ready),
    .bin_first    (bin_first),
    .bin_last     (bin_last),
    .bin_range    (bin_range),
    .bin_chirp    (bin_chirp),
    .bin_frame    (bin_frame),
    .bin_sample   (bin_sample),
    .phasor_c     (phasor_c),
    .phasor_s     (phasor_s),
    .phasor_valid (phasor_valid),
    .phasor_take  (phasor_take),
    .weights      (weights),
    .part_valid   (rot_valid),
    .part_frame   (rot_frame),
    .part_range   (rot_range),
    .part_chirp   (rot_chirp),
    .part_i       (rot_i),
    .part_q       (rot_q)
  );

  // PORT REGISTERS
  rda_sync #(.WIDTH(2)) u_lock_sync (
    .clk   (core_clk),
    .rst_n (core_rst_sync_n),
    .d     ({b_locked, a_locked}),
    .q     (lock_sync)
  );

  rda_port_regs u_regs (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .cfg_req       (cfg_req),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .track_en      (track_en),
    .kp            (kp),
    .ki            (ki),
    .cal_bin       (cal_bin),
    .ref_phase     (ref_phase),
    .weights       (weights),
    .lock          (lock_sync),
    .loop_state    (loop_state),
    .nco_freq      (nco_freq),
    .nco_phase     (phase_now),
    .tone_phase    (tone_phase),
    .ev_lost       (ev_lost),
    .ev_bad_header (ev_bad_header),
    .ev_mismatch   (ev_mismatch),
    .ev_overflow   (ev_overflow)
  );

  // NORTH OUTPUT REGISTER
  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      part_valid      <= 1'b0;
      stat_ready      <= 1'b0;
      stat_lock       <= '0;
      stat_chirp_lost <= 1'b0;
    end
    else begin
      part_valid      <= rot_valid;
      stat_ready      <= 1'b1;
      stat_lock       <= lock_sync;
      stat_chirp_lost <= |ev_lost;
    end
  end

  always_ff @(posedge core_clk) begin
    part_frame <= rot_frame;
    part_range <= rot_range;
    part_chirp <= rot_chirp;
    part_i     <= rot_i;
    part_q     <= rot_q;
  end

  // Chains are stitched after placement.
  assign scan_out = '0;

endmodule
