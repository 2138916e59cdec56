// Magnitude macro arbiter

module dlf_magnitude_port
  import dlf_lane_pkg::*;
(
  input  logic                core_clk,
  input  logic                rst_n,

  // slope estimator
  input  logic                mag_rd,
  input  logic [8:0]          mag_rd_channel,
  output logic [255:0]        mag_rdata,
  input  logic                mag_wr,
  input  logic [8:0]          mag_wr_channel,
  input  logic [255:0]        mag_wdata,

  // configuration access
  input  logic                config_request,
  input  logic                config_write,
  input  logic [1:0]          config_macro,
  input  logic [7:0]          config_row,
  input  logic [127:0]        config_wdata,
  output logic                config_grant,

  // memory clear
  input  logic                clear_write,
  input  logic [7:0]          clear_row,

  // macros
  output logic [3:0]          magnitude_ce,
  output logic [3:0]          magnitude_we,
  output logic [3:0][7:0]     magnitude_addr,
  output logic [3:0][127:0]   magnitude_wdata,
  input  logic [3:0][127:0]   magnitude_rdata
);

  logic [3:0] read_hit;
  logic [3:0] write_hit;
  logic [3:0] config_hit;
  logic       return_valid;
  logic       return_pair;

  // Give the pipeline its fixed cycles and the configuration path the rest
  assign config_grant = config_request & ~read_hit[config_macro] & ~write_hit[config_macro];

  for (genvar k = 0; k < 4; k++) begin : g_macro
    assign read_hit[k] = mag_rd & (mag_rd_channel[8] == 1'(k / 2));
    assign write_hit[k] = mag_wr & (mag_wr_channel[8] == 1'(k / 2));
    assign config_hit[k] = config_grant & (config_macro == 2'(k));

    assign magnitude_ce[k] = read_hit[k] | write_hit[k] | config_hit[k] | clear_write;
    assign magnitude_we[k] = write_hit[k] | (config_hit[k] & config_write) | clear_write;

    always_comb begin
      if (read_hit[k]) begin
        magnitude_addr[k] = mag_rd_channel[7:0];
      end else if (write_hit[k]) begin
        magnitude_addr[k] = mag_wr_channel[7:0];
      end else if (config_hit[k]) begin
        magnitude_addr[k] = config_row;
      end else begin
        magnitude_addr[k] = clear_row;
      end
    end

    always_comb begin
      if (write_hit[k]) begin
        magnitude_wdata[k] = mag_wdata[128 * (k % 2) +: 128];
      end else if (config_hit[k]) begin
        magnitude_wdata[k] = config_wdata;
      end else begin
        magnitude_wdata[k] = '0;
      end
    end
  end

  // Register the word pair two cycles after the read
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= mag_rd;
    end
  end

  always_ff @(posedge core_clk) begin
    if (mag_rd) begin
      return_pair <= mag_rd_channel[8];
    end
    if (return_valid) begin
      mag_rdata <= return_pair ? {magnitude_rdata[3], magnitude_rdata[2]} : {magnitude_rdata[1], magnitude_rdata[0]};
    end
  end

  // Check that the pipeline never reads and writes one pair at once
  pipeline_apart: assert property (@(posedge core_clk) disable iff (!rst_n)
    !(mag_rd && mag_wr) || mag_rd_channel[8] != mag_wr_channel[8]);

  clear_alone: assert property (@(posedge core_clk) disable iff (!rst_n)
    !clear_write || (!mag_rd && !mag_wr));

endmodule
