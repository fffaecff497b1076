// Unit testbench of the rotator, tracker, NCO and port registers.
module rda_dsp_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;
  int   errors = 0;

  always #5 clk = ~clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic fail(input string message);
    errors++;
    if (errors <= 40)
      $display("MISS %0d: %s", cycle, message);
  endtask

  // REFERENCE ARITHMETIC
  function automatic int angle_table(input int index);
    case (index)
      0:       return 8192;
      1:       return 4836;
      2:       return 2555;
      3:       return 1297;
      4:       return 651;
      5:       return 326;
      6:       return 163;
      7:       return 81;
      8:       return 41;
      9:       return 20;
      10:      return 10;
      11:      return 5;
      12:      return 3;
      13:      return 1;
      default: return 0;
    endcase
  endfunction

  function automatic int clamp_phasor(input int value);
    if (value > 32767)
      return 32767;
    if (value < -32767)
      return -32767;
    return value;
  endfunction

  // {Ps, Pc}
  function automatic logic [31:0] ref_phasor(input logic [15:0] theta);
    int a;
    int x;
    int y;
    int z;
    int x_next;
    int y_next;
    a = (65536 - int'(theta)) % 65536;
    if (a >= 16384 && a < 49152) begin
      x = -19898;
      a = (a + 32768) % 65536;
    end else begin
      x = 19898;
    end
    y = 0;
    z = (a >= 32768) ? a - 65536 : a;
    for (int i = 0; i < 14; i++) begin
      if (z >= 0) begin
        x_next = x - (y >>> i);
        y_next = y + (x >>> i);
        z      = z - angle_table(i);
      end else begin
        x_next = x + (y >>> i);
        y_next = y - (x >>> i);
        z      = z + angle_table(i);
      end
      x = x_next;
      y = y_next;
    end
    return {16'(clamp_phasor(y)), 16'(clamp_phasor(x))};
  endfunction

  function automatic logic [15:0] ref_tone(input logic [15:0] sample_i, input logic [15:0] sample_q);
    int x;
    int y;
    int z;
    int x_next;
    int y_next;
    x = int'($signed(sample_i));
    y = int'($signed(sample_q));
    if (x < 0) begin
      x = -x;
      y = -y;
      z = 32768;
    end else begin
      z = 0;
    end
    for (int i = 0; i < 14; i++) begin
      if (y >= 0) begin
        x_next = x + (y >>> i);
        y_next = y - (x >>> i);
        z      = z + angle_table(i);
      end else begin
        x_next = x - (y >>> i);
        y_next = y + (x >>> i);
        z      = z - angle_table(i);
      end
      x = x_next;
      y = y_next;
    end
    return 16'(z);
  endfunction

  function automatic longint saturate(input longint value, input int bits);
    longint high;
    longint low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low  = -(longint'(1) <<< (bits - 1));
    if (value > high)
      return high;
    if (value < low)
      return low;
    return value;
  endfunction

  // {Ci, Cr} of one channel
  function automatic logic [31:0] ref_coef(input logic [31:0] phasor, input logic [31:0] weight);
    longint pc;
    longint ps;
    longint wi;
    longint wq;
    longint cr;
    longint ci;
    pc = longint'($signed(phasor[15:0]));
    ps = longint'($signed(phasor[31:16]));
    wi = longint'($signed(weight[15:0]));
    wq = longint'($signed(weight[31:16]));
    cr = saturate((pc * wi - ps * wq + 16384) >>> 15, 16);
    ci = saturate((pc * wq + ps * wi + 16384) >>> 15, 16);
    return {16'(ci), 16'(cr)};
  endfunction

  // {part_q, part_i}
  function automatic logic [63:0] ref_partial(input logic [127:0] sample, input logic [127:0] coefs);
    longint sum_re;
    longint sum_im;
    longint xi;
    longint xq;
    longint cr;
    longint ci;
    sum_re = 0;
    sum_im = 0;
    for (int k = 0; k < 4; k++) begin
      xi = longint'($signed(sample[32*k +: 16]));
      xq = longint'($signed(sample[32*k+16 +: 16]));
      cr = longint'($signed(coefs[32*k +: 16]));
      ci = longint'($signed(coefs[32*k+16 +: 16]));
      sum_re += xi * cr - xq * ci;
      sum_im += xi * ci + xq * cr;
    end
    return {32'(saturate((sum_im + 8) >>> 4, 29)), 32'(saturate((sum_re + 8) >>> 4, 29))};
  endfunction

  function automatic logic [127:0] ref_coefs(input logic [15:0] theta, input logic [127:0] weights);
    logic [127:0] coefs;
    for (int k = 0; k < 4; k++)
      coefs[32*k +: 32] = ref_coef(ref_phasor(theta), weights[32*k +: 32]);
    return coefs;
  endfunction

  // LOOP MODEL
  typedef struct {
    logic [15:0] theta;
    logic [15:0] freq;
    logic [15:0] integ;
    logic [15:0] phi_prev;
    logic [15:0] phi;
    logic [15:0] tone;
    logic [1:0]  state;
    bit          started;
    bit          measured;
  } loop_model_t;

  int cover_acq0_hold = 0;
  int cover_acq0_to_acq1 = 0;
  int cover_acq1_to_track = 0;
  int cover_acq1_to_acq0 = 0;
  int cover_track_measured = 0;
  int cover_track_coast = 0;

  function automatic void loop_clear(inout loop_model_t m);
    m.theta = 16'd0;
    m.freq  = 16'd0;
    m.integ = 16'd0;
    m.state = 2'd0;
  endfunction

  function automatic logic [49:0] loop_end(inout loop_model_t m, input bit track_en,
                                           input logic [3:0] kp, input logic [3:0] ki,
                                           input logic [15:0] ref_phase);
    logic [15:0] error;
    if (!track_en) begin
      loop_clear(m);
    end else begin
      case (m.state)
        2'd0: begin
          if (m.measured) begin
            m.phi_prev = m.phi;
            m.state    = 2'd1;
            cover_acq0_to_acq1++;
          end else begin
            cover_acq0_hold++;
          end
        end
        2'd1: begin
          if (m.measured) begin
            m.integ = m.phi - m.phi_prev;
            m.freq  = m.integ;
            m.theta = m.phi + m.integ - ref_phase;
            m.state = 2'd2;
            cover_acq1_to_track++;
          end else begin
            m.state = 2'd0;
            cover_acq1_to_acq0++;
          end
        end
        default: begin
          if (m.measured) begin
            error   = m.phi - m.theta - ref_phase;
            m.integ = m.integ + 16'($signed(error) >>> ki);
            m.freq  = m.integ + 16'($signed(error) >>> kp);
            cover_track_measured++;
          end else begin
            cover_track_coast++;
          end
          m.theta = m.theta + m.freq;
        end
      endcase
    end
    m.started  = 1'b0;
    m.measured = 1'b0;
    return {m.theta, m.state, m.freq, m.tone};
  endfunction

  function automatic void loop_bin(inout loop_model_t m, input bit first, input logic [7:0] range,
                                   input logic [7:0] cal_bin, input logic [31:0] sample0);
    if (first) begin
      m.started  = 1'b1;
      m.measured = 1'b0;
    end
    if (m.started && !m.measured && range == cal_bin) begin
      m.measured = 1'b1;
      m.phi      = ref_tone(sample0[15:0], sample0[31:16]);
      m.tone     = m.phi;
    end
  endfunction

  // SOLO NCO
  logic [15:0] nco_theta = 16'd0;
  logic        nco_update = 1'b0;
  logic        nco_take = 1'b0;
  logic [15:0] nco_c;
  logic [15:0] nco_s;
  logic        nco_valid;
  logic [15:0] nco_phase_now;

  rda_nco u_nco_solo (
    .clk          (clk),
    .rst_n        (rst_n),
    .theta        (nco_theta),
    .theta_update (nco_update),
    .phasor_take  (nco_take),
    .phasor_c     (nco_c),
    .phasor_s     (nco_s),
    .phasor_valid (nco_valid),
    .phase_now    (nco_phase_now)
  );

  // SOLO TRACKER
  logic        tr_track_en = 1'b0;
  logic [3:0]  tr_kp = 4'd1;
  logic [3:0]  tr_ki = 4'd3;
  logic [7:0]  tr_cal_bin = 8'd0;
  logic [15:0] tr_ref_phase = 16'd0;
  logic        tr_accept = 1'b0;
  logic        tr_first = 1'b0;
  logic        tr_last = 1'b0;
  logic [7:0]  tr_range = 8'd0;
  logic [31:0] tr_sample0 = 32'd0;
  logic        tr_abort = 1'b0;
  logic [15:0] tr_theta;
  logic        tr_update;
  logic [1:0]  tr_state;
  logic [15:0] tr_freq;
  logic [15:0] tr_tone;

  rda_tracker u_tracker_solo (
    .clk          (clk),
    .rst_n        (rst_n),
    .track_en     (tr_track_en),
    .kp           (tr_kp),
    .ki           (tr_ki),
    .cal_bin      (tr_cal_bin),
    .ref_phase    (tr_ref_phase),
    .bin_accept   (tr_accept),
    .bin_first    (tr_first),
    .bin_last     (tr_last),
    .bin_range    (tr_range),
    .bin_sample0  (tr_sample0),
    .chirp_abort  (tr_abort),
    .theta        (tr_theta),
    .theta_update (tr_update),
    .loop_state   (tr_state),
    .nco_freq     (tr_freq),
    .tone_phase   (tr_tone)
  );

  // SOLO PORT REGISTERS
  logic        rg_req = 1'b0;
  logic        rg_write = 1'b0;
  logic [3:0]  rg_addr = 4'd0;
  logic [31:0] rg_wdata = 32'd0;
  logic        rg_ack;
  logic [31:0] rg_rdata;
  logic        rg_track_en;
  logic [3:0]  rg_kp;
  logic [3:0]  rg_ki;
  logic [7:0]  rg_cal_bin;
  logic [15:0] rg_ref_phase;
  logic [127:0] rg_weights;
  logic [1:0]  rg_lock = 2'b10;
  logic [1:0]  rg_loop_state = 2'd2;
  logic [15:0] rg_nco_freq = 16'h1357;
  logic [15:0] rg_nco_phase = 16'h2468;
  logic [15:0] rg_tone_phase = 16'hFEDC;
  logic [1:0]  rg_ev_lost = 2'd0;
  logic [1:0]  rg_ev_bad_header = 2'd0;
  logic [1:0]  rg_ev_mismatch = 2'd0;
  logic [1:0]  rg_ev_overflow = 2'd0;

  rda_port_regs u_regs_solo (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_req       (rg_req),
    .cfg_write     (rg_write),
    .cfg_addr      (rg_addr),
    .cfg_wdata     (rg_wdata),
    .cfg_ack       (rg_ack),
    .cfg_rdata     (rg_rdata),
    .track_en      (rg_track_en),
    .kp            (rg_kp),
    .ki            (rg_ki),
    .cal_bin       (rg_cal_bin),
    .ref_phase     (rg_ref_phase),
    .weights       (rg_weights),
    .lock          (rg_lock),
    .loop_state    (rg_loop_state),
    .nco_freq      (rg_nco_freq),
    .nco_phase     (rg_nco_phase),
    .tone_phase    (rg_tone_phase),
    .ev_lost       (rg_ev_lost),
    .ev_bad_header (rg_ev_bad_header),
    .ev_mismatch   (rg_ev_mismatch),
    .ev_overflow   (rg_ev_overflow)
  );

  // CHAIN OF ROTATOR, TRACKER, NCO AND REGISTERS
  logic         ch_bin_valid = 1'b0;
  logic         ch_bin_ready;
  logic         ch_bin_first = 1'b0;
  logic         ch_bin_last = 1'b0;
  logic [7:0]   ch_bin_range = 8'd0;
  logic [5:0]   ch_bin_chirp = 6'd0;
  logic [3:0]   ch_bin_frame = 4'd0;
  logic [127:0] ch_bin_sample = 128'd0;
  logic         ch_abort = 1'b0;
  logic         ch_req = 1'b0;
  logic         ch_write = 1'b0;
  logic [3:0]   ch_addr = 4'd0;
  logic [31:0]  ch_wdata = 32'd0;
  logic         ch_ack;
  logic [31:0]  ch_rdata;
  logic         ch_track_en;
  logic [3:0]   ch_kp;
  logic [3:0]   ch_ki;
  logic [7:0]   ch_cal_bin;
  logic [15:0]  ch_ref_phase;
  logic [127:0] ch_weights;
  logic [15:0]  ch_theta;
  logic         ch_update;
  logic [1:0]   ch_state;
  logic [15:0]  ch_freq;
  logic [15:0]  ch_tone;
  logic [15:0]  ch_phasor_c;
  logic [15:0]  ch_phasor_s;
  logic         ch_phasor_valid;
  logic         ch_phasor_take;
  logic [15:0]  ch_phase_now;
  logic         ch_part_valid;
  logic [3:0]   ch_part_frame;
  logic [7:0]   ch_part_range;
  logic [5:0]   ch_part_chirp;
  logic [31:0]  ch_part_i;
  logic [31:0]  ch_part_q;
  logic         ch_accept;

  assign ch_accept = ch_bin_valid & ch_bin_ready;

  rda_rotator u_rotator (
    .clk          (clk),
    .rst_n        (rst_n),
    .bin_valid    (ch_bin_valid),
    .bin_ready    (ch_bin_ready),
    .bin_first    (ch_bin_first),
    .bin_last     (ch_bin_last),
    .bin_range    (ch_bin_range),
    .bin_chirp    (ch_bin_chirp),
    .bin_frame    (ch_bin_frame),
    .bin_sample   (ch_bin_sample),
    .phasor_c     (ch_phasor_c),
    .phasor_s     (ch_phasor_s),
    .phasor_valid (ch_phasor_valid),
    .phasor_take  (ch_phasor_take),
    .weights      (ch_weights),
    .part_valid   (ch_part_valid),
    .part_frame   (ch_part_frame),
    .part_range   (ch_part_range),
    .part_chirp   (ch_part_chirp),
    .part_i       (ch_part_i),
    .part_q       (ch_part_q)
  );

  rda_tracker u_tracker (
    .clk          (clk),
    .rst_n        (rst_n),
    .track_en     (ch_track_en),
    .kp           (ch_kp),
    .ki           (ch_ki),
    .cal_bin      (ch_cal_bin),
    .ref_phase    (ch_ref_phase),
    .bin_accept   (ch_accept),
    .bin_first    (ch_bin_first),
    .bin_last     (ch_bin_last),
    .bin_range    (ch_bin_range),
    .bin_sample0  (ch_bin_sample[31:0]),
    .chirp_abort  (ch_abort),
    .theta        (ch_theta),
    .theta_update (ch_update),
    .loop_state   (ch_state),
    .nco_freq     (ch_freq),
    .tone_phase   (ch_tone)
  );

  rda_nco u_nco (
    .clk          (clk),
    .rst_n        (rst_n),
    .theta        (ch_theta),
    .theta_update (ch_update),
    .phasor_take  (ch_phasor_take),
    .phasor_c     (ch_phasor_c),
    .phasor_s     (ch_phasor_s),
    .phasor_valid (ch_phasor_valid),
    .phase_now    (ch_phase_now)
  );

  rda_port_regs u_regs (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_req       (ch_req),
    .cfg_write     (ch_write),
    .cfg_addr      (ch_addr),
    .cfg_wdata     (ch_wdata),
    .cfg_ack       (ch_ack),
    .cfg_rdata     (ch_rdata),
    .track_en      (ch_track_en),
    .kp            (ch_kp),
    .ki            (ch_ki),
    .cal_bin       (ch_cal_bin),
    .ref_phase     (ch_ref_phase),
    .weights       (ch_weights),
    .lock          (2'b01),
    .loop_state    (ch_state),
    .nco_freq      (ch_freq),
    .nco_phase     (ch_phase_now),
    .tone_phase    (ch_tone),
    .ev_lost       (2'd0),
    .ev_bad_header (2'd0),
    .ev_mismatch   (2'd0),
    .ev_overflow   (2'd0)
  );

  // CHAIN MONITOR
  // Bench inputs change on the falling edge, and everything is sampled a
  // fifth of a cycle after it, well clear of both edges.
  loop_model_t  ch_model;
  loop_model_t  tr_model;
  logic [49:0]  ch_update_queue [$];
  logic [49:0]  tr_update_queue [$];
  logic [81:0]  part_queue [$];
  logic [127:0] chirp_coefs;
  logic [15:0]  chirp_theta;
  logic [15:0]  ch_phasor_theta = 16'd0;
  logic [15:0]  tr_phasor_theta = 16'd0;
  int           last_part_cycle = -100;
  int           parts_checked = 0;
  int           parts_saturated_high = 0;
  int           parts_saturated_low = 0;
  int           updates_checked = 0;
  int           takes_seen = 0;
  int           firsts_seen = 0;

  task automatic check_update(input string name, input logic [49:0] expected,
                              input logic [15:0] theta, input logic [1:0] state,
                              input logic [15:0] freq, input logic [15:0] tone);
    if ({theta, state, freq, tone} !== expected)
      fail($sformatf("%s update theta %h state %0d freq %h tone %h, expected %h %0d %h %h",
                     name, theta, state, freq, tone, expected[49:34], expected[33:32],
                     expected[31:16], expected[15:0]));
    updates_checked++;
  endtask

  initial begin
    ch_model = '{default: '0};
    tr_model = '{default: '0};
  end

  // The coefficients are read inside the rotator once all four are formed,
  // well before the next first bin can replace them.
  int coef_check_in = 0;
  int coefs_checked = 0;
  int coefs_saturated = 0;

  always @(negedge clk) begin
    #2;
    if (coef_check_in > 0) begin
      coef_check_in--;
      if (coef_check_in == 0) begin
        for (int k = 0; k < 4; k++) begin
          if ({u_rotator.coef_im[k], u_rotator.coef_re[k]} !== chirp_coefs[32*k +: 32])
            fail($sformatf("coefficient %0d is %h, expected %h", k,
                           {u_rotator.coef_im[k], u_rotator.coef_re[k]}, chirp_coefs[32*k +: 32]));
          for (int half = 0; half < 2; half++)
            if (chirp_coefs[32*k+16*half +: 16] inside {16'h7FFF, 16'h8000})
              coefs_saturated++;
        end
        coefs_checked++;
      end
    end
  end

  always @(negedge clk) begin
    #2;
    if (rst_n) begin
      if (ch_accept) begin
        if (ch_bin_first) begin
          chirp_theta   = ch_phasor_theta;
          chirp_coefs   = ref_coefs(chirp_theta, ch_weights);
          coef_check_in = 10;
          firsts_seen++;
        end
        part_queue.push_back({ch_bin_frame, ch_bin_range, ch_bin_chirp,
                              ref_partial(ch_bin_sample, chirp_coefs)});
        loop_bin(ch_model, ch_bin_first, ch_bin_range, ch_cal_bin, ch_bin_sample[31:0]);
      end
      if (ch_model.started && ((ch_accept && ch_bin_last) || ch_abort)) begin
        ch_update_queue.push_back(loop_end(ch_model, ch_track_en, ch_kp, ch_ki, ch_ref_phase));
        ch_phasor_theta = ch_model.theta;
      end
      if (ch_phasor_take)
        takes_seen++;

      if (ch_part_valid) begin
        if (cycle - last_part_cycle < 12)
          fail($sformatf("partials %0d cycles apart", cycle - last_part_cycle));
        last_part_cycle = cycle;
        if (part_queue.size() == 0) begin
          fail("partial without a bin");
        end else begin
          if ({ch_part_frame, ch_part_range, ch_part_chirp, ch_part_q, ch_part_i} !== part_queue[0])
            fail($sformatf("partial frame %0d range %0d chirp %0d q %h i %h, expected %h",
                           ch_part_frame, ch_part_range, ch_part_chirp, ch_part_q, ch_part_i,
                           part_queue[0]));
          if (ch_part_i == 32'h0FFF_FFFF || ch_part_q == 32'h0FFF_FFFF)
            parts_saturated_high++;
          if (ch_part_i == 32'hF000_0000 || ch_part_q == 32'hF000_0000)
            parts_saturated_low++;
          void'(part_queue.pop_front());
          parts_checked++;
        end
      end

      if (ch_update) begin
        if (ch_update_queue.size() == 0)
          fail("chain update without a chirp end");
        else
          check_update("chain", ch_update_queue.pop_front(), ch_theta, ch_state, ch_freq, ch_tone);
      end

      // solo tracker
      if (tr_accept)
        loop_bin(tr_model, tr_first, tr_range, tr_cal_bin, tr_sample0);
      if (tr_model.started && ((tr_accept && tr_last) || tr_abort)) begin
        tr_update_queue.push_back(loop_end(tr_model, tr_track_en, tr_kp, tr_ki, tr_ref_phase));
        tr_phasor_theta = tr_model.theta;
      end
      if (tr_update) begin
        if (tr_update_queue.size() == 0)
          fail("solo update without a chirp end");
        else
          check_update("solo", tr_update_queue.pop_front(), tr_theta, tr_state, tr_freq, tr_tone);
      end
    end
  end

  // DRIVERS
  // Every task starts and ends on a falling edge.
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic chain_send(input bit first, input bit last, input logic [7:0] range,
                            input logic [5:0] chirp, input logic [3:0] frame,
                            input logic [127:0] sample);
    int waited;
    ch_bin_valid  = 1'b1;
    ch_bin_first  = first;
    ch_bin_last   = last;
    ch_bin_range  = range;
    ch_bin_chirp  = chirp;
    ch_bin_frame  = frame;
    ch_bin_sample = sample;
    waited = 0;
    #2;
    while (!ch_bin_ready) begin
      @(negedge clk);
      #2;
      waited++;
      if (waited > 200) begin
        fail("bin never accepted");
        break;
      end
    end
    @(negedge clk);
    ch_bin_valid = 1'b0;
    ch_bin_first = 1'b0;
    ch_bin_last  = 1'b0;
  endtask

  task automatic chain_abort();
    ch_abort = 1'b1;
    @(negedge clk);
    ch_abort = 1'b0;
  endtask

  task automatic cfg_access(input bit solo, input bit write, input logic [3:0] addr,
                            input logic [31:0] data, output logic [31:0] rdata);
    if (solo) begin
      rg_req   = 1'b1;
      rg_write = write;
      rg_addr  = addr;
      rg_wdata = data;
    end else begin
      ch_req   = 1'b1;
      ch_write = write;
      ch_addr  = addr;
      ch_wdata = data;
    end
    #2;
    if ((solo ? rg_ack : ch_ack) !== 1'b0)
      fail("acknowledge in the request cycle");
    @(negedge clk);
    rg_req = 1'b0;
    ch_req = 1'b0;
    #2;
    if ((solo ? rg_ack : ch_ack) !== 1'b0)
      fail("acknowledge one cycle after the request");
    @(negedge clk);
    #2;
    if ((solo ? rg_ack : ch_ack) !== 1'b1)
      fail($sformatf("no acknowledge two cycles after the request to %0d", addr));
    rdata = solo ? rg_rdata : ch_rdata;
    @(negedge clk);
    #2;
    if ((solo ? rg_ack : ch_ack) !== 1'b0)
      fail("acknowledge longer than one cycle");
    @(negedge clk);
  endtask

  task automatic cfg_write(input bit solo, input logic [3:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    cfg_access(solo, 1'b1, addr, data, unused);
  endtask

  task automatic cfg_expect(input bit solo, input logic [3:0] addr, input logic [31:0] expected);
    logic [31:0] value;
    cfg_access(solo, 1'b0, addr, 32'd0, value);
    if (value !== expected)
      fail($sformatf("register %0d reads %h, expected %h", addr, value, expected));
  endtask

  // NCO TESTS
  task automatic nco_check(input logic [15:0] theta);
    int waited;
    nco_theta  = theta;
    nco_update = 1'b1;
    @(negedge clk);
    nco_update = 1'b0;
    #2;
    if (nco_valid !== 1'b0)
      fail("phasor still valid after an update");
    waited = 0;
    while (nco_valid !== 1'b1 && waited < 40) begin
      @(negedge clk);
      #2;
      waited++;
    end
    if ({nco_s, nco_c} !== ref_phasor(theta))
      fail($sformatf("phasor of %h is %h %h, expected %h", theta, nco_c, nco_s, ref_phasor(theta)));
    @(negedge clk);
    nco_take = 1'b1;
    @(negedge clk);
    nco_take = 1'b0;
    #2;
    if (nco_valid !== 1'b0 || nco_phase_now !== theta)
      fail($sformatf("take of %h: valid %b phase %h", theta, nco_valid, nco_phase_now));
    @(negedge clk);
  endtask

  task automatic nco_sweep(input logic [15:0] theta);
    nco_theta  = theta;
    nco_update = 1'b1;
    @(negedge clk);
    nco_update = 1'b0;
    wait_cycles(15);
    #2;
    if (nco_valid !== 1'b1 || {nco_s, nco_c} !== ref_phasor(theta))
      fail($sformatf("phasor of %h is %h %h, expected %h", theta, nco_c, nco_s, ref_phasor(theta)));
    @(negedge clk);
  endtask

  task automatic test_nco();
    // fold boundaries, then phases whose CORDIC output reaches the clamp
    logic [15:0] special [22] = '{16'h0000, 16'h4000, 16'hC000, 16'h8000, 16'h3FFF, 16'h4001,
                                  16'hBFFF, 16'hC001, 16'h7FFF, 16'h8001, 16'hFFFF, 16'h0001,
                                  16'h2000, 16'h6000, 16'hA000, 16'hE000,
                                  16'h409C, 16'h7F64, 16'h009C, 16'hBF64, 16'hC004, 16'h3F66};
    if ({nco_s, nco_c} !== ref_phasor(16'd0) || nco_valid !== 1'b1 || nco_phase_now !== 16'd0)
      fail("phasor after reset");
    foreach (special[index])
      nco_check(special[index]);
    for (int index = 0; index < 65536; index++)
      nco_sweep(16'(index));
    repeat (50)
      nco_check(16'($urandom));
  endtask

  // TONE PHASE TESTS
  task automatic solo_bin(input bit first, input bit last, input logic [7:0] range,
                          input logic [31:0] sample0, input bit abort);
    tr_accept  = 1'b1;
    tr_first   = first;
    tr_last    = last;
    tr_range   = range;
    tr_sample0 = sample0;
    tr_abort   = abort;
    @(negedge clk);
    tr_accept = 1'b0;
    tr_first  = 1'b0;
    tr_last   = 1'b0;
    tr_abort  = 1'b0;
  endtask

  task automatic solo_abort();
    tr_abort = 1'b1;
    @(negedge clk);
    tr_abort = 1'b0;
  endtask

  task automatic solo_wait_update();
    int waited;
    waited = 0;
    #2;
    while (tr_update !== 1'b1 && waited < 80) begin
      @(negedge clk);
      #2;
      waited++;
    end
    if (waited >= 80)
      fail("solo tracker gave no update");
    @(negedge clk);
  endtask

  task automatic tone_chirp(input logic [15:0] sample_i, input logic [15:0] sample_q);
    solo_bin(1'b1, 1'b0, 8'd0, $urandom, 1'b0);
    wait_cycles(2);
    solo_bin(1'b0, 1'b0, 8'd5, {sample_q, sample_i}, 1'b0);
    wait_cycles(3);
    solo_bin(1'b0, 1'b1, 8'd6, $urandom, 1'b0);
    solo_wait_update();
    if (tr_tone !== ref_tone(sample_i, sample_q))
      fail($sformatf("tone of %h %h is %h, expected %h", sample_i, sample_q, tr_tone,
                     ref_tone(sample_i, sample_q)));
  endtask

  task automatic test_tone();
    logic [31:0] special [16] = '{{16'h8000, 16'h8000}, {16'h0000, 16'h8000}, {16'h8000, 16'h0000},
                                  {16'h7FFF, 16'h8000}, {16'h8000, 16'h7FFF}, {16'hFFFF, 16'h8000},
                                  {16'h0001, 16'h8000}, {16'h0000, 16'h0000}, {16'h0000, 16'hFFFF},
                                  {16'hFFFF, 16'hFFFF}, {16'h0000, 16'h0001}, {16'h7FFF, 16'h7FFF},
                                  {16'h7FFF, 16'h0000}, {16'h8000, 16'h0001}, {16'h0001, 16'hFFFF},
                                  {16'hFFFF, 16'h0001}};
    tr_track_en = 1'b0;
    tr_cal_bin  = 8'd5;
    foreach (special[index])
      tone_chirp(special[index][15:0], special[index][31:16]);
    for (int step = 0; step < 128; step++) begin
      real angle;
      angle = 6.283185307179586 * step / 128.0;
      tone_chirp(16'($rtoi($floor(32767.0 * $cos(angle) + 0.5))),
                 16'($rtoi($floor(32767.0 * $sin(angle) + 0.5))));
      tone_chirp(16'($rtoi($floor(300.0 * $cos(angle) + 0.5))),
                 16'($rtoi($floor(300.0 * $sin(angle) + 0.5))));
    end
    repeat (200)
      tone_chirp(16'($urandom), 16'($urandom));
    if (tr_theta !== 16'd0 || tr_state !== 2'd0 || tr_freq !== 16'd0)
      fail("loop moved with tracking off");
  endtask

  // LOOP TESTS
  // A tone whose phase advances by a fixed step a chirp, as an LO offset would.
  logic [15:0] tone_angle = 16'h1000;

  function automatic logic [31:0] tone_sample(input logic [15:0] phase, input int amplitude);
    real angle;
    angle = 6.283185307179586 * real'(phase) / 65536.0;
    return {16'($rtoi($floor(amplitude * $sin(angle) + 0.5))),
            16'($rtoi($floor(amplitude * $cos(angle) + 0.5)))};
  endfunction

  // kind: 0 measured, 1 abort before the calibration bin, 2 abort after it,
  // 3 abort with the calibration bin, 4 calibration bin on the last bin,
  // 5 calibration bin beyond the last bin, 6 abort with the first bin
  task automatic loop_chirp(input int kind);
    logic [31:0] cal_sample;
    cal_sample = tone_sample(tone_angle - tr_phasor_theta, 20000 + $urandom_range(0, 9000));
    tone_angle = tone_angle + 16'h0321;
    case (kind)
      0: begin
        solo_bin(1'b1, 1'b0, 8'd0, $urandom, 1'b0);
        solo_bin(1'b0, 1'b0, 8'd1, $urandom, 1'b0);
        solo_bin(1'b0, 1'b0, 8'd2, $urandom, 1'b0);
        solo_bin(1'b0, 1'b0, 8'd3, cal_sample, 1'b0);
        wait_cycles(4);
        solo_bin(1'b0, 1'b1, 8'd4, $urandom, 1'b0);
      end
      1: begin
        solo_bin(1'b1, 1'b0, 8'd0, $urandom, 1'b0);
        solo_bin(1'b0, 1'b0, 8'd1, $urandom, 1'b0);
        wait_cycles($urandom_range(0, 3));
        solo_abort();
      end
      2: begin
        solo_bin(1'b1, 1'b0, 8'd0, $urandom, 1'b0);
        solo_bin(1'b0, 1'b0, 8'd3, cal_sample, 1'b0);
        wait_cycles($urandom_range(0, 20));
        solo_abort();
      end
      3: begin
        solo_bin(1'b1, 1'b0, 8'd0, $urandom, 1'b0);
        solo_bin(1'b0, 1'b0, 8'd3, cal_sample, 1'b1);
      end
      4: begin
        solo_bin(1'b1, 1'b0, 8'd0, $urandom, 1'b0);
        solo_bin(1'b0, 1'b1, 8'd3, cal_sample, 1'b0);
      end
      5: begin
        solo_bin(1'b1, 1'b0, 8'd0, $urandom, 1'b0);
        solo_bin(1'b0, 1'b1, 8'd2, $urandom, 1'b0);
      end
      default: begin
        solo_bin(1'b1, 1'b0, 8'd0, cal_sample, 1'b1);
      end
    endcase
    solo_wait_update();
  endtask

  task automatic test_loop();
    tr_cal_bin   = 8'd3;
    tr_ref_phase = 16'h1234;
    tr_kp        = 4'd1;
    tr_ki        = 4'd3;
    tr_track_en  = 1'b1;

    // acquire-0, acquire-1, track
    loop_chirp(5);
    loop_chirp(0);
    loop_chirp(0);
    if (tr_state !== 2'd2)
      fail("loop not in track after two measured chirps");
    repeat (12)
      loop_chirp(0);

    // chirps without a measurement in every state
    loop_chirp(1);
    loop_chirp(5);
    loop_chirp(0);

    // clearing TRACK_EN between chirps sends the zero phase at once
    loop_clear(tr_model);
    tr_update_queue.push_back({16'd0, 2'd0, 16'd0, tr_model.tone});
    tr_phasor_theta = 16'd0;
    tr_track_en = 1'b0;
    wait_cycles(8);
    if (tr_update_queue.size() != 0)
      fail("no update when tracking was cleared");
    loop_chirp(0);
    tr_track_en = 1'b1;
    repeat (6)
      loop_chirp(0);

    // clearing it within a chirp leaves the update to the chirp's end
    solo_bin(1'b1, 1'b0, 8'd0, $urandom, 1'b0);
    solo_bin(1'b0, 1'b0, 8'd1, $urandom, 1'b0);
    loop_clear(tr_model);
    tr_track_en = 1'b0;
    wait_cycles(20);
    solo_bin(1'b0, 1'b0, 8'd3, tone_sample(16'h2222, 30000), 1'b0);
    solo_bin(1'b0, 1'b1, 8'd4, $urandom, 1'b0);
    solo_wait_update();
    tr_track_en = 1'b1;
    loop_chirp(0);
    loop_chirp(1);
    loop_chirp(0);
    loop_chirp(2);
    loop_chirp(3);
    loop_chirp(4);

    // an abort with no chirp started gives no update, and a stray bin
    // outside a chirp is not measured
    solo_abort();
    wait_cycles(60);
    solo_bin(1'b0, 1'b0, 8'd3, tone_sample(16'h5555, 30000), 1'b0);
    solo_bin(1'b0, 1'b1, 8'd4, $urandom, 1'b0);
    wait_cycles(60);
    loop_chirp(5);
    loop_chirp(6);

    // calibration bin on the first bin, then aborts with it and after it
    tr_cal_bin = 8'd0;
    loop_chirp(1);
    loop_chirp(6);
    loop_chirp(1);
    loop_chirp(6);
    tr_cal_bin = 8'd3;

    // random kinds and gains
    repeat (150) begin
      tr_kp        = 4'($urandom_range(0, 15));
      tr_ki        = 4'($urandom_range(0, 15));
      tr_ref_phase = 16'($urandom);
      loop_chirp($urandom_range(0, 6));
    end
    tr_kp = 4'd1;
    tr_ki = 4'd3;
    repeat (40)
      loop_chirp(0);
  endtask

  // CHAIN TESTS
  logic [127:0] bench_weights = {4{32'h0000_7FFF}};

  // Configuration changes wait for the loop update of the last chirp, which
  // reads the loop settings a few cycles after the chirp ends.
  task automatic chain_settle();
    wait_cycles(40);
    if (ch_update_queue.size() != 0)
      fail("chain loop update pending after 40 cycles");
  endtask

  task automatic chain_weights(input logic [127:0] weights);
    chain_settle();
    for (int k = 0; k < 4; k++)
      cfg_write(1'b0, 4'(4 + k), weights[32*k +: 32]);
    bench_weights = weights;
  endtask

  function automatic logic [127:0] random_sample();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // Full-scale samples aligned with the conjugate of each coefficient, so
  // that the channel sum reaches the 29-bit limit.
  function automatic logic [127:0] aligned_sample(input logic [127:0] coefs, input bit negative,
                                                  input bit imaginary);
    logic [127:0] sample;
    logic         cr_negative;
    logic         ci_negative;
    for (int k = 0; k < 4; k++) begin
      cr_negative = coefs[32*k+15] ^ negative;
      ci_negative = coefs[32*k+31] ^ negative;
      if (!imaginary) begin
        sample[32*k +: 16]    = cr_negative ? 16'h8000 : 16'h7FFF;
        sample[32*k+16 +: 16] = ci_negative ? 16'h7FFF : 16'h8000;
      end else begin
        sample[32*k +: 16]    = ci_negative ? 16'h8000 : 16'h7FFF;
        sample[32*k+16 +: 16] = cr_negative ? 16'h8000 : 16'h7FFF;
      end
    end
    return sample;
  endfunction

  logic [5:0] chain_chirp_number = 6'd0;

  // kind: 0 complete, 1 abort before the calibration bin, 2 abort after it,
  // 3 full-scale aligned samples
  task automatic chain_chirp(input int bin_count, input int kind);
    logic [127:0] sample;
    logic [127:0] coefs;
    int           abort_at;
    abort_at = (kind == 1) ? int'(ch_cal_bin) - 1 : (kind == 2) ? int'(ch_cal_bin) + 1 : bin_count;
    coefs    = ref_coefs(ch_phasor_theta, bench_weights);
    for (int range = 0; range < bin_count; range++) begin
      if (kind == 3)
        sample = aligned_sample(coefs, range[0], range[1]);
      else
        sample = random_sample();
      if (range == int'(ch_cal_bin))
        sample[31:0] = tone_sample(tone_angle - ch_phasor_theta, 24000);
      chain_send(range == 0, range == bin_count - 1, 8'(range), chain_chirp_number, 4'd9, sample);
      if (range == abort_at) begin
        wait_cycles($urandom_range(0, 30));
        chain_abort();
        break;
      end
    end
    tone_angle         = tone_angle + 16'h0777;
    chain_chirp_number = chain_chirp_number + 6'd1;
  endtask

  task automatic test_chain();
    logic [31:0] value;
    logic [127:0] weights;

    // tracking off, default weights
    repeat (3)
      chain_chirp(6, 0);
    chain_chirp(8, 3);

    // random weights, tracking on
    for (int k = 0; k < 4; k++)
      weights[32*k +: 32] = $urandom;
    chain_weights(weights);
    cfg_write(1'b0, 4'h1, 32'd2);
    cfg_write(1'b0, 4'h2, 32'h0000_4321);
    cfg_write(1'b0, 4'h0, 32'h0000_0311);
    repeat (6)
      chain_chirp(5 + $urandom_range(0, 4), 0);
    chain_chirp(6, 1);
    chain_chirp(6, 0);
    chain_chirp(6, 2);
    chain_chirp(7, 0);

    // rotated phase visible in NCO_PHASE while a chirp is held
    chain_send(1'b1, 1'b0, 8'd0, chain_chirp_number, 4'd9, random_sample());
    wait_cycles(4);
    cfg_expect(1'b0, 4'hC, {16'd0, chirp_theta});
    chain_send(1'b0, 1'b1, 8'd1, chain_chirp_number, 4'd9, random_sample());
    chain_chirp_number = chain_chirp_number + 6'd1;
    wait_cycles(40);
    cfg_expect(1'b0, 4'h8, {28'd0, ch_model.state, 2'b01});
    cfg_expect(1'b0, 4'hB, {16'd0, ch_model.freq});
    cfg_expect(1'b0, 4'hD, {16'd0, ch_model.tone});

    // clearing TRACK_EN between chirps rotates the next chirp by 0
    chain_settle();
    loop_clear(ch_model);
    ch_update_queue.push_back({16'd0, 2'd0, 16'd0, ch_model.tone});
    ch_phasor_theta = 16'd0;
    cfg_write(1'b0, 4'h0, 32'h0000_0310);
    chain_chirp(6, 0);
    chain_settle();
    cfg_write(1'b0, 4'h0, 32'h0000_0311);

    // aligned full-scale samples with random weights and a moving phase
    for (int k = 0; k < 4; k++)
      weights[32*k +: 32] = {($urandom_range(0, 1) != 0) ? 16'h8001 : 16'h7FFF,
                             ($urandom_range(0, 1) != 0) ? 16'h8000 : 16'h7FFF};
    chain_weights(weights);
    repeat (4)
      chain_chirp(8, 3);

    // one whole chirp with the calibration bin last
    chain_settle();
    cfg_write(1'b0, 4'h1, 32'd255);
    for (int k = 0; k < 4; k++)
      weights[32*k +: 32] = $urandom;
    chain_weights(weights);
    chain_chirp(256, 0);
    chain_settle();
    cfg_write(1'b0, 4'h1, 32'd3);
    repeat (4)
      chain_chirp(6, $urandom_range(0, 2));

    wait_cycles(60);
    if (ch_state !== 2'd2)
      fail("chain loop not in track");
  endtask

  // PORT REGISTER TESTS
  function automatic logic [31:0] register_mask(input int index);
    case (index)
      0:       return 32'h0000_0FF1;
      1:       return 32'h0000_00FF;
      2:       return 32'h0000_FFFF;
      4, 5, 6, 7: return 32'hFFFF_FFFF;
      default: return 32'h0000_0000;
    endcase
  endfunction

  task automatic test_port_regs();
    logic [31:0] written [16];
    logic [31:0] value;
    int          lost;
    int          bad_header;
    int          mismatch;
    int          overflow;

    // reset values and status inputs
    cfg_expect(1'b1, 4'h0, 32'h0000_0310);
    cfg_expect(1'b1, 4'h1, 32'h0);
    cfg_expect(1'b1, 4'h2, 32'h0);
    cfg_expect(1'b1, 4'h3, 32'h0);
    for (int k = 4; k < 8; k++)
      cfg_expect(1'b1, 4'(k), 32'h0000_7FFF);
    cfg_expect(1'b1, 4'h8, 32'h0000_000A);
    cfg_expect(1'b1, 4'h9, 32'h0);
    cfg_expect(1'b1, 4'hA, 32'h0);
    cfg_expect(1'b1, 4'hB, 32'h0000_1357);
    cfg_expect(1'b1, 4'hC, 32'h0000_2468);
    cfg_expect(1'b1, 4'hD, 32'h0000_FEDC);
    cfg_expect(1'b1, 4'hE, 32'h0);
    cfg_expect(1'b1, 4'hF, 32'h0);
    if (rg_track_en !== 1'b0 || rg_kp !== 4'd1 || rg_ki !== 4'd3 || rg_cal_bin !== 8'd0 ||
        rg_ref_phase !== 16'd0 || rg_weights !== {4{32'h0000_7FFF}})
      fail("port register outputs after reset");

    // writes to every address, then reads
    for (int index = 0; index < 16; index++) begin
      written[index] = $urandom;
      cfg_write(1'b1, 4'(index), written[index]);
    end
    for (int index = 0; index < 16; index++) begin
      if (index == 8)
        cfg_expect(1'b1, 4'(index), 32'h0000_000A);
      else if (index >= 11 && index <= 13)
        cfg_expect(1'b1, 4'(index), index == 11 ? 32'h1357 : index == 12 ? 32'h2468 : 32'hFEDC);
      else
        cfg_expect(1'b1, 4'(index), written[index] & register_mask(index));
    end
    if (rg_track_en !== written[0][0] || rg_kp !== written[0][7:4] || rg_ki !== written[0][11:8] ||
        rg_cal_bin !== written[1][7:0] || rg_ref_phase !== written[2][15:0] ||
        rg_weights !== {written[7], written[6], written[5], written[4]})
      fail("port register outputs after writes");
    rg_lock       = 2'b01;
    rg_loop_state = 2'd1;
    rg_nco_freq   = 16'h8001;
    cfg_expect(1'b1, 4'h8, 32'h0000_0005);
    cfg_expect(1'b1, 4'hB, 32'h0000_8001);

    // back-to-back requests
    rg_req   = 1'b1;
    rg_write = 1'b0;
    rg_addr  = 4'h1;
    @(negedge clk);
    rg_addr = 4'h2;
    @(negedge clk);
    rg_req = 1'b0;
    #2;
    if (rg_ack !== 1'b1 || rg_rdata !== (written[1] & 32'hFF))
      fail("first of two back-to-back reads");
    @(negedge clk);
    #2;
    if (rg_ack !== 1'b1 || rg_rdata !== (written[2] & 32'hFFFF))
      fail("second of two back-to-back reads");
    @(negedge clk);
    #2;
    if (rg_ack !== 1'b0)
      fail("acknowledge after back-to-back reads");
    @(negedge clk);

    // counting 0 to 2 events a cycle
    lost = 0;
    bad_header = 0;
    mismatch = 0;
    overflow = 0;
    repeat (100) begin
      rg_ev_lost       = 2'($urandom_range(0, 2));
      rg_ev_bad_header = 2'($urandom_range(0, 2));
      rg_ev_mismatch   = 2'($urandom_range(0, 2));
      rg_ev_overflow   = 2'($urandom_range(0, 2));
      lost       += int'(rg_ev_lost);
      bad_header += int'(rg_ev_bad_header);
      mismatch   += int'(rg_ev_mismatch);
      overflow   += int'(rg_ev_overflow);
      @(negedge clk);
    end
    rg_ev_lost       = 2'd0;
    rg_ev_bad_header = 2'd0;
    rg_ev_mismatch   = 2'd0;
    rg_ev_overflow   = 2'd0;
    cfg_expect(1'b1, 4'h9, 32'(lost));
    cfg_expect(1'b1, 4'hA, {8'd0, 8'(overflow > 255 ? 255 : overflow),
                            8'(mismatch > 255 ? 255 : mismatch),
                            8'(bad_header > 255 ? 255 : bad_header)});

    // saturation
    rg_ev_lost       = 2'd2;
    rg_ev_bad_header = 2'd2;
    rg_ev_mismatch   = 2'd1;
    rg_ev_overflow   = 2'd2;
    wait_cycles(33000);
    rg_ev_lost       = 2'd0;
    rg_ev_bad_header = 2'd0;
    rg_ev_mismatch   = 2'd0;
    rg_ev_overflow   = 2'd0;
    cfg_expect(1'b1, 4'h9, 32'h0000_FFFF);
    cfg_expect(1'b1, 4'hA, 32'h00FF_FFFF);

    // a write clears, and wins over a count in its own cycle
    rg_req      = 1'b1;
    rg_write    = 1'b1;
    rg_addr     = 4'h9;
    rg_wdata    = 32'h1234_5678;
    rg_ev_lost  = 2'd1;
    @(negedge clk);
    rg_req      = 1'b0;
    rg_ev_lost  = 2'd2;
    @(negedge clk);
    rg_ev_lost  = 2'd1;
    @(negedge clk);
    rg_ev_lost  = 2'd0;
    wait_cycles(2);
    cfg_expect(1'b1, 4'h9, 32'h0000_0001);
    cfg_expect(1'b1, 4'hA, 32'h00FF_FFFF);
    rg_ev_mismatch = 2'd2;
    cfg_write(1'b1, 4'hA, 32'd0);
    rg_ev_mismatch = 2'd0;
    @(negedge clk);
    cfg_expect(1'b1, 4'hA, 32'h0000_0400);
  endtask

  // SEQUENCE
  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    wait_cycles(20);

    test_nco();
    test_tone();
    test_loop();
    test_chain();
    test_port_regs();
    wait_cycles(40);

    if (part_queue.size() != 0)
      fail($sformatf("%0d partials never left", part_queue.size()));
    if (ch_update_queue.size() != 0 || tr_update_queue.size() != 0)
      fail("loop updates missing");
    if (takes_seen != firsts_seen)
      fail($sformatf("%0d phasor takes for %0d chirps", takes_seen, firsts_seen));
    if (coefs_saturated == 0)
      fail("no coefficient reached the 16-bit limit");
    if (parts_saturated_high == 0 || parts_saturated_low == 0)
      fail("saturation not reached in both directions");
    if (cover_acq0_hold == 0 || cover_acq0_to_acq1 == 0 || cover_acq1_to_track == 0 ||
        cover_acq1_to_acq0 == 0 || cover_track_measured == 0 || cover_track_coast == 0)
      fail("loop transitions not all covered");

    if (coefs_checked != firsts_seen)
      fail($sformatf("coefficients checked for %0d of %0d chirps", coefs_checked, firsts_seen));
    $display("partials %0d (saturated %0d high, %0d low), coefficient sets %0d (%0d saturated), loop updates %0d",
             parts_checked, parts_saturated_high, parts_saturated_low, coefs_checked, coefs_saturated,
             updates_checked);
    $display("loop: acq0 hold %0d, acq0>acq1 %0d, acq1>track %0d, acq1>acq0 %0d, track %0d, coast %0d",
             cover_acq0_hold, cover_acq0_to_acq1, cover_acq1_to_track, cover_acq1_to_acq0,
             cover_track_measured, cover_track_coast);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d misses", errors);
      $fatal(1, "bench failed");
    end
  end

  initial begin
    #40000000;
    $display("BENCH FAIL: time-out");
    $fatal(1, "time-out");
  end

endmodule
