// Tone phase measurement and the chirp-to-chirp tracking loop.
module rda_tracker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        track_en,
  input  logic [3:0]  kp,
  input  logic [3:0]  ki,
  input  logic [7:0]  cal_bin,
  input  logic [15:0] ref_phase,
  input  logic        bin_accept,
  input  logic        bin_first,
  input  logic        bin_last,
  input  logic [7:0]  bin_range,
  input  logic [31:0] bin_sample0,
  input  logic        chirp_abort,
  output logic [15:0] theta,
  output logic        theta_update,
  output logic [1:0]  loop_state,
  output logic [15:0] nco_freq,
  output logic [15:0] tone_phase
);

  localparam logic [1:0] ACQUIRE0 = 2'd0;
  localparam logic [1:0] ACQUIRE1 = 2'd1;
  localparam logic [1:0] TRACK    = 2'd2;

  function automatic logic [15:0] angle(input logic [3:0] index);
    case (index)
      4'd0:    angle = 16'd8192;
      4'd1:    angle = 16'd4836;
      4'd2:    angle = 16'd2555;
      4'd3:    angle = 16'd1297;
      4'd4:    angle = 16'd651;
      4'd5:    angle = 16'd326;
      4'd6:    angle = 16'd163;
      4'd7:    angle = 16'd81;
      4'd8:    angle = 16'd41;
      4'd9:    angle = 16'd20;
      4'd10:   angle = 16'd10;
      4'd11:   angle = 16'd5;
      4'd12:   angle = 16'd3;
      4'd13:   angle = 16'd1;
      default: angle = 16'd0;
    endcase
  endfunction

  // CHIRP TRACKING
  logic started;
  logic started_now;
  logic cal_seen;
  logic chirp_end;
  logic cal_capture;

  assign started_now = started | (bin_accept & bin_first);
  assign chirp_end   = started_now & ((bin_accept & bin_last) | chirp_abort);
  assign cal_capture = bin_accept & started_now & !cal_seen & (bin_range == cal_bin);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started  <= 1'b0;
      cal_seen <= 1'b0;
    end else begin
      if (chirp_end)
        started <= 1'b0;
      else if (started_now)
        started <= 1'b1;

      if (chirp_end)
        cal_seen <= 1'b0;
      else if (cal_capture)
        cal_seen <= 1'b1;
    end
  end

  // VECTORING CORDIC
  logic signed [19:0] x;
  logic signed [19:0] y;
  logic [15:0]        z;
  logic [3:0]         step;
  logic               measuring;
  logic signed [19:0] sample_i;
  logic signed [19:0] sample_q;
  logic signed [19:0] x_shifted;
  logic signed [19:0] y_shifted;

  assign sample_i  = {{4{bin_sample0[15]}}, bin_sample0[15:0]};
  assign sample_q  = {{4{bin_sample0[31]}}, bin_sample0[31:16]};
  assign x_shifted = x >>> step;
  assign y_shifted = y >>> step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      measuring <= 1'b0;
    end else if (cal_capture) begin
      measuring <= 1'b1;
    end else if (measuring && step == 4'd14) begin
      measuring <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (cal_capture) begin
      step <= 4'd0;
      if (sample_i[19]) begin
        x <= -sample_i;
        y <= -sample_q;
        z <= 16'h8000;
      end else begin
        x <= sample_i;
        y <= sample_q;
        z <= 16'h0000;
      end
    end else if (measuring && step != 4'd14) begin
      step <= step + 4'd1;
      if (!y[19]) begin
        x <= x + y_shifted;
        y <= y - x_shifted;
        z <= z + angle(step);
      end else begin
        x <= x - y_shifted;
        y <= y + x_shifted;
        z <= z - angle(step);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      tone_phase <= 16'd0;
    else if (measuring && step == 4'd14)
      tone_phase <= z;
  end

  // LOOP UPDATE
  // The update waits for a measurement still in the CORDIC, which happens
  // when the calibration bin is among the last bins of the chirp.
  logic        end_pending;
  logic        measured;
  logic [2:0]  update_step;
  logic [15:0] phase_error;
  logic [15:0] phase_prev;
  logic [15:0] integrator;
  logic [15:0] error_shifted;

  // one shifter, KI at step 2 and KP at step 3
  assign error_shifted = $signed(phase_error) >>> ((update_step == 3'd2) ? ki : kp);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_pending <= 1'b0;
      measured    <= 1'b0;
      update_step <= 3'd0;
    end else begin
      if (chirp_end)
        end_pending <= 1'b1;
      else if (update_step == 3'd4)
        end_pending <= 1'b0;

      if (cal_capture)
        measured <= 1'b1;
      else if (update_step == 3'd4)
        measured <= 1'b0;

      if (update_step != 3'd0)
        update_step <= update_step == 3'd4 ? 3'd0 : update_step + 3'd1;
      else if (end_pending && !measuring)
        update_step <= 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (update_step == 3'd1)
      phase_error <= tone_phase - theta - ref_phase;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !track_en) begin
      theta      <= 16'd0;
      nco_freq   <= 16'd0;
      integrator <= 16'd0;
      loop_state <= ACQUIRE0;
    end else begin
      case (update_step)
        3'd2: begin
          if (measured && loop_state == ACQUIRE1)
            integrator <= tone_phase - phase_prev;
          else if (measured && loop_state == TRACK)
            integrator <= integrator + error_shifted;
        end
        3'd3: begin
          if (measured && loop_state == ACQUIRE1)
            nco_freq <= integrator;
          else if (measured && loop_state == TRACK)
            nco_freq <= integrator + error_shifted;
        end
        3'd4: begin
          case (loop_state)
            ACQUIRE0: begin
              if (measured)
                loop_state <= ACQUIRE1;
            end
            ACQUIRE1: begin
              if (measured) begin
                theta      <= tone_phase + integrator - ref_phase;
                loop_state <= TRACK;
              end else begin
                loop_state <= ACQUIRE0;
              end
            end
            default: begin
              theta <= theta + nco_freq;
            end
          endcase
        end
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (update_step == 3'd4 && measured && loop_state == ACQUIRE0)
      phase_prev <= tone_phase;
  end

  // PHASE OUTPUT
  // Every started chirp ends with an update, with tracking off too, because
  // the rotator holds the next first bin until the NCO has formed a phasor.
  // Clearing TRACK_EN between chirps sends the zero phase at once, so the
  // next chirp is not rotated by the old one. Within a chirp its own end
  // update does that, and an extra update there could leave a stale phasor
  // valid just as the next first bin arrives.
  logic track_en_held;
  logic track_off_update;

  assign track_off_update = track_en_held & !track_en & !started_now & !end_pending &
                            (update_step == 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      track_en_held <= 1'b0;
      theta_update  <= 1'b0;
    end else begin
      track_en_held <= track_en;
      theta_update  <= (update_step == 3'd4) | track_off_update;
    end
  end

endmodule
