// Lane framer that aligns a PHY lane to its sync pattern and fills the elastic buffer.
module rda_lane_framer #(
  parameter bit LANE = 1'b0                  // header lane bit, 0 for a, 1 for b
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] rx_data,
  input  logic        wr_ready,
  input  logic        wr_full,
  output logic        wr_en,
  output logic [17:0] wr_data,
  output logic        locked
);

  localparam logic [31:0] SYNC_PATTERN = 32'hF628_1D3B;
  localparam logic [15:0] SYNC_FIRST   = 16'hF628;
  localparam logic [15:0] SYNC_SECOND  = 16'h1D3B;
  localparam logic [15:0] IDLE_WORD    = 16'hAAAA;

  localparam logic [1:0] KIND_PAYLOAD = 2'd0;
  localparam logic [1:0] KIND_HEADER  = 2'd1;
  localparam logic [1:0] KIND_ABORT   = 2'd2;

  localparam logic [1:0] REASON_LOCK     = 2'd0;
  localparam logic [1:0] REASON_OVERFLOW = 2'd1;
  localparam logic [1:0] REASON_HEADER   = 2'd2;

  typedef enum logic [2:0] {
    HUNT,
    HEADER,
    PAYLOAD,
    IDLE,
    SKIP                                     // rest of a dropped chirp
  } state_t;

  state_t      state;
  logic [15:0] word_now;                     // newest PHY word
  logic [15:0] word_last;
  logic [15:0] word_oldest;
  logic [3:0]  offset;
  logic [9:0]  payload_count;
  logic        sync_first_seen;              // last idle word was SYNC_FIRST
  logic        abort_pending;
  logic [1:0]  abort_reason;

  logic [47:0] window;
  logic [15:0] sync_match;
  logic [3:0]  match_offset;
  logic        sync_any;
  logic [15:0] aligned;
  logic        header_good;
  logic        abort_held;
  logic        last_word;
  logic        need_write;
  logic        write_lost;
  logic        idle_ok;

  // WORD WINDOW
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_now    <= '0;
      word_last   <= '0;
      word_oldest <= '0;
    end
    else begin
      word_now    <= rx_data;
      word_last   <= word_now;
      word_oldest <= word_last;
    end
  end

  assign window = {word_oldest, word_last, word_now};

  // SYNC SEARCH
  // The sync pattern has no self-overlap, so at most one offset matches and
  // the offset is encoded by OR-ing the match positions.
  always_comb begin
    match_offset = '0;
    for (int k = 0; k < 16; k++) begin
      sync_match[k] = window[47-k -: 32] == SYNC_PATTERN;
      if (sync_match[k])
        match_offset = match_offset | 4'(k);
    end
  end

  assign sync_any = |sync_match;
  assign aligned  = window[31-offset -: 16];

  // WORD CHECKS
  assign header_good = !(^aligned) && aligned[5] == LANE;
  assign idle_ok     = aligned == IDLE_WORD || aligned == SYNC_FIRST;

  assign abort_held = abort_pending & wr_ready & wr_full;
  assign last_word  = payload_count == 10'd1023;

  // BUFFER WRITE
  always_comb begin
    need_write = 1'b0;
    wr_data    = {KIND_ABORT, 14'd0, abort_reason};
    case (state)
      HEADER: begin
        need_write = abort_pending | header_good;
        if (!abort_pending)
          wr_data = {KIND_HEADER, aligned};
      end
      PAYLOAD: begin
        need_write = 1'b1;
        wr_data    = {KIND_PAYLOAD, aligned};
      end
      default: begin
        need_write = abort_pending;
      end
    endcase
  end

  assign wr_en      = need_write & wr_ready & !wr_full;
  assign write_lost = need_write & wr_ready & wr_full;

  // FRAMING STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state           <= HUNT;
      offset          <= '0;
      locked          <= 1'b0;
      payload_count   <= '0;
      sync_first_seen <= 1'b0;
      abort_pending   <= 1'b0;
      abort_reason    <= REASON_LOCK;
    end
    else begin
      // Pending abort, cleared once written or when the core side is in reset.
      if (abort_pending && (!wr_ready || !wr_full))
        abort_pending <= 1'b0;

      case (state)
        HUNT: begin
          if (sync_any) begin
            offset <= match_offset;
            locked <= 1'b1;
            state  <= HEADER;
          end
        end

        // An abort that still waits for room drops this chirp unread, so it
        // reaches the buffer ahead of any later header.
        HEADER: begin
          payload_count <= '0;
          if (abort_pending) begin
            state <= SKIP;
          end
          else if (!header_good) begin
            abort_pending <= 1'b1;
            abort_reason  <= REASON_HEADER;
            state         <= SKIP;
          end
          else if (!wr_ready) begin
            state <= SKIP;
          end
          else if (write_lost) begin
            abort_pending <= 1'b1;
            abort_reason  <= REASON_OVERFLOW;
            state         <= SKIP;
          end
          else begin
            state <= PAYLOAD;
          end
        end

        PAYLOAD: begin
          payload_count <= payload_count + 10'd1;
          if (write_lost) begin
            abort_pending <= 1'b1;
            abort_reason  <= REASON_OVERFLOW;
          end

          if (last_word) begin
            sync_first_seen <= 1'b0;
            state           <= IDLE;
          end
          else if (!wr_ready || write_lost) begin
            state <= SKIP;
          end
        end

        // The dropped chirp's payload is counted out at the locked offset, so
        // that idle after it is checked and a lane that came back at another
        // offset loses lock.
        SKIP: begin
          payload_count <= payload_count + 10'd1;
          if (last_word) begin
            sync_first_seen <= 1'b0;
            state           <= IDLE;
          end
        end

        // Idle, and the unused state codes. Both sync words must fall inside
        // idle, and a first sync word must be followed by the second. An abort
        // still held at a loss of lock keeps its own reason, which deskew counts.
        default: begin
          sync_first_seen <= aligned == SYNC_FIRST;
          if (sync_first_seen && aligned == SYNC_SECOND) begin
            state <= HEADER;
          end
          else if (sync_first_seen || !idle_ok) begin
            locked        <= 1'b0;
            abort_pending <= 1'b1;
            state         <= HUNT;
            if (!abort_held)
              abort_reason <= REASON_LOCK;
          end
        end
      endcase
    end
  end

endmodule
