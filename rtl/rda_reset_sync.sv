// Reset synchronizer that releases a raw reset into one clock domain.
module rda_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  // Both flops sample the raw reset and have no reset of their own, because
  // the kit's scan flops have no asynchronous clear. Assertion is therefore
  // seen two cycles late, which the minimum reset length covers.
  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
  end

  assign rst_n_out = stage2 | scan_mode;

endmodule
