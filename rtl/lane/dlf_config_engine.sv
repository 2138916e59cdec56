// Lane configuration engine

module dlf_config_engine
  import dlf_lane_pkg::*;
(
  input  logic                core_clk,
  input  logic                rst_n,

  // configuration bus
  input  logic                cfg_valid,
  input  logic                cfg_write,
  input  logic [12:0]         cfg_addr,
  input  logic [31:0]         cfg_wdata,
  input  logic [3:0]          cfg_wstrb,
  output logic                cfg_done,
  output logic                cfg_error,
  output logic [31:0]         cfg_rdata,

  // channels in flight
  output logic [8:0]          query_channel,
  input  logic                channel_busy,
  input  logic                lane_busy,

  // weight macros
  output logic                weight_request,
  output logic                weight_write,
  output logic                weight_macro,
  output logic [5:0]          weight_row,
  output logic [255:0]        weight_wdata,
  input  logic                weight_grant,
  input  logic [1:0][255:0]   weight_rdata,

  // filter-state macros
  output logic                state_request,
  output logic                state_write,
  output logic                state_macro,
  output logic [7:0]          state_row,
  output logic [127:0]        state_wdata,
  input  logic                state_grant,
  input  logic [1:0][127:0]   state_rdata,

  // magnitude macros
  output logic                magnitude_request,
  output logic                magnitude_write,
  output logic [1:0]          magnitude_macro,
  output logic [7:0]          magnitude_row,
  output logic [127:0]        magnitude_wdata,
  input  logic                magnitude_grant,
  input  logic [3:0][127:0]   magnitude_rdata,

  // memory clear
  output logic                clear_write,
  output logic [7:0]          clear_row,

  // gain-set registers
  output logic [199:0]        gain_table
);

  typedef enum logic [2:0] {
    IDLE,
    ACCESS,
    MERGE,
    DRAIN,
    CLEAR
  } engine_state_t;

  engine_state_t engine_state;

  // port register and held request
  logic        port_valid;
  logic        port_write;
  logic [12:0] port_addr;
  logic [31:0] port_wdata;
  logic [3:0]  port_strb;
  logic        request_valid;
  logic        request_write;
  logic [12:0] request_addr;
  logic [31:0] request_wdata;
  logic [3:0]  request_strb;

  // decoded target
  logic        is_weight;
  logic        is_gain;
  logic        is_clear;
  logic        is_state;
  logic        is_magnitude;
  logic        is_memory;
  logic        is_mapped;
  logic [31:0] write_mask;

  // source words
  logic [255:0] weight_source;
  logic [127:0] state_source;
  logic [127:0] magnitude_source;
  logic [31:0]  read_word;
  logic         access_phase;
  logic         write_phase;
  logic         memory_grant;

  // gain-set registers
  logic [7:0][24:0] gain;
  logic [2:0]       gain_index;
  logic [31:0]      gain_word;
  logic [24:0]      gain_merged;

  // Register the port, then hold the request; the port register has no
  // enable so that cfg_valid drives no wide fanout in its half period.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      request_valid <= 1'b0;
    end else begin
      port_valid <= cfg_valid;
      request_valid <= port_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    port_write <= cfg_write;
    port_addr <= cfg_addr;
    port_wdata <= cfg_wdata;
    port_strb <= cfg_wstrb;
    if (port_valid) begin
      request_write <= port_write;
      request_addr <= port_addr;
      request_wdata <= port_wdata;
      request_strb <= port_strb;
    end
  end

  // Decode the lane map
  assign is_weight = (request_addr[12:10] == 3'b000);
  assign is_gain = (request_addr[12:3] == 10'h080);
  assign is_clear = (request_addr == 13'h0408);
  assign is_state = (request_addr[12:11] == 2'b01);
  assign is_magnitude = request_addr[12];
  assign is_memory = is_weight | is_state | is_magnitude;
  assign is_mapped = is_memory | is_gain | is_clear;

  assign weight_macro = request_addr[4];
  assign weight_row = {request_addr[9:5], request_addr[3]};
  assign state_macro = request_addr[10];
  assign state_row = request_addr[9:2];
  assign magnitude_macro = {request_addr[11], request_addr[2]};
  assign magnitude_row = request_addr[10:3];
  assign query_channel = is_state ? request_addr[10:2] : request_addr[11:3];

  // Expand the byte strobes
  for (genvar b = 0; b < 4; b++) begin : g_mask
    assign write_mask[8 * b +: 8] = {8{request_strb[b]}};
  end

  // Merge the written word into the word read one cycle before
  assign weight_source = weight_rdata[weight_macro];
  assign state_source = state_rdata[state_macro];
  assign magnitude_source = magnitude_rdata[magnitude_macro];

  for (genvar i = 0; i < 8; i++) begin : g_weight_merge
    assign weight_wdata[32 * i +: 32] = (request_addr[2:0] == 3'(i))
      ? (request_wdata & write_mask) | (weight_source[32 * i +: 32] & ~write_mask)
      : weight_source[32 * i +: 32];
  end

  for (genvar i = 0; i < 3; i++) begin : g_state_merge
    assign state_wdata[32 * i +: 32] = (request_addr[1:0] == 2'(i))
      ? (request_wdata & write_mask) | (state_source[32 * i +: 32] & ~write_mask)
      : state_source[32 * i +: 32];
  end

  // Write word 3 as profile index and gain set only; the lock flags stay and the rest is zero.
  assign state_wdata[103:96] = (request_addr[1:0] == 2'd3 && request_strb[0]) ? request_wdata[7:0] : state_source[103:96];
  assign state_wdata[106:104] = state_source[106:104];
  assign state_wdata[127:107] = '0;

  for (genvar i = 0; i < 4; i++) begin : g_magnitude_merge
    assign magnitude_wdata[32 * i +: 32] = (request_addr[1:0] == 2'(i))
      ? (request_wdata & write_mask) | (magnitude_source[32 * i +: 32] & ~write_mask)
      : magnitude_source[32 * i +: 32];
  end

  // Select the word returned by a read
  always_comb begin
    if (is_weight) begin
      read_word = weight_source[32 * request_addr[2:0] +: 32];
    end else if (!is_state) begin
      read_word = magnitude_source[32 * request_addr[1:0] +: 32];
    end else if (request_addr[1:0] == 2'd3) begin
      read_word = {21'd0, state_source[106:96]};
    end else begin
      read_word = state_source[32 * request_addr[1:0] +: 32];
    end
  end

  // Request a macro cycle: the read, then the write in the very next cycle. A
  // filter-state or magnitude word is touched only while its channel is out of
  // flight.
  assign access_phase = (engine_state == ACCESS);
  assign write_phase = (engine_state == MERGE) & request_write;

  assign weight_request = is_weight & (access_phase | write_phase);
  assign state_request = is_state & (access_phase | write_phase) & ~channel_busy;
  assign magnitude_request = is_magnitude & (access_phase | write_phase) & ~channel_busy;
  assign weight_write = write_phase;
  assign state_write = write_phase;
  assign magnitude_write = write_phase;
  assign memory_grant = weight_grant | state_grant | magnitude_grant;

  // Merge a gain-set write
  assign gain_index = request_addr[2:0];
  assign gain_word = {7'd0, gain[gain_index]};
  assign gain_merged = (request_wdata[24:0] & write_mask[24:0]) | (gain[gain_index] & ~write_mask[24:0]);

  // Run the access
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      engine_state <= IDLE;
      cfg_done <= 1'b0;
      cfg_error <= 1'b0;
      clear_row <= '0;
      gain <= '0;
    end else begin
      cfg_done <= 1'b0;
      case (engine_state)
        IDLE: begin
          if (request_valid) begin
            if (is_memory) begin
              engine_state <= ACCESS;
            end else if (is_clear && request_write) begin
              engine_state <= DRAIN;
            end else begin
              cfg_done <= 1'b1;
              cfg_error <= ~is_mapped;
              if (is_gain && request_write) begin
                gain[gain_index] <= gain_merged;
              end
            end
          end
        end

        ACCESS: begin
          if (memory_grant) begin
            engine_state <= MERGE;
          end
        end

        // the read data is on the macro output in this cycle
        MERGE: begin
          if (!request_write || memory_grant) begin
            engine_state <= IDLE;
            cfg_done <= 1'b1;
            cfg_error <= 1'b0;
          end else begin
            engine_state <= ACCESS;
          end
        end

        DRAIN: begin
          if (!lane_busy) begin
            engine_state <= CLEAR;
          end
        end

        CLEAR: begin
          clear_row <= clear_row + 1'b1;
          if (clear_row == 8'd255) begin
            engine_state <= IDLE;
            cfg_done <= 1'b1;
            cfg_error <= 1'b0;
          end
        end

        default: begin
          engine_state <= IDLE;
        end
      endcase
    end
  end

  // Return read data
  always_ff @(posedge core_clk) begin
    if (engine_state == IDLE && request_valid) begin
      cfg_rdata <= is_gain ? gain_word : 32'd0;
    end else if (engine_state == MERGE && !request_write) begin
      cfg_rdata <= read_word;
    end
  end

  assign clear_write = (engine_state == CLEAR);

  for (genvar g = 0; g < 8; g++) begin : g_gain
    assign gain_table[25 * g +: 25] = gain[g];
  end

  // Check that requests come one at a time
  one_request: assert property (@(posedge core_clk) disable iff (!rst_n)
    !cfg_valid || (engine_state == IDLE && !port_valid && !request_valid));

endmodule
