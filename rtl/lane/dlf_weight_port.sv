// Weight macro arbiter

module dlf_weight_port (
  // profile prefetch, both macros
  input  logic                weight_read,
  input  logic [5:0]          weight_row,

  // configuration access
  input  logic                config_request,
  input  logic                config_write,
  input  logic                config_macro,
  input  logic [5:0]          config_row,
  input  logic [255:0]        config_wdata,
  output logic                config_grant,

  // macros
  output logic [1:0]          weight_ce,
  output logic [1:0]          weight_we,
  output logic [1:0][5:0]     weight_addr,
  output logic [1:0][255:0]   weight_wdata
);

  logic [1:0] config_hit;

  // Give the prefetch every cycle it asks for
  assign config_grant = config_request & ~weight_read;

  for (genvar m = 0; m < 2; m++) begin : g_macro
    assign config_hit[m] = config_grant & (config_macro == 1'(m));
    assign weight_ce[m] = weight_read | config_hit[m];
    assign weight_we[m] = config_hit[m] & config_write;
    assign weight_addr[m] = weight_read ? weight_row : config_row;
    assign weight_wdata[m] = config_wdata;
  end

endmodule
