// Map readout on AXI4-Stream, with the map cleared behind the stream.
module rda_axis_out #(
  parameter int NUM_BANKS = 4
) (
  input  logic                                          clk,
  input  logic                                          rst_n,
  input  logic                                          start,
  input  logic                                          abort,
  input  logic [3:0]                                    frame_num,
  output logic                                          busy,
  output logic                                          done,

  // BANK ACCESS PORTS
  output logic [NUM_BANKS-1:0]                          ext_en,
  output logic [NUM_BANKS-1:0]                          ext_we,
  output logic [NUM_BANKS*(12-$clog2(NUM_BANKS))-1:0]   ext_addr,
  output logic [NUM_BANKS*256-1:0]                      ext_wdata,
  output logic [NUM_BANKS*2-1:0]                        ext_slot,    // cell of the word, with each read
  input  logic [NUM_BANKS*64-1:0]                       ext_rcell,   // each bank's cell of its read word

  // EXPONENT TABLES
  output logic [7:0]                                    tab_range,
  input  logic [4:0]                                    tab_exp0,
  input  logic [1:0]                                    tab_shift0,
  input  logic [4:0]                                    tab_exp1,
  input  logic [1:0]                                    tab_shift1,

  // STREAM
  output logic [63:0]                                   m_axis_tdata,
  output logic                                          m_axis_tvalid,
  output logic                                          m_axis_tlast,
  input  logic                                          m_axis_tready
);

  localparam int BANK_LOG = $clog2(NUM_BANKS);
  localparam int AW       = 12 - BANK_LOG;
  localparam int ROW_BITS = 8 - BANK_LOG;

  // The top passes the bank requests, the read data, tab_range and the table
  // answers through one register stage each, and each FFT unit registers
  // the range, which puts read data and the table answer four cycles after
  // their request registers.
  // A beat is counted from its read request until it is accepted. Eight cover
  // the seven cycles from request to the output register, so the stream
  // keeps one beat a cycle while m_axis_tready is high.
  localparam int CREDITS = 8;
  localparam int STORE   = CREDITS - 1;

  if (NUM_BANKS != 2 && NUM_BANKS != 4 && NUM_BANKS != 8) begin : g_bad_banks
    $error("rda_axis_out: NUM_BANKS must be 2, 4 or 8");
  end

  // READ ORDER
  // Doppler bin k lies at position bitrev6(k): word {k[0], k[1], k[2], k[3]},
  // slot {k[4], k[5]}.
  logic                reading;
  logic [7:0]          cursor_range;
  logic [5:0]          cursor_doppler;
  logic [BANK_LOG-1:0] cursor_bank;
  logic [ROW_BITS-1:0] cursor_row;
  logic [3:0]          cursor_word;
  logic [1:0]          cursor_slot;
  logic [3:0]          credit_count;
  logic                zero_busy;
  logic [BANK_LOG-1:0] zero_bank;
  logic [ROW_BITS-1:0] zero_row;
  logic [3:0]          zero_word;
  logic                issue;
  logic                pop;

  assign cursor_bank = cursor_range[BANK_LOG-1:0];
  assign cursor_row = cursor_range[7:BANK_LOG];
  assign cursor_word = {cursor_doppler[0], cursor_doppler[1], cursor_doppler[2], cursor_doppler[3]};
  assign cursor_slot = {cursor_doppler[4], cursor_doppler[5]};
  assign issue = reading && !abort && (credit_count < 4'(CREDITS)) && !(zero_busy && zero_bank == cursor_bank);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      cursor_range <= '0;
      cursor_doppler <= '0;
    end
    else if (abort) begin
      reading <= 1'b0;
    end
    else if (start && !busy) begin
      reading <= 1'b1;
      cursor_range <= '0;
      cursor_doppler <= '0;
    end
    else if (issue) begin
      cursor_doppler <= cursor_doppler + 6'd1;
      if (cursor_doppler == 6'd63) begin
        cursor_range <= cursor_range + 8'd1;
        if (cursor_range == 8'd255)
          reading <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || (start && !busy))
      credit_count <= '0;
    else
      credit_count <= credit_count + 4'(issue) - 4'(pop);
  end

  // ZEROING
  // The 16 words of a range bin are written to zero once its last read is
  // requested. The next bin lies in another bank, so its reads go on.
  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      zero_busy <= 1'b0;
      zero_word <= '0;
    end
    else if (issue && cursor_doppler == 6'd63) begin
      zero_busy <= 1'b1;
      zero_word <= '0;
    end
    else if (zero_busy) begin
      zero_word <= zero_word + 4'd1;
      if (zero_word == 4'd15)
        zero_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue && cursor_doppler == 6'd63) begin
      zero_bank <= cursor_bank;
      zero_row <= cursor_row;
    end
  end

  // REQUEST REGISTERS
  // A read names the cell of the word that it wants, so that each bank can
  // pick it out of its read word; a zeroing write leaves the slot alone.
  logic [AW-1:0] request_addr [NUM_BANKS];
  logic [1:0]    request_slot [NUM_BANKS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ext_en <= '0;
      ext_we <= '0;
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        request_addr[bank] <= '0;
        request_slot[bank] <= '0;
      end
    end
    else begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        ext_en[bank] <= 1'b0;
        ext_we[bank] <= 1'b0;
        if (zero_busy && zero_bank == BANK_LOG'(bank)) begin
          ext_en[bank] <= 1'b1;
          ext_we[bank] <= 1'b1;
          request_addr[bank] <= {zero_row, zero_word};
        end
        else if (issue && cursor_bank == BANK_LOG'(bank)) begin
          ext_en[bank] <= 1'b1;
          request_addr[bank] <= {cursor_row, cursor_word};
          request_slot[bank] <= cursor_slot;
        end
      end
    end
  end

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
    assign ext_addr[AW*bank +: AW] = request_addr[bank];
    assign ext_slot[2*bank +: 2] = request_slot[bank];
  end

  assign ext_wdata = '0;

  // READ TAGS
  typedef struct packed {
    logic                valid;
    logic                last_beat;   // range bin 255, Doppler bin 63
    logic [BANK_LOG-1:0] bank;
    logic [5:0]          doppler;
    logic [7:0]          range_bin;
    logic [4:0]          exponent;
    logic [1:0]          shift;
  } read_tag_t;

  read_tag_t tag_request;
  read_tag_t tag_sent;      // request in the top's stage
  read_tag_t tag_read;      // SRAM read
  read_tag_t tag_table;     // table answer in the unit
  read_tag_t tag_data;      // read data and table answer in the top's stage
  read_tag_t tag_beat;

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      tag_request <= '0;
      tag_sent <= '0;
      tag_read <= '0;
      tag_table <= '0;
      tag_data <= '0;
      tag_beat <= '0;
    end
    else begin
      tag_request.valid <= issue;
      tag_request.last_beat <= (cursor_range == 8'd255) && (cursor_doppler == 6'd63);
      tag_request.bank <= cursor_bank;
      tag_request.doppler <= cursor_doppler;
      tag_request.range_bin <= cursor_range;
      tag_request.exponent <= '0;
      tag_request.shift <= '0;
      tag_sent <= tag_request;
      tag_read <= tag_sent;
      tag_table <= tag_read;
      tag_data <= tag_table;
      tag_beat <= tag_data;
      if (tag_data.range_bin[BANK_LOG-1]) begin
        tag_beat.exponent <= tab_exp1;
        tag_beat.shift <= tab_shift1;
      end
      else begin
        tag_beat.exponent <= tab_exp0;
        tag_beat.shift <= tab_shift0;
      end
    end
  end

  // tab_range follows the read requests, so the table answer for a beat
  // arrives with its read data.
  always_ff @(posedge clk) begin
    if (!rst_n)
      tab_range <= '0;
    else if (issue)
      tab_range <= cursor_range;
  end

  // READ DATA
  logic [63:0]        read_cell;
  logic signed [18:0] cell_i;
  logic signed [18:0] cell_q;

  assign read_cell = ext_rcell[64*tag_data.bank +: 64];

  always_ff @(posedge clk) begin
    cell_i <= read_cell[18:0];
    cell_q <= read_cell[50:32];
  end

  // BEAT
  typedef struct packed {
    logic        last_beat;
    logic [7:0]  range_bin;
    logic [5:0]  doppler;
    logic [4:0]  exponent;
    logic [17:0] mantissa_q;
    logic [17:0] mantissa_i;
  } beat_t;

  beat_t beat_in;

  always_comb begin
    beat_in.last_beat = tag_beat.last_beat;
    beat_in.range_bin = tag_beat.range_bin;
    beat_in.doppler = tag_beat.doppler;
    beat_in.exponent = tag_beat.exponent;
    beat_in.mantissa_i = 18'(cell_i >>> tag_beat.shift);
    beat_in.mantissa_q = 18'(cell_q >>> tag_beat.shift);
  end

  // BEAT BUFFER
  // A beat goes straight to the output register when the buffer is empty.
  // The frame's last beat waits until its range bin is zeroed, so that the
  // map is clear when done is seen.
  // The buffer's pointers are one-hot, so the read is an AND-OR of its
  // entries and no index can pass its end.
  beat_t            store [STORE];
  logic [STORE-1:0] store_read;
  logic [STORE-1:0] store_write;
  logic [2:0]       store_count;
  beat_t            store_head;
  beat_t            candidate;
  logic             candidate_stored;
  logic             candidate_ready;
  logic             out_free;
  logic             take;
  logic             store_push;
  logic             out_last_beat;
  logic [3:0]       frame;
  logic             aborting;

  always_comb begin
    store_head = '0;
    for (int entry = 0; entry < STORE; entry++) begin
      if (store_read[entry])
        store_head |= store[entry];
    end
  end

  assign candidate_stored = (store_count != '0);
  assign candidate = candidate_stored ? store_head : beat_in;
  assign candidate_ready = (candidate_stored || tag_beat.valid) && !(candidate.last_beat && zero_busy);
  assign out_free = !m_axis_tvalid || m_axis_tready;
  assign pop = m_axis_tvalid && m_axis_tready;
  assign take = out_free && candidate_ready && !aborting && !abort;
  assign store_push = tag_beat.valid && !(take && !candidate_stored);

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      store_read <= STORE'(1);
      store_write <= STORE'(1);
      store_count <= '0;
    end
    else begin
      if (store_push)
        store_write <= {store_write[STORE-2:0], store_write[STORE-1]};
      if (take && candidate_stored)
        store_read <= {store_read[STORE-2:0], store_read[STORE-1]};
      store_count <= store_count + 3'(store_push) - 3'(take && candidate_stored);
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < STORE; entry++) begin
      if (store_push && store_write[entry])
        store[entry] <= beat_in;
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast <= 1'b0;
      out_last_beat <= 1'b0;
    end
    else if (take) begin
      m_axis_tvalid <= 1'b1;
      m_axis_tlast <= (candidate.doppler == 6'd63);
      out_last_beat <= candidate.last_beat;
    end
    else if (out_free) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast <= 1'b0;
      out_last_beat <= 1'b0;
    end
  end

  // The data register is cleared in reset only, so that the stream never
  // shows an unknown value, and otherwise holds the last beat.
  always_ff @(posedge clk) begin
    if (!rst_n)
      m_axis_tdata <= '0;
    else if (take)
      m_axis_tdata <= {4'd0, frame, candidate.range_bin, candidate.doppler, 1'b0, candidate.exponent,
                       candidate.mantissa_q, candidate.mantissa_i};
  end

  // STATUS
  // After an abort only the beat on the bus is finished; busy falls once it
  // is accepted.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      aborting <= 1'b0;
      frame <= '0;
    end
    else begin
      done <= pop && out_last_beat;
      if (start && !busy) begin
        busy <= 1'b1;
        frame <= frame_num;
      end
      else if (pop && out_last_beat) begin
        busy <= 1'b0;
        aborting <= 1'b0;
      end
      else if (abort && busy) begin
        aborting <= 1'b1;
        if (!m_axis_tvalid || m_axis_tready)
          busy <= 1'b0;
      end
      else if (aborting && out_free) begin
        busy <= 1'b0;
        aborting <= 1'b0;
      end
    end
  end

endmodule
