// Booth partial-product rows

module dlf_booth_rows #(
  parameter int MULTIPLICAND_WIDTH = 16,
  parameter int WIDTH = 32
) (
  input  logic [MULTIPLICAND_WIDTH-1:0] multiplicand,
  input  logic [7:0]                    plus_one,
  input  logic [7:0]                    minus_one,
  input  logic [7:0]                    plus_two,
  input  logic [7:0]                    minus_two,
  output logic [8:0][WIDTH-1:0]         rows
);

  logic [WIDTH-1:0] single;
  logic [WIDTH-1:0] double;

  assign single = WIDTH'($signed(multiplicand));
  assign double = single << 1;

  // Select each digit's multiple in one gate, inverted for a negative digit, and
  // add that digit's one in the last row, so that every row is exact modulo
  // 2^WIDTH.
  always_comb begin
    rows[8] = '0;
    for (int d = 0; d < 8; d++) begin
      rows[d] = ({WIDTH{plus_one[d]}} & single) | ({WIDTH{minus_one[d]}} & ~single)
              | ({WIDTH{plus_two[d]}} & double) | ({WIDTH{minus_two[d]}} & ~double);
      rows[d] = rows[d] << (2 * d);
      rows[8][2*d] = minus_one[d] || minus_two[d];
    end
  end

endmodule
