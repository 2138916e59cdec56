// Booth partial-product rows

module dlf_booth_rows #(
  parameter int MULTIPLICAND_WIDTH = 16,
  parameter int WIDTH = 32
) (
  input  logic [MULTIPLICAND_WIDTH-1:0] multiplicand,
  input  logic [7:0]                    one,
  input  logic [7:0]                    two,
  input  logic [7:0]                    negate,
  output logic [8:0][WIDTH-1:0]         rows
);

  logic [WIDTH-1:0] single;
  logic [WIDTH-1:0] double;

  assign single = WIDTH'($signed(multiplicand));
  assign double = single << 1;

  // Invert a negative digit's row here and add its one in the last row, so that
  // every row is exact modulo 2^WIDTH.
  always_comb begin
    rows[8] = '0;
    for (int d = 0; d < 8; d++) begin
      rows[d] = (({WIDTH{one[d]}} & single) | ({WIDTH{two[d]}} & double)) ^ {WIDTH{negate[d]}};
      rows[d] = rows[d] << (2 * d);
      rows[8][2*d] = negate[d];
    end
  end

endmodule
