// AXI4-Lite protocol engine, register domain

module dlf_axil_slave (
  input  logic        reg_clk,
  input  logic        rst_n,
  input  logic        sync_n,

  // AXI4-Lite subordinate
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [17:0] s_axil_awaddr,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  input  logic [17:0] s_axil_araddr,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,

  // core domain state
  input  logic        core_sync_n,
  input  logic        core_idle,

  // request to the configuration engine, held until response
  output logic        request,
  output logic        request_write,
  output logic [17:2] request_address,
  output logic [31:0] request_wdata,
  output logic [3:0]  request_wstrb,
  input  logic        response,
  input  logic        response_error,
  input  logic [31:0] response_rdata
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_OFFER_WRITE,
    STATE_OFFER_READ,
    STATE_WAIT,
    STATE_RESPOND
  } state_t;

  state_t state;
  logic   output_rst_n;
  logic   may_accept;
  logic   take_write;
  logic   take_read;
  logic   write_done;
  logic   read_done;
  logic   finish;
  logic   finish_error;

  // Ready and valid outputs clear with the synchronised reset, one edge ahead
  // of the engine, so no handshake completes while the engine is in reset.
  assign output_rst_n = sync_n && rst_n;

  // accept only while the core side is out of reset and idle
  assign may_accept = (state == STATE_IDLE) && core_sync_n && core_idle;
  assign take_write = may_accept && s_axil_awvalid && s_axil_wvalid;
  assign take_read = may_accept && !take_write && s_axil_arvalid;

  assign write_done = s_axil_bvalid && s_axil_bready;
  assign read_done = s_axil_rvalid && s_axil_rready;

  // end a waiting access on a response or on a core reset
  assign finish = (state == STATE_WAIT) && (response || !core_sync_n);
  assign finish_error = !core_sync_n || response_error;

  // step through one access
  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      request <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (take_write) begin
            state <= STATE_OFFER_WRITE;
          end else if (take_read) begin
            state <= STATE_OFFER_READ;
          end
        end
        STATE_OFFER_WRITE: begin
          if (s_axil_awvalid && s_axil_wvalid) begin
            state <= STATE_WAIT;
            request <= 1'b1;
          end else begin
            state <= STATE_IDLE;
          end
        end
        STATE_OFFER_READ: begin
          if (s_axil_arvalid) begin
            state <= STATE_WAIT;
            request <= 1'b1;
          end else begin
            state <= STATE_IDLE;
          end
        end
        STATE_WAIT: begin
          if (finish) begin
            state <= STATE_RESPOND;
            request <= 1'b0;
          end
        end
        default: begin
          if (write_done || read_done) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // capture the address and data at the handshake
  always_ff @(posedge reg_clk) begin
    if (state == STATE_OFFER_WRITE) begin
      request_write <= 1'b1;
      request_address <= s_axil_awaddr[17:2];
      request_wdata <= s_axil_wdata;
      request_wstrb <= s_axil_wstrb;
    end else if (state == STATE_OFFER_READ) begin
      request_write <= 1'b0;
      request_address <= s_axil_araddr[17:2];
    end
  end

  // drive ready for one cycle
  always_ff @(posedge reg_clk) begin
    if (!output_rst_n) begin
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
      s_axil_arready <= 1'b0;
    end else begin
      s_axil_awready <= take_write;
      s_axil_wready <= take_write;
      s_axil_arready <= take_read;
    end
  end

  // drive the response
  always_ff @(posedge reg_clk) begin
    if (!output_rst_n) begin
      s_axil_bvalid <= 1'b0;
      s_axil_rvalid <= 1'b0;
      s_axil_bresp <= RESP_OKAY;
      s_axil_rresp <= RESP_OKAY;
    end else if (finish) begin
      s_axil_bvalid <= request_write;
      s_axil_rvalid <= !request_write;
      s_axil_bresp <= finish_error ? RESP_SLVERR : RESP_OKAY;
      s_axil_rresp <= finish_error ? RESP_SLVERR : RESP_OKAY;
    end else begin
      s_axil_bvalid <= s_axil_bvalid && !s_axil_bready;
      s_axil_rvalid <= s_axil_rvalid && !s_axil_rready;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (finish) begin
      s_axil_rdata <= finish_error ? 32'd0 : response_rdata;
    end
  end

endmodule
