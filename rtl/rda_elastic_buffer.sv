// Elastic buffer of 32 link entries from a lane clock into the core clock.
module rda_elastic_buffer (
  // WRITE SIDE
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        wr_rst_n_in,     // raw lane reset
  input  logic        wr_en,
  input  logic [17:0] wr_data,
  output logic        wr_full,
  output logic        wr_ready,

  // READ SIDE
  input  logic        rd_clk,
  input  logic        rd_rst_n,
  input  logic        rd_rst_n_in,     // raw core reset
  input  logic        rd_en,
  output logic [17:0] rd_data,
  output logic        rd_empty,
  output logic        rd_peer_reset,

  // TEST
  input  logic        scan_mode,
  input  logic        scan_en          // unused, the rows have no clock gates
);

  localparam int DEPTH = 32;

  logic       core_rst_wr_n;           // core reset in the lane clock
  logic       lane_rst_rd_n;           // lane reset in the core clock
  logic       wr_clear_n;
  logic       rd_clear_n;

  logic [5:0] wr_binary;
  logic [5:0] wr_gray;
  logic [5:0] rd_gray_sync;
  logic       wr_write;
  logic [5:0] wr_binary_next;

  logic [5:0] rd_binary;
  logic [5:0] rd_gray;
  logic [5:0] wr_gray_sync;
  logic       rd_valid;
  logic       rd_fetch;
  logic [5:0] rd_binary_next;

  logic [17:0] storage [DEPTH];

  // CROSS RESETS
  // Either side's reset clears both pointers, so neither side ever sees the
  // other's pointer jump back to zero while it is running.
  rda_reset_sync u_core_reset_sync (
    .clk       (wr_clk),
    .rst_n_in  (rd_rst_n_in),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_wr_n)
  );

  rda_reset_sync u_lane_reset_sync (
    .clk       (rd_clk),
    .rst_n_in  (wr_rst_n_in),
    .scan_mode (scan_mode),
    .rst_n_out (lane_rst_rd_n)
  );

  assign wr_clear_n    = wr_rst_n & core_rst_wr_n;
  assign rd_clear_n    = rd_rst_n & lane_rst_rd_n;
  assign wr_ready      = core_rst_wr_n;
  assign rd_peer_reset = !lane_rst_rd_n;

  // WRITE POINTER
  assign wr_full        = wr_gray == {~rd_gray_sync[5:4], rd_gray_sync[3:0]};
  assign wr_write       = wr_en & !wr_full;
  assign wr_binary_next = wr_binary + 6'd1;

  always_ff @(posedge wr_clk) begin
    if (!wr_clear_n) begin
      wr_binary <= '0;
      wr_gray   <= '0;
    end
    else if (wr_write) begin
      wr_binary <= wr_binary_next;
      wr_gray   <= wr_binary_next ^ (wr_binary_next >> 1);
    end
  end

  rda_sync #(.WIDTH(6)) u_rd_gray_sync (
    .clk   (wr_clk),
    .rst_n (wr_clear_n),
    .d     (rd_gray),
    .q     (rd_gray_sync)
  );

  // STORAGE ROWS
  for (genvar row = 0; row < DEPTH; row++) begin : g_row
    logic [17:0] entry;

    always_ff @(posedge wr_clk) begin
      if (wr_write && wr_binary[4:0] == row)
        entry <= wr_data;
    end

    assign storage[row] = entry;
  end

  // READ POINTER
  rda_sync #(.WIDTH(6)) u_wr_gray_sync (
    .clk   (rd_clk),
    .rst_n (rd_clear_n),
    .d     (wr_gray),
    .q     (wr_gray_sync)
  );

  // The output register is loaded ahead of rd_en, so rd_data is a core-clock
  // flop and the array is read only behind the synchronized write pointer.
  assign rd_fetch       = (!rd_valid | rd_en) & (rd_gray != wr_gray_sync);
  assign rd_binary_next = rd_binary + 6'd1;

  always_ff @(posedge rd_clk) begin
    if (!rd_clear_n) begin
      rd_binary <= '0;
      rd_gray   <= '0;
      rd_valid  <= 1'b0;
    end
    else begin
      if (rd_fetch) begin
        rd_binary <= rd_binary_next;
        rd_gray   <= rd_binary_next ^ (rd_binary_next >> 1);
      end

      if (rd_fetch)
        rd_valid <= 1'b1;
      else if (rd_en)
        rd_valid <= 1'b0;
    end
  end

  always_ff @(posedge rd_clk) begin
    if (rd_fetch)
      rd_data <= storage[rd_binary[4:0]];
  end

  assign rd_empty = !rd_valid;

endmodule
