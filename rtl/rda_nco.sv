// Phasor of the chirp phase by an iterative rotation CORDIC.
module rda_nco (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] theta,
  input  logic        theta_update,
  input  logic        phasor_take,
  output logic [15:0] phasor_c,
  output logic [15:0] phasor_s,
  output logic        phasor_valid,
  output logic [15:0] phase_now
);

  localparam logic signed [17:0] X_START = 18'sd19898;

  logic [15:0]        theta_next;  // phase of the phasor being formed or held
  logic               busy;
  logic [3:0]         step;
  logic signed [17:0] x;
  logic signed [17:0] y;
  logic signed [15:0] z;

  // ANGLE TABLE
  function automatic logic signed [15:0] angle(input logic [3:0] index);
    case (index)
      4'd0:    angle = 16'sd8192;
      4'd1:    angle = 16'sd4836;
      4'd2:    angle = 16'sd2555;
      4'd3:    angle = 16'sd1297;
      4'd4:    angle = 16'sd651;
      4'd5:    angle = 16'sd326;
      4'd6:    angle = 16'sd163;
      4'd7:    angle = 16'sd81;
      4'd8:    angle = 16'sd41;
      4'd9:    angle = 16'sd20;
      4'd10:   angle = 16'sd10;
      4'd11:   angle = 16'sd5;
      4'd12:   angle = 16'sd3;
      4'd13:   angle = 16'sd1;
      default: angle = 16'sd0;
    endcase
  endfunction

  function automatic logic signed [15:0] clamp(input logic signed [17:0] value);
    if (value > 18'sd32767)
      clamp = 16'sd32767;
    else if (value < -18'sd32767)
      clamp = -16'sd32767;
    else
      clamp = value[15:0];
  endfunction

  // FOLD INTO THE RIGHT HALF PLANE
  logic [15:0] angle_start;
  logic        folded;

  assign angle_start = 16'd0 - theta;
  assign folded      = angle_start[15] ^ angle_start[14];

  // ROTATION STEP
  logic signed [17:0] x_shifted;
  logic signed [17:0] y_shifted;

  assign x_shifted = x >>> step;
  assign y_shifted = y >>> step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      theta_next <= 16'd0;
      busy       <= 1'b1;
      step       <= 4'd0;
      x          <= X_START;
      y          <= 18'sd0;
      z          <= 16'sd0;
    end else if (theta_update) begin
      theta_next <= theta;
      busy       <= 1'b1;
      step       <= 4'd0;
      x          <= folded ? -X_START : X_START;
      y          <= 18'sd0;
      z          <= {angle_start[15] ^ folded, angle_start[14:0]};
    end else if (busy && step == 4'd14) begin
      busy <= 1'b0;
    end else if (busy) begin
      if (!z[15]) begin
        x <= x - y_shifted;
        y <= y + x_shifted;
        z <= z - angle(step);
      end else begin
        x <= x + y_shifted;
        y <= y - x_shifted;
        z <= z + angle(step);
      end
      step <= step + 4'd1;
    end
  end

  // PHASOR OUTPUT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phasor_c     <= 16'd0;
      phasor_s     <= 16'd0;
      phasor_valid <= 1'b0;
    end else if (theta_update) begin
      phasor_valid <= 1'b0;
    end else if (busy && step == 4'd14) begin
      phasor_c     <= clamp(x);
      phasor_s     <= clamp(y);
      phasor_valid <= 1'b1;
    end else if (phasor_take) begin
      phasor_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      phase_now <= 16'd0;
    else if (phasor_take)
      phase_now <= theta_next;
  end

endmodule
