// Radix-2 butterfly of the Doppler FFT with a four-cycle pipeline.
module rda_fft_butterfly (
  input  logic               clk,
  input  logic signed [16:0] a_i,
  input  logic signed [16:0] a_q,
  input  logic signed [16:0] d_i,
  input  logic signed [16:0] d_q,
  input  logic signed [17:0] w_r,
  input  logic signed [17:0] w_i,
  output logic signed [17:0] top_i,     // a + d
  output logic signed [17:0] top_q,
  output logic signed [18:0] bottom_i,  // (a - d) * w, rounded
  output logic signed [18:0] bottom_q
);

  // SUM AND DIFFERENCE
  logic signed [17:0] sum_i;
  logic signed [17:0] sum_q;
  logic signed [17:0] diff_i;
  logic signed [17:0] diff_q;
  logic signed [17:0] w_r_u;
  logic signed [17:0] w_i_u;

  always_ff @(posedge clk) begin
    sum_i <= 18'(a_i) + 18'(d_i);
    sum_q <= 18'(a_q) + 18'(d_q);
    diff_i <= 18'(a_i) - 18'(d_i);
    diff_q <= 18'(a_q) - 18'(d_q);
    w_r_u <= w_r;
    w_i_u <= w_i;
  end

  // PARTIAL PRODUCTS
  // Each product is split at bit 9 of the twiddle, the low part taken as
  // unsigned, so that no multiplier in one cycle is wider than 18 x 10.
  logic signed [27:0] ir_low;
  logic signed [26:0] ir_high;
  logic signed [27:0] qi_low;
  logic signed [26:0] qi_high;
  logic signed [27:0] ii_low;
  logic signed [26:0] ii_high;
  logic signed [27:0] qr_low;
  logic signed [26:0] qr_high;
  logic signed [17:0] sum_i_m1;
  logic signed [17:0] sum_q_m1;

  always_ff @(posedge clk) begin
    ir_low <= diff_i * $signed({1'b0, w_r_u[8:0]});
    ir_high <= diff_i * $signed(w_r_u[17:9]);
    qi_low <= diff_q * $signed({1'b0, w_i_u[8:0]});
    qi_high <= diff_q * $signed(w_i_u[17:9]);
    ii_low <= diff_i * $signed({1'b0, w_i_u[8:0]});
    ii_high <= diff_i * $signed(w_i_u[17:9]);
    qr_low <= diff_q * $signed({1'b0, w_r_u[8:0]});
    qr_high <= diff_q * $signed(w_r_u[17:9]);
    sum_i_m1 <= sum_i;
    sum_q_m1 <= sum_q;
  end

  // PRODUCTS
  // The rounding constant rides on the first product of each output and the
  // subtracted product is negated here, so the last stage is a plain add.
  logic signed [35:0] ir_product;
  logic signed [35:0] qi_negated;
  logic signed [35:0] ii_product;
  logic signed [35:0] qr_product;
  logic signed [17:0] sum_i_m2;
  logic signed [17:0] sum_q_m2;

  always_ff @(posedge clk) begin
    ir_product <= (36'(ir_high) <<< 9) + 36'(ir_low) + 36'sd32768;
    qi_negated <= -(36'(qi_high) <<< 9) - 36'(qi_low);
    ii_product <= (36'(ii_high) <<< 9) + 36'(ii_low) + 36'sd32768;
    qr_product <= (36'(qr_high) <<< 9) + 36'(qr_low);
    sum_i_m2 <= sum_i_m1;
    sum_q_m2 <= sum_q_m1;
  end

  // ROUNDED OUTPUT
  logic signed [35:0] real_sum;
  logic signed [35:0] imag_sum;

  assign real_sum = ir_product + qi_negated;
  assign imag_sum = ii_product + qr_product;

  always_ff @(posedge clk) begin
    bottom_i <= real_sum[34:16];
    bottom_q <= imag_sum[34:16];
    top_i <= sum_i_m2;
    top_q <= sum_q_m2;
  end

endmodule
