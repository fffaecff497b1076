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

  // lowest set bit, one-hot
  function automatic logic [7:0] first_one(input logic [7:0] v);
    return v & (~v + 8'd1);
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

  for (genvar p = 0; p < 8; p++) begin : g_hold
    logic [7:0]    range;
    logic [5:0]    chirp;
    logic [AW-1:0] word_q;
    logic [5:0]    chirp_q;
    logic          last_q;
    logic [31:0]   i_q;
    logic [31:0]   q_q;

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
      word_q  <= {range[7:BANK_BITS], chirp[5:2]};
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

    // A partial that meets a full holding register overwrites it, which the
    // 12-cycle spacing of every port rules out; holding_overflow reports it.
    always_ff @(posedge clk) begin
      if (!rst_n)
        hold_valid[p] <= 1'b0;
      else
        hold_valid[p] <= load[p] | (hold_valid[p] & ~granted[p]);
    end
  end

  // PIPELINE REGISTERS
  logic          grant_valid;      // drives the SRAM read
  logic [AW-1:0] grant_word;
  logic [5:0]    grant_chirp;
  logic [2:0]    grant_port;
  logic          grant_last;
  logic [31:0]   grant_i;
  logic [31:0]   grant_q;
  logic          grant_read;
  logic [1:0]    grant_dist;       // distance 2 or 1 to an earlier grant of the word, else 3 or a read
  logic          grant_same_slot;

  logic          select_valid;     // read data arrives, forwarded word chosen
  logic [AW-1:0] select_word;
  logic [5:0]    select_chirp;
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
  logic [7:0] match_near;
  logic [7:0] match_mid;
  logic [7:0] match_far;
  logic [7:0] same_slot;
  logic [7:0] eligible;
  logic [7:0] upper;
  logic [7:0] winner;
  logic [2:0] pointer;             // round robin, first port to look at
  logic       any_grant;

  for (genvar p = 0; p < 8; p++) begin : g_match
    assign match_near[p] = grant_valid & (hold_word[p] == grant_word);
    assign match_mid[p]  = select_valid & (hold_word[p] == select_word);
    assign match_far[p]  = add_valid & (hold_word[p] == add_word);
    assign same_slot[p]  = hold_chirp[p][1:0] == grant_chirp[1:0];
  end

  // A read at g+1 would meet the write of the grant made at g-3, which is
  // in the add stage now; a forwarded partial needs no read.
  assign eligible = hold_valid & (match_near | match_mid | match_far | {8{~add_valid}});

  assign upper = eligible & ~((8'd1 << pointer) - 8'd1);
  assign winner = (upper != '0) ? first_one(upper) : first_one(eligible);
  assign any_grant = eligible != '0;
  assign granted = winner;

  always_ff @(posedge clk) begin
    if (!rst_n)
      pointer <= '0;
    else if (any_grant)
      pointer <= encode(winner) + 3'd1;
  end

  // CROSSBAR SELECT
  logic [AW-1:0] pick_word;
  logic [5:0]    pick_chirp;
  logic          pick_last;
  logic [31:0]   pick_i;
  logic [31:0]   pick_q;
  logic          pick_near;
  logic          pick_mid;
  logic          pick_far;
  logic          pick_same_slot;

  always_comb begin
    pick_word = '0;
    pick_chirp = '0;
    pick_last = 1'b0;
    pick_i = '0;
    pick_q = '0;
    pick_near = 1'b0;
    pick_mid = 1'b0;
    pick_far = 1'b0;
    pick_same_slot = 1'b0;
    for (int p = 0; p < 8; p++) begin
      pick_word      |= hold_word[p] & {AW{winner[p]}};
      pick_chirp     |= hold_chirp[p] & {6{winner[p]}};
      pick_last      |= hold_last[p] & winner[p];
      pick_i         |= hold_i[p] & {32{winner[p]}};
      pick_q         |= hold_q[p] & {32{winner[p]}};
      pick_near      |= match_near[p] & winner[p];
      pick_mid       |= match_mid[p] & winner[p];
      pick_far       |= match_far[p] & winner[p];
      pick_same_slot |= same_slot[p] & winner[p];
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
    grant_port      <= encode(winner);
    grant_last      <= pick_last;
    grant_i         <= pick_i;
    grant_q         <= pick_q;
    grant_read      <= ~(pick_near | pick_mid | pick_far);
    grant_dist      <= {pick_mid & ~pick_near, pick_near};
    grant_same_slot <= pick_near & pick_same_slot;
  end

  // SRAM PORT
  logic [SRAMS-1:0]     sram_ce;
  logic                 sram_we;
  logic [7:0]           sram_addr;
  logic [255:0]         sram_wdata;
  logic [255:0]         sram_rdata [SRAMS];
  logic [SRAM_BITS-1:0] sram_index;
  logic [SRAM_BITS-1:0] read_index;
  logic [SRAM_BITS-1:0] read_index_late;
  logic                 read_req;
  logic [255:0]         read_word;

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

  // The SRAM read in cycle t is held by its wrapper from cycle t+2 until
  // the next read, and the index follows it, so ext_rdata stays put too.
  logic sram_read;
  logic read_done;

  assign sram_read = |sram_ce & ~sram_we;

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_done <= 1'b0;
    else
      read_done <= sram_read;
  end

  always_ff @(posedge clk) begin
    if (sram_read)
      read_index <= sram_index;
    if (read_done)
      read_index_late <= read_index;
  end

  assign read_word = sram_rdata[read_index_late];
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
    select_dist      <= grant_dist;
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
    add_cell      <= forward_word[64*select_slot +: 64];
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
  assign cell_in = add_read ? read_word[64*add_slot +: 64] : add_cell;

  // the one-cycle loop: the adder's own result back through a 2:1 select
  assign operand = (add_near & add_same_slot) ? sum : cell_in;

  always_comb begin
    new_sum[31:0]  = sat_add(operand[31:0], add_i, clip_i);
    new_sum[63:32] = sat_add(operand[63:32], add_q, clip_q);
    merged = add_base;
    merged[64*add_slot +: 64] = new_sum;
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
  logic overflow;

  assign overflow = |(load & hold_valid & ~granted);
  assign busy = |load | |hold_valid | grant_valid | select_valid | add_valid | write_valid | ev_valid;

  always_ff @(posedge clk) begin
    if (!rst_n)
      holding_overflow <= 1'b0;
    else
      holding_overflow <= overflow;
  end

  // ASSERTIONS
  holding_free: assert property (@(posedge clk) disable iff (!rst_n) !overflow)
    else $error("rda_bank %0d: a partial reached a full holding register", BANK);
  one_sram_access: assert property (@(posedge clk) disable iff (!rst_n) !(read_req & write_valid))
    else $error("rda_bank %0d: read and write in one cycle", BANK);
  access_port_alone: assert property (@(posedge clk) disable iff (!rst_n) !(ext_en & (read_req | write_valid)))
    else $error("rda_bank %0d: access port used while the pipeline runs", BANK);

endmodule
