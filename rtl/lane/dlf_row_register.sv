// Carry-save row register

module dlf_row_register
  import dlf_datapath_pkg::*;
#(
  parameter int                                         ROWS = 2,
  parameter int                                         WIDTH = 32,
  parameter logic [SUPPORT_ROWS-1:0][SUPPORT_WIDTH-1:0] LIVE = '1
) (
  input  logic                       core_clk,
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [ROWS-1:0][WIDTH-1:0] rows_q
);

  // register only the bits that the rows can set
  for (genvar r = 0; r < ROWS; r++) begin : gen_row
    for (genvar b = 0; b < WIDTH; b++) begin : gen_bit
      if (LIVE[r][b]) begin : gen_live
        always_ff @(posedge core_clk) begin
          rows_q[r][b] <= rows[r][b];
        end
      end else begin : gen_clear
        assign rows_q[r][b] = 1'b0;
      end
    end
  end

endmodule
