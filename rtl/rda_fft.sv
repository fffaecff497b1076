// Block-floating-point Doppler FFT unit serving half of the map banks.
module rda_fft #(
  parameter int NUM_BANKS = 4,
  parameter int UNIT      = 0
) (
  input  logic                                            clk,
  input  logic                                            rst_n,
  input  logic                                            scan_en,
  input  logic                                            start,
  input  logic                                            abort,
  output logic                                            busy,
  output logic                                            done,

  // BANK ACCESS PORTS
  output logic [NUM_BANKS/2-1:0]                          ext_en,
  output logic [NUM_BANKS/2-1:0]                          ext_we,
  output logic [NUM_BANKS/2*(12-$clog2(NUM_BANKS))-1:0]   ext_addr,
  output logic [NUM_BANKS/2*256-1:0]                      ext_wdata,
  input  logic [NUM_BANKS/2*256-1:0]                      ext_rdata,

  // EXPONENT TABLE
  input  logic [7:0]                                      tab_range,
  output logic [4:0]                                      tab_exp,
  output logic [1:0]                                      tab_shift
);

  localparam int NB2       = NUM_BANKS / 2;
  localparam int BANK_LOG  = $clog2(NUM_BANKS);
  localparam int AW        = 12 - BANK_LOG;
  localparam int ROW_BITS  = 8 - BANK_LOG;
  localparam int LANE_LOG  = BANK_LOG - 1;             // bank bits within the unit
  localparam int LANE_BITS = (LANE_LOG > 0) ? LANE_LOG : 1;

  if (NUM_BANKS != 2 && NUM_BANKS != 4 && NUM_BANKS != 8) begin : g_bad_banks
    $error("rda_fft: NUM_BANKS must be 2, 4 or 8");
  end
  if (UNIT != 0 && UNIT != 1) begin : g_bad_unit
    $error("rda_fft: UNIT must be 0 or 1");
  end

  // A unit holds 128 range bins, numbered locally as {row, bank in the unit}.
  // They are taken in pairs, and the two bins of a pair alternate step by
  // step (normalize pass, stages 0 to 5), so that one bin's stage drains
  // while the other's runs and the bank ports never wait on the pipeline.

  function automatic logic [ROW_BITS-1:0] row_of(input logic [6:0] local_bin);
    row_of = ROW_BITS'(local_bin >> LANE_LOG);
  endfunction

  function automatic logic [LANE_BITS-1:0] lane_of(input logic [6:0] local_bin);
    lane_of = (LANE_LOG > 0) ? LANE_BITS'(local_bin) : '0;
  endfunction

  // Word of a stage read: pair i of the stage with the B flag placed at the
  // span bit, so that A and B lie h/4 words apart (one word from stage 3 on).
  function automatic logic [3:0] stage_word(input logic [2:0] stage, input logic [2:0] pair_index, input logic second);
    case (stage)
      3'd0:    stage_word = {second, pair_index};
      3'd1:    stage_word = {pair_index[2], second, pair_index[1:0]};
      3'd2:    stage_word = {pair_index[2:1], second, pair_index[0]};
      default: stage_word = {pair_index, second};
    endcase
  endfunction

  // CLOCK GATES
  // The datapath runs only while the unit works. Control registers stay on
  // the free clock. The datapath's registers are split over four gates of
  // one enable, so that each gate can stand near its own registers and
  // drives a shallow tree.
  logic gclk_read;
  logic gclk_pair;
  logic gclk_fly;
  logic gclk_table;
  logic gate_en;

  assign gate_en = busy | start;

  rda_clock_gate u_gate_read (
    .clk     (clk),
    .en      (gate_en),
    .scan_en (scan_en),
    .gclk    (gclk_read)
  );

  rda_clock_gate u_gate_pair (
    .clk     (clk),
    .en      (gate_en),
    .scan_en (scan_en),
    .gclk    (gclk_pair)
  );

  rda_clock_gate u_gate_fly (
    .clk     (clk),
    .en      (gate_en),
    .scan_en (scan_en),
    .gclk    (gclk_fly)
  );

  rda_clock_gate u_gate_table (
    .clk     (clk),
    .en      (gate_en),
    .scan_en (scan_en),
    .gclk    (gclk_table)
  );

  // SEQUENCER
  logic       run;
  logic [1:0] phase;
  logic [5:0] pair;
  logic [3:0] segment;   // {step, bin}: step 0 normalizes, step s+1 is stage s
  logic [3:0] item;      // normalize: word; stage: {pair index, B flag}
  logic [2:0] step;
  logic       normalize;
  logic       write_next;
  logic       issue;
  logic [6:0] issue_local;
  logic [3:0] issue_word;

  assign step = segment[3:1];
  assign normalize = (step == 3'd0);
  assign issue_local = {pair, segment[0]};
  assign issue_word = normalize ? item : stage_word(step - 3'd1, item[3:1], item[0]);

  always_comb begin
    if (!run)
      issue = 1'b0;
    else if (normalize)
      issue = !write_next;
    else if (item[0])
      issue = 1'b1;
    else
      issue = (phase == 2'd3);
  end

  // An abort stops the unit at once and leaves nothing in flight, so that
  // the next frame's FFT never waits for a cut one.
  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      run <= 1'b0;
      phase <= '0;
      pair <= '0;
      segment <= '0;
      item <= '0;
    end
    else if (start) begin
      run <= 1'b1;
      phase <= '0;
      pair <= '0;
      segment <= '0;
      item <= '0;
    end
    else begin
      phase <= phase + 2'd1;
      if (issue) begin
        item <= item + 4'd1;
        if (item == 4'd15) begin
          if (segment == 4'd13) begin
            segment <= '0;
            pair <= pair + 6'd1;
            if (pair == 6'd63)
              run <= 1'b0;
          end
          else begin
            segment <= segment + 4'd1;
          end
        end
      end
    end
  end

  // READ TAGS
  // One tag a cycle follows each request until its data is in the word register.
  typedef struct packed {
    logic       valid;
    logic       normalize;
    logic [6:0] local_bin;
    logic [2:0] stage;
    logic [3:0] item;
  } read_tag_t;

  read_tag_t tag_req;
  read_tag_t tag_bank;
  read_tag_t tag_data;
  read_tag_t tag_capture;
  read_tag_t tag_word;

  always_ff @(posedge clk) begin
    if (!rst_n || start || abort) begin
      tag_req <= '0;
      tag_bank <= '0;
      tag_data <= '0;
      tag_capture <= '0;
      tag_word <= '0;
    end
    else begin
      tag_req.valid <= issue;
      tag_req.normalize <= normalize;
      tag_req.local_bin <= issue_local;
      tag_req.stage <= step - 3'd1;
      tag_req.item <= item;
      tag_bank <= tag_req;
      tag_data <= tag_bank;
      tag_capture <= tag_data;
      tag_word <= tag_capture;
      tag_word.valid <= tag_capture.valid && !tag_capture.normalize;
    end
  end

  // READ DATA
  logic [255:0] read_word;

  always_ff @(posedge gclk_read) begin
    read_word <= ext_rdata[256*lane_of(tag_data.local_bin) +: 256];
  end

  // NORMALIZE AND SHIFT
  // Only bits 30:16 of the magnitude decide a shift, so only they are kept.
  logic signed [16:0] word_i [4];
  logic signed [16:0] word_q [4];
  logic [3:0]         bin_shift [2];
  logic [14:0]        normalize_bits;

  always_comb begin
    normalize_bits = '0;
    for (int slot = 0; slot < 4; slot++) begin
      normalize_bits |= read_word[64*slot+16 +: 15] ^ {15{read_word[64*slot+31]}};
      normalize_bits |= read_word[64*slot+48 +: 15] ^ {15{read_word[64*slot+63]}};
    end
  end

  always_ff @(posedge gclk_read) begin
    for (int slot = 0; slot < 4; slot++) begin
      word_i[slot] <= 17'($signed(read_word[64*slot +: 32]) >>> bin_shift[tag_capture.local_bin[0]]);
      word_q[slot] <= 17'($signed(read_word[64*slot+32 +: 32]) >>> bin_shift[tag_capture.local_bin[0]]);
    end
  end

  // PAIR REGISTERS
  logic signed [16:0] first_i [4];
  logic signed [16:0] first_q [4];
  logic signed [16:0] second_i [4];
  logic signed [16:0] second_q [4];

  always_ff @(posedge gclk_pair) begin
    if (tag_word.valid && !tag_word.item[0]) begin
      first_i <= word_i;
      first_q <= word_q;
    end
    if (tag_word.valid && tag_word.item[0]) begin
      second_i <= word_i;
      second_q <= word_q;
    end
  end

  // BUTTERFLY ORDER
  // The B word arrives one cycle after A. Butterfly 0 takes it straight from
  // the word register, the other three from the pair registers.
  typedef struct packed {
    logic       valid;
    logic [6:0] local_bin;
    logic [2:0] stage;
    logic [2:0] pair_index;
    logic [1:0] butterfly;
    logic       last;        // last pair of the step
  } fly_tag_t;

  fly_tag_t fly_hold;
  fly_tag_t fly_now;
  logic     fly_from_word;

  always_ff @(posedge clk) begin
    if (!rst_n || start || abort) begin
      fly_hold <= '0;
    end
    else if (tag_word.valid && tag_word.item[0]) begin
      fly_hold.valid <= 1'b1;
      fly_hold.local_bin <= tag_word.local_bin;
      fly_hold.stage <= tag_word.stage;
      fly_hold.pair_index <= tag_word.item[3:1];
      fly_hold.butterfly <= 2'd1;
      fly_hold.last <= (tag_word.item == 4'd15);
    end
    else if (fly_hold.valid) begin
      fly_hold.butterfly <= fly_hold.butterfly + 2'd1;
      if (fly_hold.butterfly == 2'd3)
        fly_hold.valid <= 1'b0;
    end
  end

  always_comb begin
    fly_from_word = tag_word.valid && tag_word.item[0];
    if (fly_from_word) begin
      fly_now.valid = 1'b1;
      fly_now.local_bin = tag_word.local_bin;
      fly_now.stage = tag_word.stage;
      fly_now.pair_index = tag_word.item[3:1];
      fly_now.butterfly = 2'd0;
      fly_now.last = (tag_word.item == 4'd15);
    end
    else begin
      fly_now = fly_hold;
    end
  end

  // OPERAND SELECT
  logic [1:0]         top_slot;
  logic [1:0]         bottom_slot;
  logic               top_second;
  logic               bottom_second;
  logic [5:0]         point;
  logic [4:0]         twiddle_index;
  logic signed [17:0] twiddle_r;
  logic signed [17:0] twiddle_i;

  always_comb begin
    point = {stage_word(fly_now.stage, fly_now.pair_index, 1'b0), fly_now.butterfly};
    case (fly_now.stage)
      3'd4: begin
        top_second = fly_now.butterfly[1];
        bottom_second = fly_now.butterfly[1];
        top_slot = {1'b0, fly_now.butterfly[0]};
        bottom_slot = {1'b1, fly_now.butterfly[0]};
        twiddle_index = {fly_now.butterfly[0], 4'd0};
      end
      3'd5: begin
        top_second = fly_now.butterfly[1];
        bottom_second = fly_now.butterfly[1];
        top_slot = {fly_now.butterfly[0], 1'b0};
        bottom_slot = {fly_now.butterfly[0], 1'b1};
        twiddle_index = '0;
      end
      default: begin
        top_second = 1'b0;
        bottom_second = 1'b1;
        top_slot = fly_now.butterfly;
        bottom_slot = fly_now.butterfly;
        twiddle_index = 5'(point << fly_now.stage);
      end
    endcase
  end

  rda_fft_twiddle u_twiddle (
    .index (twiddle_index),
    .wr    (twiddle_r),
    .wi    (twiddle_i)
  );

  fly_tag_t           fly_select;
  logic signed [16:0] operand_a_i;
  logic signed [16:0] operand_a_q;
  logic signed [16:0] operand_d_i;
  logic signed [16:0] operand_d_q;
  logic signed [17:0] operand_w_r;
  logic signed [17:0] operand_w_i;

  always_ff @(posedge clk) begin
    if (!rst_n || start || abort)
      fly_select <= '0;
    else
      fly_select <= fly_now;
  end

  always_ff @(posedge gclk_pair) begin
    operand_a_i <= top_second ? second_i[top_slot] : first_i[top_slot];
    operand_a_q <= top_second ? second_q[top_slot] : first_q[top_slot];
    if (fly_from_word && bottom_second) begin
      operand_d_i <= word_i[bottom_slot];
      operand_d_q <= word_q[bottom_slot];
    end
    else begin
      operand_d_i <= bottom_second ? second_i[bottom_slot] : first_i[bottom_slot];
      operand_d_q <= bottom_second ? second_q[bottom_slot] : first_q[bottom_slot];
    end
    operand_w_r <= twiddle_r;
    operand_w_i <= twiddle_i;
  end

  // BUTTERFLY
  logic signed [17:0] top_i;
  logic signed [17:0] top_q;
  logic signed [18:0] bottom_i;
  logic signed [18:0] bottom_q;
  fly_tag_t           fly_pipe [4];
  fly_tag_t           fly_out;

  rda_fft_butterfly u_butterfly (
    .clk      (gclk_fly),
    .a_i      (operand_a_i),
    .a_q      (operand_a_q),
    .d_i      (operand_d_i),
    .d_q      (operand_d_q),
    .w_r      (operand_w_r),
    .w_i      (operand_w_i),
    .top_i    (top_i),
    .top_q    (top_q),
    .bottom_i (bottom_i),
    .bottom_q (bottom_q)
  );

  always_ff @(posedge clk) begin
    if (!rst_n || start || abort) begin
      for (int i = 0; i < 4; i++)
        fly_pipe[i] <= '0;
    end
    else begin
      fly_pipe[0] <= fly_select;
      for (int i = 1; i < 4; i++)
        fly_pipe[i] <= fly_pipe[i-1];
    end
  end

  assign fly_out = fly_pipe[3];

  // OUTPUT WORDS
  // Stages 0 to 3 put the top result into A and the bottom one into B at the
  // butterfly's slot; stages 4 and 5 keep both results in one word.
  logic signed [18:0] out_i [2][4];
  logic signed [18:0] out_q [2][4];
  logic signed [18:0] next_i [2][4];
  logic signed [18:0] next_q [2][4];
  logic               out_top_second;
  logic               out_bottom_second;
  logic [1:0]         out_top_slot;
  logic [1:0]         out_bottom_slot;

  always_comb begin
    case (fly_out.stage)
      3'd4: begin
        out_top_second = fly_out.butterfly[1];
        out_bottom_second = fly_out.butterfly[1];
        out_top_slot = {1'b0, fly_out.butterfly[0]};
        out_bottom_slot = {1'b1, fly_out.butterfly[0]};
      end
      3'd5: begin
        out_top_second = fly_out.butterfly[1];
        out_bottom_second = fly_out.butterfly[1];
        out_top_slot = {fly_out.butterfly[0], 1'b0};
        out_bottom_slot = {fly_out.butterfly[0], 1'b1};
      end
      default: begin
        out_top_second = 1'b0;
        out_bottom_second = 1'b1;
        out_top_slot = fly_out.butterfly;
        out_bottom_slot = fly_out.butterfly;
      end
    endcase

    next_i = out_i;
    next_q = out_q;
    next_i[out_top_second][out_top_slot] = 19'(top_i);
    next_q[out_top_second][out_top_slot] = 19'(top_q);
    next_i[out_bottom_second][out_bottom_slot] = bottom_i;
    next_q[out_bottom_second][out_bottom_slot] = bottom_q;
  end

  always_ff @(posedge gclk_fly) begin
    if (fly_out.valid) begin
      out_i <= next_i;
      out_q <= next_q;
    end
  end

  // WRITES
  // A pair's A word is written in the cycle after its last butterfly leaves
  // the pipeline and B in the next. That is 14 cycles after the reads, which
  // puts every write at phase 2 or 3, where stage reads never fall.
  logic                 write_a;
  logic                 write_b;
  logic                 write_b_last;
  logic [AW-1:0]        write_b_addr;
  logic [LANE_BITS-1:0] write_b_lane;
  logic                 final_write;
  logic [3:0]           out_word_a;
  logic [3:0]           out_word_b;

  assign write_a = fly_out.valid && (fly_out.butterfly == 2'd3);
  assign write_next = write_a || write_b;
  assign out_word_a = stage_word(fly_out.stage, fly_out.pair_index, 1'b0);
  assign out_word_b = stage_word(fly_out.stage, fly_out.pair_index, 1'b1);

  always_ff @(posedge clk) begin
    if (!rst_n || start || abort) begin
      write_b <= 1'b0;
      write_b_last <= 1'b0;
      final_write <= 1'b0;
    end
    else begin
      write_b <= write_a;
      write_b_last <= write_a && fly_out.last && (fly_out.stage == 3'd5) && (fly_out.local_bin == 7'd127);
      final_write <= write_b && write_b_last;
    end
  end

  always_ff @(posedge clk) begin
    if (write_a) begin
      write_b_addr <= {row_of(fly_out.local_bin), out_word_b};
      write_b_lane <= lane_of(fly_out.local_bin);
    end
  end

  // REQUEST REGISTERS
  logic [NB2-1:0]    request_en;
  logic              request_we;
  logic [AW-1:0]     request_addr;
  logic signed [18:0] request_i [4];
  logic signed [18:0] request_q [4];

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      request_en <= '0;
      request_we <= 1'b0;
      request_addr <= '0;
    end
    else begin
      request_en <= '0;
      request_we <= 1'b0;
      if (write_a) begin
        request_en[lane_of(fly_out.local_bin)] <= 1'b1;
        request_we <= 1'b1;
        request_addr <= {row_of(fly_out.local_bin), out_word_a};
      end
      else if (write_b) begin
        request_en[write_b_lane] <= 1'b1;
        request_we <= 1'b1;
        request_addr <= write_b_addr;
      end
      else if (issue) begin
        request_en[lane_of(issue_local)] <= 1'b1;
        request_addr <= {row_of(issue_local), issue_word};
      end
    end
  end

  always_ff @(posedge gclk_table) begin
    if (write_a) begin
      request_i <= next_i[0];
      request_q <= next_q[0];
    end
    else if (write_b) begin
      request_i <= out_i[1];
      request_q <= out_q[1];
    end
  end

  for (genvar lane = 0; lane < NB2; lane++) begin : g_lane
    assign ext_en[lane] = request_en[lane];
    assign ext_we[lane] = request_we;
    assign ext_addr[AW*lane +: AW] = request_addr;
    for (genvar slot = 0; slot < 4; slot++) begin : g_slot
      assign ext_wdata[256*lane+64*slot +: 32] = 32'(request_i[slot]);
      assign ext_wdata[256*lane+64*slot+32 +: 32] = 32'(request_q[slot]);
    end
  end


  // SHIFT DECISIONS
  // The magnitude bits of every result of a step are ORed per bin; when the
  // step's last result is in, the next cycle turns them into the shift.
  logic [14:0] magnitude [2];
  logic [14:0] stage_bits;
  logic        normalize_done;
  logic        stage_done;
  logic        finish;
  logic        finish_normalize;
  logic [2:0]  finish_stage;
  logic [6:0]  finish_local;
  logic [14:0] finish_bits;
  logic [3:0]  exponent_start;
  logic [1:0]  stage_shift;
  logic [1:0]  final_shift;
  logic [4:0]  bin_exponent [2];

  always_comb begin
    stage_bits = '0;
    stage_bits[0] = top_i[16] ^ top_i[17];
    stage_bits[0] |= top_q[16] ^ top_q[17];
    stage_bits[2:0] |= bottom_i[18:16] ^ {3{bottom_i[18]}};
    stage_bits[2:0] |= bottom_q[18:16] ^ {3{bottom_q[18]}};
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start || abort) begin
      magnitude[0] <= '0;
      magnitude[1] <= '0;
      finish <= 1'b0;
    end
    else begin
      for (int bin = 0; bin < 2; bin++) begin
        logic [14:0] bits;
        bits = (finish && finish_local[0] == bin[0]) ? '0 : magnitude[bin];
        if (tag_capture.valid && tag_capture.normalize && tag_capture.local_bin[0] == bin[0])
          bits |= normalize_bits;
        if (fly_out.valid && fly_out.local_bin[0] == bin[0])
          bits |= stage_bits;
        magnitude[bin] <= bits;
      end
      finish <= normalize_done || stage_done;
    end
  end

  assign normalize_done = tag_capture.valid && tag_capture.normalize && (tag_capture.item == 4'd15);
  assign stage_done = write_a && fly_out.last;

  always_ff @(posedge clk) begin
    if (normalize_done) begin
      finish_normalize <= 1'b1;
      finish_local <= tag_capture.local_bin;
    end
    else if (stage_done) begin
      finish_normalize <= 1'b0;
      finish_stage <= fly_out.stage;
      finish_local <= fly_out.local_bin;
    end
  end

  always_comb begin
    finish_bits = magnitude[finish_local[0]];
    exponent_start = '0;
    for (int bit_index = 0; bit_index < 15; bit_index++) begin
      if (finish_bits[bit_index])
        exponent_start = 4'(bit_index + 1);
    end
    stage_shift = (|finish_bits[14:1]) ? 2'd2 : {1'b0, finish_bits[0]};
    final_shift = (|finish_bits[14:2]) ? 2'd2 : {1'b0, finish_bits[1]};
  end

  always_ff @(posedge gclk_table) begin
    if (finish) begin
      if (finish_normalize) begin
        bin_shift[finish_local[0]] <= exponent_start;
        bin_exponent[finish_local[0]] <= 5'(exponent_start);
      end
      else if (finish_stage != 3'd5) begin
        bin_shift[finish_local[0]] <= 4'(stage_shift);
        bin_exponent[finish_local[0]] <= bin_exponent[finish_local[0]] + 5'(stage_shift);
      end
    end
  end

  // SCHEDULE CHECKS
  // Reads and writes share the port and a write is never delayed. A normalize
  // pass ends at least 16 cycles after the stage before it, so the two kinds
  // of step end never meet in one cycle.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(issue && write_next));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(normalize_done && stage_done));

  // EXPONENT TABLE
  logic [6:0] table_entry [128];
  logic [6:0] table_local;

  always_ff @(posedge gclk_table) begin
    if (finish && !finish_normalize && finish_stage == 3'd5)
      table_entry[finish_local] <= {bin_exponent[finish_local[0]] + 5'(final_shift), final_shift};
  end

  // The range is registered at the unit, so that its run along the strip
  // and the table's select take a cycle each.
  logic [7:0] range_q;

  always_ff @(posedge clk) begin
    range_q <= tab_range;
  end

  assign table_local = 7'((range_q >> BANK_LOG) << LANE_LOG) | 7'(range_q & 8'(NB2 - 1));

  always_ff @(posedge clk) begin
    {tab_exp, tab_shift} <= table_entry[table_local];
  end

  // STATUS
  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      busy <= 1'b0;
      done <= 1'b0;
    end
    else begin
      done <= final_write && !start;
      if (start)
        busy <= 1'b1;
      else if (final_write)
        busy <= 1'b0;
    end
  end

endmodule
