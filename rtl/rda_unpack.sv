// Unpack of four words from each lane into one range bin of four complex samples.
module rda_unpack (
  input  logic         clk,
  input  logic         rst_n,

  // DESKEW
  input  logic         a_valid,
  output logic         a_ready,
  input  logic [15:0]  a_word,
  input  logic         b_valid,
  output logic         b_ready,
  input  logic [15:0]  b_word,
  input  logic         chirp_start,
  input  logic [5:0]   chirp,
  input  logic [3:0]   frame,
  input  logic         link_abort,           // deskew drops the chirp
  output logic         chirp_done,

  // ROTATOR AND TRACKER
  output logic         bin_valid,
  input  logic         bin_ready,
  output logic         bin_first,
  output logic         bin_last,
  output logic [7:0]   bin_range,
  output logic [5:0]   bin_chirp,
  output logic [3:0]   bin_frame,
  output logic [127:0] bin_sample,
  output logic         chirp_abort
);

  logic       active;
  logic       started;                        // first bin accepted
  logic [2:0] a_count;                        // words of this bin, 0 to 4
  logic [2:0] b_count;
  logic       a_take;
  logic       b_take;
  logic       bin_accept;

  assign a_ready = active & !a_count[2];
  assign b_ready = active & !b_count[2];
  assign a_take  = a_valid & a_ready;
  assign b_take  = b_valid & b_ready;

  assign bin_valid  = a_count[2] & b_count[2];
  assign bin_accept = bin_valid & bin_ready;
  assign bin_first  = bin_range == 8'd0;
  assign bin_last   = bin_range == 8'd255;
  assign chirp_done = bin_accept & bin_last;

  // BIN CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active      <= 1'b0;
      started     <= 1'b0;
      a_count     <= '0;
      b_count     <= '0;
      bin_range   <= '0;
      bin_chirp   <= '0;
      bin_frame   <= '0;
      chirp_abort <= 1'b0;
    end
    else begin
      // Deskew never drops a chirp in the cycle of its last bin.
      chirp_abort <= link_abort & (started | (bin_accept & bin_first));

      if (chirp_start) begin
        active    <= 1'b1;
        started   <= 1'b0;
        bin_range <= '0;
        bin_chirp <= chirp;
        bin_frame <= frame;
      end
      else if (link_abort || chirp_done) begin
        active  <= 1'b0;
        started <= 1'b0;
      end
      else if (bin_accept) begin
        started   <= 1'b1;
        bin_range <= bin_range + 8'd1;
      end

      if (chirp_start || link_abort || bin_accept) begin
        a_count <= '0;
        b_count <= '0;
      end
      else begin
        if (a_take)
          a_count <= a_count + 3'd1;
        if (b_take)
          b_count <= b_count + 3'd1;
      end
    end
  end

  // SAMPLE REGISTER
  // Lane a fills channels 0 and 1, lane b channels 2 and 3, I before Q.
  always_ff @(posedge clk) begin
    if (a_take) begin
      case (a_count[1:0])
        2'd0: bin_sample[15:0] <= a_word;
        2'd1: bin_sample[31:16] <= a_word;
        2'd2: bin_sample[47:32] <= a_word;
        default: bin_sample[63:48] <= a_word;
      endcase
    end
    if (b_take) begin
      case (b_count[1:0])
        2'd0: bin_sample[79:64] <= b_word;
        2'd1: bin_sample[95:80] <= b_word;
        2'd2: bin_sample[111:96] <= b_word;
        default: bin_sample[127:112] <= b_word;
      endcase
    end
  end

endmodule
