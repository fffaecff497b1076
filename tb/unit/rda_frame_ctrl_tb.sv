// Unit testbench of the frame controller with simple bank, FFT and readout models.
`timescale 1ns/1ps
module rda_frame_ctrl_tb;

  parameter int NUM_BANKS = 4;
  localparam int WORD_BITS = 12 - $clog2(NUM_BANKS);
  localparam int WORDS = 1 << WORD_BITS;

  localparam int READOUT_LENGTH = 120;

  localparam logic [2:0] ST_CLEAR = 3'd0;
  localparam logic [2:0] ST_IDLE = 3'd1;
  localparam logic [2:0] ST_ACCUM = 3'd2;
  localparam logic [2:0] ST_FFT = 3'd3;
  localparam logic [2:0] ST_READOUT = 3'd4;

  logic clk = 1'b0;
  // The top's synchronizer (start_rst_n) releases two edges before the
  // controller's region reset (rst_n).
  logic rst_n = 1'b0;
  logic start_rst_n = 1'b0;

  always #0.5 clk = ~clk;

  // DUT
  logic                        strobe_frame_start = 1'b0;
  logic                        cmd_start = 1'b0;
  logic                        cmd_abort = 1'b0;
  logic [7:0]                  cfg_port_en = 8'hFF;
  logic [6:0]                  cfg_chirps = 7'd64;
  logic [3:0]                  cfg_frame_num = 4'd0;
  logic [31:0]                 cfg_timeout = '0;
  logic                        accumulate;
  logic [7:0]                  frame_port_en;
  logic [6:0]                  frame_chirps;
  logic [3:0]                  frame_num;
  logic [NUM_BANKS-1:0]        ev_valid = '0;
  logic [3*NUM_BANKS-1:0]      ev_port = '0;
  logic [6*NUM_BANKS-1:0]      ev_chirp = '0;
  logic [NUM_BANKS-1:0]        ev_last = '0;
  logic [NUM_BANKS-1:0]        bank_busy = '0;
  logic                        clear_en;
  logic [WORD_BITS-1:0]        clear_addr;
  logic [2:0]                  access_select;
  logic                        fft_start;
  logic                        fft_abort;
  logic [1:0]                  fft_busy;
  logic [1:0]                  fft_done;
  logic                        readout_start;
  logic                        readout_abort;
  logic                        readout_busy;
  logic                        readout_done;
  logic                        strobe_chirp_done;
  logic                        strobe_frame_done;
  logic [2:0]                  status_state;
  logic                        status_start_pending;
  logic [7:0]                  status_missing;
  logic                        status_timed_out;
  logic [15:0]                 fft_cycles;
  logic [6:0]                  chirps_done;

  rda_frame_ctrl #(.NUM_BANKS(NUM_BANKS)) dut (.*);

  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("MISS at %0t: %s", $time, message);
    end
  endtask

  // FFT MODEL
  int fft_left [2];
  int fft_length [2];

  initial begin
    fft_length[0] = 150;
    fft_length[1] = 170;
    fft_busy = '0;
    fft_done = '0;
    fft_left[0] = 0;
    fft_left[1] = 0;
  end

  always @(posedge clk) begin
    for (int u = 0; u < 2; u++) begin
      fft_done[u] <= 1'b0;
      if (fft_abort) begin
        fft_busy[u] <= 1'b0;
        fft_left[u] = 0;
      end
      else if (fft_start) begin
        check(!fft_busy[u], "FFT started while busy");
        fft_busy[u] <= 1'b1;
        fft_left[u] = fft_length[u];
      end
      else if (fft_busy[u]) begin
        fft_left[u] = fft_left[u] - 1;
        if (fft_left[u] == 0) begin
          fft_busy[u] <= 1'b0;
          fft_done[u] <= 1'b1;
        end
      end
    end
  end

  // READOUT MODEL
  // With readout_hold set, the last beat waits on the bus. An abort lets the
  // beat on the bus finish, and when that beat is the last one its acceptance
  // still gives done, as the stream does. An abort that was taken in the
  // cycle that accepted the last beat arrives with done, after busy fell.
  int  readout_left = 0;
  int  readout_stop = 0;
  bit  readout_hold = 1'b0;

  initial begin
    readout_busy = 1'b0;
    readout_done = 1'b0;
  end

  always @(posedge clk) begin
    readout_done <= 1'b0;
    if (readout_abort)
      check(readout_busy || readout_done, "readout abort while not busy");
    if (readout_start) begin
      readout_busy <= 1'b1;
      readout_left = READOUT_LENGTH;
      readout_stop = 0;
    end
    else if (readout_abort && readout_left > 1) begin
      readout_stop = 3;
    end
    else if (readout_busy && readout_stop > 0) begin
      readout_stop = readout_stop - 1;
      if (readout_stop == 0)
        readout_busy <= 1'b0;
    end
    else if (readout_busy && !(readout_hold && readout_left == 1)) begin
      readout_left = readout_left - 1;
      if (readout_left == 0) begin
        readout_busy <= 1'b0;
        readout_done <= 1'b1;
      end
    end
  end

  // MONITORS
  int         chirp_pulses = 0;
  int         frame_done_pulses = 0;
  int         fft_starts = 0;
  int         fft_aborts = 0;
  int         clear_words = 0;
  int         cycles_in_fft = 0;
  int         cycles_in_accum = 0;
  logic [6:0] last_chirps_done = '0;
  int         clear_passes = 0;
  logic       clear_before = 1'b0;

  always @(posedge clk) begin
    if (rst_n) begin
      check($countones(access_select) <= 1, "access select not one-hot");
      check(clear_en == access_select[0], "clear enable and select differ");
      check(accumulate == (status_state == ST_ACCUM), "accumulate differs from the state");
      if (access_select[1])
        check(status_state == ST_FFT, "FFT selected outside the fft state");
      if (access_select[2])
        check(status_state == ST_READOUT, "readout selected outside the readout state");
      if (clear_en && !clear_before) begin
        clear_passes++;
        clear_words = 0;
      end
      clear_before = clear_en;
      if (clear_en) begin
        check(clear_addr == WORD_BITS'(clear_words), $sformatf("clear address %0d, expected %0d", clear_addr, clear_words));
        clear_words++;
      end
      if (strobe_chirp_done) begin
        chirp_pulses++;
        check(chirps_done == last_chirps_done + 7'd1, "chirp pulses out of order");
      end
      last_chirps_done = chirps_done;
      if (strobe_frame_done)
        frame_done_pulses++;
      check(strobe_frame_done == readout_done, "frame-done strobe apart from readout done");
      if (fft_start) begin
        fft_starts++;
        check(bank_busy == '0, "FFT started while a bank was busy");
      end
      if (fft_abort) begin
        fft_aborts++;
        check(status_state == ST_CLEAR, "FFT abort outside an abort in fft");
      end
      if (status_state == ST_FFT)
        cycles_in_fft++;
      if (status_state == ST_ACCUM)
        cycles_in_accum++;
    end
  end

  // STIMULUS HELPERS
  task automatic tick(input int count = 1);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_state(input logic [2:0] state, input int limit, input string what);
    int waited = 0;
    while (status_state != state && waited < limit) begin
      tick();
      waited++;
    end
    check(status_state == state, $sformatf("%s: state %0d, expected %0d", what, status_state, state));
  endtask

  task automatic pulse_strobe();
    strobe_frame_start = 1'b1;
    tick();
    strobe_frame_start = 1'b0;
  endtask

  task automatic pulse_start();
    cmd_start = 1'b1;
    tick();
    cmd_start = 1'b0;
  endtask

  task automatic pulse_abort();
    cmd_abort = 1'b1;
    tick();
    cmd_abort = 1'b0;
  endtask

  // Last bin of a chirp from one port, written in the last bank.
  task automatic send_last(input int port, input int chirp);
    ev_valid[NUM_BANKS-1] = 1'b1;
    ev_last[NUM_BANKS-1] = 1'b1;
    ev_port[3*(NUM_BANKS-1) +: 3] = 3'(port);
    ev_chirp[6*(NUM_BANKS-1) +: 6] = 6'(chirp);
    ev_valid[0] = 1'b1;
    ev_port[2:0] = 3'(port);
    ev_chirp[5:0] = 6'(chirp + 1);
    tick();
    ev_valid = '0;
    ev_last = '0;
  endtask

  task automatic send_bin(input int port, input int chirp);
    ev_valid[NUM_BANKS-1] = 1'b1;
    ev_port[3*(NUM_BANKS-1) +: 3] = 3'(port);
    ev_chirp[6*(NUM_BANKS-1) +: 6] = 6'(chirp);
    tick();
    ev_valid = '0;
  endtask

  task automatic run_to_idle(input string what);
    wait_state(ST_FFT, 40, {what, ": fft"});
    wait_state(ST_READOUT, 600, {what, ": readout"});
    wait_state(ST_IDLE, 600, {what, ": idle"});
    tick(1);
  endtask

  task automatic wait_last_beat(input string what);
    int waited = 0;
    while (!(readout_busy && readout_left == 1) && waited < READOUT_LENGTH + 10) begin
      tick();
      waited++;
    end
    check(readout_busy && readout_left == 1, {what, ": last beat on the bus"});
  endtask

  task automatic finish_clear(input string what);
    wait_state(ST_IDLE, WORDS + 100, what);
    check(clear_words == WORDS, $sformatf("%s: %0d words cleared, expected %0d", what, clear_words, WORDS));
  endtask

  // TESTS
  int pulses_before;
  int frames_before;
  int fft_before;
  int passes_before;

  task automatic core_reset(input bit strobe_in_hold, input bit strobe_in_reset);
    rst_n = 1'b0;
    start_rst_n = 1'b0;
    tick(2);
    if (strobe_in_reset)
      pulse_strobe();
    tick(2);
    start_rst_n = 1'b1;
    if (strobe_in_hold)
      pulse_strobe();
    else
      tick();
    tick();
    rst_n = 1'b1;
  endtask

  initial begin
    tick(3);
    start_rst_n = 1'b1;
    tick(2);
    rst_n = 1'b1;

    // reset runs a clearing pass
    check(status_state == ST_CLEAR, "state after reset");
    finish_clear("clearing pass after reset");

    // normal frame, two ports, chirp 3 of port 2 lost
    cfg_port_en = 8'b0000_0101;
    cfg_chirps = 7'd8;
    cfg_frame_num = 4'd3;
    pulse_strobe();
    tick(2);
    check(status_state == ST_ACCUM, "strobe start");
    check(frame_port_en == 8'h05 && frame_chirps == 7'd8 && frame_num == 4'd3, "frame settings latched");
    cfg_port_en = 8'hFF;
    cfg_chirps = 7'd12;
    chirp_pulses = 0;
    cycles_in_fft = 0;
    for (int c = 0; c < 8; c++) begin
      send_bin(0, c);
      send_last(0, c);
      tick(3);
    end
    check(chirp_pulses == 0, "pulse before port 2 wrote anything");
    send_last(2, 0);
    send_last(2, 1);
    send_last(2, 2);
    tick(3);
    check(chirp_pulses == 3 && chirps_done == 7'd3, "pulses for chirps 0 to 2");
    send_last(2, 4);
    tick(2);
    check(strobe_chirp_done, "first of two back-to-back pulses");
    tick(1);
    check(strobe_chirp_done, "second of two back-to-back pulses");
    send_last(2, 5);
    send_last(2, 6);
    check(status_state == ST_ACCUM, "frame still open before the last chirp");
    bank_busy[1] = 1'b1;
    send_last(2, 7);
    tick(2);
    check(status_state == ST_FFT, "frame closed by the last chirp");
    check(frame_port_en == 8'h05 && frame_chirps == 7'd8, "settings kept during the frame");
    tick(30);
    check(fft_starts == 0, "FFT waits for the busy bank");
    bank_busy = '0;
    run_to_idle("normal frame");
    check(chirp_pulses == 8 && chirps_done == 7'd8, $sformatf("chirp pulses %0d", chirp_pulses));
    check(status_missing == 8'h00 && !status_timed_out, "no missing port on a full frame");
    check(frame_done_pulses == 1, $sformatf("%0d frame-done pulses", frame_done_pulses));
    check(fft_cycles == 16'(cycles_in_fft), $sformatf("FFT_CYCLES %0d, counted %0d", fft_cycles, cycles_in_fft));

    // time-out with missing ports
    cfg_port_en = 8'h0F;
    cfg_chirps = 7'd4;
    cfg_timeout = 32'd200;
    cycles_in_accum = 0;
    chirp_pulses = 0;
    pulse_start();
    tick(1);
    check(status_state == ST_ACCUM, "register start");
    for (int c = 0; c < 4; c++) begin
      send_last(0, c);
      send_last(1, c);
    end
    send_last(2, 2);
    wait_state(ST_FFT, 300, "time-out");
    check(cycles_in_accum == 200, $sformatf("time-out after %0d cycles", cycles_in_accum));
    check(status_missing == 8'h0C && status_timed_out, $sformatf("MISSING %02h after time-out", status_missing));
    check(chirp_pulses == 0, "no pulse while port 3 wrote nothing");
    run_to_idle("time-out frame");
    check(status_missing == 8'h0C, "MISSING held after the frame");

    // TIMEOUT written during the frame moves its end
    cfg_timeout = 32'd0;
    cycles_in_accum = 0;
    pulse_start();
    tick(50);
    check(status_state == ST_ACCUM, "no time-out with TIMEOUT 0");
    cfg_timeout = 32'd120;
    wait_state(ST_FFT, 200, "time-out set during the frame");
    check(cycles_in_accum == 120, $sformatf("late time-out after %0d cycles", cycles_in_accum));
    cycles_in_accum = 0;
    run_to_idle("late time-out frame");
    cfg_timeout = 32'd1;
    pulse_start();
    tick(3);
    check(cycles_in_accum == 1, $sformatf("TIMEOUT 1 gave %0d cycles", cycles_in_accum));
    run_to_idle("shortest time-out frame");

    // a start in accumulate closes the frame and is kept pending
    cfg_timeout = 32'd0;
    cfg_chirps = 7'd6;
    cfg_port_en = 8'h81;
    pulse_start();
    tick(1);
    check(frame_chirps == 7'd64, "illegal chirp count taken as 64");
    check(!status_timed_out && status_missing == 8'h00, "status cleared at the start");
    send_last(7, 63);
    tick(5);
    frames_before = frame_done_pulses;
    pulse_strobe();
    tick(2);
    check(status_state == ST_FFT, "start closed the frame");
    check(status_start_pending, "start kept pending");
    check(status_missing == 8'h01 && status_timed_out, "MISSING after a start");
    cfg_chirps = 7'd16;
    pulse_start();
    wait_state(ST_READOUT, 600, "pending: readout");
    wait_state(ST_ACCUM, 600, "pending start");
    tick(1);
    check(frame_done_pulses == frames_before + 1, "frame done before the pending frame");
    check(!status_start_pending, "pending start taken");
    check(frame_chirps == 7'd16, "pending frame latched the settings at its start");

    // abort in accumulate drains the banks, then clears
    bank_busy[NUM_BANKS-1] = 1'b1;
    pulse_abort();
    tick(1);
    check(status_state == ST_CLEAR, "abort in accumulate");
    passes_before = clear_passes;
    tick(20);
    check(clear_passes == passes_before, "clearing waits for the busy bank");
    bank_busy = '0;
    wait_state(ST_IDLE, WORDS + 100, "abort in accumulate: idle");
    check(clear_words == WORDS, "abort in accumulate: whole map cleared");

    // abort in idle does nothing
    pulse_abort();
    tick(3);
    check(status_state == ST_IDLE, "abort in idle");

    // abort during the drain before the FFT
    cfg_port_en = 8'h01;
    cfg_chirps = 7'd4;
    pulse_start();
    tick(1);
    send_last(0, 3);
    tick(2);
    check(status_state == ST_FFT, "drain reached");
    fft_before = fft_starts;
    pulse_abort();
    tick(1);
    check(status_state == ST_CLEAR, "abort in drain");
    finish_clear("abort in drain: clear");
    check(fft_starts == fft_before, "no FFT after an abort in the drain");

    // abort while the FFT runs stops the units, so the next FFT starts at once
    fft_length[1] = WORDS + 400;
    pulse_start();
    tick(1);
    send_last(0, 3);
    wait_state(ST_FFT, 10, "abort in fft: fft");
    tick(30);
    check(fft_busy == 2'b11, "FFT running");
    fft_before = fft_aborts;
    pulse_abort();
    tick(1);
    check(status_state == ST_CLEAR, "abort in fft");
    check(!access_select[1], "FFT deselected after an abort");
    tick(1);
    check(fft_aborts == fft_before + 1, "one FFT abort for an abort in fft");
    tick(2);
    check(fft_busy == 2'b00, "FFT units stopped after an abort");
    finish_clear("abort in fft: clear");
    fft_length[1] = 170;
    fft_before = fft_starts;
    pulse_start();
    tick(1);
    send_last(0, 3);
    tick(20);
    check(status_state == ST_FFT && fft_starts == fft_before + 1, "next FFT starts without waiting");
    wait_state(ST_READOUT, 800, "FFT after an aborted one");
    wait_state(ST_IDLE, 600, "FFT after an aborted one: idle");

    // abort in readout stops the stream first
    frames_before = frame_done_pulses;
    pulse_start();
    tick(1);
    send_last(0, 3);
    wait_state(ST_READOUT, 600, "abort in readout: readout");
    tick(10);
    pulse_abort();
    check(readout_abort, "readout abort pulse");
    check(status_state == ST_READOUT, "readout holds until the stream stops");
    wait_state(ST_CLEAR, 20, "abort in readout");
    finish_clear("abort in readout: clear");
    check(frame_done_pulses == frames_before, "no frame-done pulse after an abort");

    // abort while the last beat waits: its acceptance ends readout, and the
    // pending frame starts without a clearing pass
    readout_hold = 1'b1;
    pulse_start();
    tick(1);
    send_last(0, 3);
    wait_state(ST_READOUT, 600, "abort on the last beat: readout");
    wait_last_beat("abort on the last beat");
    frames_before = frame_done_pulses;
    passes_before = clear_passes;
    pulse_start();
    pulse_abort();
    tick(10);
    check(status_state == ST_READOUT && readout_busy, "abort on the last beat: readout waits for the beat");
    readout_hold = 1'b0;
    tick(1);
    check(strobe_frame_done, "abort on the last beat: frame done after the acceptance");
    tick(1);
    check(status_state == ST_ACCUM, $sformatf("abort on the last beat: state %0d, expected the pending frame", status_state));
    check(!status_start_pending, "abort on the last beat: pending start taken");
    check(frame_done_pulses == frames_before + 1, "abort on the last beat: one frame-done pulse");
    tick(20);
    check(clear_passes == passes_before, "abort on the last beat: no clearing pass");
    wait_state(ST_ACCUM, WORDS + 100, "abort on the last beat: next frame");

    // abort in the cycle that accepts the last beat, no start pending: the
    // end wins and the block goes to idle
    readout_hold = 1'b1;
    send_last(0, 3);
    wait_state(ST_READOUT, 600, "abort with the last beat: readout");
    wait_last_beat("abort with the last beat");
    frames_before = frame_done_pulses;
    passes_before = clear_passes;
    readout_hold = 1'b0;
    pulse_abort();
    check(strobe_frame_done, "abort with the last beat: frame done after the acceptance");
    tick(1);
    check(status_state == ST_IDLE, $sformatf("abort with the last beat: state %0d, expected idle", status_state));
    check(frame_done_pulses == frames_before + 1, "abort with the last beat: one frame-done pulse");
    tick(20);
    check(clear_passes == passes_before, "abort with the last beat: no clearing pass");
    wait_state(ST_IDLE, WORDS + 100, "abort with the last beat: idle");

    // abort in clear is ignored, a start in clear is kept
    pulse_start();
    tick(1);
    pulse_abort();
    tick(1);
    check(status_state == ST_CLEAR, "abort in accumulate, again");
    tick(100);
    pulse_abort();
    pulse_strobe();
    tick(1);
    check(status_start_pending, "start in clear pending");
    wait_state(ST_ACCUM, WORDS + 100, "pending start after clear");

    // start and abort together: abort acts, start pending
    cmd_start = 1'b1;
    cmd_abort = 1'b1;
    tick();
    cmd_start = 1'b0;
    cmd_abort = 1'b0;
    tick(1);
    check(status_state == ST_CLEAR && status_start_pending, "start with abort");
    wait_state(ST_ACCUM, WORDS + 100, "start with abort: next frame");

    // no enabled port closes the frame at once
    pulse_abort();
    finish_clear("before empty frame");
    cfg_port_en = 8'h00;
    cfg_chirps = 7'd4;
    chirp_pulses = 0;
    pulse_start();
    tick(2);
    check(status_state == ST_FFT, "empty frame closed");
    run_to_idle("empty frame");
    check(chirp_pulses == 4, "empty frame chirp pulses");

    // A strobe in the two cycles between the synchronizer's release and the
    // controller's stays pending through the clearing pass; one while the
    // synchronizer still holds reset is lost.
    cfg_port_en = 8'hFF;
    cfg_chirps = 7'd4;
    core_reset(1'b1, 1'b0);
    check(status_state == ST_CLEAR, "state after a reset with a strobe in its last cycles");
    tick(2);
    check(status_start_pending, "strobe in the reset's last two cycles kept pending");
    wait_state(ST_ACCUM, WORDS + 100, "strobe in the reset's last two cycles: frame");
    pulse_abort();
    finish_clear("abort after the held strobe's frame");
    core_reset(1'b0, 1'b1);
    tick(2);
    check(!status_start_pending, "strobe while the synchronizer holds reset taken");
    finish_clear("clearing pass after a reset with a strobe inside it");
    tick(3);
    check(status_state == ST_IDLE && !status_start_pending, "idle after a reset with a strobe inside it");

    tick(5);
    if (errors == 0)
      $display("BENCH PASS rda_frame_ctrl NUM_BANKS=%0d", NUM_BANKS);
    else begin
      $display("BENCH FAIL rda_frame_ctrl NUM_BANKS=%0d, %0d misses", NUM_BANKS, errors);
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("BENCH FAIL rda_frame_ctrl: time limit");
    $fatal(1);
  end

endmodule
