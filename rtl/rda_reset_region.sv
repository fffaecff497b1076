// The core reset of one region of the strip: released by two register stages
// after the top's one synchronizer, asserted through a synchronizer of the
// region's own.
module rda_reset_region (
  input  logic clk,
  input  logic rst_n_raw,    // core_rst_n at the pin
  input  logic rst_n_sync,   // the top's synchronizer output
  input  logic scan_mode,
  output logic rst_n_out
);

  // RELEASE
  // Every region's stages are equal, so that all regions leave reset at the
  // same edge, and each stage is one hop of the way from the synchronizer.
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_n_sync;
    stage2 <= stage1;
  end

  // ASSERTION
  // The kit's scan flops have no asynchronous clear, so the raw reset passes
  // a synchronizer of the region's own and clears the region at the second
  // edge, as the top's synchronizer does, without waiting for the stages.
  // That synchronizer releases at the second or third edge, before the
  // stages do, so release is the stages' alone.
  logic assert_n;

  rda_reset_sync u_assert (
    .clk       (clk),
    .rst_n_in  (rst_n_raw),
    .scan_mode (scan_mode),
    .rst_n_out (assert_n)
  );

  // scan_mode keeps the output high, so that a shift never resets the region.
  assign rst_n_out = (stage2 & assert_n) | scan_mode;

endmodule
