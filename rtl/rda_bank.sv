// Accumulation bank: holding registers, arbiter and read-modify-write pipeline over its SRAMs.
module rda_bank #(
  parameter int NUM_BANKS = 4,
  parameter int BANK      = 0,
  localparam int BANK_BITS = $clog2(NUM_BANKS),
  localparam int AW        = 12 - BANK_BITS
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [7:0]       port_valid,
  input  logic [8*8-1:0]   port_range,
  input  logic [8*6-1:0]   port_chirp,
  input  logic [8*32-1:0]  port_i,
  input  logic [8*32-1:0]  port_q,

  input  logic             ext_en,
  input  logic             ext_we,
  input  logic [AW-1:0]    ext_addr,
  input  logic [255:0]     ext_wdata,
  output logic [255:0]     ext_rdata,

  output logic             ev_valid,
  output logic [2:0]       ev_port,
  output logic [5:0]       ev_chirp,
  output logic             ev_last,
  output logic [1:0]       sat_count,
  output logic             busy,
  output logic             holding_overflow
);

  localparam int SRAMS     = 16 / NUM_BANKS;
  localparam int SRAM_BITS = $clog2(SRAMS);

  if (NUM_BANKS != 2 && NUM_BANKS != 4 && NUM_BANKS != 8) begin : g_bad_num_banks
    $error("rda_bank: NUM_BANKS must be 2, 4 or 8, not %0d", NUM_BANKS);
  end
  if (BANK < 0 || BANK >= NUM_BANKS) begin : g_bad_bank
    $error("rda_bank: BANK %0d lies outside 0 to %0d", BANK, NUM_BANKS - 1);
  end

  function automatic logic [31:0] sat_add(input logic [31:0] a, input logic [31:0] b, output logic clipped);
    logic [32:0] sum;
    sum = {a[31], a} + {b[31], b};
    clipped = sum[32] ^ sum[31];
    if (!clipped)
      return sum[31:0];
    else if (sum[32])
      return 32'h8000_0000;
    else
      return 32'h7fff_ffff;
  endfunction

  // bits above the lowest set bit
  function automatic logic [15:0] above_first(input logic [14:0] v);
    logic [15:0] seen;
    seen = {v, 1'b0};
    seen = seen | {seen[14:0], 1'b0};
    seen = seen | {seen[13:0], 2'b0};
    seen = seen | {seen[11:0], 4'b0};
    seen = seen | {seen[7:0], 8'b0};
    return seen;
  endfunction

  function automatic logic [2:0] encode(input logic [7:0] onehot);
    logic [2:0] index;
    index = '0;
    for (int k = 0; k < 8; k++)
      if (onehot[k])
        index = index | 3'(k);
    return index;
  endfunction

  // HOLDING REGISTERS
  logic [7:0]    load;
  logic [7:0]    hold_valid;
  logic [7:0]    hold_clk;
  logic [AW-1:0] hold_word  [8];
  logic [5:0]    hold_chirp [8];
  logic          hold_last  [8];
  logic [31:0]   hold_i     [8];
  logic [31:0]   hold_q     [8];
  logic [7:0]    granted;
  logic [7:0]    hit_select;       // holding register's word is in the select stage
  logic [7:0]    hit_add;          // and in the add stage
  logic [7:0]    hit_grant;        // and in the grant stage, compared now
  logic [7:0]    slot_grant;       // same slot as the grant stage
  logic [7:0]    hold_next;
  logic [7:0]    hit_select_next;
  logic [7:0]    hit_add_next;

  logic          grant_valid;
  logic [AW-1:0] grant_word;
  logic [5:0]    grant_chirp;      // the grant stage drives the SRAM read
  logic          select_valid;
  logic [AW-1:0] select_word;

  for (genvar p = 0; p < 8; p++) begin : g_hold
    logic [7:0]    range;
    logic [5:0]    chirp;
    logic [AW-1:0] word_q;
    logic [5:0]    chirp_q;
    logic          last_q;
    logic [31:0]   i_q;
    logic [31:0]   q_q;
    logic [AW-1:0] in_word;
    logic          held_hits_grant;
    logic          new_hits_grant;
    logic          new_hits_select;

    assign range = port_range[8*p +: 8];
    assign chirp = port_chirp[6*p +: 6];
    assign load[p] = port_valid[p] & (range[BANK_BITS-1:0] == BANK_BITS'(BANK));

    rda_clock_gate u_gate (
      .clk     (clk),
      .en      (load[p]),
      .scan_en (scan_en),
      .gclk    (hold_clk[p])
    );

    always_ff @(posedge hold_clk[p]) begin
      word_q  <= in_word;
      chirp_q <= chirp;
      last_q  <= &range;
      i_q     <= port_i[32*p +: 32];
      q_q     <= port_q[32*p +: 32];
    end

    assign hold_word[p]  = word_q;
    assign hold_chirp[p] = chirp_q;
    assign hold_last[p]  = last_q;
    assign hold_i[p]     = i_q;
    assign hold_q[p]     = q_q;

    // The word of a waiting partial moves down the pipeline stage by stage,
    // so its matches are known a cycle ahead and the arbiter compares nothing.
    assign in_word = {range[7:BANK_BITS], chirp[5:2]};
    assign held_hits_grant = grant_valid & (word_q == grant_word);
    assign hit_grant[p] = held_hits_grant;
    assign slot_grant[p] = chirp_q[1:0] == grant_chirp[1:0];
    assign new_hits_grant = grant_valid & (in_word == grant_word);
    assign new_hits_select = select_valid & (in_word == select_word);

    assign hit_select_next[p] = load[p] ? new_hits_grant : held_hits_grant;
    assign hit_add_next[p] = load[p] ? new_hits_select : hit_select[p];

    always_ff @(posedge clk) begin
      hit_select[p] <= hit_select_next[p];
      hit_add[p]    <= hit_add_next[p];
    end

    // A partial that meets a full holding register overwrites it, which the
    // 12-cycle spacing of every port rules out; holding_overflow reports it.
    assign hold_next[p] = load[p] | (hold_valid[p] & ~granted[p]);

    always_ff @(posedge clk) begin
      if (!rst_n)
        hold_valid[p] <= 1'b0;
      else
        hold_valid[p] <= hold_next[p];
    end
  end

  // PIPELINE REGISTERS
  logic [2:0]    grant_port;
  logic          grant_last;
  logic [31:0]   grant_i;
  logic [31:0]   grant_q;

  logic [5:0]    select_chirp;     // read data arrives, forwarded word chosen
  logic [2:0]    select_port;
  logic          select_last;
  logic [31:0]   select_i;
  logic [31:0]   select_q;
  logic          select_read;
  logic [1:0]    select_dist;
  logic          select_same_slot;

  logic          add_valid;
  logic [AW-1:0] add_word;
  logic [5:0]    add_chirp;
  logic [2:0]    add_port;
  logic          add_last;
  logic [31:0]   add_i;
  logic [31:0]   add_q;
  logic          add_read;
  logic          add_near;         // distance 1
  logic          add_same_slot;
  logic [255:0]  add_forward;      // forwarded word at distance 2 or 3, or the base at distance 1
  logic [63:0]   add_cell;

  logic          write_valid;
  logic [AW-1:0] write_word;
  logic [5:0]    write_chirp;
  logic [2:0]    write_port;
  logic          write_last;
  logic [255:0]  write_data;
  logic [63:0]   sum;              // the adder's own result, for the same cell at distance 1

  logic [255:0]  delayed_data;     // write register one cycle later

  // ARBITER
  logic [7:0]  eligible;
  logic [15:0] request;            // ports after the last winner, then all
  logic [15:0] passed;
  logic [15:0] first;
  logic [7:0]  winner;
  logic [7:0] rotate;              // round robin: ports after the last winner
  logic       any_grant;

  // A read at g+1 would meet the write of the grant made at g-3, which is
  // in the add stage then. A partial whose word is in the select or add stage
  // will be forwarded; one that matches only the grant just made waits a
  // cycle while a write is due, and is then forwarded at distance 2. The
  // select stage moves into the add stage, so all of this is known a cycle
  // ahead and kept in a register.
  always_ff @(posedge clk) begin
    if (!rst_n)
      eligible <= '0;
    else
      eligible <= hold_next & (hit_select_next | hit_add_next | {8{~select_valid}});
  end

  assign request = {eligible, eligible & rotate};
  assign passed = above_first(request[14:0]);
  assign first = request & ~passed;
  assign winner = first[7:0] | first[15:8];
  assign any_grant = eligible != '0;
  assign granted = winner;

  always_ff @(posedge clk) begin
    if (!rst_n)
      rotate <= '1;
    else if (any_grant)
      rotate <= passed[7:0] | (passed[15:8] & {8{~passed[8]}});
  end

  // CROSSBAR SELECT
  logic [AW-1:0] pick_word;
  logic [5:0]    pick_chirp;
  logic          pick_last;
  logic [31:0]   pick_i;
  logic [31:0]   pick_q;

  always_comb begin
    pick_word = '0;
    pick_chirp = '0;
    pick_last = 1'b0;
    pick_i = '0;
    pick_q = '0;
    for (int p = 0; p < 8; p++) begin
      pick_word  |= hold_word[p] & {AW{winner[p]}};
      pick_chirp |= hold_chirp[p] & {6{winner[p]}};
      pick_last  |= hold_last[p] & winner[p];
      pick_i     |= hold_i[p] & {32{winner[p]}};
      pick_q     |= hold_q[p] & {32{winner[p]}};
    end
  end

  // GRANT STAGE
  always_ff @(posedge clk) begin
    if (!rst_n)
      grant_valid <= 1'b0;
    else
      grant_valid <= any_grant;
  end

  always_ff @(posedge clk) begin
    grant_word      <= pick_word;
    grant_chirp     <= pick_chirp;
    grant_last      <= pick_last;
    grant_i         <= pick_i;
    grant_q         <= pick_q;
  end

  // FORWARDING DISTANCE
  // The grants of g-1, g-2 and g-3 sit in the grant, select and add stages
  // while the winner is picked. Every holding register's matches are kept
  // with the one-hot winner and picked in the grant stage, off the arbiter.
  logic [7:0] grant_onehot;
  logic [7:0] grant_hits_near;
  logic [7:0] grant_hits_mid;
  logic [7:0] grant_hits_far;
  logic [7:0] grant_hits_slot;
  logic       grant_near;
  logic       grant_mid;
  logic       grant_read;
  logic       grant_same_slot;

  always_ff @(posedge clk) begin
    grant_onehot    <= winner;
    grant_hits_near <= hit_grant;
    grant_hits_mid  <= hit_select;
    grant_hits_far  <= hit_add;
    grant_hits_slot <= slot_grant;
  end

  assign grant_near = |(grant_onehot & grant_hits_near);
  assign grant_mid = |(grant_onehot & grant_hits_mid & ~grant_hits_near);
  assign grant_read = ~|(grant_onehot & (grant_hits_near | grant_hits_mid | grant_hits_far));
  assign grant_same_slot = |(grant_onehot & grant_hits_near & grant_hits_slot);
  assign grant_port = encode(grant_onehot);

  // SRAM PORT
  logic [SRAMS-1:0]     sram_ce;
  logic                 sram_we;
  logic [7:0]           sram_addr;
  logic [255:0]         sram_wdata;
  logic [255:0]         sram_rdata [SRAMS];
  logic [SRAM_BITS-1:0] sram_index;
  logic [SRAMS-1:0]     read_pick;       // one-hot, the SRAM being read
  logic                 read_req;
  logic [255:0]         macro_word;
  logic [63:0]          macro_cell;
  logic [255:0]         read_word;       // held from the cycle after a read
  logic [63:0]          read_cell;       // the add stage's cell of it, or zero

  assign read_req = grant_valid & grant_read;

  // The access port runs only outside accumulate, so it takes the SRAMs
  // whenever it asks and the pipeline has them otherwise.
  always_comb begin
    if (ext_en) begin
      sram_we    = ext_we;
      sram_index = ext_addr[AW-1:8];
      sram_addr  = ext_addr[7:0];
      sram_wdata = ext_wdata;
    end
    else if (write_valid) begin
      sram_we    = 1'b1;
      sram_index = write_word[AW-1:8];
      sram_addr  = write_word[7:0];
      sram_wdata = write_data;
    end
    else begin
      sram_we    = 1'b0;
      sram_index = grant_word[AW-1:8];
      sram_addr  = grant_word[7:0];
      sram_wdata = write_data;
    end
  end

  for (genvar k = 0; k < SRAMS; k++) begin : g_sram
    assign sram_ce[k] = (ext_en | write_valid | read_req) & (sram_index == SRAM_BITS'(k));

    rda_sram_256x256 u_sram (
      .clk   (clk),
      .ce    (sram_ce[k]),
      .we    (sram_we),
      .addr  (sram_addr),
      .wdata (sram_wdata),
      .rdata (sram_rdata[k])
    );
  end

  // READ CAPTURE
  // The macros' read data is valid only in the cycle after the read, so the
  // selected word is captured then and held until the next read; ext_rdata
  // is that register. The add stage's cell is captured beside it.
  logic sram_read;
  logic read_done;

  assign sram_read = ext_en ? ~ext_we : read_req;

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_done <= 1'b0;
    else
      read_done <= sram_read;
  end

  always_ff @(posedge clk) begin
    if (sram_read)
      read_pick <= SRAMS'(1) << (ext_en ? ext_addr[AW-1:8] : grant_word[AW-1:8]);
  end

  always_comb begin
    macro_word = '0;
    for (int k = 0; k < SRAMS; k++)
      macro_word |= sram_rdata[k] & {256{read_pick[k]}};
    macro_cell = macro_word[64*select_chirp[1:0] +: 64];
  end

  always_ff @(posedge clk) begin
    if (read_done)
      read_word <= macro_word;
  end

  always_ff @(posedge clk) begin
    read_cell <= (select_valid & select_read) ? macro_cell : 64'd0;
  end

  assign ext_rdata = read_word;

  // SLOT-SELECT STAGE
  logic [255:0] add_base;
  logic [255:0] forward_word;
  logic [1:0]   select_slot;

  // the word that the add stage merges into, which the next grant of the
  // same word also starts from
  always_comb begin
    if (add_near)
      add_base = write_data;
    else if (add_read)
      add_base = read_word;
    else
      add_base = add_forward;
  end

  always_comb begin
    if (select_dist[0])
      forward_word = add_base;
    else if (select_dist[1])
      forward_word = write_data;
    else
      forward_word = delayed_data;
  end

  assign select_slot = select_chirp[1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      add_valid    <= 1'b0;
    end
    else begin
      select_valid <= grant_valid;
      add_valid    <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    select_word      <= grant_word;
    select_chirp     <= grant_chirp;
    select_port      <= grant_port;
    select_last      <= grant_last;
    select_i         <= grant_i;
    select_q         <= grant_q;
    select_read      <= grant_read;
    select_dist      <= {grant_mid & ~grant_near, grant_near};
    select_same_slot <= grant_same_slot;

    add_word      <= select_word;
    add_chirp     <= select_chirp;
    add_port      <= select_port;
    add_last      <= select_last;
    add_i         <= select_i;
    add_q         <= select_q;
    add_read      <= select_read;
    add_near      <= select_dist[0];
    add_same_slot <= select_same_slot;
    add_forward   <= forward_word;
    add_cell      <= select_read ? 64'd0 : forward_word[64*select_slot +: 64];
  end


  // ADD STAGE
  logic [1:0]   add_slot;
  logic [63:0]  cell_in;
  logic [63:0]  operand;
  logic [63:0]  new_sum;
  logic [255:0] merged;
  logic         clip_i;
  logic         clip_q;

  assign add_slot = add_chirp[1:0];
  assign cell_in = read_cell | add_cell;

  // the one-cycle loop: the adder's own result back through a 2:1 select
  assign operand = (add_near & add_same_slot) ? sum : cell_in;

  always_comb begin
    new_sum[31:0]  = sat_add(operand[31:0], add_i, clip_i);
    new_sum[63:32] = sat_add(operand[63:32], add_q, clip_q);
    merged = add_base;
    case (add_slot)
      2'd0: merged[63:0] = new_sum;
      2'd1: merged[127:64] = new_sum;
      2'd2: merged[191:128] = new_sum;
      default: merged[255:192] = new_sum;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      sat_count   <= '0;
    end
    else begin
      write_valid <= add_valid;
      sat_count   <= add_valid ? {clip_i & clip_q, clip_i ^ clip_q} : 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    write_word   <= add_word;
    write_chirp  <= add_chirp;
    write_port   <= add_port;
    write_last   <= add_last;
    write_data   <= merged;
    sum          <= new_sum;
    delayed_data <= write_data;
  end

  // WRITE EVENT
  always_ff @(posedge clk) begin
    if (!rst_n)
      ev_valid <= 1'b0;
    else
      ev_valid <= write_valid;
  end

  always_ff @(posedge clk) begin
    ev_port  <= write_port;
    ev_chirp <= write_chirp;
    ev_last  <= write_last;
  end

  // STATUS
  logic       overflow;
  logic [7:0] load_full;

  assign overflow = |(load & hold_valid & ~granted);

  always_ff @(posedge clk) begin
    load_full <= load & hold_valid;
  end
  assign busy = |load | |hold_valid | grant_valid | select_valid | add_valid | write_valid | ev_valid;

  always_ff @(posedge clk) begin
    if (!rst_n)
      holding_overflow <= 1'b0;
    else
      holding_overflow <= |(load_full & ~grant_onehot);
  end

  // ASSERTIONS
  holding_free: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !overflow)
    else $error("rda_bank %0d: a partial reached a full holding register", BANK);
  one_sram_access: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(read_req & write_valid))
    else $error("rda_bank %0d: read and write in one cycle", BANK);
  access_port_alone: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(ext_en & (read_req | write_valid)))
    else $error("rda_bank %0d: access port used while the pipeline runs", BANK);

endmodule
