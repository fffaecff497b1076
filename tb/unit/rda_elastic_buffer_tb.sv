// Unit testbench of the elastic buffer across the lane and core clocks, with each side reset alone.
`timescale 1ps/1fs

module rda_elastic_buffer_tb;

  localparam real LANE_PERIOD = 3200.0;
  localparam real CORE_HALF   = 470.5;
  localparam int  RESETS      = 80;

  real         lane_half = LANE_PERIOD / 2.0;
  logic        wr_clk = 1'b0;
  logic        rd_clk = 1'b0;
  logic        lane_rst_n = 1'b0;              // raw resets
  logic        core_rst_n = 1'b0;
  logic        wr_rst_n;
  logic        rd_rst_n;

  logic        wr_en;
  logic [17:0] wr_data = '0;
  logic        wr_full;
  logic        wr_ready;
  logic        rd_en;
  logic [17:0] rd_data;
  logic        rd_empty;
  logic        rd_peer_reset;

  int          errors = 0;

  always #(lane_half) wr_clk = ~wr_clk;
  always #(CORE_HALF) rd_clk = ~rd_clk;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("MISS %0t: %s", $realtime, message);
  endtask

  // DESIGN
  rda_reset_sync u_lane_reset_sync (
    .clk       (wr_clk),
    .rst_n_in  (lane_rst_n),
    .scan_mode (1'b0),
    .rst_n_out (wr_rst_n)
  );

  rda_reset_sync u_core_reset_sync (
    .clk       (rd_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (1'b0),
    .rst_n_out (rd_rst_n)
  );

  rda_elastic_buffer u_dut (
    .wr_clk        (wr_clk),
    .wr_rst_n      (wr_rst_n),
    .wr_rst_n_in   (lane_rst_n),
    .wr_en         (wr_en),
    .wr_data       (wr_data),
    .wr_full       (wr_full),
    .wr_ready      (wr_ready),
    .rd_clk        (rd_clk),
    .rd_rst_n      (rd_rst_n),
    .rd_rst_n_in   (core_rst_n),
    .rd_en         (rd_en),
    .rd_data       (rd_data),
    .rd_empty      (rd_empty),
    .rd_peer_reset (rd_peer_reset),
    .scan_mode     (1'b0),
    .scan_en       (1'b0)
  );

  // TRAFFIC
  // The writer behaves as the framer does: it writes only while the core side
  // is out of reset and the buffer has room. Read rates below and above the
  // lane rate keep the buffer both near empty and full.
  logic        write_want = 1'b0;
  logic        read_want = 1'b0;
  int          write_percent = 100;
  int          read_percent = 30;
  bit          writer_on = 1'b1;

  assign wr_en = write_want & wr_rst_n & wr_ready & !wr_full;
  assign rd_en = read_want & rd_rst_n & !rd_empty;

  always @(posedge wr_clk) begin
    write_want <= writer_on && ($urandom % 100) < write_percent;
    if (wr_en)
      wr_data <= wr_data + 18'd1;
  end

  always @(posedge rd_clk)
    read_want <= ($urandom % 100) < read_percent;

  // REFERENCE MODEL
  // A word belongs to the model from its write until it is read. A cleared
  // side (its own reset or the other side's) removes every word in the model,
  // so a word written before a reset can never be read after it.
  logic [17:0] model[$];
  int          words_written = 0;
  int          words_read = 0;
  int          purges = 0;
  int          full_cycles = 0;
  int          max_fill = 0;

  always @(posedge wr_clk) begin
    if (!wr_rst_n || !wr_ready) begin
      if (model.size() != 0)
        purges++;
      model.delete();
    end
    else if (wr_en) begin
      model.push_back(wr_data);
      words_written++;
      if (model.size() > 33)
        fail($sformatf("%0d words held, more than the buffer can", model.size()));
      if (model.size() > max_fill)
        max_fill = model.size();
    end
    if (wr_full)
      full_cycles++;
  end

  logic        peer_reset_last = 1'b0;

  always @(posedge rd_clk) begin
    peer_reset_last <= rd_peer_reset;
    if (!rd_rst_n || rd_peer_reset) begin
      if (model.size() != 0)
        purges++;
      model.delete();
      if (!rd_empty && peer_reset_last)
        fail("data shown while the lane side is in reset");
    end
    else if (rd_en) begin
      if (model.size() == 0)
        fail($sformatf("read %h with nothing written", rd_data));
      else if (rd_data != model[0])
        fail($sformatf("read %h, expected %h", rd_data, model[0]));
      else
        void'(model.pop_front());
      words_read++;
    end
  end

  // RESETS
  int          lane_resets = 0;
  int          core_resets = 0;
  int          both_resets = 0;
  int          swept_resets = 0;

  task automatic reset_lane(input int cycles);
    lane_rst_n = 1'b0;
    #(cycles * 2.0 * lane_half);
    lane_rst_n = 1'b1;
  endtask

  task automatic reset_core(input int cycles);
    core_rst_n = 1'b0;
    #(cycles * 2.0 * CORE_HALF);
    core_rst_n = 1'b1;
  endtask

  initial begin
    int choice;
    int length;

    $timeformat(-9, 3, " ns", 0);
    #(20 * LANE_PERIOD + 7.3);
    core_rst_n = 1'b1;
    #(3.1 * LANE_PERIOD);
    lane_rst_n = 1'b1;

    for (int i = 0; i < RESETS; i++) begin
      // Lane clock 300 ppm fast for the first half, 300 ppm slow after.
      lane_half = (i < RESETS / 2) ? LANE_PERIOD * (1.0 - 300e-6) / 2.0 : LANE_PERIOD * (1.0 + 300e-6) / 2.0;
      read_percent = (i % 4 == 3) ? 80 : (i % 4 == 1) ? 20 : 30;

      // Traffic for a while, then a reset at a random point in a pointer
      // transfer. Lengths are the minimum or a little more.
      #(($urandom % 400000) + 200000.0 + ($urandom % 1000) / 997.0);
      choice = $urandom % 10;
      if (choice < 5) begin
        length = (i % 3 == 0) ? 16 : 16 + $urandom % 40;
        reset_lane(length);
        lane_resets++;
      end
      else if (choice < 9) begin
        length = (i % 3 == 0) ? 128 : 128 + $urandom % 200;
        reset_core(length);
        core_resets++;
      end
      else begin
        fork
          reset_lane(16 + $urandom % 40);
          begin
            #(($urandom % 60000) * 1.0);
            reset_core(128);
          end
        join
        both_resets++;
      end
    end

    // Each side's reset at its minimum length, asserted at every 250 ps step
    // of a word's passage: from the lane edge that writes it, through the
    // pointer synchronizer, to the core edge that can read it.
    lane_half = LANE_PERIOD / 2.0;
    read_percent = 30;
    for (int side = 0; side < 2; side++) begin
      for (int step = 0; step < 28; step++) begin
        #(($urandom % 200000) + 300000.0);
        @(posedge wr_clk iff wr_en);
        #(step * 250.0);
        if (side == 0) begin
          reset_lane(16);
          lane_resets++;
        end
        else begin
          reset_core(128);
          core_resets++;
        end
        swept_resets++;
      end
    end

    // Drain: stop writing and read everything that is left.
    #300000;
    writer_on = 1'b0;
    read_percent = 100;
    #50000;
    if (model.size() != 0)
      fail($sformatf("%0d words written but never read", model.size()));
    if (!rd_empty)
      fail("buffer not empty after the drain");

    $display("elastic buffer: %0d words written, %0d read, %0d lane, %0d core and %0d joint resets, %0d purges of held words",
             words_written, words_read, lane_resets, core_resets, both_resets, purges);
    $display("elastic buffer: %0d lane cycles full, largest fill %0d, %0d resets swept through a word's passage",
             full_cycles, max_fill, swept_resets);
    if (full_cycles == 0 || purges < RESETS / 2)
      fail("the buffer was not filled, or too few resets hit held words");
    if (errors == 0) begin
      $display("BENCH PASS rda_elastic_buffer");
      $finish;
    end
    else begin
      $display("BENCH FAIL rda_elastic_buffer, %0d misses", errors);
      $fatal(1, "bench failed");
    end
  end

  initial begin
    #20ms;
    $display("BENCH FAIL rda_elastic_buffer, time-out");
    $fatal(1, "time-out");
  end

endmodule
