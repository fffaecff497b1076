// Unit testbench of rda_bank: directed forwarding cases, saturation and random traffic against a scoreboard.
module rda_bank_tb #(
  parameter int NUM_BANKS = 4,
  parameter int BANK      = 0,
  parameter int SEED      = 1
);

  localparam int BANK_BITS = $clog2(NUM_BANKS);
  localparam int AW        = 12 - BANK_BITS;
  localparam int WORDS     = 1 << AW;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic [7:0]       port_valid = '0;
  logic [8*8-1:0]   port_range = '0;
  logic [8*6-1:0]   port_chirp = '0;
  logic [8*32-1:0]  port_i = '0;
  logic [8*32-1:0]  port_q = '0;
  logic             ext_en = 1'b0;
  logic             ext_we = 1'b0;
  logic [AW-1:0]    ext_addr = '0;
  logic [255:0]     ext_wdata = '0;
  logic [255:0]     ext_rdata;
  logic             ev_valid;
  logic [2:0]       ev_port;
  logic [5:0]       ev_chirp;
  logic             ev_last;
  logic [1:0]       sat_count;
  logic             busy;
  logic             holding_overflow;

  always #2 clk = ~clk;

  rda_bank #(
    .NUM_BANKS (NUM_BANKS),
    .BANK      (BANK)
  ) dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .port_valid       (port_valid),
    .port_range       (port_range),
    .port_chirp       (port_chirp),
    .port_i           (port_i),
    .port_q           (port_q),
    .ext_en           (ext_en),
    .ext_we           (ext_we),
    .ext_addr         (ext_addr),
    .ext_wdata        (ext_wdata),
    .ext_rdata        (ext_rdata),
    .ev_valid         (ev_valid),
    .ev_port          (ev_port),
    .ev_chirp         (ev_chirp),
    .ev_last          (ev_last),
    .sat_count        (sat_count),
    .busy             (busy),
    .holding_overflow (holding_overflow)
  );

  // SCOREBOARD
  logic [31:0] ref_i [256*64];
  logic [31:0] ref_q [256*64];
  int          pending_events [8*64*2];
  int          sent_count;
  int          event_count;
  int          sat_expected;
  int          sat_seen;
  int          errors;
  int          cycle;
  int          max_hold;
  int          hold_age [8];
  int          grant_log [$];
  int          grant_kinds [4];   // read, distance 1, 2 and 3
  int          case_kinds [5];    // the same in this case, and distance 1 into another slot

  function automatic logic [31:0] sat32(input logic [31:0] a, input logic [31:0] b, inout int clips);
    logic [32:0] sum;
    sum = {a[31], a} + {b[31], b};
    if (sum[32] != sum[31]) begin
      clips++;
      return sum[32] ? 32'h8000_0000 : 32'h7fff_ffff;
    end
    return sum[31:0];
  endfunction

  function automatic bit in_bank(input int range);
    return (range % NUM_BANKS) == BANK;
  endfunction

  task automatic fail(input string what);
    errors++;
    if (errors <= 10)
      $display("ERROR cycle %0d: %s", cycle, what);
  endtask

  always @(posedge clk)
    cycle <= cycle + 1;

  // events, saturations and holding time, seen between edges
  always @(negedge clk) begin
    int kind;
    if (rst_n) begin
      if (ev_valid) begin
        int key;
        key = (int'(ev_port) * 64 + int'(ev_chirp)) * 2 + int'(ev_last);
        event_count++;
        if (pending_events[key] == 0)
          fail($sformatf("write event of port %0d chirp %0d last %0d not expected", ev_port, ev_chirp, ev_last));
        else
          pending_events[key]--;
      end
      sat_seen += int'(sat_count);
      if (dut.grant_valid) begin
        grant_log.push_back(cycle);
        kind = dut.grant_read ? 0 : dut.grant_near ? 1 : dut.grant_mid ? 2 : 3;
        grant_kinds[kind]++;
        case_kinds[kind]++;
        if (dut.grant_near && !dut.grant_same_slot)
          case_kinds[4]++;
      end
      if (holding_overflow)
        fail("holding register overflow");
      if (dut.grant_valid && dut.write_valid && dut.grant_read)
        fail("SRAM read and write in one cycle");
      for (int p = 0; p < 8; p++) begin
        if (dut.hold_valid[p] && !dut.granted[p])
          hold_age[p]++;
        else
          hold_age[p] = 0;
        if (hold_age[p] + 1 > max_hold)
          max_hold = hold_age[p] + 1;
      end
    end
  end

  // DRIVERS
  // Inputs change at the falling edge and are taken at the next rising edge.
  task automatic send(input int p, input int range, input int chirp, input logic [31:0] i, input logic [31:0] q);
    int key;
    port_valid[p] = 1'b1;
    port_range[8*p +: 8] = 8'(range);
    port_chirp[6*p +: 6] = 6'(chirp);
    port_i[32*p +: 32] = i;
    port_q[32*p +: 32] = q;
    if (in_bank(range)) begin
      ref_i[range*64 + chirp] = sat32(ref_i[range*64 + chirp], i, sat_expected);
      ref_q[range*64 + chirp] = sat32(ref_q[range*64 + chirp], q, sat_expected);
      key = (p * 64 + chirp) * 2 + int'(range == 255);
      pending_events[key]++;
      sent_count++;
    end
  endtask

  task automatic step();
    @(negedge clk);
    port_valid = '0;
  endtask

  task automatic wait_idle();
    int guard;
    guard = 0;
    step();
    while (busy && guard < 1000) begin
      step();
      guard++;
    end
    if (busy)
      fail("bank stays busy");
  endtask

  // ACCESS PORT
  task automatic ext_write(input int word, input logic [255:0] data);
    ext_en = 1'b1;
    ext_we = 1'b1;
    ext_addr = AW'(word);
    ext_wdata = data;
    @(negedge clk);
    ext_en = 1'b0;
    ext_we = 1'b0;
  endtask

  // read data is valid two cycles after the request
  task automatic ext_read(input int word, output logic [255:0] data);
    ext_en = 1'b1;
    ext_we = 1'b0;
    ext_addr = AW'(word);
    @(negedge clk);
    ext_en = 1'b0;
    @(negedge clk);
    data = ext_rdata;
  endtask

  task automatic clear_map();
    for (int w = 0; w < WORDS; w++)
      ext_write(w, '0);
    for (int k = 0; k < 256*64; k++) begin
      ref_i[k] = '0;
      ref_q[k] = '0;
    end
  endtask

  task automatic check_map(input string name);
    logic [255:0] data;
    int bad;
    bad = 0;
    for (int w = 0; w < WORDS; w++) begin
      int range;
      range = (w / 16) * NUM_BANKS + BANK;
      ext_read(w, data);
      for (int s = 0; s < 4; s++) begin
        int chirp;
        chirp = (w % 16) * 4 + s;
        if (data[64*s +: 32] !== ref_i[range*64 + chirp] || data[64*s + 32 +: 32] !== ref_q[range*64 + chirp]) begin
          bad++;
          if (bad <= 4)
            $display("ERROR %s: bin %0d chirp %0d holds %h %h, expected %h %h", name, range, chirp,
                           data[64*s + 32 +: 32], data[64*s +: 32], ref_q[range*64 + chirp], ref_i[range*64 + chirp]);
        end
      end
    end
    if (bad != 0)
      fail($sformatf("%s: %0d cells differ", name, bad));
    for (int k = 0; k < 8*64*2; k++)
      if (pending_events[k] != 0)
        fail($sformatf("%s: %0d write events missing for port %0d chirp %0d", name, pending_events[k], k / 128, (k / 2) % 64));
    if (sat_seen != sat_expected)
      fail($sformatf("%s: %0d saturations counted, %0d expected", name, sat_seen, sat_expected));
    $display("%s: %0d partials, %0d events, %0d saturations, longest hold %0d cycles, %0d errors",
             name, sent_count, event_count, sat_seen, max_hold, errors);
  endtask

  task automatic new_case();
    clear_map();
    for (int k = 0; k < 8*64*2; k++)
      pending_events[k] = 0;
    sent_count = 0;
    event_count = 0;
    sat_expected = 0;
    sat_seen = 0;
    max_hold = 0;
    grant_log.delete();
    for (int k = 0; k < 5; k++)
      case_kinds[k] = 0;
  endtask

  // a bin of this bank, n banks' worth of bins above bin
  function automatic int bin(input int n);
    return n * NUM_BANKS + BANK;
  endfunction

  // CASES
  task automatic case_distance_three();
    new_case();
    // bins 20, 24, 28 and 20 at four banks, one grant a cycle
    send(0, bin(5), 8, 32'd100, 32'd1);
    step();
    send(1, bin(6), 8, 32'd200, 32'd2);
    step();
    send(2, bin(7), 8, 32'd300, 32'd3);
    step();
    send(3, bin(5), 8, 32'd400, 32'd4);
    wait_idle();
    if (grant_log.size() != 4 || grant_log[3] - grant_log[0] != 3 || case_kinds[3] != 1)
      fail("distance 3: the four partials were not granted in four cycles running");
    check_map("distance 3");
  endtask

  task automatic case_slot_below();
    new_case();
    // chirp 5 then chirp 4 of one bin, slots 1 and 0 of one word
    send(0, bin(5), 8, 32'h10, 32'h20);
    step();
    send(0, bin(5), 9, 32'h1000, 32'h2000);
    step();
    send(1, bin(5), 5, 32'h30, 32'h40);
    step();
    send(2, bin(5), 4, 32'h50, 32'h60);
    wait_idle();
    send(3, bin(5), 5, 32'h70, 32'h80);
    step();
    send(4, bin(5), 4, 32'h90, 32'ha0);
    wait_idle();
    if (case_kinds[4] < 2)
      fail("slot below: chirp 4 was not forwarded from chirp 5 at distance 1");
    check_map("slot below at distance 1");
  endtask

  // model counterexample: a read three cycles after a read meets its write
  task automatic case_read_after_read();
    new_case();
    send(2, bin(9), 2, 32'd7, 32'd70);
    step();
    step();
    step();
    send(1, bin(3), 0, 32'd9, 32'd90);
    step();
    step();
    send(0, bin(9), 3, 32'd11, 32'd110);
    wait_idle();
    check_map("read after read");
  endtask

  // frame model counterexample: busy must cover a partial still at the input
  task automatic case_busy_at_input();
    new_case();
    send(5, bin(2), 1, 32'd1, 32'd2);
    #1;
    if (!busy)
      fail("busy low while a partial for the bank is at its input");
    send(6, (bin(2) + 1) % 256, 1, 32'd1, 32'd2);
    wait_idle();
    check_map("busy at the input");
  endtask

  task automatic case_all_ports_one_cell();
    new_case();
    for (int p = 0; p < 8; p++)
      send(p, bin(11), 33, 32'(p * 1000 + 1), -32'(p * 10 + 1));
    repeat (12)
      step();
    for (int p = 0; p < 8; p += 2)
      send(p, bin(11), 32 + p / 2, 32'(p + 5), 32'(p + 6));
    step();
    send(1, bin(11), 35, 32'd77, 32'd88);
    wait_idle();
    check_map("eight ports into one word");
  endtask

  task automatic case_distance_two();
    new_case();
    send(0, bin(1), 0, 32'd1, 32'd2);
    step();
    send(1, bin(2), 0, 32'd3, 32'd4);
    step();
    send(2, bin(1), 1, 32'd5, 32'd6);
    step();
    send(3, bin(2), 0, 32'd7, 32'd8);
    step();
    send(4, bin(1), 0, 32'd9, 32'd10);
    wait_idle();
    check_map("distance 2");
  endtask

  task automatic case_saturation();
    new_case();
    send(0, bin(4), 12, 32'h7fff_fff0, 32'h8000_0010);
    step();
    send(0, bin(4), 12, 32'h0000_0100, -32'h0000_0100);
    step();
    send(1, bin(4), 13, 32'h8000_0000, 32'h7000_0000);
    step();
    send(1, bin(4), 13, 32'hffff_ffff, 32'h7000_0000);
    wait_idle();
    send(2, bin(4), 12, 32'h0000_0001, 32'h0000_0001);
    wait_idle();
    check_map("saturation");
  endtask

  // eight distinct words at once: every grant needs a read
  task automatic case_eight_reads();
    new_case();
    for (int p = 0; p < 8; p++)
      send(p, bin(p + 3), 4 * p, 32'(p), 32'(p));
    wait_idle();
    check_map("eight reads at once");
  endtask

  // every port walks through the bins of a chirp in order, as the
  // partitions do, with its own skew and spacing
  task automatic case_random(input int partials, input int min_gap);
    int next_time [8];
    int range [8];
    int chirp [8];
    int sent;
    new_case();
    for (int p = 0; p < 8; p++) begin
      next_time[p] = $urandom_range(0, 20);
      range[p] = $urandom_range(0, 3);
      chirp[p] = $urandom_range(0, 3);
    end
    sent = 0;
    while (sent < partials) begin
      for (int p = 0; p < 8; p++) begin
        if (next_time[p] == 0) begin
          send(p, range[p], chirp[p], 32'($signed($urandom_range(0, 1 << 28)) - (1 << 27)),
               32'($signed($urandom_range(0, 1 << 28)) - (1 << 27)));
          sent++;
          next_time[p] = min_gap + $urandom_range(0, 3);
          range[p]++;
          if (range[p] == 256 || $urandom_range(0, 99) == 0) begin
            range[p] = 0;
            chirp[p] = (chirp[p] + 1) % 64;
          end
        end
        else
          next_time[p]--;
      end
      step();
    end
    wait_idle();
    check_map($sformatf("random, %0d-cycle spacing", min_gap));
  endtask

  initial begin
    void'($urandom(SEED));
    errors = 0;
    cycle = 0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    case_distance_three();
    case_slot_below();
    case_read_after_read();
    case_busy_at_input();
    case_distance_two();
    case_all_ports_one_cell();
    case_saturation();
    case_eight_reads();
    case_random(6000, 12);

    $display("grants: %0d reads, %0d at distance 1, %0d at 2, %0d at 3",
             grant_kinds[0], grant_kinds[1], grant_kinds[2], grant_kinds[3]);
    for (int k = 0; k < 4; k++)
      if (grant_kinds[k] == 0)
        fail("a kind of grant never occurred");

    if (errors == 0)
      $display("BENCH PASS rda_bank NUM_BANKS=%0d BANK=%0d", NUM_BANKS, BANK);
    else begin
      $display("BENCH FAIL rda_bank NUM_BANKS=%0d BANK=%0d: %0d errors", NUM_BANKS, BANK, errors);
      $fatal(1, "rda_bank testbench failed");
    end
    $finish;
  end

endmodule
