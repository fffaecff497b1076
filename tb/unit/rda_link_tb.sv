// Unit testbench of deskew and unpack behind both lanes' framers and elastic buffers.
`timescale 1ps/1fs

module rda_link_tb;

  localparam real LANE_PERIOD = 3200.0;
  localparam real CORE_HALF   = 470.5;
  localparam int  CHIRPS      = 26;
  localparam int  FRAME       = 5;

  // Both lanes of a chip run 300 ppm fast, with their edges apart.
  localparam real LANE_HALF = LANE_PERIOD * (1.0 - 300e-6) / 2.0;

  logic core_clk = 1'b0;
  logic rxa_clk = 1'b0;
  logic rxb_clk = 1'b0;
  logic core_rst_n = 1'b0;                    // raw resets
  logic rxa_rst_n = 1'b0;
  logic rxb_rst_n = 1'b0;

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(LANE_HALF) rxa_clk = ~rxa_clk;

  initial begin
    #1130.7;
    forever #(LANE_HALF) rxb_clk = ~rxb_clk;
  end

  int errors = 0;
  bit settled = 1'b0;                         // every reset has acted once

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("MISS %0t: %s", $realtime, message);
  endtask

  // DESIGN
  logic         core_rst_sync_n;
  logic         rxa_rst_sync_n;
  logic         rxb_rst_sync_n;
  logic [15:0]  rxa_data = 16'hAAAA;
  logic [15:0]  rxb_data = 16'hAAAA;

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

  rda_reset_sync u_core_reset_sync (.clk(core_clk), .rst_n_in(core_rst_n), .scan_mode(1'b0), .rst_n_out(core_rst_sync_n));
  rda_reset_sync u_rxa_reset_sync  (.clk(rxa_clk),  .rst_n_in(rxa_rst_n),  .scan_mode(1'b0), .rst_n_out(rxa_rst_sync_n));
  rda_reset_sync u_rxb_reset_sync  (.clk(rxb_clk),  .rst_n_in(rxb_rst_n),  .scan_mode(1'b0), .rst_n_out(rxb_rst_sync_n));

  rda_lane_framer #(.LANE(1'b0)) u_framer_a (
    .clk (rxa_clk), .rst_n (rxa_rst_sync_n), .rx_data (rxa_data),
    .wr_ready (a_wr_ready), .wr_full (a_wr_full), .wr_en (a_wr_en), .wr_data (a_wr_data), .locked (a_locked)
  );

  rda_lane_framer #(.LANE(1'b1)) u_framer_b (
    .clk (rxb_clk), .rst_n (rxb_rst_sync_n), .rx_data (rxb_data),
    .wr_ready (b_wr_ready), .wr_full (b_wr_full), .wr_en (b_wr_en), .wr_data (b_wr_data), .locked (b_locked)
  );

  rda_elastic_buffer u_buffer_a (
    .wr_clk (rxa_clk), .wr_rst_n (rxa_rst_sync_n), .wr_rst_n_in (rxa_rst_n),
    .wr_en (a_wr_en), .wr_data (a_wr_data), .wr_full (a_wr_full), .wr_ready (a_wr_ready),
    .rd_clk (core_clk), .rd_rst_n (core_rst_sync_n), .rd_rst_n_in (core_rst_n),
    .rd_en (a_rd_en), .rd_data (a_rd_data), .rd_empty (a_rd_empty), .rd_peer_reset (a_peer_reset),
    .scan_mode (1'b0), .scan_en (1'b0)
  );

  rda_elastic_buffer u_buffer_b (
    .wr_clk (rxb_clk), .wr_rst_n (rxb_rst_sync_n), .wr_rst_n_in (rxb_rst_n),
    .wr_en (b_wr_en), .wr_data (b_wr_data), .wr_full (b_wr_full), .wr_ready (b_wr_ready),
    .rd_clk (core_clk), .rd_rst_n (core_rst_sync_n), .rd_rst_n_in (core_rst_n),
    .rd_en (b_rd_en), .rd_data (b_rd_data), .rd_empty (b_rd_empty), .rd_peer_reset (b_peer_reset),
    .scan_mode (1'b0), .scan_en (1'b0)
  );

  rda_deskew u_deskew (
    .clk (core_clk), .rst_n (core_rst_sync_n),
    .a_rd_en (a_rd_en), .a_rd_data (a_rd_data), .a_rd_empty (a_rd_empty), .a_peer_reset (a_peer_reset),
    .b_rd_en (b_rd_en), .b_rd_data (b_rd_data), .b_rd_empty (b_rd_empty), .b_peer_reset (b_peer_reset),
    .a_valid (a_valid), .a_ready (a_ready), .a_word (a_word),
    .b_valid (b_valid), .b_ready (b_ready), .b_word (b_word),
    .chirp_start (chirp_start), .chirp (chirp), .frame (frame),
    .chirp_abort (link_abort), .chirp_done (chirp_done),
    .ev_lost (ev_lost), .ev_bad_header (ev_bad_header), .ev_mismatch (ev_mismatch), .ev_overflow (ev_overflow)
  );

  rda_unpack u_unpack (
    .clk (core_clk), .rst_n (core_rst_sync_n),
    .a_valid (a_valid), .a_ready (a_ready), .a_word (a_word),
    .b_valid (b_valid), .b_ready (b_ready), .b_word (b_word),
    .chirp_start (chirp_start), .chirp (chirp), .frame (frame),
    .link_abort (link_abort), .chirp_done (chirp_done),
    .bin_valid (bin_valid), .bin_ready (bin_ready), .bin_first (bin_first), .bin_last (bin_last),
    .bin_range (bin_range), .bin_chirp (bin_chirp), .bin_frame (bin_frame), .bin_sample (bin_sample),
    .chirp_abort (chirp_abort)
  );

  // LANE CONTENT
  function automatic logic [15:0] sample_word(input int chirp_index, input int range_bin, input int lane, input int word);
    logic [31:0] value;
    value = {chirp_index[7:0], range_bin[7:0], 6'd0, lane[0], word[1:0], 7'h5A};
    for (int i = 0; i < 3; i++) begin
      value = value ^ (value << 13);
      value = value ^ (value >> 17);
      value = value ^ (value << 5);
    end
    return value[15:0];
  endfunction

  function automatic logic [15:0] header_word(input int chirp_number, input int frame_number, input int lane, input bit bad_parity);
    logic [15:0] word;
    word = {6'(chirp_number), 4'(frame_number), lane[0], 4'd0, 1'b0};
    word[0] = (^word) ^ bad_parity;
    return word;
  endfunction

  bit stream_a[$];
  bit stream_b[$];
  int words_a = 0;
  int words_b = 0;

  function automatic void push_word(input int lane, input logic [15:0] word);
    for (int i = 15; i >= 0; i--) begin
      if (lane == 0)
        stream_a.push_back(word[i]);
      else
        stream_b.push_back(word[i]);
    end
    if (lane == 0)
      words_a++;
    else
      words_b++;
  endfunction

  function automatic void push_chirp(input int lane, input int chirp_index, input int chirp_number, input int frame_number,
                                     input bit bad_parity);
    push_word(lane, 16'hF628);
    push_word(lane, 16'h1D3B);
    push_word(lane, header_word(chirp_number, frame_number, lane, bad_parity));
    for (int r = 0; r < 256; r++)
      for (int w = 0; w < 4; w++)
        push_word(lane, sample_word(chirp_index, r, lane, w));
  endfunction

  // SCENARIOS
  // Each chirp has an outcome and a lane skew in words (lane b later when
  // positive). Lost chirps are cut in mid-payload by an event that the bin
  // monitor fires at bin 50 of that chirp.
  typedef enum int { COMPLETE, DROPPED, LOST, LOST_EARLY, RESET } outcome_t;
  typedef enum int {
    NONE, MISMATCH, FRAME_B, BAD_B, BAD_BOTH, RESET_B, STALL, RESET_A, RESET_CORE, LATE_B, LOCK_A, RESET_EARLY,
    RESET_LAST
  } case_t;

  outcome_t outcome[CHIRPS];
  case_t    scenario[CHIRPS];
  int       skew[CHIRPS];
  int       gap[CHIRPS];                      // idle words before the chirp
  int       expect_lost = 0;
  int       expect_mismatch = 0;
  int       expect_bad_header = 0;
  int       expect_overflow = 0;

  initial begin
    int start;

    for (int j = 0; j < CHIRPS; j++) begin
      scenario[j] = NONE;
      skew[j]     = (j * 5) % 13 - 6;
      gap[j]      = 3;
    end
    scenario[3]  = MISMATCH;
    scenario[5]  = BAD_B;
    scenario[7]  = BAD_BOTH;
    scenario[9]  = RESET_B;
    scenario[11] = STALL;
    scenario[13] = RESET_A;
    scenario[15] = RESET_CORE;
    scenario[18] = LATE_B;
    scenario[17] = FRAME_B;
    scenario[20] = LOCK_A;
    scenario[21] = RESET_EARLY;
    scenario[22] = RESET_LAST;
    skew[1]  = 6;
    skew[2]  = -6;
    skew[18] = 30;
    gap[23]  = 80;

    // Different bit offsets on the two lanes, and idle until every reset
    // has been released.
    for (int i = 0; i < 5; i++)
      stream_a.push_back(1'b0);
    for (int i = 0; i < 11; i++)
      stream_b.push_back(1'b1);
    for (int i = 0; i < 30; i++) begin
      push_word(0, 16'hAAAA);
      push_word(1, 16'hAAAA);
    end

    for (int j = 0; j < CHIRPS; j++) begin
      // Lane a comes back three bits later after the core reset, as after a
      // relock of its PHY, and its framer must lose lock and hunt again.
      if (j > 0 && scenario[j - 1] == RESET_CORE)
        for (int i = 0; i < 3; i++)
          stream_a.push_back(1'b0);

      start = ((words_a > words_b - skew[j]) ? words_a : words_b - skew[j]) + gap[j];
      if (scenario[j] == LOCK_A) begin
        push_word(0, 16'h1234);
        push_word(0, 16'hAAAA);
        start = start + 2;
      end
      while (words_a < start)
        push_word(0, 16'hAAAA);
      while (words_b < start + skew[j])
        push_word(1, 16'hAAAA);

      push_chirp(0, j, j, FRAME, scenario[j] == BAD_BOTH);
      push_chirp(1, j, (scenario[j] == MISMATCH) ? j + 32 : j, (scenario[j] == FRAME_B) ? FRAME + 1 : FRAME,
                 scenario[j] == BAD_B || scenario[j] == BAD_BOTH);

      case (scenario[j])
        MISMATCH,
        FRAME_B,
        BAD_B,
        BAD_BOTH,
        LATE_B:      outcome[j] = DROPPED;
        RESET_A,
        RESET_B,
        STALL:       outcome[j] = LOST;
        RESET_EARLY: outcome[j] = LOST_EARLY;
        RESET_CORE: outcome[j] = RESET;
        default:    outcome[j] = COMPLETE;
      endcase
    end

    for (int i = 0; i < 40; i++) begin
      push_word(0, 16'hAAAA);
      push_word(1, 16'hAAAA);
    end
  end

  // FEEDERS
  bit feed_done_a = 1'b0;
  bit feed_done_b = 1'b0;

  always @(posedge rxa_clk) begin
    logic [15:0] word;
    if (stream_a.size() >= 16) begin
      for (int i = 15; i >= 0; i--)
        word[i] = stream_a.pop_front();
      rxa_data <= word;
    end
    else
      feed_done_a <= 1'b1;
  end

  always @(posedge rxb_clk) begin
    logic [15:0] word;
    if (stream_b.size() >= 16) begin
      for (int i = 15; i >= 0; i--)
        word[i] = stream_b.pop_front();
      rxb_data <= word;
    end
    else
      feed_done_b <= 1'b1;
  end

  // ROTATOR MODEL
  // A bin is taken at most once every 12 cycles, as the rotator does.
  int  since_accept = 12;
  bit  stall = 1'b0;

  assign bin_ready = !stall && since_accept >= 11;

  always @(posedge core_clk) begin
    if (bin_valid && bin_ready)
      since_accept <= 0;
    else if (since_accept < 12)
      since_accept <= since_accept + 1;
  end

  // BIN MONITOR
  int  current = -1;                          // chirp whose bins are coming out
  int  next_range = 0;
  bit  completed[CHIRPS];
  bit  aborted[CHIRPS];
  int  bins_seen = 0;
  int  seen_lost = 0;
  int  seen_mismatch = 0;
  int  seen_bad_header = 0;
  int  seen_overflow = 0;
  bit  fire[CHIRPS];

  always @(posedge core_clk) begin
    int index;
    logic [127:0] sample;

    if (settled && core_rst_sync_n) begin
      seen_lost       <= seen_lost + ev_lost;
      seen_mismatch   <= seen_mismatch + ev_mismatch;
      seen_bad_header <= seen_bad_header + ev_bad_header;
      seen_overflow   <= seen_overflow + ev_overflow;
    end
    else begin
      current    <= -1;
      next_range <= 0;
    end

    if (settled && core_rst_sync_n && bin_valid && bin_ready) begin
      index = bin_chirp;
      bins_seen <= bins_seen + 1;
      if (index >= CHIRPS || bin_frame != FRAME)
        fail($sformatf("bin of unknown chirp %0d frame %0d", bin_chirp, bin_frame));
      else begin
        if (bin_range == 0) begin
          if (current >= 0 && !completed[current] && !aborted[current] && outcome[current] != RESET)
            fail($sformatf("chirp %0d starts while chirp %0d is open", index, current));
          if (index <= current)
            fail($sformatf("chirp %0d out of order", index));
          current    <= index;
          next_range <= 1;
          if (outcome[index] == DROPPED || outcome[index] == LOST_EARLY)
            fail($sformatf("bins of dropped chirp %0d", index));
        end
        else begin
          if (index != current || bin_range != next_range || aborted[index])
            fail($sformatf("bin %0d of chirp %0d, expected bin %0d of chirp %0d", bin_range, index, next_range, current));
          next_range <= next_range + 1;
        end

        if (bin_first != (bin_range == 0) || bin_last != (bin_range == 255))
          fail($sformatf("first or last flag wrong at bin %0d", bin_range));

        for (int w = 0; w < 4; w++) begin
          sample[16*w +: 16]      = sample_word(index, bin_range, 0, w);
          sample[64 + 16*w +: 16] = sample_word(index, bin_range, 1, w);
        end
        if (bin_sample != sample)
          fail($sformatf("chirp %0d bin %0d samples %h, expected %h", index, bin_range, bin_sample, sample));

        if (bin_last) begin
          completed[index] = 1'b1;
          if (outcome[index] != COMPLETE)
            fail($sformatf("chirp %0d completed but should not", index));
        end
        if (bin_range == 50)
          fire[index] = 1'b1;
      end
    end

    if (settled && core_rst_sync_n && chirp_abort) begin
      if (current < 0)
        fail("chirp abort with no chirp open");
      else begin
        aborted[current] = 1'b1;
        if (outcome[current] != LOST)
          fail($sformatf("chirp %0d aborted but should not be", current));
      end
    end
  end

  // EVENT COUNTS
  function automatic void count_expected(input int first, input int last);
    expect_lost       = 0;
    expect_mismatch   = 0;
    expect_bad_header = 0;
    expect_overflow   = 0;
    for (int j = first; j <= last; j++) begin
      case (scenario[j])
        MISMATCH,
        FRAME_B:    expect_mismatch++;
        BAD_B:      begin expect_bad_header++; expect_mismatch++; end
        BAD_BOTH:   expect_bad_header += 2;
        LATE_B:     expect_mismatch += 2;
        RESET_A,
        RESET_B,
        RESET_EARLY: expect_lost++;
        STALL:      begin expect_lost++; expect_overflow += 2; end
        default:    ;
      endcase
    end
  endfunction

  int base_lost = 0;
  int base_mismatch = 0;
  int base_bad_header = 0;
  int base_overflow = 0;

  task automatic check_events();
    if (seen_lost - base_lost != expect_lost)
      fail($sformatf("%0d lost chirps, expected %0d", seen_lost - base_lost, expect_lost));
    if (seen_mismatch - base_mismatch != expect_mismatch)
      fail($sformatf("%0d header mismatches, expected %0d", seen_mismatch - base_mismatch, expect_mismatch));
    if (seen_bad_header - base_bad_header != expect_bad_header)
      fail($sformatf("%0d bad headers, expected %0d", seen_bad_header - base_bad_header, expect_bad_header));
    if (seen_overflow - base_overflow != expect_overflow)
      fail($sformatf("%0d overflows, expected %0d", seen_overflow - base_overflow, expect_overflow));
  endtask

  // HEADER TIME-OUT
  // A header alone at the head of its buffer outside a chirp is dropped in
  // exactly its 64th cycle there.
  int  lone_cycles = 0;
  int  timeouts_seen = 0;
  bit  a_head_header;
  bit  b_head_header;

  assign a_head_header = !a_rd_empty && a_rd_data[17:16] == 2'd1;
  assign b_head_header = !b_rd_empty && b_rd_data[17:16] == 2'd1;

  always @(posedge core_clk) begin
    if (settled && core_rst_sync_n && !u_deskew.active && (a_head_header ^ b_head_header)) begin
      if ((a_head_header && a_rd_en) || (b_head_header && b_rd_en)) begin
        timeouts_seen <= timeouts_seen + 1;
        if (lone_cycles != 63)
          fail($sformatf("lone header dropped after %0d cycles", lone_cycles + 1));
        lone_cycles <= 0;
      end
      else begin
        lone_cycles <= lone_cycles + 1;
      end
    end
    else begin
      lone_cycles <= 0;
    end
  end

  // LOCK LOSSES
  // Lane a loses lock at its two resets, at the offset change after the core
  // reset and in the idle of chirp 20. Lane b loses it at its two resets.
  int  a_lock_falls = 0;
  int  b_lock_falls = 0;
  bit  a_locked_last = 1'b0;
  bit  b_locked_last = 1'b0;

  always @(posedge rxa_clk) begin
    if (a_locked_last && a_locked !== 1'b1)
      a_lock_falls++;
    a_locked_last <= settled && a_locked === 1'b1;
  end

  always @(posedge rxb_clk) begin
    if (b_locked_last && b_locked !== 1'b1)
      b_lock_falls++;
    b_locked_last <= settled && b_locked === 1'b1;
  end

  // EVENTS IN MID-CHIRP
  int reset_checks = 0;

  initial begin
    wait (scenario[9] == RESET_B);
    wait (fire[9]);
    rxb_rst_n = 1'b0;
    #(20 * LANE_PERIOD);
    rxb_rst_n = 1'b1;
  end

  initial begin
    wait (scenario[11] == STALL);
    wait (fire[11]);
    stall = 1'b1;
    #(400 * 2.0 * CORE_HALF);
    stall = 1'b0;
  end

  initial begin
    wait (scenario[13] == RESET_A);
    wait (fire[13]);
    rxa_rst_n = 1'b0;
    #(16 * LANE_PERIOD);
    rxa_rst_n = 1'b1;
  end

  // A lane reset just after the chirp starts loses it before its first bin,
  // so it is counted but no abort reaches the tracker.
  initial begin
    wait (scenario[21] == RESET_EARLY);
    @(posedge core_clk iff chirp_start && chirp == 21);
    rxb_rst_n = 1'b0;
    #(20 * LANE_PERIOD);
    rxb_rst_n = 1'b1;
  end

  // A lane reset seen in the cycle in which the last bin is taken does not
  // lose the chirp.
  initial begin
    wait (scenario[22] == RESET_LAST);
    @(posedge core_clk iff bin_valid && bin_last && bin_chirp == 22);
    stall = 1'b1;
    #(20 * 2.0 * CORE_HALF);
    rxa_rst_n = 1'b0;
    @(posedge a_peer_reset);
    stall = 1'b0;
    @(posedge core_clk);
    #1;
    if (!completed[22])
      fail("last bin of chirp 22 not taken with the lane reset");
    #(20 * LANE_PERIOD);
    rxa_rst_n = 1'b1;
  end

  // A core reset clears the event counters, so the counts so far are
  // checked and both sides start again from zero.
  initial begin
    wait (scenario[15] == RESET_CORE);
    wait (fire[15]);
    count_expected(0, 14);
    check_events();
    core_rst_n = 1'b0;
    #(150 * 2.0 * CORE_HALF);
    base_lost       = seen_lost;
    base_mismatch   = seen_mismatch;
    base_bad_header = seen_bad_header;
    base_overflow   = seen_overflow;
    count_expected(16, CHIRPS - 1);
    core_rst_n = 1'b1;
    reset_checks++;
  end

  // CHECK
  initial begin
    int complete_count;

    $timeformat(-9, 3, " ns", 0);
    #(10 * LANE_PERIOD + 3.7);
    settled = 1'b1;
    core_rst_n = 1'b1;
    #(1.3 * LANE_PERIOD);
    rxa_rst_n = 1'b1;
    #(2.9 * LANE_PERIOD);
    rxb_rst_n = 1'b1;

    wait (feed_done_a && feed_done_b);
    #(200 * 2.0 * CORE_HALF);

    check_events();
    complete_count = 0;
    for (int j = 0; j < CHIRPS; j++) begin
      if (outcome[j] == COMPLETE && !completed[j])
        fail($sformatf("chirp %0d never completed", j));
      if (outcome[j] == LOST && !aborted[j])
        fail($sformatf("chirp %0d not aborted", j));
      if (completed[j])
        complete_count++;
    end
    if (a_lock_falls != 4 || b_lock_falls != 2)
      fail($sformatf("lane a lost lock %0d times and lane b %0d, expected 4 and 2", a_lock_falls, b_lock_falls));
    if (timeouts_seen != 3)
      fail($sformatf("%0d header time-outs seen, expected 3", timeouts_seen));
    if (reset_checks != 1)
      fail("the core reset was never applied");

    $display("link: %0d chirps sent, %0d complete, %0d bins, skews -6 to 6 words", CHIRPS, complete_count, bins_seen);
    if (errors == 0) begin
      $display("BENCH PASS rda_link");
      $finish;
    end
    else begin
      $display("BENCH FAIL rda_link, %0d misses", errors);
      $fatal(1, "bench failed");
    end
  end

  initial begin
    #5ms;
    $display("BENCH FAIL rda_link, time-out");
    $fatal(1, "time-out");
  end

endmodule
