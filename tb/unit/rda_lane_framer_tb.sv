// Unit testbench of the lane framer at every bit offset.
`timescale 1ns/1ps

module rda_lane_framer_tb;

  parameter bit LANE = 1'b0;

  localparam logic [15:0] IDLE_WORD = 16'hAAAA;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [15:0] rx_data = IDLE_WORD;
  logic        wr_ready = 1'b1;
  logic        wr_full = 1'b0;
  logic        wr_en;
  logic [17:0] wr_data;
  logic        locked;

  int          errors = 0;
  int          cycle = 0;

  always #1.6 clk = ~clk;

  rda_lane_framer #(.LANE(LANE)) u_dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .rx_data  (rx_data),
    .wr_ready (wr_ready),
    .wr_full  (wr_full),
    .wr_en    (wr_en),
    .wr_data  (wr_data),
    .locked   (locked)
  );

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("MISS %0d: %s", cycle, message);
  endtask

  // STREAM BUILDER
  // The lane is built as a bit stream (first bit first) together with the
  // buffer entries that the framer must write. Optional entries form a prefix
  // that may end early, as a chirp cut by a full buffer or a core reset does.
  bit          stream[$];
  logic [18:0] expected[$];                   // {optional, kind, word}
  int          control_word[$];              // PHY word from which a control applies
  logic [1:0]  control_value[$];             // {wr_ready, wr_full}
  int          expected_locks = 0;
  int          expected_losses = 0;
  logic [31:0] random_state = 32'h1234_5678;

  function automatic logic [15:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state[15:0];
  endfunction

  function automatic void push_word(input logic [15:0] word);
    for (int i = 15; i >= 0; i--)
      stream.push_back(word[i]);
  endfunction

  function automatic void push_bits(input int count);
    for (int i = 0; i < count; i++)
      stream.push_back(1'b1);
  endfunction

  function automatic void push_idle(input int count);
    for (int i = 0; i < count; i++)
      push_word(IDLE_WORD);
  endfunction

  function automatic void expect_entry(input logic [1:0] kind, input logic [15:0] word, input bit optional);
    expected.push_back({optional, kind, word});
  endfunction

  function automatic void set_control(input bit ready, input bit full);
    control_word.push_back(stream.size() / 16);
    control_value.push_back({ready, full});
  endfunction

  function automatic logic [15:0] header_word(input int chirp, input int frame, input bit lane, input bit bad_parity);
    logic [15:0] word;
    word = {6'(chirp), 4'(frame), lane, 4'd0, 1'b0};
    word[0] = (^word) ^ bad_parity;
    return word;
  endfunction

  // One chirp: sync, header and payload. Payload entries are expected only
  // when the header is good, and all of them are optional when cut is set.
  function automatic void push_chirp(input int chirp, input int frame, input bit lane, input bit bad_parity,
                                     input int length, input bit written, input bit cut);
    logic [15:0] header;
    logic [15:0] word;
    bit          good;

    header = header_word(chirp, frame, lane, bad_parity);
    good   = !bad_parity && lane == LANE;
    push_word(16'hF628);
    push_word(16'h1D3B);
    push_word(header);
    if (written && good)
      expect_entry(2'd1, header, 1'b0);
    else if (written)
      expect_entry(2'd2, 16'd2, 1'b0);

    for (int i = 0; i < length; i++) begin
      word = next_random();
      push_word(word);
      if (written && good)
        expect_entry(2'd0, word, cut);
    end
  endfunction

  // SCENARIOS
  initial begin
    int offset;
    int chirp;

    chirp = 0;
    push_idle(4);
    for (offset = 0; offset < 16; offset++) begin
      // Hunt at this offset.
      push_idle(3);
      expected_locks++;

      // A good chirp, then two bad headers whose chirps are skipped. The
      // skipped payloads hold a sync pattern off the locked offset and one at
      // it with a good header, and the framer must take neither.
      push_chirp(chirp, 1, LANE, 1'b0, 1024, 1'b1, 1'b0);
      chirp++;
      push_idle(2);
      push_chirp(chirp, 1, LANE, 1'b1, 20, 1'b1, 1'b0);
      push_sync_misaligned(3 + offset % 11);
      push_chirp_tail_unwritten(1001);
      chirp++;
      push_idle(1);
      push_chirp(chirp, 1, !LANE, 1'b0, 20 + offset, 1'b1, 1'b0);
      push_word(16'hF628);
      push_word(16'h1D3B);
      push_word(header_word(chirp, 1, LANE, 1'b0));
      push_chirp_tail_unwritten(1001 - offset);
      chirp++;

      // A full buffer in mid-payload drops the rest with an overflow abort.
      if (offset % 4 == 1) begin
        push_idle(2);
        push_chirp(chirp, 2, LANE, 1'b0, 100, 1'b1, 1'b1);
        set_control(1'b1, 1'b1);
        push_chirp_tail(924);
        set_control(1'b1, 1'b0);
        expect_entry(2'd2, 16'd1, 1'b0);
        chirp++;
      end

      // An overflow abort still waiting for room when the next sync arrives
      // drops that chirp as well.
      if (offset % 4 == 0) begin
        push_idle(2);
        push_chirp(chirp, 2, LANE, 1'b0, 300, 1'b1, 1'b1);
        set_control(1'b1, 1'b1);
        push_chirp_tail(724);
        chirp++;
        push_idle(2);
        push_chirp(chirp, 2, LANE, 1'b1, 40, 1'b0, 1'b0);
        set_control(1'b1, 1'b0);
        expect_entry(2'd2, 16'd1, 1'b0);
        push_chirp_tail_unwritten(984);
        chirp++;
      end

      // A bad header while the buffer is full waits for room.
      if (offset % 4 == 2) begin
        push_idle(2);
        set_control(1'b1, 1'b1);
        push_chirp(chirp, 2, LANE, 1'b1, 30, 1'b1, 1'b0);
        set_control(1'b1, 1'b0);
        push_chirp_tail_unwritten(994);
        chirp++;
      end

      // Core side in reset: a chirp cut in mid-payload, then a whole chirp
      // with nothing written. The lane comes back two bits later in the cut
      // chirp, as after a relock of the PHY, so the framer loses lock in idle
      // and hunts again while the core side is still in reset.
      if (offset % 4 == 3) begin
        push_idle(2);
        push_chirp(chirp, 3, LANE, 1'b0, 200, 1'b1, 1'b1);
        set_control(1'b0, 1'b0);
        push_chirp_tail(300 + 50 * (offset / 4));
        push_bits(2);
        expected_losses++;
        expected_locks++;
        push_chirp_tail(524 - 50 * (offset / 4));
        chirp++;
        push_idle(2);
        push_chirp(chirp, 3, LANE, 1'b0, 1024, 1'b0, 1'b0);
        chirp++;
        push_idle(2);
        set_control(1'b1, 1'b0);
      end

      // Another good chirp after the skipped ones.
      push_idle(3);
      push_chirp(chirp, 4, LANE, 1'b0, 1024, 1'b1, 1'b0);
      chirp++;
      push_idle(3);

      // A first sync word without the second is a loss of lock, and the
      // framer locks again at the same offset.
      if (offset % 2 == 1) begin
        push_word(16'hF628);
        push_idle(1);
        expect_entry(2'd2, 16'd0, 1'b0);
        expected_losses++;
        push_idle(3);
        expected_locks++;
        push_chirp(chirp, 5, LANE, 1'b0, 1024, 1'b1, 1'b0);
        chirp++;
        push_idle(3);
      end

      // A loss-of-lock abort still waiting for room when hunt finds the next
      // sync drops that chirp as well.
      if (offset % 8 == 6) begin
        set_control(1'b1, 1'b1);
        push_word(16'h1234);
        expect_entry(2'd2, 16'd0, 1'b0);
        expected_losses++;
        push_idle(3);
        expected_locks++;
        push_chirp(chirp, 6, LANE, 1'b1, 30, 1'b0, 1'b0);
        set_control(1'b1, 1'b0);
        push_chirp_tail_unwritten(994);
        chirp++;
        push_idle(3);
        push_chirp(chirp, 6, LANE, 1'b0, 1024, 1'b1, 1'b0);
        chirp++;
        push_idle(3);
      end

      // Loss of lock in idle, then a shift to the next offset. The two bits
      // of the core reset case count towards the shift.
      push_word(16'h1234);
      expect_entry(2'd2, 16'd0, 1'b0);
      expected_losses++;
      push_idle(2);
      push_bits((offset % 4 == 3) ? 15 : 1);
    end
    push_idle(40);
  end

  function automatic void push_chirp_tail(input int length);
    logic [15:0] word;
    for (int i = 0; i < length; i++) begin
      word = next_random();
      push_word(word);
      expect_entry(2'd0, word, 1'b1);
    end
  endfunction

  // A sync pattern off the locked offset, which a locked framer ignores.
  function automatic void push_sync_misaligned(input int shift);
    logic [31:0] pattern;
    pattern = 32'hF628_1D3B;
    for (int i = 0; i < shift; i++)
      stream.push_back(1'b0);
    for (int i = 31; i >= 0; i--)
      stream.push_back(pattern[i]);
    for (int i = shift; i < 16; i++)
      stream.push_back(1'b0);
  endfunction

  function automatic void push_chirp_tail_unwritten(input int length);
    for (int i = 0; i < length; i++)
      push_word(next_random());
  endfunction

  // FEEDER
  int          word_index = 0;
  int          control_index = 0;
  bit          stream_done = 1'b0;

  always @(posedge clk) begin
    logic [15:0] word;
    cycle <= cycle + 1;
    if (rst_n) begin
      if (stream.size() >= 16) begin
        for (int i = 15; i >= 0; i--)
          word[i] = stream.pop_front();
        rx_data <= word;
        if (control_index < control_word.size() && control_word[control_index] <= word_index) begin
          {wr_ready, wr_full} <= control_value[control_index];
          control_index <= control_index + 1;
        end
        word_index <= word_index + 1;
      end
      else begin
        stream_done <= 1'b1;
      end
    end
  end

  // MONITOR
  logic [17:0] observed[$];
  int          locks_seen = 0;
  int          losses_seen = 0;
  logic        locked_last = 1'b0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (wr_en) begin
        if (wr_full || !wr_ready)
          fail("write while the buffer is full or the core side is in reset");
        observed.push_back(wr_data);
      end
      if (locked && !locked_last)
        locks_seen++;
      if (!locked && locked_last)
        losses_seen++;
      locked_last <= locked;
    end
  end

  // CHECK
  initial begin
    int exp_index;
    int obs_index;

    repeat (8) @(posedge clk);
    rst_n <= 1'b1;
    wait (stream_done);
    repeat (8) @(posedge clk);

    exp_index = 0;
    obs_index = 0;
    while (exp_index < expected.size() && errors < 20) begin
      if (expected[exp_index][18]) begin
        if (obs_index < observed.size() && observed[obs_index] == expected[exp_index][17:0]) begin
          exp_index++;
          obs_index++;
        end
        else begin
          while (exp_index < expected.size() && expected[exp_index][18])
            exp_index++;
        end
      end
      else begin
        if (obs_index >= observed.size())
          fail($sformatf("entry %0d missing, expected %h", exp_index, expected[exp_index][17:0]));
        else if (observed[obs_index] != expected[exp_index][17:0])
          fail($sformatf("entry %0d is %h, expected %h", obs_index, observed[obs_index], expected[exp_index][17:0]));
        exp_index++;
        obs_index++;
      end
    end
    if (obs_index < observed.size())
      fail($sformatf("%0d extra entries, the first %h", observed.size() - obs_index, observed[obs_index]));
    if (locks_seen != expected_locks)
      fail($sformatf("%0d locks, expected %0d", locks_seen, expected_locks));
    if (losses_seen != expected_losses)
      fail($sformatf("%0d losses of lock, expected %0d", losses_seen, expected_losses));

    $display("framer LANE=%0d: %0d entries written, %0d expected (optional included)", LANE, observed.size(), expected.size());
    if (errors == 0) begin
      $display("BENCH PASS rda_lane_framer LANE=%0d", LANE);
      $finish;
    end
    else begin
      $display("BENCH FAIL rda_lane_framer LANE=%0d, %0d misses", LANE, errors);
      $fatal(1, "bench failed");
    end
  end

  initial begin
    #1ms;
    $display("BENCH FAIL rda_lane_framer LANE=%0d, time-out", LANE);
    $fatal(1, "time-out");
  end

endmodule
