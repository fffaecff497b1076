// Input register with the accept check, and the west and east transport registers of one port.
module rda_port_bus #(
  parameter int PORT = 0
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        part_valid,
  input  logic [3:0]  part_frame,
  input  logic [7:0]  part_range,
  input  logic [5:0]  part_chirp,
  input  logic [31:0] part_i,
  input  logic [31:0] part_q,

  input  logic        accumulate,      // frame state is accumulate
  input  logic        port_enable,     // this port's PORT_EN bit of the frame
  input  logic [3:0]  frame_num,
  input  logic [6:0]  chirps,          // 4 to 64

  output logic        drop,

  output logic        west_valid,
  output logic [7:0]  west_range,
  output logic [5:0]  west_chirp,
  output logic [31:0] west_i,
  output logic [31:0] west_q,

  output logic        east_valid,
  output logic [7:0]  east_range,
  output logic [5:0]  east_chirp,
  output logic [31:0] east_i,
  output logic [31:0] east_q
);

  logic        in_valid;
  logic [3:0]  in_frame;
  logic [7:0]  in_range;
  logic [5:0]  in_chirp;
  logic [31:0] in_i;
  logic [31:0] in_q;
  logic        accept;

  // CYCLE 0: INPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n)
      in_valid <= 1'b0;
    else
      in_valid <= part_valid;
  end

  always_ff @(posedge clk) begin
    if (part_valid) begin
      in_frame <= part_frame;
      in_range <= part_range;
      in_chirp <= part_chirp;
      in_i     <= part_i;
      in_q     <= part_q;
    end
  end

  // ACCEPT CHECK
  assign accept = accumulate & port_enable & (in_frame == frame_num) & ({1'b0, in_chirp} < chirps);

  // CYCLE 1: TRANSPORT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_valid <= 1'b0;
      east_valid <= 1'b0;
      drop       <= 1'b0;
    end
    else begin
      west_valid <= in_valid & accept;
      east_valid <= in_valid & accept;
      drop       <= in_valid & ~accept;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid & accept) begin
      west_range <= in_range;
      west_chirp <= in_chirp;
      west_i     <= in_i;
      west_q     <= in_q;
      east_range <= in_range;
      east_chirp <= in_chirp;
      east_i     <= in_i;
      east_q     <= in_q;
    end
  end

endmodule
