// One register stage of the port register bus, request and answer.
module rda_cfg_pipe #(
  parameter int ANSWERS = 1
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // REQUEST
  input  logic                    req_in,
  input  logic                    write_in,
  input  logic [3:0]              addr_in,
  input  logic [31:0]             wdata_in,
  input  logic [7:0]              select_in,
  output logic                    req_out,
  output logic                    write_out,
  output logic [3:0]              addr_out,
  output logic [31:0]             wdata_out,
  output logic [7:0]              select_out,

  // ANSWER
  input  logic [ANSWERS-1:0]      ack_in,
  input  logic [32*ANSWERS-1:0]   rdata_in,
  output logic                    ack_out,
  output logic [31:0]             rdata_out
);

  // REQUEST STAGE
  always_ff @(posedge clk) begin
    if (!rst_n)
      req_out <= 1'b0;
    else
      req_out <= req_in;
  end

  always_ff @(posedge clk) begin
    if (req_in) begin
      write_out <= write_in;
      addr_out <= addr_in;
      wdata_out <= wdata_in;
      select_out <= select_in;
    end
  end

  // ANSWER STAGE
  // Only one access is in flight, so the answers are merged by AND-OR.
  logic [31:0] rdata_merged;

  always_comb begin
    rdata_merged = '0;
    for (int a = 0; a < ANSWERS; a++)
      rdata_merged = rdata_merged | (rdata_in[32*a +: 32] & {32{ack_in[a]}});
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      ack_out <= 1'b0;
    else
      ack_out <= |ack_in;
  end

  always_ff @(posedge clk) begin
    if (|ack_in)
      rdata_out <= rdata_merged;
  end

endmodule
