// Frame state machine of the map: clearing pass, accumulate window, FFT and readout hand-over.
module rda_frame_ctrl #(
  parameter int NUM_BANKS = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        start_rst_n,          // synchronizer output, two edges ahead of rst_n

  // FRAME REQUESTS
  input  logic                        strobe_frame_start,   // top pin
  input  logic                        cmd_start,
  input  logic                        cmd_abort,
  input  logic [7:0]                  cfg_port_en,
  input  logic [6:0]                  cfg_chirps,
  input  logic [3:0]                  cfg_frame_num,
  input  logic [31:0]                 cfg_timeout,

  // ACCEPT CONTROLS
  output logic                        accumulate,
  output logic [7:0]                  frame_port_en,
  output logic [6:0]                  frame_chirps,
  output logic [3:0]                  frame_num,

  // BANK EVENTS
  input  logic [NUM_BANKS-1:0]        ev_valid,
  input  logic [3*NUM_BANKS-1:0]      ev_port,
  input  logic [6*NUM_BANKS-1:0]      ev_chirp,
  input  logic [NUM_BANKS-1:0]        ev_last,
  input  logic [NUM_BANKS-1:0]        bank_busy,

  // ACCESS PORTS
  output logic                        clear_en,
  output logic [11-$clog2(NUM_BANKS):0] clear_addr,
  output logic [2:0]                  access_select,        // one-hot: readout, fft, clear

  // FFT AND READOUT
  output logic                        fft_start,
  output logic                        fft_abort,
  input  logic [1:0]                  fft_busy,
  input  logic [1:0]                  fft_done,
  output logic                        readout_start,
  output logic                        readout_abort,
  input  logic                        readout_busy,
  input  logic                        readout_done,

  // STROBES
  output logic                        strobe_chirp_done,
  output logic                        strobe_frame_done,

  // STATUS
  output logic [2:0]                  status_state,
  output logic                        status_start_pending,
  output logic [7:0]                  status_missing,
  output logic                        status_timed_out,
  output logic [15:0]                 fft_cycles,
  output logic [6:0]                  chirps_done
);

  // Partials accepted just before the window closes are still on their way to
  // the banks for a few cycles, and the banks' busy flags come back late. At
  // the top, accumulate and the busy flags each pass a register stage along
  // the strip, so the last partial shows in bank_busy_q three cycles after
  // the window closes. The banks' busy is only trusted after this many cycles.
  localparam logic [3:0] DRAIN_CYCLES = 4'd8;

  typedef enum logic [3:0] {
    PH_FLUSH,       // drain the banks before a clearing pass
    PH_CLEAR,
    PH_IDLE,
    PH_ACCUM,
    PH_DRAIN,       // drain the banks before the FFT
    PH_FFT,
    PH_READOUT,
    PH_STOP         // readout abort, wait for the bus to settle
  } phase_t;

  phase_t phase;
  phase_t phase_next;

  // INPUT REGISTERS
  logic                 strobe_start_q;
  logic [NUM_BANKS-1:0] bank_busy_q;
  logic [1:0]           fft_busy_q;
  logic [1:0]           fft_done_q;
  logic                 event_valid_q;
  logic [2:0]           event_port_q;
  logic [5:0]           event_chirp_q;

  // Range bin 255 always lies in the last bank, so only that bank's events
  // can complete a chirp.
  // The frame-start strobe is taken from the synchronizer's release on, two
  // edges before the rest of the controller leaves reset, and a strobe seen
  // in those two cycles is held until the controller runs. So a start at the
  // third core edge after release stays pending, as before the reset stages.
  always_ff @(posedge clk) begin
    if (!start_rst_n)
      strobe_start_q <= 1'b0;
    else
      strobe_start_q <= strobe_frame_start | (strobe_start_q & !rst_n);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_busy_q <= '0;
      fft_busy_q <= '0;
      fft_done_q <= '0;
      event_valid_q <= 1'b0;
    end
    else begin
      bank_busy_q <= bank_busy;
      fft_busy_q <= fft_busy;
      fft_done_q <= fft_done;
      event_valid_q <= ev_valid[NUM_BANKS-1] & ev_last[NUM_BANKS-1];
    end
  end

  always_ff @(posedge clk) begin
    event_port_q <= ev_port[3*(NUM_BANKS-1) +: 3];
    event_chirp_q <= ev_chirp[6*(NUM_BANKS-1) +: 6];
  end

  // CHIRP TRACKING
  logic [6:0] written [8];                // chirps written by each port
  logic [7:0] port_has_chirp;
  logic [7:0] port_finished;
  logic       chirp_ready;
  logic       frame_complete;
  logic       chirp_fire;
  logic       start_event;
  logic       begin_frame;
  logic [6:0] event_count;

  assign event_count = {1'b0, event_chirp_q} + 7'd1;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      port_has_chirp[p] = !frame_port_en[p] || (written[p] > chirps_done);
      port_finished[p] = !frame_port_en[p] || (written[p] >= frame_chirps);
    end
  end

  assign chirp_ready = &port_has_chirp;
  assign frame_complete = &port_finished;
  assign chirp_fire = chirp_ready && (chirps_done < frame_chirps) && (phase != PH_FLUSH) && (phase != PH_CLEAR) && (phase != PH_IDLE);

  always_ff @(posedge clk) begin
    if (!rst_n || begin_frame) begin
      for (int p = 0; p < 8; p++)
        written[p] <= '0;
      chirps_done <= '0;
    end
    else begin
      if (event_valid_q && event_count > written[event_port_q])
        written[event_port_q] <= event_count;
      if (chirp_fire)
        chirps_done <= chirps_done + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      strobe_chirp_done <= 1'b0;
    else
      strobe_chirp_done <= chirp_fire;
  end

  // TIME-OUT
  // TIMEOUT is not latched at the start, so a write during the frame moves
  // its end. The limit is kept one below TIMEOUT to leave a plain compare.
  logic [31:0] passed;                  // accumulate cycles before this one
  logic [31:0] timeout_limit;
  logic        timeout_armed;
  logic        timeout_hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timeout_limit <= '0;
      timeout_armed <= 1'b0;
    end
    else begin
      timeout_limit <= cfg_timeout - 32'd1;
      timeout_armed <= (cfg_timeout != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || phase != PH_ACCUM)
      passed <= '0;
    else if (passed != '1)
      passed <= passed + 32'd1;
  end

  assign timeout_hit = timeout_armed && (passed >= timeout_limit);

  // STATE MACHINE
  logic [3:0]           drain_count;
  logic                 drained;
  logic [1:0]           fft_finished;
  logic                 start_waiting;
  logic                 close_short;

  assign start_event = strobe_start_q || cmd_start;
  assign start_waiting = status_start_pending || start_event;
  assign drained = (drain_count == '0) && !(|bank_busy_q);
  assign close_short = !frame_complete && (timeout_hit || start_event);

  always_comb begin
    phase_next = phase;
    begin_frame = 1'b0;

    case (phase)
      PH_FLUSH: begin
        if (drained)
          phase_next = PH_CLEAR;
      end

      PH_CLEAR: begin
        if (clear_addr == '1) begin
          if (start_waiting)
            begin_frame = 1'b1;
          else
            phase_next = PH_IDLE;
        end
      end

      PH_IDLE: begin
        if (start_event)
          begin_frame = 1'b1;
      end

      PH_ACCUM: begin
        if (cmd_abort)
          phase_next = PH_FLUSH;
        else if (frame_complete || timeout_hit || start_event)
          phase_next = PH_DRAIN;
      end

      // fft_busy_q rises four cycles after fft_start, through the top's
      // stages. A drain never follows a start that closely: an FFT that was
      // started is either finished or stopped by an abort before a clearing
      // pass.
      PH_DRAIN: begin
        if (cmd_abort)
          phase_next = PH_FLUSH;
        else if (drained && !(|fft_busy_q))
          phase_next = PH_FFT;
      end

      PH_FFT: begin
        if (cmd_abort)
          phase_next = PH_CLEAR;
        else if (&(fft_finished | fft_done_q))
          phase_next = PH_READOUT;
      end

      PH_READOUT: begin
        if (readout_done) begin
          if (start_waiting)
            begin_frame = 1'b1;
          else
            phase_next = PH_IDLE;
        end
        else if (cmd_abort)
          phase_next = PH_STOP;
      end

      // The beat left on the bus after an abort can be the frame's last. Its
      // acceptance ends readout as usual, and the map is already clear then.
      PH_STOP: begin
        if (readout_done) begin
          if (start_waiting)
            begin_frame = 1'b1;
          else
            phase_next = PH_IDLE;
        end
        else if (!readout_abort && !readout_busy)
          phase_next = PH_CLEAR;
      end

      default: phase_next = PH_FLUSH;
    endcase

    if (begin_frame)
      phase_next = PH_ACCUM;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      phase <= PH_FLUSH;
    else
      phase <= phase_next;
  end

  // drain wait
  always_ff @(posedge clk) begin
    if (!rst_n)
      drain_count <= DRAIN_CYCLES;
    else if ((phase_next == PH_FLUSH || phase_next == PH_DRAIN) && phase_next != phase)
      drain_count <= DRAIN_CYCLES;
    else if (drain_count != '0)
      drain_count <= drain_count - 4'd1;
  end

  // START PENDING
  always_ff @(posedge clk) begin
    if (!rst_n || begin_frame)
      status_start_pending <= 1'b0;
    else if (start_event)
      status_start_pending <= 1'b1;
  end

  // FRAME SETTINGS
  logic chirps_legal;

  assign chirps_legal = (cfg_chirps[1:0] == 2'd0) && (cfg_chirps != '0) && (!cfg_chirps[6] || cfg_chirps[5:0] == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accumulate <= 1'b0;
      frame_port_en <= '0;
      frame_chirps <= 7'd64;
      frame_num <= '0;
    end
    else begin
      accumulate <= (phase_next == PH_ACCUM);
      if (begin_frame) begin
        frame_port_en <= cfg_port_en;
        frame_chirps <= chirps_legal ? cfg_chirps : 7'd64;
        frame_num <= cfg_frame_num;
      end
    end
  end

  // MISSING PORTS
  always_ff @(posedge clk) begin
    if (!rst_n || begin_frame) begin
      status_missing <= '0;
      status_timed_out <= 1'b0;
    end
    else if (phase == PH_ACCUM && !cmd_abort && close_short) begin
      status_missing <= ~port_finished;
      status_timed_out <= 1'b1;
    end
  end

  // CLEARING PASS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_en <= 1'b0;
      clear_addr <= '0;
    end
    else begin
      clear_en <= (phase_next == PH_CLEAR);
      if (phase == PH_CLEAR)
        clear_addr <= clear_addr + 1'b1;
      else
        clear_addr <= '0;
    end
  end

  // FFT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fft_start <= 1'b0;
      fft_abort <= 1'b0;
      fft_finished <= '0;
    end
    else begin
      fft_start <= (phase == PH_DRAIN) && (phase_next == PH_FFT);
      fft_abort <= (phase == PH_FFT) && cmd_abort;
      if (phase != PH_FFT)
        fft_finished <= '0;
      else
        fft_finished <= fft_finished | fft_done_q;
    end
  end

  // Counted from leaving accumulate, drain included, to entering readout.
  logic [15:0] fft_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fft_count <= '0;
      fft_cycles <= '0;
    end
    else begin
      if (phase == PH_DRAIN || phase == PH_FFT) begin
        if (fft_count != 16'hFFFF)
          fft_count <= fft_count + 16'd1;
      end
      else
        fft_count <= 16'd1;
      if (phase == PH_FFT && phase_next == PH_READOUT)
        fft_cycles <= fft_count;
    end
  end

  // READOUT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      readout_start <= 1'b0;
      readout_abort <= 1'b0;
    end
    else begin
      readout_start <= (phase == PH_FFT) && (phase_next == PH_READOUT);
      readout_abort <= (phase == PH_READOUT) && (phase_next == PH_STOP);
    end
  end

  // Readout's done is a register set in the cycle after the last beat is
  // accepted, which is when the strobe must pulse, so it is passed on as is.
  assign strobe_frame_done = readout_done;

  // ACCESS SELECT AND STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_select <= '0;
      status_state <= '0;
    end
    else begin
      access_select[0] <= (phase_next == PH_CLEAR);
      access_select[1] <= (phase_next == PH_FFT);
      access_select[2] <= (phase_next == PH_READOUT) || (phase_next == PH_STOP);
      case (phase_next)
        PH_IDLE:    status_state <= 3'd1;
        PH_ACCUM:   status_state <= 3'd2;
        PH_DRAIN:   status_state <= 3'd3;
        PH_FFT:     status_state <= 3'd3;
        PH_READOUT: status_state <= 3'd4;
        PH_STOP:    status_state <= 3'd4;
        default:    status_state <= 3'd0;
      endcase
    end
  end

endmodule
