// Lane deskew that pairs the two lanes' headers and passes each chirp's payload to unpack.
module rda_deskew (
  input  logic        clk,
  input  logic        rst_n,

  // LANE A BUFFER
  output logic        a_rd_en,
  input  logic [17:0] a_rd_data,
  input  logic        a_rd_empty,
  input  logic        a_peer_reset,

  // LANE B BUFFER
  output logic        b_rd_en,
  input  logic [17:0] b_rd_data,
  input  logic        b_rd_empty,
  input  logic        b_peer_reset,

  // UNPACK
  output logic        a_valid,
  input  logic        a_ready,
  output logic [15:0] a_word,
  output logic        b_valid,
  input  logic        b_ready,
  output logic [15:0] b_word,
  output logic        chirp_start,
  output logic [5:0]  chirp,
  output logic [3:0]  frame,
  output logic        chirp_abort,
  input  logic        chirp_done,             // last bin accepted this cycle

  // EVENTS, PER CYCLE
  output logic [1:0]  ev_lost,
  output logic [1:0]  ev_bad_header,
  output logic [1:0]  ev_mismatch,
  output logic [1:0]  ev_overflow
);

  localparam logic [1:0] KIND_PAYLOAD = 2'd0;
  localparam logic [1:0] KIND_HEADER  = 2'd1;
  localparam logic [1:0] KIND_ABORT   = 2'd2;

  localparam logic [1:0] REASON_OVERFLOW = 2'd1;
  localparam logic [1:0] REASON_HEADER   = 2'd2;

  localparam int HEADER_WAIT = 64;           // core cycles

  logic        active;                        // chirp started, last bin not out
  logic [10:0] a_count;                       // payload words passed on
  logic [10:0] b_count;
  logic [$clog2(HEADER_WAIT)-1:0] wait_count;

  logic        a_header;
  logic        b_header;
  logic        a_payload;
  logic        b_payload;
  logic        a_other;
  logic        b_other;
  logic        a_needed;
  logic        b_needed;
  logic        headers_match;
  logic        a_discard;
  logic        b_discard;
  logic        lone_header;
  logic        wait_over;
  logic        lost;

  logic        a_overflow;
  logic        b_overflow;
  logic        a_bad_header;
  logic        b_bad_header;

  // HEAD ENTRIES
  assign a_header  = !a_rd_empty && a_rd_data[17:16] == KIND_HEADER;
  assign b_header  = !b_rd_empty && b_rd_data[17:16] == KIND_HEADER;
  assign a_payload = !a_rd_empty && a_rd_data[17:16] == KIND_PAYLOAD;
  assign b_payload = !b_rd_empty && b_rd_data[17:16] == KIND_PAYLOAD;
  assign a_other   = !a_rd_empty && a_rd_data[17:16] != KIND_PAYLOAD;
  assign b_other   = !b_rd_empty && b_rd_data[17:16] != KIND_PAYLOAD;

  assign headers_match = a_rd_data[15:6] == b_rd_data[15:6];

  // CHIRP IN PROGRESS
  // A lane is read only while its chirp still owes payload, so the next
  // chirp's entries on an early lane wait until this chirp is done.
  assign a_needed = active & !a_count[10];
  assign b_needed = active & !b_count[10];

  assign a_valid = a_needed & a_payload;
  assign b_valid = b_needed & b_payload;
  assign a_word  = a_rd_data[15:0];
  assign b_word  = b_rd_data[15:0];

  assign lost = active & !chirp_done
              & ((a_needed & a_other) | (b_needed & b_other) | a_peer_reset | b_peer_reset);

  assign chirp_abort = lost;

  // HEADER PAIRING
  assign lone_header = !active & (a_header ^ b_header);
  assign wait_over   = lone_header & wait_count == ($bits(wait_count))'(HEADER_WAIT - 1);
  assign chirp_start = !active & a_header & b_header & headers_match;
  assign chirp       = a_rd_data[15:10];
  assign frame       = a_rd_data[9:6];

  // Outside a chirp every entry other than a header is read and dropped.
  assign a_discard = !active & !a_rd_empty & (!a_header | b_header | wait_over);
  assign b_discard = !active & !b_rd_empty & (!b_header | a_header | wait_over);

  assign a_rd_en = (a_valid & a_ready) | a_discard;
  assign b_rd_en = (b_valid & b_ready) | b_discard;

  // ABORT REASONS
  assign a_overflow   = a_discard & a_rd_data[17:16] == KIND_ABORT & a_rd_data[1:0] == REASON_OVERFLOW;
  assign b_overflow   = b_discard & b_rd_data[17:16] == KIND_ABORT & b_rd_data[1:0] == REASON_OVERFLOW;
  assign a_bad_header = a_discard & a_rd_data[17:16] == KIND_ABORT & a_rd_data[1:0] == REASON_HEADER;
  assign b_bad_header = b_discard & b_rd_data[17:16] == KIND_ABORT & b_rd_data[1:0] == REASON_HEADER;

  // STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active     <= 1'b0;
      a_count    <= '0;
      b_count    <= '0;
      wait_count <= '0;
    end
    else begin
      if (chirp_start) begin
        active  <= 1'b1;
        a_count <= '0;
        b_count <= '0;
      end
      else if (lost || chirp_done) begin
        active <= 1'b0;
      end
      else begin
        if (a_valid && a_ready)
          a_count <= a_count + 11'd1;
        if (b_valid && b_ready)
          b_count <= b_count + 11'd1;
      end

      if (lone_header && !wait_over)
        wait_count <= wait_count + 1'b1;
      else
        wait_count <= '0;
    end
  end

  // EVENT COUNTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_lost       <= '0;
      ev_bad_header <= '0;
      ev_mismatch   <= '0;
      ev_overflow   <= '0;
    end
    else begin
      ev_lost       <= {1'b0, lost};
      ev_bad_header <= {1'b0, a_bad_header} + {1'b0, b_bad_header};
      ev_mismatch   <= {1'b0, (!active & a_header & b_header & !headers_match) | wait_over};
      ev_overflow   <= {1'b0, a_overflow} + {1'b0, b_overflow};
    end
  end

endmodule
