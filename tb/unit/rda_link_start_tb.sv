// Unit testbench of the link path from a random start state, with one lane reset or the core reset asserted alone.
`timescale 1ps/1fs

module rda_link_start_tb;

  parameter int RESET = 0;                    // 0 lane a, 1 lane b, 2 core
  parameter int SEED  = 1;

  localparam real LANE_PERIOD = 3200.0;
  localparam real CORE_HALF   = 470.5;
  localparam real LANE_HALF   = LANE_PERIOD * (1.0 - 300e-6) / 2.0;
  localparam int  CHIRPS      = 5;
  localparam int  FIRST_WHOLE = 2;            // every chirp from this one on is received whole
  localparam int  TAIL_WORDS  = 300;

  // Odd seeds hold the reset for its minimum length. Even seeds hold it over
  // the first two chirps, so the other domains have locked before the reset
  // ends, and release it just ahead of chirp 2.
  localparam bit  LONG = (SEED % 2 == 0);

  // CLOCKS
  logic core_clk = 1'b0;
  logic rxa_clk = 1'b0;
  logic rxb_clk = 1'b0;

  always #(CORE_HALF) core_clk = ~core_clk;

  initial begin
    #(17.0 * SEED);
    forever #(LANE_HALF) rxa_clk = ~rxa_clk;
  end

  initial begin
    #(1130.7 + 41.0 * SEED);
    forever #(LANE_HALF) rxb_clk = ~rxb_clk;
  end

  // RESETS
  // The reset under test is low from time 0 and passes its synchronizer. The
  // other domains are never reset: their raw resets stay high and their
  // synchronized resets are tied high.
  logic core_rst_n = (RESET != 2);            // raw resets
  logic rxa_rst_n = (RESET != 0);
  logic rxb_rst_n = (RESET != 1);
  logic core_rst_sync_n;
  logic rxa_rst_sync_n;
  logic rxb_rst_sync_n;
  logic core_sync_out_n;
  logic rxa_sync_out_n;
  logic rxb_sync_out_n;

  rda_reset_sync u_core_reset_sync (.clk(core_clk), .rst_n_in(core_rst_n), .scan_mode(1'b0), .rst_n_out(core_sync_out_n));
  rda_reset_sync u_rxa_reset_sync  (.clk(rxa_clk),  .rst_n_in(rxa_rst_n),  .scan_mode(1'b0), .rst_n_out(rxa_sync_out_n));
  rda_reset_sync u_rxb_reset_sync  (.clk(rxb_clk),  .rst_n_in(rxb_rst_n),  .scan_mode(1'b0), .rst_n_out(rxb_sync_out_n));

  assign core_rst_sync_n = (RESET == 2) ? core_sync_out_n : 1'b1;
  assign rxa_rst_sync_n  = (RESET == 0) ? rxa_sync_out_n : 1'b1;
  assign rxb_rst_sync_n  = (RESET == 1) ? rxb_sync_out_n : 1'b1;

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("MISS %t: %s", $realtime, message);
  endtask

  // DESIGN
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
  logic [3:0] frame_number;

  function automatic logic [15:0] sample_word(input int chirp_index, input int range_bin, input int lane, input int word);
    logic [31:0] value;
    value = {chirp_index[7:0], range_bin[7:0], SEED[5:0], lane[0], word[1:0], 7'h5A};
    for (int i = 0; i < 3; i++) begin
      value = value ^ (value << 13);
      value = value ^ (value >> 17);
      value = value ^ (value << 5);
    end
    return value[15:0];
  endfunction

  function automatic logic [15:0] header_word(input int chirp_number, input int lane);
    logic [15:0] word;
    word = {6'(chirp_number), frame_number, lane[0], 4'd0, 1'b0};
    word[0] = ^word;
    return word;
  endfunction

  // STREAMS
  // Each lane is a bit stream cut into PHY words, with chirps at a random
  // bit offset and skew. For every chirp the first sync bit and the PHY
  // word that holds it are kept.
  bit          stream[2][$];
  logic [15:0] phy_words[2][$];
  int          aligned_words[2] = '{0, 0};
  int          prefix_bits[2];
  int          sync_bit[CHIRPS][2];
  int          sync_word[CHIRPS][2];
  int          skew[CHIRPS];

  function automatic void push_word(input int lane, input logic [15:0] word);
    for (int i = 15; i >= 0; i--)
      stream[lane].push_back(word[i]);
    aligned_words[lane]++;
  endfunction

  function automatic void push_chirp(input int lane, input int chirp_index);
    sync_bit[chirp_index][lane] = stream[lane].size();
    sync_word[chirp_index][lane] = stream[lane].size() / 16;
    push_word(lane, 16'hF628);
    push_word(lane, 16'h1D3B);
    push_word(lane, header_word(chirp_index, lane));
    for (int r = 0; r < 256; r++)
      for (int w = 0; w < 4; w++)
        push_word(lane, sample_word(chirp_index, r, lane, w));
  endfunction

  // The pattern must appear only where a chirp puts it, so that a framer
  // hunting from a random state cannot lock onto payload.
  function automatic int false_syncs(input int lane);
    logic [31:0] window;
    int          count;
    bit          real_sync;
    window = '0;
    count = 0;
    for (int i = 0; i < stream[lane].size(); i++) begin
      window = {window[30:0], stream[lane][i]};
      if (i >= 31 && window == 32'hF628_1D3B) begin
        real_sync = 1'b0;
        for (int j = 0; j < CHIRPS; j++)
          real_sync |= (i - 31 == sync_bit[j][lane]);
        if (!real_sync)
          count++;
      end
    end
    return count;
  endfunction

  initial begin
    int start;

    frame_number = 4'($urandom);
    for (int lane = 0; lane < 2; lane++) begin
      prefix_bits[lane] = $urandom % 16;
      for (int i = 0; i < prefix_bits[lane]; i++)
        stream[lane].push_back(lane[0]);
      for (int i = 0; i < 40; i++)
        push_word(lane, 16'hAAAA);
    end

    for (int j = 0; j < CHIRPS; j++) begin
      skew[j] = int'($urandom % 13) - 6;
      start = ((aligned_words[0] > aligned_words[1] - skew[j]) ? aligned_words[0] : aligned_words[1] - skew[j])
              + 3 + $urandom % 10;
      while (aligned_words[0] < start)
        push_word(0, 16'hAAAA);
      while (aligned_words[1] < start + skew[j])
        push_word(1, 16'hAAAA);
      push_chirp(0, j);
      push_chirp(1, j);
    end

    // Idle to the end, the last PHY word filled with the idle pattern.
    for (int lane = 0; lane < 2; lane++) begin
      for (int i = 0; i < TAIL_WORDS; i++)
        push_word(lane, 16'hAAAA);
      while (stream[lane].size() % 16 != 0)
        stream[lane].push_back(stream[lane].size() % 2 == (prefix_bits[lane] % 2));
      for (int i = 0; i < stream[lane].size(); i += 16) begin
        logic [15:0] word;
        for (int k = 0; k < 16; k++)
          word[15 - k] = stream[lane][i + k];
        phy_words[lane].push_back(word);
      end
      if (false_syncs(lane) != 0)
        fail($sformatf("lane %0d stimulus holds the sync pattern outside its chirps", lane));
    end
  end

  // FEEDERS
  // A word goes onto the lane after a rising edge and is sampled at the next
  // one. sampled[lane] is the index of the word sampled at the latest edge.
  int next_word[2] = '{0, 0};
  int sampled[2] = '{-1, -1};

  always @(posedge rxa_clk) begin
    sampled[0] = next_word[0] - 1;
    rxa_data <= (next_word[0] < phy_words[0].size()) ? phy_words[0][next_word[0]] : 16'hAAAA;
    next_word[0]++;
  end

  always @(posedge rxb_clk) begin
    sampled[1] = next_word[1] - 1;
    rxb_data <= (next_word[1] < phy_words[1].size()) ? phy_words[1][next_word[1]] : 16'hAAAA;
    next_word[1]++;
  end

  // EDGE COUNTS
  // Counted on the falling edge, so a rising edge sees the number of rising
  // edges before it.
  int core_edges = 0;
  int lane_edges[2] = '{0, 0};

  always @(negedge core_clk)
    core_edges++;

  always @(negedge rxa_clk)
    lane_edges[0]++;

  always @(negedge rxb_clk)
    lane_edges[1]++;

  task automatic lane_edge(input int lane);
    if (lane == 0)
      @(posedge rxa_clk);
    else
      @(posedge rxb_clk);
    #1;
  endtask

  // ROTATOR MODEL
  // A bin is taken at most once every 12 cycles, as the rotator does.
  int since_accept = 12;

  assign bin_ready = since_accept >= 11;

  always @(posedge core_clk) begin
    if (bin_valid && bin_ready)
      since_accept <= 0;
    else if (since_accept < 12)
      since_accept <= since_accept + 1;
  end

  // RESET STATE
  // A reset is cleared at the second edge of its clock and its outputs are
  // idle from the third, so each check here samples from the fourth edge.
  // released marks the raw release.
  bit released = 1'b0;

  always @(posedge rxa_clk) begin
    if (!released && lane_edges[0] >= 3) begin
      if (RESET == 0 && (a_locked !== 1'b0 || a_wr_en !== 1'b0))
        fail("lane a framer locked or writing in its reset");
      if (RESET == 2 && (a_wr_ready !== 1'b0 || a_wr_en !== 1'b0))
        fail("lane a framer free to write in the core reset");
    end
  end

  always @(posedge rxb_clk) begin
    if (!released && lane_edges[1] >= 3) begin
      if (RESET == 1 && (b_locked !== 1'b0 || b_wr_en !== 1'b0))
        fail("lane b framer locked or writing in its reset");
      if (RESET == 2 && (b_wr_ready !== 1'b0 || b_wr_en !== 1'b0))
        fail("lane b framer free to write in the core reset");
    end
  end

  always @(posedge core_clk) begin
    if (!released && core_edges >= 3) begin
      if (RESET == 0 && (a_rd_empty !== 1'b1 || a_peer_reset !== 1'b1))
        fail("lane a buffer shows an entry, or no peer reset, in the lane reset");
      if (RESET == 1 && (b_rd_empty !== 1'b1 || b_peer_reset !== 1'b1))
        fail("lane b buffer shows an entry, or no peer reset, in the lane reset");
      if (RESET == 2 && (a_rd_empty !== 1'b1 || b_rd_empty !== 1'b1 || bin_valid !== 1'b0 || chirp_abort !== 1'b0
                         || chirp_start !== 1'b0 || ev_lost !== '0 || ev_mismatch !== '0 || ev_bad_header !== '0
                         || ev_overflow !== '0))
        fail("core side not idle in the core reset");
    end
  end

  // BUFFER SCOREBOARDS
  // Each buffer that the reset under test clears is checked from the fourth
  // edge of each side's clock, by which the reset must have emptied it:
  // every entry read must be the oldest one written since, so nothing of the
  // random contents and nothing written before a clear can come out.
  logic [17:0] held_entries[2][$];
  int          entries_read[2] = '{0, 0};

  function automatic bit covered(input int lane);
    return RESET == 2 || RESET == lane;
  endfunction

  always @(posedge rxa_clk) begin
    if (!u_buffer_a.wr_clear_n)
      held_entries[0].delete();
    else if (lane_edges[0] >= 3 && u_buffer_a.wr_write)
      held_entries[0].push_back(a_wr_data);
  end

  always @(posedge rxb_clk) begin
    if (!u_buffer_b.wr_clear_n)
      held_entries[1].delete();
    else if (lane_edges[1] >= 3 && u_buffer_b.wr_write)
      held_entries[1].push_back(b_wr_data);
  end

  always @(posedge core_clk) begin
    if (covered(0) && core_edges >= 3 && a_rd_en && !a_rd_empty) begin
      if (held_entries[0].size() == 0)
        fail($sformatf("lane a buffer gives %h with nothing written", a_rd_data));
      else if (a_rd_data != held_entries[0][0])
        fail($sformatf("lane a buffer gives %h, expected %h", a_rd_data, held_entries[0][0]));
      if (held_entries[0].size() != 0)
        void'(held_entries[0].pop_front());
      entries_read[0]++;
    end
    if (covered(1) && core_edges >= 3 && b_rd_en && !b_rd_empty) begin
      if (held_entries[1].size() == 0)
        fail($sformatf("lane b buffer gives %h with nothing written", b_rd_data));
      else if (b_rd_data != held_entries[1][0])
        fail($sformatf("lane b buffer gives %h, expected %h", b_rd_data, held_entries[1][0]));
      if (held_entries[1].size() != 0)
        void'(held_entries[1].pop_front());
      entries_read[1]++;
    end
  end

  // FRAMER AFTER A LANE RESET
  // The reset lane's framer must write exactly the entries of the chirps
  // whose first sync bit it samples at the third edge after the release or
  // later: the header, then the 1024 payload words.
  int          release_word = -1;              // word sampled at the last edge before the release
  int          writes_checked = 0;
  logic [17:0] expected_entries[$];

  function automatic void expect_chirps(input int lane);
    for (int j = 0; j < CHIRPS; j++) begin
      if (sync_word[j][lane] < release_word + 3)
        continue;
      expected_entries.push_back({2'd1, header_word(j, lane)});
      for (int r = 0; r < 256; r++)
        for (int w = 0; w < 4; w++)
          expected_entries.push_back({2'd0, sample_word(j, r, lane, w)});
    end
  endfunction

  always @(posedge rxa_clk) begin
    if (RESET == 0 && released && a_wr_en && a_wr_ready && !a_wr_full) begin
      if (expected_entries.size() == 0)
        fail($sformatf("lane a framer writes %h after its chirps", a_wr_data));
      else begin
        if (a_wr_data != expected_entries[0])
          fail($sformatf("lane a framer writes %h, expected %h", a_wr_data, expected_entries[0]));
        void'(expected_entries.pop_front());
      end
      writes_checked++;
    end
  end

  always @(posedge rxb_clk) begin
    if (RESET == 1 && released && b_wr_en && b_wr_ready && !b_wr_full) begin
      if (expected_entries.size() == 0)
        fail($sformatf("lane b framer writes %h after its chirps", b_wr_data));
      else begin
        if (b_wr_data != expected_entries[0])
          fail($sformatf("lane b framer writes %h, expected %h", b_wr_data, expected_entries[0]));
        void'(expected_entries.pop_front());
      end
      writes_checked++;
    end
  end

  // BIN MONITOR
  // From the fourth core edge every bin must be the next bin of a chirp
  // that was sent, with its samples bit for bit.
  int  current = -1;
  int  bins_seen[CHIRPS];
  bit  aborted[CHIRPS];
  int  stray_aborts = 0;

  always @(posedge core_clk) begin
    int           index;
    logic [127:0] sample;

    if (core_edges >= 3 && bin_valid && bin_ready) begin
      index = bin_chirp;
      if (index >= CHIRPS || bin_frame != frame_number)
        fail($sformatf("bin %0d of unknown chirp %0d frame %0d", bin_range, bin_chirp, bin_frame));
      else begin
        if (bin_range == 0) begin
          if (current >= 0 && bins_seen[current] != 256 && !aborted[current])
            fail($sformatf("chirp %0d starts while chirp %0d is open", index, current));
          if (bins_seen[index] != 0)
            fail($sformatf("chirp %0d starts a second time", index));
          current = index;
        end
        else if (index != current || bin_range != bins_seen[index] || aborted[index])
          fail($sformatf("bin %0d of chirp %0d, expected bin %0d of chirp %0d", bin_range, index,
                         (current >= 0) ? bins_seen[current] : 0, current));

        if (bin_first != (bin_range == 0) || bin_last != (bin_range == 255))
          fail($sformatf("first or last flag wrong at bin %0d", bin_range));

        for (int w = 0; w < 4; w++) begin
          sample[16*w +: 16]      = sample_word(index, bin_range, 0, w);
          sample[64 + 16*w +: 16] = sample_word(index, bin_range, 1, w);
        end
        if (bin_sample != sample)
          fail($sformatf("chirp %0d bin %0d samples %h, expected %h", index, bin_range, bin_sample, sample));
        bins_seen[index]++;
      end
    end

    if (core_edges >= 3 && chirp_abort) begin
      if (current >= 0 && bins_seen[current] != 256)
        aborted[current] = 1'b1;
      else
        stray_aborts++;
    end
  end

  // START STATE
  initial begin
    #1;
    $display("link start, seed %0d: framers in states %0d and %0d, buffer pointers %0d and %0d apart, deskew %s, unpack %s",
             SEED, u_framer_a.state, u_framer_b.state,
             6'(u_buffer_a.wr_binary - u_buffer_a.rd_binary), 6'(u_buffer_b.wr_binary - u_buffer_b.rd_binary),
             u_deskew.active ? "in a chirp" : "idle", u_unpack.active ? "in a chirp" : "idle");
  end

  // SEQUENCE
  int  release_lane;
  int  reset_edges;
  int  whole;
  real released_at;

  initial begin
    $timeformat(-9, 3, " ns", 0);
    wait (phy_words[1].size() != 0);

    // Lane resets: the minimum of 16 lane cycles, or held until the third
    // lane edge after the release samples chirp 2's first sync word. Core
    // reset: the minimum of 128 core cycles, or held until 4 to 19 words
    // ahead of chirp 2 on its earlier lane.
    if (RESET < 2) begin
      release_lane = RESET;
      if (LONG) begin
        do lane_edge(release_lane);
        while (sampled[release_lane] != sync_word[FIRST_WHOLE][release_lane] - 3);
        #299;
      end
      else begin
        while (lane_edges[release_lane] < 16)
          lane_edge(release_lane);
        #(($urandom % 3000) * 1.0);
      end
      release_word = sampled[release_lane];
      reset_edges = lane_edges[release_lane];
      if (release_lane == 0)
        rxa_rst_n = 1'b1;
      else
        rxb_rst_n = 1'b1;
      expect_chirps(release_lane);
    end
    else begin
      if (LONG) begin
        release_lane = (sync_word[FIRST_WHOLE][0] < sync_word[FIRST_WHOLE][1]) ? 0 : 1;
        release_word = sync_word[FIRST_WHOLE][release_lane] - 4 - $urandom % 16;
        do lane_edge(release_lane);
        while (sampled[release_lane] != release_word);
        #299;
      end
      else begin
        while (core_edges < 128)
          @(posedge core_clk);
        #(($urandom % 900) * 1.0);
      end
      reset_edges = core_edges;
      core_rst_n = 1'b1;
    end
    released = 1'b1;
    released_at = $realtime;

    wait (next_word[0] >= phy_words[0].size() - TAIL_WORDS / 2 && next_word[1] >= phy_words[1].size() - TAIL_WORDS / 2);
    #(200 * 2.0 * CORE_HALF);

    // CHIRP OUTCOMES
    // A long reset covers chirps 0 and 1 on the reset lane, or on both lanes
    // for the core reset, so nothing of them may come out. After a minimum
    // reset they come whole or not at all, since the other domains may still
    // be locking.
    whole = 0;
    for (int j = 0; j < CHIRPS; j++) begin
      if (j >= FIRST_WHOLE && (bins_seen[j] != 256 || aborted[j]))
        fail($sformatf("chirp %0d not received whole (%0d bins, aborted %0d)", j, bins_seen[j], aborted[j]));
      if (j < FIRST_WHOLE && LONG && bins_seen[j] != 0)
        fail($sformatf("chirp %0d sent during the reset gave %0d bins", j, bins_seen[j]));
      if (j < FIRST_WHOLE && !LONG && bins_seen[j] != 0 && (bins_seen[j] != 256 || aborted[j]))
        fail($sformatf("chirp %0d cut after the reset (%0d bins)", j, bins_seen[j]));
      if (bins_seen[j] == 256)
        whole++;
    end
    if (RESET < 2 && expected_entries.size() != 0)
      fail($sformatf("%0d expected entries never written by the reset lane's framer", expected_entries.size()));
    for (int lane = 0; lane < 2; lane++)
      if (covered(lane) && entries_read[lane] < 1025 * (CHIRPS - FIRST_WHOLE))
        fail($sformatf("lane %0d buffer: only %0d entries read after the reset", lane, entries_read[lane]));

    $display("link start, seed %0d: %s reset alone, %s, released at %t after %0d edges, frame %0d",
             SEED, RESET == 0 ? "lane a" : RESET == 1 ? "lane b" : "core", LONG ? "long" : "minimum",
             released_at, reset_edges, frame_number);
    $display("link start, seed %0d: %0d of %0d chirps whole, %0d and %0d buffer entries checked, %0d framer writes checked, %0d aborts with no chirp open",
             SEED, whole, CHIRPS, entries_read[0], entries_read[1], writes_checked, stray_aborts);
    if (errors == 0) begin
      $display("BENCH PASS rda_link_start");
      $finish;
    end
    else begin
      $display("BENCH FAIL rda_link_start, %0d misses", errors);
      $fatal(1, "bench failed");
    end
  end

  initial begin
    #2ms;
    $display("BENCH FAIL rda_link_start, time-out");
    $fatal(1, "time-out");
  end

endmodule
