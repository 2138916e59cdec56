// Configuration engine, core domain

module dlf_config
  import dlf_lane_pkg::*;
(
  input  logic             core_clk,
  input  logic             rst_n,

  // request from the protocol engine, held until response
  input  logic             request,
  input  logic             request_write,
  input  logic [17:2]      request_address,
  input  logic [31:0]      request_wdata,
  input  logic [3:0]       request_wstrb,
  output logic             response,
  output logic             response_error,
  output logic [31:0]      response_rdata,
  output logic             idle,

  // top registers and memory clear
  input  logic [31:0]      dropped,
  output logic             clear_block,

  // lane requests towards the north band
  output logic [LANES-1:0] lane_valid,
  output logic             lane_write,
  output logic [12:0]      lane_address,
  output logic [31:0]      lane_wdata,
  output logic [3:0]       lane_wstrb,

  // lane completions from the north band
  input  logic [LANES-1:0] lane_done,
  input  logic [LANES-1:0] lane_error,
  input  logic [31:0]      west_rdata,
  input  logic [31:0]      east_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h444C_4601;
  localparam logic [12:0] CLEAR_WORD = 13'h0408;
  localparam int WEST_LANES = LANES / 2;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_DECODE,
    STATE_ISSUE,
    STATE_WAIT,
    STATE_RESPOND
  } state_t;

  state_t           state;
  logic             command_write;
  logic [17:2]      command_address;
  logic             clear_request;
  logic             clear_running;

  logic             lane_hit;
  logic             broadcast_hit;
  logic             top_hit;
  logic [LANES-1:0] target;
  logic [31:0]      top_rdata;
  logic [31:0]      params;

  logic [LANES-1:0] pending;
  logic [LANES-1:0] pending_next;
  logic             error_seen;

  // recognise a memory clear as soon as it is offered
  assign clear_request = request_write
    && (request_address[17:15] < 3'(LANES) || request_address[17:13] == 5'b11000)
    && request_address[14:2] == CLEAR_WORD;

  assign clear_block = clear_running || (state == STATE_IDLE && request && clear_request);

  // decode the captured address
  assign lane_hit = command_address[17:15] < 3'(LANES);
  assign broadcast_hit = command_address[17:13] == 5'b11000;
  assign top_hit = command_address[17:4] == 14'h3F00 && command_address[3:2] != 2'd3;

  always_comb begin
    target = '0;
    if (lane_hit) begin
      target[command_address[17:15]] = 1'b1;
    end else if (broadcast_hit && command_write) begin
      target = '1;
    end else if (broadcast_hit) begin
      target[0] = 1'b1;
    end
  end

  assign params = {16'd0, 4'(LANES), 4'(PASSES), 3'd0, 5'(MULTIPLIERS)};

  always_comb begin
    case (command_address[3:2])
      2'd0: top_rdata = ID_VALUE;
      2'd1: top_rdata = params;
      default: top_rdata = dropped;
    endcase
  end

  // collect completions
  assign pending_next = pending & ~lane_done;

  // step through one access
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      pending <= '0;
      lane_valid <= '0;
      clear_running <= 1'b0;
      error_seen <= 1'b0;
    end else begin
      lane_valid <= '0;
      case (state)
        STATE_IDLE: begin
          if (request) begin
            state <= STATE_DECODE;
            clear_running <= clear_request;
            error_seen <= 1'b0;
          end
        end
        STATE_DECODE: begin
          pending <= target;
          if (target != '0) begin
            state <= STATE_ISSUE;
          end else begin
            state <= STATE_RESPOND;
            error_seen <= !top_hit;
          end
        end
        STATE_ISSUE: begin
          lane_valid <= pending;
          state <= STATE_WAIT;
        end
        STATE_WAIT: begin
          pending <= pending_next;
          error_seen <= error_seen || |(lane_done & lane_error & pending);
          if (pending_next == '0) begin
            state <= STATE_RESPOND;
            clear_running <= 1'b0;
          end
        end
        default: begin
          if (!request) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // capture the request
  always_ff @(posedge core_clk) begin
    if (state == STATE_IDLE && request) begin
      command_write <= request_write;
      command_address <= request_address;
      lane_wdata <= request_wdata;
      lane_wstrb <= request_wstrb;
    end
  end

  assign lane_write = command_write;
  assign lane_address = command_address[14:2];

  // hold read data for the response
  always_ff @(posedge core_clk) begin
    if (state == STATE_DECODE) begin
      response_rdata <= (top_hit && !command_write) ? top_rdata : 32'd0;
    end else if (state == STATE_WAIT) begin
      if (|(lane_done[WEST_LANES-1:0] & pending[WEST_LANES-1:0])) begin
        response_rdata <= west_rdata;
      end else if (|(lane_done[LANES-1:WEST_LANES] & pending[LANES-1:WEST_LANES])) begin
        response_rdata <= east_rdata;
      end
    end
  end

  assign response = (state == STATE_RESPOND);
  assign response_error = error_seen;
  assign idle = (state == STATE_IDLE);

endmodule
