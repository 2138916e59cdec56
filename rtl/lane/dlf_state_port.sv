// Filter-state macro arbiter

module dlf_state_port
  import dlf_lane_pkg::*;
(
  input  logic                core_clk,
  input  logic                rst_n,

  // prefetch read
  input  logic                prefetch_valid,
  input  logic                prefetch_macro,
  input  logic [7:0]          prefetch_row,

  // loop-filter read and write-back
  input  logic                fs_rd,
  input  logic [8:0]          fs_rd_channel,
  output logic [95:0]         fs_rdata,
  input  logic                fs_wr,
  input  logic [8:0]          fs_wr_channel,
  input  logic [127:0]        fs_wdata,

  // configuration access
  input  logic                config_request,
  input  logic                config_write,
  input  logic                config_macro,
  input  logic [7:0]          config_row,
  input  logic [127:0]        config_wdata,
  output logic                config_grant,

  // memory clear
  input  logic                clear_write,
  input  logic [7:0]          clear_row,

  // write buffer
  output logic                parked_valid,

  // macros
  output logic [1:0]          state_ce,
  output logic [1:0]          state_we,
  output logic [1:0][7:0]     state_addr,
  output logic [1:0][127:0]   state_wdata,
  input  logic [1:0][127:0]   state_rdata
);

  localparam int SLACK = FS_USE - FS_READ_OPEN - 3;
  localparam int SLACK_BITS = $clog2(SLACK + 1);

  // write buffer
  logic [8:0]   parked_channel;
  logic [127:0] parked_data;

  // loop-filter read
  logic                  read_pending;
  logic [8:0]            read_channel;
  logic [SLACK_BITS-1:0] read_slack;
  logic                  read_capture;
  logic [95:0]           read_word;

  // grants
  logic [1:0] prefetch_hit;
  logic       parked_go;
  logic       direct_go;
  logic       direct_park;
  logic [1:0] parked_hit;
  logic [1:0] direct_hit;
  logic [1:0] write_hit;
  logic       read_go;
  logic [1:0] read_hit;
  logic [1:0] config_hit;

  // Give the prefetch read its fixed cycle
  assign prefetch_hit[0] = prefetch_valid & ~prefetch_macro;
  assign prefetch_hit[1] = prefetch_valid & prefetch_macro;

  // Write back next, parking a write-back that meets a prefetch
  assign parked_go = parked_valid & ~prefetch_hit[parked_channel[8]];
  assign direct_go = fs_wr & ~prefetch_hit[fs_wr_channel[8]] & ~(parked_go & (parked_channel[8] == fs_wr_channel[8]));
  assign direct_park = fs_wr & ~direct_go;

  // Read for the loop filters in a cycle left free
  assign read_go = read_pending & ~prefetch_hit[read_channel[8]] & ~write_hit[read_channel[8]];

  // Serve the configuration path last
  assign config_grant = config_request & ~prefetch_hit[config_macro] & ~write_hit[config_macro] & ~(read_go & (read_channel[8] == config_macro));

  for (genvar m = 0; m < 2; m++) begin : g_macro
    assign parked_hit[m] = parked_go & (parked_channel[8] == 1'(m));
    assign direct_hit[m] = direct_go & (fs_wr_channel[8] == 1'(m));
    assign write_hit[m] = parked_hit[m] | direct_hit[m];
    assign read_hit[m] = read_go & (read_channel[8] == 1'(m));
    assign config_hit[m] = config_grant & (config_macro == 1'(m));

    assign state_ce[m] = prefetch_hit[m] | write_hit[m] | read_hit[m] | config_hit[m] | clear_write;
    assign state_we[m] = write_hit[m] | (config_hit[m] & config_write) | clear_write;

    always_comb begin
      if (prefetch_hit[m]) begin
        state_addr[m] = prefetch_row;
      end else if (parked_hit[m]) begin
        state_addr[m] = parked_channel[7:0];
      end else if (direct_hit[m]) begin
        state_addr[m] = fs_wr_channel[7:0];
      end else if (read_hit[m]) begin
        state_addr[m] = read_channel[7:0];
      end else if (config_hit[m]) begin
        state_addr[m] = config_row;
      end else begin
        state_addr[m] = clear_row;
      end
    end

    always_comb begin
      if (parked_hit[m]) begin
        state_wdata[m] = parked_data;
      end else if (direct_hit[m]) begin
        state_wdata[m] = fs_wdata;
      end else if (config_hit[m]) begin
        state_wdata[m] = config_wdata;
      end else begin
        state_wdata[m] = '0;
      end
    end
  end

  // Track the write buffer and the read window
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      parked_valid <= 1'b0;
      read_pending <= 1'b0;
      read_slack <= '0;
      read_capture <= 1'b0;
    end else begin
      if (direct_park) begin
        parked_valid <= 1'b1;
      end else if (parked_go) begin
        parked_valid <= 1'b0;
      end

      read_capture <= read_go;
      if (fs_rd) begin
        read_pending <= 1'b1;
        read_slack <= SLACK_BITS'(SLACK);
      end else if (read_go) begin
        read_pending <= 1'b0;
      end else if (read_pending) begin
        read_slack <= read_slack - 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    // Load on every write-back, to keep the prefetch decode off the enables; one
    // that goes straight to the macro leaves the buffer empty.
    if (fs_wr) begin
      parked_channel <= fs_wr_channel;
      parked_data <= fs_wdata;
    end
    if (fs_rd) begin
      read_channel <= fs_rd_channel;
    end
  end

  // Hold the word for the loop filters. A write-back of the same channel issued
  // after the read replaces it, whether it went to the macro or into the write
  // buffer. One parked before the read has already drained, because a parked
  // write-back takes the macro ahead of the read.
  always_ff @(posedge core_clk) begin
    if (fs_wr && fs_wr_channel == read_channel) begin
      read_word <= fs_wdata[95:0];
    end else if (read_capture) begin
      read_word <= state_rdata[read_channel[8]][95:0];
    end
  end

  assign fs_rdata = read_word;

  // Check the buffer depth and the read window
  buffer_depth: assert property (@(posedge core_clk) disable iff (!rst_n)
    !direct_park || !parked_valid || parked_go);

  read_window: assert property (@(posedge core_clk) disable iff (!rst_n)
    !(read_pending && read_slack == '0) || read_go);

  read_window_free: assert property (@(posedge core_clk) disable iff (!rst_n)
    !fs_rd || !read_pending);

  clear_alone: assert property (@(posedge core_clk) disable iff (!rst_n)
    !clear_write || (!prefetch_valid && !fs_wr && !read_pending && !parked_valid));

endmodule
