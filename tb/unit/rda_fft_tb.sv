// Unit testbench of rda_fft against a bit-exact reference of the Doppler FFT.
module rda_fft_tb #(
  parameter int NUM_BANKS = 4,
  parameter int UNIT      = 0
);

  localparam int NB2      = NUM_BANKS / 2;
  localparam int BANK_LOG = $clog2(NUM_BANKS);
  localparam int AW       = 12 - BANK_LOG;
  localparam int SRAMS    = 16 / NUM_BANKS;
  localparam int LIMIT    = 52000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic start = 1'b0;
  logic abort = 1'b0;
  logic busy;
  logic done;

  always #1 clk = ~clk;

  // BANKS
  // Each bank registers its request, so the SRAM sees it one cycle later and
  // its read data is valid in the second cycle after the request.
  logic [NB2-1:0]     fft_en;
  logic [NB2-1:0]     fft_we;
  logic [NB2*AW-1:0]  fft_addr;
  logic [NB2*256-1:0] fft_wdata;
  logic [NB2*256-1:0] bank_rdata;
  logic [7:0]         tab_range = '0;
  logic [4:0]         tab_exp;
  logic [1:0]         tab_shift;

  logic               bench_owns = 1'b1;
  logic [NB2-1:0]     bench_en = '0;
  logic               bench_we = 1'b0;
  logic [AW-1:0]      bench_addr = '0;
  logic [255:0]       bench_wdata = '0;

  for (genvar bank = 0; bank < NB2; bank++) begin : g_bank
    logic                en_q;
    logic                we_q;
    logic [AW-1:0]       addr_q;
    logic [255:0]        wdata_q;
    logic [AW-9:0]       select_q;
    logic [255:0]        sram_out [SRAMS];

    always_ff @(posedge clk) begin
      en_q <= bench_owns ? bench_en[bank] : fft_en[bank];
      we_q <= bench_owns ? bench_we : fft_we[bank];
      addr_q <= bench_owns ? bench_addr : fft_addr[AW*bank +: AW];
      wdata_q <= bench_owns ? bench_wdata : fft_wdata[256*bank +: 256];
      select_q <= addr_q[AW-1:8];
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
  end

  rda_fft #(
    .NUM_BANKS (NUM_BANKS),
    .UNIT      (UNIT)
  ) dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .start     (start),
    .abort     (abort),
    .busy      (busy),
    .done      (done),
    .ext_en    (fft_en),
    .ext_we    (fft_we),
    .ext_addr  (fft_addr),
    .ext_wdata (fft_wdata),
    .ext_rdata (bank_rdata),
    .tab_range (tab_range),
    .tab_exp   (tab_exp),
    .tab_shift (tab_shift)
  );

  // REFERENCE
  longint cell_i [128][64];
  longint cell_q [128][64];
  longint expect_i [128][64];
  longint expect_q [128][64];
  int     expect_exp [128];
  int     expect_shift [128];
  longint got_i [128][64];
  longint got_q [128][64];
  int     got_exp [128];
  int     got_shift [128];
  int     errors = 0;
  int     dump_file = 0;

  function automatic longint asr(input longint value, input int shift);
    return value >>> shift;
  endfunction

  function automatic int least_shift(input longint low, input longint high, input longint limit, input int most);
    for (int shift = 0; shift <= most; shift++) begin
      if (asr(low, shift) >= -limit && asr(high, shift) <= limit - 1)
        return shift;
    end
    return -1;
  endfunction

  task automatic reference(input int local_bin);
    longint x_i [64];
    longint x_q [64];
    longint low;
    longint high;
    int     shift;
    int     exponent;

    low = 0;
    high = 0;
    for (int n = 0; n < 64; n++) begin
      x_i[n] = cell_i[local_bin][n];
      x_q[n] = cell_q[local_bin][n];
      low = (x_i[n] < low) ? x_i[n] : low;
      low = (x_q[n] < low) ? x_q[n] : low;
      high = (x_i[n] > high) ? x_i[n] : high;
      high = (x_q[n] > high) ? x_q[n] : high;
    end
    shift = least_shift(low, high, 64'sd65536, 15);
    exponent = shift;

    for (int stage = 0; stage < 6; stage++) begin
      int span;
      span = 32 >> stage;
      for (int n = 0; n < 64; n++) begin
        x_i[n] = asr(x_i[n], shift);
        x_q[n] = asr(x_q[n], shift);
      end
      for (int block = 0; block < 64; block += 2 * span) begin
        for (int t = 0; t < span; t++) begin
          longint a_i, a_q, d_i, d_q, u_i, u_q, w_r, w_i;
          int     k;
          k = (t << stage) & 31;
          w_r = longint'($rtoi($floor(65536.0 * $cos(2.0 * 3.14159265358979323846 * k / 64.0) + 0.5)));
          w_i = longint'($rtoi($floor(-65536.0 * $sin(2.0 * 3.14159265358979323846 * k / 64.0) + 0.5)));
          a_i = x_i[block + t];
          a_q = x_q[block + t];
          d_i = x_i[block + t + span];
          d_q = x_q[block + t + span];
          x_i[block + t] = a_i + d_i;
          x_q[block + t] = a_q + d_q;
          u_i = a_i - d_i;
          u_q = a_q - d_q;
          x_i[block + t + span] = asr(u_i * w_r - u_q * w_i + 32768, 16);
          x_q[block + t + span] = asr(u_i * w_i + u_q * w_r + 32768, 16);
        end
      end
      low = 0;
      high = 0;
      for (int n = 0; n < 64; n++) begin
        low = (x_i[n] < low) ? x_i[n] : low;
        low = (x_q[n] < low) ? x_q[n] : low;
        high = (x_i[n] > high) ? x_i[n] : high;
        high = (x_q[n] > high) ? x_q[n] : high;
      end
      shift = least_shift(low, high, (stage < 5) ? 64'sd65536 : 64'sd131072, 2);
      exponent += shift;
    end

    for (int n = 0; n < 64; n++) begin
      expect_i[local_bin][n] = x_i[n];
      expect_q[local_bin][n] = x_q[n];
    end
    expect_exp[local_bin] = exponent;
    expect_shift[local_bin] = shift;
  endtask

  // STIMULUS
  function automatic longint random_value(input int magnitude_bits);
    longint value;
    value = longint'({$urandom, $urandom});
    if (magnitude_bits >= 32)
      return longint'(int'(value));
    return asr(value <<< (64 - magnitude_bits - 1), 64 - magnitude_bits - 1);
  endfunction

  task automatic make_bin(input int local_bin, input int kind);
    int     position;
    int     magnitude;
    int     doppler;
    longint amplitude;
    for (int n = 0; n < 64; n++) begin
      cell_i[local_bin][n] = 0;
      cell_q[local_bin][n] = 0;
    end
    case (kind)
      0: begin   // impulse
        position = $urandom_range(63);
        magnitude = $urandom_range(31);
        cell_i[local_bin][position] = random_value(magnitude + 1);
        cell_q[local_bin][position] = random_value(magnitude + 1);
      end
      1: begin   // full scale, e0 = 15
        for (int n = 0; n < 64; n++) begin
          cell_i[local_bin][n] = random_value(32);
          cell_q[local_bin][n] = random_value(32);
        end
        cell_i[local_bin][$urandom_range(63)] = -64'sd2147483648;
      end
      2: begin   // all zero
      end
      3: begin   // random at a random scale
        magnitude = $urandom_range(32, 1);
        for (int n = 0; n < 64; n++) begin
          cell_i[local_bin][n] = random_value(magnitude);
          cell_q[local_bin][n] = random_value(magnitude);
        end
      end
      4: begin   // constant, the largest growth
        amplitude = random_value($urandom_range(32, 14));
        for (int n = 0; n < 64; n++) begin
          cell_i[local_bin][n] = amplitude;
          cell_q[local_bin][n] = -amplitude - 1;
        end
      end
      5: begin   // tone
        doppler = $urandom_range(63);
        amplitude = longint'($urandom_range(1 << 30, 1 << 10));
        for (int n = 0; n < 64; n++) begin
          cell_i[local_bin][n] = longint'($rtoi(amplitude * $cos(2.0 * 3.14159265358979323846 * doppler * n / 64.0)));
          cell_q[local_bin][n] = longint'($rtoi(amplitude * $sin(2.0 * 3.14159265358979323846 * doppler * n / 64.0)));
        end
      end
      6: begin   // extremes
        for (int n = 0; n < 64; n++) begin
          cell_i[local_bin][n] = (n % 2 == 0) ? 64'sd2147483647 : -64'sd2147483648;
          cell_q[local_bin][n] = ($urandom_range(1) == 1) ? 64'sd2147483647 : -64'sd2147483648;
        end
      end
      default: begin   // few chirps, small values
        position = 4 * $urandom_range(16, 1);
        for (int n = 0; n < position; n++) begin
          cell_i[local_bin][n] = random_value(3);
          cell_q[local_bin][n] = random_value(3);
        end
      end
    endcase
  endtask

  // BANK ACCESS BY THE BENCH
  function automatic int range_of(input int local_bin);
    return (local_bin / NB2) * NUM_BANKS + UNIT * NB2 + local_bin % NB2;
  endfunction

  task automatic load_banks();
    for (int local_bin = 0; local_bin < 128; local_bin++) begin
      for (int word = 0; word < 16; word++) begin
        @(negedge clk);
        bench_en = '0;
        bench_en[local_bin % NB2] = 1'b1;
        bench_we = 1'b1;
        bench_addr = AW'((local_bin / NB2) * 16 + word);
        for (int slot = 0; slot < 4; slot++) begin
          bench_wdata[64*slot +: 32] = 32'(cell_i[local_bin][4*word+slot]);
          bench_wdata[64*slot+32 +: 32] = 32'(cell_q[local_bin][4*word+slot]);
        end
      end
    end
    @(negedge clk);
    bench_en = '0;
    bench_we = 1'b0;
  endtask

  task automatic check_banks();
    for (int local_bin = 0; local_bin < 128; local_bin++) begin
      for (int word = 0; word < 16; word++) begin
        @(negedge clk);
        bench_en = '0;
        bench_en[local_bin % NB2] = 1'b1;
        bench_we = 1'b0;
        bench_addr = AW'((local_bin / NB2) * 16 + word);
        @(negedge clk);
        bench_en = '0;
        @(negedge clk);
        for (int slot = 0; slot < 4; slot++) begin
          int n;
          n = 4 * word + slot;
          got_i[local_bin][n] = longint'($signed(bank_rdata[256*(local_bin % NB2)+64*slot +: 32]));
          got_q[local_bin][n] = longint'($signed(bank_rdata[256*(local_bin % NB2)+64*slot+32 +: 32]));
          if (got_i[local_bin][n] != expect_i[local_bin][n] || got_q[local_bin][n] != expect_q[local_bin][n]) begin
            if (errors < 20)
              $display("MISMATCH range %0d position %0d: got (%0d, %0d), expected (%0d, %0d)", range_of(local_bin),
                       n, got_i[local_bin][n], got_q[local_bin][n], expect_i[local_bin][n], expect_q[local_bin][n]);
            errors++;
          end
        end
      end
    end
  endtask

  task automatic check_table();
    for (int local_bin = 0; local_bin < 128; local_bin++) begin
      @(negedge clk);
      tab_range = 8'(range_of(local_bin));
      @(negedge clk);
      @(negedge clk);
      got_exp[local_bin] = int'(tab_exp);
      got_shift[local_bin] = int'(tab_shift);
      if (got_exp[local_bin] != expect_exp[local_bin] || got_shift[local_bin] != expect_shift[local_bin]) begin
        if (errors < 20)
          $display("MISMATCH range %0d table: got E %0d sh6 %0d, expected E %0d sh6 %0d", range_of(local_bin),
                   got_exp[local_bin], got_shift[local_bin], expect_exp[local_bin], expect_shift[local_bin]);
        errors++;
      end
    end
  endtask

  // The dump holds the inputs and what the unit wrote, for a check against
  // the reference model outside the simulator.
  task automatic dump_results(input int run);
    if (dump_file == 0)
      return;
    for (int local_bin = 0; local_bin < 128; local_bin++) begin
      $fwrite(dump_file, "bin %0d %0d %0d %0d\n", run, range_of(local_bin), got_exp[local_bin], got_shift[local_bin]);
      for (int n = 0; n < 64; n++)
        $fwrite(dump_file, "cell %0d %0d %0d %0d %0d\n", n, cell_i[local_bin][n], cell_q[local_bin][n],
                got_i[local_bin][n], got_q[local_bin][n]);
    end
  endtask

  // RUN
  int cycles;
  int most_cycles = 0;

  task automatic run_fft(input int run, input int mixed);
    for (int local_bin = 0; local_bin < 128; local_bin++) begin
      make_bin(local_bin, mixed ? (local_bin % 8) : $urandom_range(7));
      reference(local_bin);
    end
    load_banks();
    @(negedge clk);
    bench_owns = 1'b0;
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    cycles = 1;
    while (!done && cycles < 2 * LIMIT) begin
      if (!busy) begin
        $display("MISMATCH busy fell before done");
        errors++;
      end
      @(negedge clk);
      cycles++;
    end
    @(negedge clk);
    if (busy || done) begin
      $display("MISMATCH busy or done high after the done pulse");
      errors++;
    end
    repeat (20) begin
      if (fft_en != '0) begin
        $display("MISMATCH bank request after done");
        errors++;
      end
      @(negedge clk);
    end
    bench_owns = 1'b1;
    $display("run %0d: FFT of 128 range bins took %0d cycles", run, cycles);
    if (cycles > LIMIT) begin
      $display("MISMATCH FFT took %0d cycles, more than %0d", cycles, LIMIT);
      errors++;
    end
    most_cycles = (cycles > most_cycles) ? cycles : most_cycles;
    check_banks();
    check_table();
    dump_results(run);
  endtask

  // An abort after the given number of cycles must leave the unit idle by
  // the next edge: busy low, no bank request and no done.
  task automatic abort_fft(input int after);
    @(negedge clk);
    bench_owns = 1'b0;
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    repeat (after)
      @(negedge clk);
    abort = 1'b1;
    @(negedge clk);
    abort = 1'b0;
    repeat (40) begin
      if (busy || done || fft_en != '0) begin
        $display("MISMATCH abort after %0d cycles: busy %b, done %b, requests %b a cycle after it",
                 after, busy, done, fft_en);
        errors++;
        break;
      end
      @(negedge clk);
    end
    bench_owns = 1'b1;
    $display("abort after %0d cycles: unit idle at the next edge", after);
  endtask

  string dump_name;

  initial begin
    if ($value$plusargs("dump=%s", dump_name))
      dump_file = $fopen(dump_name, "w");
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    if (busy !== 1'b0 || done !== 1'b0 || fft_en !== '0) begin
      $display("MISMATCH outputs not at rest after reset");
      errors++;
    end
    run_fft(0, 1);
    abort_fft(0);
    abort_fft(37);
    abort_fft(LIMIT / 2);
    run_fft(1, 0);
    if (dump_file != 0)
      $fclose(dump_file);
    $display("FIGURE fft_unit_cycles %0d NUM_BANKS %0d UNIT %0d", most_cycles, NUM_BANKS, UNIT);
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL: %0d mismatches", errors);
      $fatal(1, "rda_fft_tb failed");
    end
    $finish;
  end

endmodule
