// Steering rotation and channel sum of one range bin on a shared complex multiplier.
module rda_rotator (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bin_valid,
  output logic         bin_ready,
  input  logic         bin_first,
  input  logic         bin_last,
  input  logic [7:0]   bin_range,
  input  logic [5:0]   bin_chirp,
  input  logic [3:0]   bin_frame,
  input  logic [127:0] bin_sample,
  input  logic [15:0]  phasor_c,
  input  logic [15:0]  phasor_s,
  input  logic         phasor_valid,
  output logic         phasor_take,
  input  logic [127:0] weights,
  output logic         part_valid,
  output logic [3:0]   part_frame,
  output logic [7:0]   part_range,
  output logic [5:0]   part_chirp,
  output logic [31:0]  part_i,
  output logic [31:0]  part_q
);

  // BIN SCHEDULE
  // A bin takes twelve cycles. Coefficient jobs issue at steps 1 to 4 of a
  // first bin and channel jobs at steps 6 to 9 of every bin, so every partial
  // has the same latency and partials keep the 12-cycle spacing.
  logic [3:0]   step;
  logic         first_held;
  logic         accept;
  logic [127:0] sample_held;
  logic [7:0]   range_held;
  logic [5:0]   chirp_held;
  logic [3:0]   frame_held;

  assign bin_ready = (step == 4'd0) & (!bin_first | phasor_valid);
  assign accept    = bin_valid & bin_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step        <= 4'd0;
      first_held  <= 1'b0;
      phasor_take <= 1'b0;
    end else begin
      phasor_take <= accept & bin_first;
      if (accept) begin
        step       <= 4'd1;
        first_held <= bin_first;
      end else if (step != 4'd0) begin
        step <= step == 4'd11 ? 4'd0 : step + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      sample_held <= bin_sample;
      range_held  <= bin_range;
      chirp_held  <= bin_chirp;
      frame_held  <= bin_frame;
    end
  end

  // JOB ISSUE
  logic       issue_coef;
  logic       issue_channel;
  logic [1:0] issue_index;

  assign issue_coef    = first_held & (step >= 4'd1) & (step <= 4'd4);
  assign issue_channel = (step >= 4'd6) & (step <= 4'd9);
  assign issue_index   = issue_coef ? 2'(step - 4'd1) : 2'(step - 4'd6);

  // OPERAND SELECT
  logic signed [15:0] coef_re [4];
  logic signed [15:0] coef_im [4];
  logic signed [15:0] left_re;
  logic signed [15:0] left_im;
  logic signed [15:0] right_re;
  logic signed [15:0] right_im;

  always_comb begin
    if (issue_coef) begin
      left_re  = phasor_c;
      left_im  = phasor_s;
      right_re = weights[32*issue_index +: 16];
      right_im = weights[32*issue_index+16 +: 16];
    end else begin
      left_re  = sample_held[32*issue_index +: 16];
      left_im  = sample_held[32*issue_index+16 +: 16];
      right_re = coef_re[issue_index];
      right_im = coef_im[issue_index];
    end
  end

  // STAGE 1 OPERANDS
  logic               s1_valid;
  logic               s1_coef;
  logic [1:0]         s1_index;
  logic signed [15:0] s1_left_re;
  logic signed [15:0] s1_left_im;
  logic signed [15:0] s1_right_re;
  logic signed [15:0] s1_right_im;

  always_ff @(posedge clk) begin
    if (!rst_n)
      s1_valid <= 1'b0;
    else
      s1_valid <= issue_coef | issue_channel;
  end

  always_ff @(posedge clk) begin
    s1_coef     <= issue_coef;
    s1_index    <= issue_index;
    s1_left_re  <= left_re;
    s1_left_im  <= left_im;
    s1_right_re <= right_re;
    s1_right_im <= right_im;
  end

  // STAGE 2 HALF PRODUCTS
  // Each 16 x 16 product is split on the right operand into a signed upper
  // byte and an unsigned lower byte, so a stage holds only a 16 x 8 array.
  function automatic logic signed [23:0] product_low(input logic signed [15:0] left,
                                                      input logic [7:0] right);
    return left * $signed({1'b0, right});
  endfunction

  function automatic logic signed [23:0] product_high(input logic signed [15:0] left,
                                                       input logic signed [7:0] right);
    return left * right;
  endfunction

  logic               s2_valid;
  logic               s2_coef;
  logic [1:0]         s2_index;
  logic signed [23:0] s2_rr_low;
  logic signed [23:0] s2_rr_high;
  logic signed [23:0] s2_ii_low;
  logic signed [23:0] s2_ii_high;
  logic signed [23:0] s2_ri_low;
  logic signed [23:0] s2_ri_high;
  logic signed [23:0] s2_ir_low;
  logic signed [23:0] s2_ir_high;

  always_ff @(posedge clk) begin
    if (!rst_n)
      s2_valid <= 1'b0;
    else
      s2_valid <= s1_valid;
  end

  always_ff @(posedge clk) begin
    s2_coef    <= s1_coef;
    s2_index   <= s1_index;
    s2_rr_low  <= product_low(s1_left_re, s1_right_re[7:0]);
    s2_rr_high <= product_high(s1_left_re, s1_right_re[15:8]);
    s2_ii_low  <= product_low(s1_left_im, s1_right_im[7:0]);
    s2_ii_high <= product_high(s1_left_im, s1_right_im[15:8]);
    s2_ri_low  <= product_low(s1_left_re, s1_right_im[7:0]);
    s2_ri_high <= product_high(s1_left_re, s1_right_im[15:8]);
    s2_ir_low  <= product_low(s1_left_im, s1_right_re[7:0]);
    s2_ir_high <= product_high(s1_left_im, s1_right_re[15:8]);
  end

  // STAGE 3 COMPLEX PRODUCT
  // The half products are summed in one carry-save tree. Coefficient jobs
  // add their rounding constant here.
  logic               s3_valid;
  logic               s3_coef;
  logic [1:0]         s3_index;
  logic signed [32:0] s3_re;
  logic signed [32:0] s3_im;
  logic signed [32:0] coef_bias;

  function automatic logic signed [32:0] product(input logic signed [23:0] high,
                                                 input logic signed [23:0] low);
    return (33'(high) <<< 8) + 33'(low);
  endfunction

  assign coef_bias = s2_coef ? 33'sd16384 : 33'sd0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      s3_valid <= 1'b0;
    else
      s3_valid <= s2_valid;
  end

  always_ff @(posedge clk) begin
    s3_coef  <= s2_coef;
    s3_index <= s2_index;
    s3_re    <= product(s2_rr_high, s2_rr_low) - product(s2_ii_high, s2_ii_low) + coef_bias;
    s3_im    <= product(s2_ri_high, s2_ri_low) + product(s2_ir_high, s2_ir_low) + coef_bias;
  end

  // STAGE 4 COEFFICIENTS AND CHANNEL SUM
  // The partial's rounding constant of 8 enters with channel 0.
  // takes bits 32:15 of the rounded product
  function automatic logic signed [15:0] saturate16(input logic signed [17:0] value);
    if (value[17:15] == 3'b000 || value[17:15] == 3'b111)
      return value[15:0];
    else if (value[17])
      return 16'sh8000;
    else
      return 16'sh7FFF;
  endfunction

  logic signed [34:0] sum_re;
  logic signed [34:0] sum_im;
  logic signed [34:0] sum_base_re;
  logic signed [34:0] sum_base_im;
  logic               sum_done;

  assign sum_base_re = (s3_index == 2'd0) ? 35'sd8 : sum_re;
  assign sum_base_im = (s3_index == 2'd0) ? 35'sd8 : sum_im;

  always_ff @(posedge clk) begin
    if (s3_valid && s3_coef) begin
      coef_re[s3_index] <= saturate16(s3_re[32:15]);
      coef_im[s3_index] <= saturate16(s3_im[32:15]);
    end
  end

  always_ff @(posedge clk) begin
    if (s3_valid && !s3_coef) begin
      sum_re <= sum_base_re + 35'(s3_re);
      sum_im <= sum_base_im + 35'(s3_im);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      sum_done <= 1'b0;
    else
      sum_done <= s3_valid & !s3_coef & (s3_index == 2'd3);
  end

  // STAGE 5 PARTIAL
  // takes bits 34:4 of the rounded sum
  function automatic logic [31:0] saturate29(input logic signed [30:0] value);
    if (value[30:28] == 3'b000 || value[30:28] == 3'b111)
      return {{3{value[28]}}, value[28:0]};
    else if (value[30])
      return 32'hF000_0000;
    else
      return 32'h0FFF_FFFF;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_valid <= 1'b0;
      part_i     <= 32'd0;
      part_q     <= 32'd0;
    end else begin
      part_valid <= sum_done;
      if (sum_done) begin
        part_i <= saturate29(sum_re[34:4]);
        part_q <= saturate29(sum_im[34:4]);
      end
    end
  end

  // The bin's tags move to the outputs at step 11, before the next accept
  // can overwrite them and after the previous partial has left.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_frame <= 4'd0;
      part_range <= 8'd0;
      part_chirp <= 6'd0;
    end else if (step == 4'd11) begin
      part_frame <= frame_held;
      part_range <= range_held;
      part_chirp <= chirp_held;
    end
  end

endmodule
