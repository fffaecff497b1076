// Unit testbench of rda_axis_out: beat order and contents, back-pressure, zeroing and abort.
module rda_axis_out_tb #(
  parameter int NUM_BANKS = 4
);

  localparam int BANK_LOG = $clog2(NUM_BANKS);
  localparam int AW       = 12 - BANK_LOG;
  localparam int SRAMS    = 16 / NUM_BANKS;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic start = 1'b0;
  logic abort = 1'b0;
  logic [3:0] frame_num = '0;
  logic busy;
  logic done;

  always #1 clk = ~clk;

  // BANKS
  logic [NUM_BANKS-1:0]     out_en;
  logic [NUM_BANKS-1:0]     out_we;
  logic [NUM_BANKS*AW-1:0]  out_addr;
  logic [NUM_BANKS*256-1:0] out_wdata;
  logic [NUM_BANKS*256-1:0] bank_rdata;
  logic [NUM_BANKS*2-1:0]   out_slot;
  logic [NUM_BANKS*2-1:0]   stage_slot;
  logic [NUM_BANKS*64-1:0]  stage_rcell;
  logic [NUM_BANKS-1:0]     stage_en;
  logic [NUM_BANKS-1:0]     stage_we;
  logic [NUM_BANKS*AW-1:0]  stage_addr;
  logic [NUM_BANKS*256-1:0] stage_wdata;

  logic                     bench_owns = 1'b1;
  logic [NUM_BANKS-1:0]     bench_en = '0;
  logic                     bench_we = 1'b0;
  logic [AW-1:0]            bench_addr = '0;
  logic [255:0]             bench_wdata = '0;
  int                       zero_writes = 0;

  // The top's register stages between readout and the banks, both ways.
  // The slot follows the request through the bank's request register and
  // the read, and the bank's cell register takes that cell of the word.
  always_ff @(posedge clk) begin
    stage_en <= out_en;
    stage_we <= out_we;
    stage_addr <= out_addr;
    stage_wdata <= out_wdata;
    stage_slot <= out_slot;
  end

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
    logic          en_q;
    logic          we_q;
    logic [AW-1:0] addr_q;
    logic [255:0]  wdata_q;
    logic [AW-9:0] select_q;
    logic [255:0]  sram_out [SRAMS];
    logic [1:0]    slot_q;
    logic [1:0]    slot_qq;
    logic [63:0]   pick;

    always_ff @(posedge clk) begin
      en_q <= bench_owns ? bench_en[bank] : stage_en[bank];
      we_q <= bench_owns ? bench_we : stage_we[bank];
      addr_q <= bench_owns ? bench_addr : stage_addr[AW*bank +: AW];
      wdata_q <= bench_owns ? bench_wdata : stage_wdata[256*bank +: 256];
      select_q <= addr_q[AW-1:8];
      slot_q <= stage_slot[2*bank +: 2];
      slot_qq <= slot_q;
    end

    for (genvar sram = 0; sram < SRAMS; sram++) begin : g_sram
      fakeram7_256x256 u_sram (
        .rd_out (sram_out[sram]),
        .addr_in (addr_q[7:0]),
        .we_in (we_q),
        .wd_in (wdata_q),
        .clk (clk),
        .ce_in (en_q && addr_q[AW-1:8] == (AW-8)'(sram))
      );
    end

    assign bank_rdata[256*bank +: 256] = sram_out[select_q];
    assign pick = bank_rdata[256*bank + 64*slot_qq +: 64];

    always_ff @(posedge clk)
      stage_rcell[64*bank +: 64] <= {13'd0, pick[50:32], 13'd0, pick[18:0]};
  end

  // EXPONENT TABLES
  // Each unit answers for its own banks; the other unit's answer is noise, so
  // a wrong choice shows. The range and the answers pass the top's stages,
  // and the range the unit's own register.
  int         bin_exp [256];
  int         bin_shift [256];
  logic [7:0] tab_range;
  logic [7:0] range_stage;
  logic [7:0] range_unit;
  logic [4:0] answer_exp [2];
  logic [1:0] answer_shift [2];
  logic [4:0] tab_exp0;
  logic [1:0] tab_shift0;
  logic [4:0] tab_exp1;
  logic [1:0] tab_shift1;

  always_ff @(posedge clk) begin
    range_stage <= tab_range;
    range_unit <= range_stage;
    for (int unit = 0; unit < 2; unit++) begin
      if (range_unit[BANK_LOG-1] == unit[0]) begin
        answer_exp[unit] <= 5'(bin_exp[range_unit]);
        answer_shift[unit] <= 2'(bin_shift[range_unit]);
      end
      else begin
        answer_exp[unit] <= 5'($urandom);
        answer_shift[unit] <= 2'($urandom);
      end
    end
    tab_exp0 <= answer_exp[0];
    tab_shift0 <= answer_shift[0];
    tab_exp1 <= answer_exp[1];
    tab_shift1 <= answer_shift[1];
  end

  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tready = 1'b0;

  rda_axis_out #(
    .NUM_BANKS (NUM_BANKS)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (start),
    .abort         (abort),
    .frame_num     (frame_num),
    .busy          (busy),
    .done          (done),
    .ext_en        (out_en),
    .ext_we        (out_we),
    .ext_addr      (out_addr),
    .ext_wdata     (out_wdata),
    .ext_slot      (out_slot),
    .ext_rcell     (stage_rcell),
    .tab_range     (tab_range),
    .tab_exp0      (tab_exp0),
    .tab_shift0    (tab_shift0),
    .tab_exp1      (tab_exp1),
    .tab_shift1    (tab_shift1),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready)
  );

  // MAP CONTENTS
  // Cells hold stage-5 results, 19-bit values sign-extended to 32 bits.
  longint cell_i [256][64];
  longint cell_q [256][64];
  int     errors = 0;
  int     dump_file = 0;

  function automatic int bitrev6(input int k);
    int result;
    result = 0;
    for (int i = 0; i < 6; i++)
      result |= ((k >> i) & 1) << (5 - i);
    return result;
  endfunction

  function automatic logic [63:0] expected_beat(input int range_bin, input int doppler, input int frame);
    int     position;
    longint m_i;
    longint m_q;
    position = bitrev6(doppler);
    m_i = cell_i[range_bin][position] >>> bin_shift[range_bin];
    m_q = cell_q[range_bin][position] >>> bin_shift[range_bin];
    return {4'd0, 4'(frame), 8'(range_bin), 6'(doppler), 1'b0, 5'(bin_exp[range_bin]), 18'(m_q), 18'(m_i)};
  endfunction

  function automatic longint random_cell(input int magnitude_bits);
    longint value;
    value = longint'({$urandom, $urandom});
    return (value <<< (63 - magnitude_bits)) >>> (63 - magnitude_bits);
  endfunction

  task automatic fill_map();
    for (int range_bin = 0; range_bin < 256; range_bin++) begin
      bin_exp[range_bin] = $urandom_range(27);
      bin_shift[range_bin] = $urandom_range(2);
      for (int n = 0; n < 64; n++) begin
        cell_i[range_bin][n] = random_cell($urandom_range(18));
        cell_q[range_bin][n] = random_cell($urandom_range(18));
      end
      if (range_bin % 16 == 5) begin
        for (int n = 0; n < 64; n++) begin
          cell_i[range_bin][n] = (n % 2) ? -64'sd262144 : 64'sd262143;
          cell_q[range_bin][n] = (n % 3) ? 64'sd262143 : -64'sd262144;
        end
      end
    end
    bench_owns = 1'b1;
    for (int range_bin = 0; range_bin < 256; range_bin++) begin
      for (int word = 0; word < 16; word++) begin
        @(negedge clk);
        bench_en = '0;
        bench_en[range_bin % NUM_BANKS] = 1'b1;
        bench_we = 1'b1;
        bench_addr = AW'((range_bin / NUM_BANKS) * 16 + word);
        for (int slot = 0; slot < 4; slot++) begin
          bench_wdata[64*slot +: 32] = 32'(cell_i[range_bin][4*word+slot]);
          bench_wdata[64*slot+32 +: 32] = 32'(cell_q[range_bin][4*word+slot]);
        end
      end
    end
    @(negedge clk);
    bench_en = '0;
    bench_we = 1'b0;
  endtask

  // Returns the number of words that are not zero.
  task automatic count_dirty(output int dirty);
    dirty = 0;
    bench_owns = 1'b1;
    for (int range_bin = 0; range_bin < 256; range_bin++) begin
      for (int word = 0; word < 16; word++) begin
        @(negedge clk);
        bench_en = '0;
        bench_en[range_bin % NUM_BANKS] = 1'b1;
        bench_we = 1'b0;
        bench_addr = AW'((range_bin / NUM_BANKS) * 16 + word);
        @(negedge clk);
        bench_en = '0;
        @(negedge clk);
        if (bank_rdata[256*(range_bin % NUM_BANKS) +: 256] != '0)
          dirty++;
      end
    end
  endtask

  // STREAM CHECKS
  // Once valid, a beat stays unchanged until it is accepted.
  logic [63:0] held_data;
  logic        held_last;
  logic        held = 1'b0;

  always @(posedge clk) begin
    if (rst_n && held) begin
      if (!m_axis_tvalid || m_axis_tdata !== held_data || m_axis_tlast !== held_last) begin
        $display("MISMATCH beat changed or dropped before it was accepted");
        errors++;
      end
    end
    held <= rst_n && m_axis_tvalid && !m_axis_tready;
    held_data <= m_axis_tdata;
    held_last <= m_axis_tlast;
    if (rst_n && !bench_owns && (out_en & out_we) != '0)
      zero_writes <= zero_writes + 1;
  end

  // Between beats the data holds the last beat offered, and zero after a reset.
  logic [63:0] quiet_data = '0;

  always @(posedge clk) begin
    if (rst_n && !m_axis_tvalid && m_axis_tdata !== quiet_data) begin
      $display("MISMATCH m_axis_tdata %h with tvalid low, expected %h", m_axis_tdata, quiet_data);
      errors++;
    end
    if (!rst_n)
      quiet_data <= '0;
    else if (m_axis_tvalid)
      quiet_data <= m_axis_tdata;
  end

  // READY PATTERNS
  int ready_mode = 0;   // 0 always, 1 random half, 2 rare, 3 bursts

  always @(negedge clk) begin
    case (ready_mode)
      0: m_axis_tready <= 1'b1;
      1: m_axis_tready <= ($urandom_range(1) == 1);
      2: m_axis_tready <= ($urandom_range(7) == 0);
      default: m_axis_tready <= (($urandom_range(31) < 20) ? m_axis_tready : !m_axis_tready);
    endcase
  end

  // ABORT
  int abort_at = -1;
  int beats = 0;
  int beats_at_abort = 0;
  logic bus_busy_at_abort = 1'b0;

  always @(negedge clk) begin
    abort <= 1'b0;
    if (!bench_owns && busy && beats == abort_at && !abort) begin
      abort <= 1'b1;
      abort_at = -1;
    end
  end

  // RUNS
  task automatic run_frame(input int mode, input int frame, input int abort_after);
    int cycles;
    int done_seen;
    int dirty;
    int last_accept;
    int aborted;
    logic [63:0] want;

    fill_map();
    ready_mode = mode;
    frame_num = 4'(frame);
    zero_writes = 0;
    @(negedge clk);
    bench_owns = 1'b0;
    start = 1'b1;
    abort_at = abort_after;
    @(negedge clk);
    start = 1'b0;
    frame_num = ~frame_num;
    beats = 0;
    cycles = 1;
    done_seen = 0;
    aborted = 0;
    last_accept = -10;
    while (cycles < 400000) begin
      @(posedge clk);
      if (abort) begin
        aborted = 1;
        beats_at_abort = beats;
        bus_busy_at_abort = m_axis_tvalid;
      end
      if (done) begin
        done_seen++;
        if (last_accept != cycles - 1) begin
          $display("MISMATCH done not in the cycle after the last beat was accepted");
          errors++;
        end
      end
      if (m_axis_tvalid && m_axis_tready) begin
        want = expected_beat(beats / 64, beats % 64, frame);
        if (m_axis_tdata !== want || m_axis_tlast !== (beats % 64 == 63)) begin
          if (errors < 20)
            $display("MISMATCH beat %0d: got %h last %b, expected %h", beats, m_axis_tdata, m_axis_tlast, want);
          errors++;
        end
        if (dump_file != 0)
          $fwrite(dump_file, "beat %0d %0d %0d %0d %0d %0d %0d %h\n", frame, beats / 64, beats % 64,
                  cell_i[beats / 64][bitrev6(beats % 64)], cell_q[beats / 64][bitrev6(beats % 64)],
                  bin_exp[beats / 64], bin_shift[beats / 64], m_axis_tdata);
        beats++;
        last_accept = cycles;
      end
      if (!busy && !done && cycles > 2)
        break;
      cycles++;
    end

    if (aborted) begin
      $display("frame %0d: aborted after %0d beats, %0d accepted after the abort", frame, beats_at_abort,
               beats - beats_at_abort);
      repeat (20) @(posedge clk);
      if (beats - beats_at_abort > (bus_busy_at_abort ? 1 : 0)) begin
        $display("MISMATCH beats accepted after the abort beyond the one on the bus");
        errors++;
      end
      if (m_axis_tvalid || busy || done_seen != 0) begin
        $display("MISMATCH stream, busy or done active after the abort");
        errors++;
      end
    end
    else begin
      $display("frame %0d, ready mode %0d: %0d beats in %0d cycles, %0d zero writes", frame, mode, beats, cycles,
               zero_writes);
      if (beats != 16384 || done_seen != 1 || zero_writes != 4096) begin
        $display("MISMATCH %0d beats, %0d done pulses and %0d zero writes, expected 16384, 1 and 4096", beats,
                 done_seen, zero_writes);
        errors++;
      end
      if (mode == 0)
        $display("FIGURE readout_cycles %0d NUM_BANKS %0d", cycles, NUM_BANKS);
      count_dirty(dirty);
      if (dirty != 0) begin
        $display("MISMATCH %0d words not zeroed after readout", dirty);
        errors++;
      end
    end
  endtask

  string dump_name;

  initial begin
    if ($value$plusargs("dump=%s", dump_name))
      dump_file = $fopen(dump_name, "w");
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    if (busy !== 1'b0 || done !== 1'b0 || m_axis_tvalid !== 1'b0 || out_en !== '0) begin
      $display("MISMATCH outputs not at rest after reset");
      errors++;
    end
    run_frame(0, 3, -1);
    run_frame(1, 9, -1);
    if (dump_file != 0) begin
      $fclose(dump_file);
      dump_file = 0;
    end
    run_frame(2, 12, -1);
    run_frame(3, 15, -1);
    run_frame(3, 6, 5000);
    run_frame(0, 7, 300);
    run_frame(1, 1, -1);

    // reset while the last beat is still on the data lines
    @(negedge clk);
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    if (m_axis_tdata !== '0) begin
      $display("MISMATCH m_axis_tdata %h after reset", m_axis_tdata);
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL: %0d mismatches", errors);
      $fatal(1, "rda_axis_out_tb failed");
    end
    $finish;
  end

endmodule
