// Carry-save reduction tree

module dlf_csa_tree #(
  parameter int ROWS = 9,
  parameter int OUTPUTS = 2,
  parameter int WIDTH = 32
) (
  input  logic [ROWS-1:0][WIDTH-1:0]    rows,
  output logic [OUTPUTS-1:0][WIDTH-1:0] sums
);

  localparam int TRIPLES = ROWS / 3;
  localparam int REDUCED = ROWS - TRIPLES;

  if (ROWS <= OUTPUTS) begin : gen_pass

    // pad to the output count
    for (genvar r = 0; r < OUTPUTS; r++) begin : gen_row
      if (r < ROWS) begin : gen_copy
        assign sums[r] = rows[r];
      end else begin : gen_zero
        assign sums[r] = '0;
      end
    end

  end else begin : gen_level

    logic [REDUCED-1:0][WIDTH-1:0] reduced;

    // compress each triple into a sum and a carry row
    for (genvar t = 0; t < TRIPLES; t++) begin : gen_adder
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;

      assign a = rows[3*t];
      assign b = rows[3*t+1];
      assign c = rows[3*t+2];
      assign reduced[2*t] = a ^ b ^ c;
      assign reduced[2*t+1] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    // pass the remaining rows through
    for (genvar r = 3 * TRIPLES; r < ROWS; r++) begin : gen_rest
      assign reduced[r-TRIPLES] = rows[r];
    end

    dlf_csa_tree #(
      .ROWS    (REDUCED),
      .OUTPUTS (OUTPUTS),
      .WIDTH   (WIDTH)
    ) u_next (
      .rows (reduced),
      .sums (sums)
    );

  end

endmodule
