// AHB-Lite slave on hclk that hands each register access to the core clock.
module rda_ahb_bridge (
  // HCLK SIDE
  input  logic        hclk,
  input  logic        hclk_rst_n,
  input  logic        hresetn,       // raw, at the pin
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  // CORE SIDE
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        bus_rst_core_n,  // hresetn in the core clock
  input  logic        core_ready,
  output logic        req,
  output logic        write,
  output logic [11:0] addr,
  output logic [31:0] wdata,
  input  logic        ack,
  input  logic [31:0] rdata
);

  // CROSSING REGISTERS
  logic        request_h;              // hclk level, four-phase
  logic        answer_c;               // core level, four-phase
  logic        ready_c;
  logic        request_c;
  logic        answer_h;
  logic        ready_h;
  logic        write_h;
  logic [11:0] addr_h;
  logic [31:0] wdata_h;
  logic [31:0] rdata_c;

  // The flag and answer synchronizers have no reset. A core reset then shows
  // up here only as a falling flag, and after hresetn both already carry the
  // core side's levels, so the first transfer is neither refused nor started
  // on a stale answer.
  rda_sync #(.WIDTH(1)) u_ready_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (ready_c),
    .q     (ready_h)
  );

  rda_sync #(.WIDTH(1)) u_answer_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (answer_c),
    .q     (answer_h)
  );

  // Either reset clears the core side, so that hresetn alone brings both
  // sides of the handshake to rest from any state.
  logic core_side_rst_n;

  assign core_side_rst_n = core_rst_n && bus_rst_core_n;

  rda_sync #(.WIDTH(1)) u_request_sync (
    .clk   (core_clk),
    .rst_n (core_side_rst_n),
    .d     (request_h),
    .q     (request_c)
  );

  // HCLK SIDE
  // HREADYOUT is high in reset, as AHB-Lite asks of every slave, and an
  // address phase inside the reset gets a zero-wait OKAY. The reset
  // synchronizer keeps the bridge in reset for two cycles after hresetn
  // rises, so an address phase seen then is held with HREADYOUT low and
  // started once the bridge is out of reset, rather than completing unseen.
  // The raw hresetn tells those two cycles from the reset itself.
  typedef enum logic [2:0] {
    HS_IDLE,
    HS_DATA,        // first data-phase cycle, write data captured
    HS_REST,        // previous handshake not yet back to rest
    HS_WAIT,        // request raised, waiting for the answer
    HS_ERROR        // first cycle of the ERROR response
  } bus_state_t;

  bus_state_t bus_state;
  bus_state_t bus_next;
  logic       transfer;
  logic       take;
  logic       shape_bad;
  logic       shape_bad_h;
  logic       held;
  logic       transfer_bad;
  logic       raise_request;
  logic       finish_ok;

  assign transfer = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign take = transfer && ahb_hreadyout;
  assign shape_bad = (ahb_hsize != 3'd2) || (ahb_haddr[1:0] != 2'b00);
  assign transfer_bad = (take ? shape_bad : shape_bad_h) || !ready_h;

  // Out of reset HREADYOUT is low only away from HS_IDLE, so HS_IDLE with
  // HREADYOUT low marks an address phase held from the release.
  assign held = (bus_state == HS_IDLE) && !ahb_hreadyout;

  always_comb begin
    bus_next = bus_state;
    raise_request = 1'b0;
    finish_ok = 1'b0;

    case (bus_state)
      HS_DATA, HS_REST: begin
        if (!ready_h)
          bus_next = HS_ERROR;
        else if (!answer_h) begin
          raise_request = 1'b1;
          bus_next = HS_WAIT;
        end
        else
          bus_next = HS_REST;
      end

      HS_WAIT: begin
        if (!ready_h)
          bus_next = HS_ERROR;
        else if (answer_h) begin
          finish_ok = 1'b1;
          bus_next = HS_IDLE;
        end
      end

      HS_ERROR: begin
        bus_next = HS_IDLE;
      end

      default: begin
        bus_next = HS_IDLE;
      end
    endcase

    // address phase, taken only while the bus is ready
    if (bus_next == HS_IDLE && (take || held))
      bus_next = transfer_bad ? HS_ERROR : HS_DATA;
  end

  always_ff @(posedge hclk) begin
    if (!hclk_rst_n) begin
      bus_state <= HS_IDLE;
      request_h <= 1'b0;
      // HREADYOUT alone records the held phase, so that a release close to
      // an edge is sampled by one flop and cannot both hold and answer it.
      ahb_hreadyout <= !(hresetn && (take || held));
      ahb_hresp <= 1'b0;
    end
    else begin
      bus_state <= bus_next;
      if (raise_request)
        request_h <= 1'b1;
      else if (bus_next != HS_WAIT)
        request_h <= 1'b0;
      ahb_hreadyout <= (bus_next == HS_IDLE);
      ahb_hresp <= (bus_next == HS_ERROR) || (bus_state == HS_ERROR);
    end
  end

  // Address and data stay unchanged from the address phase until the answer
  // is back, since the core side samples them without a synchronizer.
  always_ff @(posedge hclk) begin
    if (take) begin
      addr_h <= ahb_haddr;
      write_h <= ahb_hwrite;
      shape_bad_h <= shape_bad;
    end
    if (bus_state == HS_DATA)
      wdata_h <= ahb_hwdata;
  end

  always_ff @(posedge hclk) begin
    if (!hclk_rst_n)
      ahb_hrdata <= '0;
    else if (finish_ok && !write_h)
      ahb_hrdata <= rdata_c;
  end

  // CORE SIDE
  // An access already handed to the registers completes there under hresetn,
  // since they answer without the bridge. Its ack comes well inside the
  // minimum hresetn, so it never meets a later access.
  typedef enum logic [1:0] {
    CS_IDLE,
    CS_ACCESS,
    CS_ANSWER
  } core_state_t;

  core_state_t core_state;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      ready_c <= 1'b0;
    else
      ready_c <= core_ready;
  end

  always_ff @(posedge core_clk) begin
    if (!core_side_rst_n) begin
      core_state <= CS_IDLE;
      req <= 1'b0;
      answer_c <= 1'b0;
    end
    else begin
      req <= 1'b0;
      case (core_state)
        CS_IDLE: begin
          if (request_c) begin
            req <= 1'b1;
            core_state <= CS_ACCESS;
          end
        end

        CS_ACCESS: begin
          if (ack) begin
            answer_c <= 1'b1;
            core_state <= CS_ANSWER;
          end
        end

        CS_ANSWER: begin
          if (!request_c) begin
            answer_c <= 1'b0;
            core_state <= CS_IDLE;
          end
        end

        default: begin
          answer_c <= 1'b0;
          core_state <= CS_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_state == CS_IDLE && request_c) begin
      write <= write_h;
      addr <= addr_h;
      wdata <= wdata_h;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_state == CS_ACCESS && ack)
      rdata_c <= rdata;
  end

endmodule
