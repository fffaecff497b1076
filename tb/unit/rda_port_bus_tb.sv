// Unit testbench of rda_port_bus: accept check, drop pulse and both transport copies against a cycle model.
module rda_port_bus_tb #(
  parameter int SEED = 1
);

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        part_valid = 1'b0;
  logic [3:0]  part_frame = '0;
  logic [7:0]  part_range = '0;
  logic [5:0]  part_chirp = '0;
  logic [31:0] part_i = '0;
  logic [31:0] part_q = '0;
  logic        accumulate = 1'b0;
  logic        port_enable = 1'b0;
  logic [3:0]  frame_num = '0;
  logic [6:0]  chirps = 7'd64;
  logic        drop;
  logic        west_valid;
  logic [7:0]  west_range;
  logic [5:0]  west_chirp;
  logic [31:0] west_i;
  logic [31:0] west_q;
  logic        east_valid;
  logic [7:0]  east_range;
  logic [5:0]  east_chirp;
  logic [31:0] east_i;
  logic [31:0] east_q;

  always #2 clk = ~clk;

  rda_port_bus #(
    .PORT (3)
  ) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .part_valid  (part_valid),
    .part_frame  (part_frame),
    .part_range  (part_range),
    .part_chirp  (part_chirp),
    .part_i      (part_i),
    .part_q      (part_q),
    .accumulate  (accumulate),
    .port_enable (port_enable),
    .frame_num   (frame_num),
    .chirps      (chirps),
    .drop        (drop),
    .west_valid  (west_valid),
    .west_range  (west_range),
    .west_chirp  (west_chirp),
    .west_i      (west_i),
    .west_q      (west_q),
    .east_valid  (east_valid),
    .east_range  (east_range),
    .east_chirp  (east_chirp),
    .east_i      (east_i),
    .east_q      (east_q)
  );

  // CYCLE MODEL
  // A partial driven in cycle n sits in the input register in n+1, is
  // checked against the controls of n+1, and shows at the outputs in n+2.
  typedef struct packed {
    logic        valid;
    logic [3:0]  frame;
    logic [7:0]  range;
    logic [5:0]  chirp;
    logic [31:0] i;
    logic [31:0] q;
  } partial_t;

  partial_t stage0;
  logic     expect_valid;
  logic     expect_drop;
  partial_t expect_data;
  int       errors;
  int       accepted;
  int       dropped;
  int       cycle;

  task automatic fail(input string what);
    errors++;
    if (errors <= 10)
      $display("ERROR cycle %0d: %s", cycle, what);
  endtask

  task automatic check_outputs();
    if (west_valid !== expect_valid || east_valid !== expect_valid)
      fail($sformatf("valid west %b east %b, expected %b", west_valid, east_valid, expect_valid));
    if (drop !== expect_drop)
      fail($sformatf("drop %b, expected %b", drop, expect_drop));
    if (expect_valid) begin
      if ({west_range, west_chirp, west_i, west_q} !== {expect_data.range, expect_data.chirp, expect_data.i, expect_data.q})
        fail("west transport register holds another partial");
      if ({east_range, east_chirp, east_i, east_q} !== {expect_data.range, expect_data.chirp, expect_data.i, expect_data.q})
        fail("east transport register holds another partial");
    end
  endtask

  // controls apply to the partial that is in the input register now
  task automatic model_edge();
    logic accept;
    accept = accumulate && port_enable && stage0.frame == frame_num && {1'b0, stage0.chirp} < chirps;
    expect_valid = stage0.valid && accept;
    expect_drop = stage0.valid && !accept;
    if (expect_valid) begin
      expect_data = stage0;
      accepted++;
    end
    if (expect_drop)
      dropped++;
    stage0 = '{part_valid, part_frame, part_range, part_chirp, part_i, part_q};
  endtask

  // the model takes the edge with the inputs that were held across it
  task automatic cycle_step();
    @(negedge clk);
    model_edge();
    check_outputs();
    cycle++;
  endtask

  task automatic drive(input logic valid, input int frame, input int chirp);
    part_valid = valid;
    part_frame = 4'(frame);
    part_chirp = 6'(chirp);
    part_range = 8'($urandom);
    part_i = $urandom;
    part_q = $urandom;
  endtask

  // a partial in the input register in the last cycle of accumulate is
  // taken; one behind it, checked after the state has left, is dropped
  task automatic case_window_closes();
    accumulate = 1'b1;
    port_enable = 1'b1;
    frame_num = 4'd6;
    chirps = 7'd8;
    drive(1'b1, 6, 7);
    cycle_step();
    drive(1'b1, 6, 0);
    cycle_step();
    accumulate = 1'b0;
    drive(1'b0, 0, 0);
    cycle_step();
    cycle_step();
    cycle_step();
  endtask

  task automatic case_each_condition();
    accumulate = 1'b1;
    port_enable = 1'b1;
    frame_num = 4'd9;
    chirps = 7'd12;
    drive(1'b1, 9, 11);           // last chirp of the window
    cycle_step();
    drive(1'b1, 9, 12);           // first chirp outside it
    cycle_step();
    drive(1'b1, 8, 0);            // previous frame number
    cycle_step();
    chirps = 7'd64;
    drive(1'b1, 9, 63);
    cycle_step();
    port_enable = 1'b0;
    drive(1'b1, 9, 1);
    cycle_step();
    port_enable = 1'b1;
    drive(1'b0, 0, 0);
    cycle_step();
    cycle_step();
    cycle_step();
  endtask

  task automatic case_random(input int cycles);
    for (int n = 0; n < cycles; n++) begin
      if ($urandom_range(0, 15) == 0)
        accumulate = ~accumulate;
      if ($urandom_range(0, 31) == 0)
        port_enable = ~port_enable;
      if ($urandom_range(0, 63) == 0)
        frame_num = 4'($urandom_range(0, 1));
      if ($urandom_range(0, 63) == 0)
        chirps = 7'(4 * $urandom_range(1, 16));
      drive($urandom_range(0, 2) == 0, $urandom_range(0, 1), $urandom_range(0, 63));
      cycle_step();
    end
    drive(1'b0, 0, 0);
    cycle_step();
    cycle_step();
  endtask

  initial begin
    void'($urandom(SEED));
    errors = 0;
    accepted = 0;
    dropped = 0;
    cycle = 0;
    stage0 = '0;
    expect_valid = 1'b0;
    expect_drop = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    case_window_closes();
    case_each_condition();
    case_random(4000);

    $display("%0d partials accepted, %0d dropped", accepted, dropped);
    if (errors == 0 && accepted > 100 && dropped > 100)
      $display("BENCH PASS rda_port_bus");
    else begin
      $display("BENCH FAIL rda_port_bus: %0d errors", errors);
      $fatal(1, "rda_port_bus testbench failed");
    end
    $finish;
  end

endmodule
