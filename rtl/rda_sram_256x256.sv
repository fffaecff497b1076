// SRAM wrapper that holds the read data of the 256 x 256 macro.
module rda_sram_256x256 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  logic [255:0] macro_rdata;
  logic         read_done;

  fakeram7_256x256 u_macro (
    .rd_out  (macro_rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (ce)
  );

  // CAPTURE AFTER EACH READ
  // The macro's output is undefined after any cycle without ce, so it is
  // taken only in the cycle right after a read and held from then on.
  always_ff @(posedge clk) begin
    read_done <= ce & ~we;
  end

  always_ff @(posedge clk) begin
    if (read_done)
      rdata <= macro_rdata;
  end

endmodule
