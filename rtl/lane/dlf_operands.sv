// Operand formation

module dlf_operands
  import dlf_datapath_pkg::*;
(
  input  logic             core_clk,
  input  logic             sums_valid,
  input  logic             products_valid,
  input  logic [7:0][39:0] sums,
  output logic [4:0]       exponent,
  output logic [31:0]      power,
  output logic [32:0]      code_magnitude,
  output logic             code_negative,
  output logic [30:0]      carrier_magnitude,
  output logic             carrier_negative,
  output logic [31:0]      slope_magnitude,
  output logic             slope_negative
);

  // find the block exponent
  logic [38:0] ones;
  logic [4:0]  exponent_next;

  always_comb begin
    ones = '0;
    for (int a = 0; a < 8; a++) begin
      ones |= sums[a][38:0] ^ {39{sums[a][39]}};
    end
    exponent_next = '0;
    for (int b = 15; b < 39; b++) begin
      if (ones[b]) begin
        exponent_next = 5'(b - 14);
      end
    end
  end

  // Copy the sums, because the accumulators start the next vector in the following
  // cycle. A sum is at most 2^34 in magnitude, so 36 bits hold it.
  logic [7:0][35:0] sums_q;
  logic [4:0]       exponent_q;

  always_ff @(posedge core_clk) begin
    for (int a = 0; a < 8; a++) begin
      sums_q[a] <= sums[a][35:0];
    end
    if (sums_valid) begin
      exponent_q <= exponent_next;
    end
  end

  assign exponent = exponent_q;

  // scale the sums to 16 bits
  logic [7:0][15:0] scaled;

  always_comb begin
    for (int a = 0; a < 8; a++) begin
      scaled[a] = 16'($signed(sums_q[a]) >>> exponent_q);
    end
  end

  // Add the early-late and double-delta operands and encode the prompt. A digit's
  // sign is the upper bit of its triple, and the first digit's single step is bit
  // 0, so those come from the registered operand.
  logic [1:0][15:0] prompt_q;
  logic [1:0][15:0] slope_q;
  logic [1:0][16:0] code_q;
  logic [1:0][7:1]  booth_one_q;
  logic [1:0][7:0]  booth_two_q;
  logic [1:0][7:0]  plus_one;
  logic [1:0][7:0]  minus_one;
  logic [1:0][7:0]  plus_two;
  logic [1:0][7:0]  minus_two;

  for (genvar c = 0; c < 2; c++) begin : gen_component
    logic [16:0] extended;
    logic [7:1]  one;
    logic [7:0]  two;

    assign extended = {scaled[4+c], 1'b0};

    always_comb begin
      for (int d = 0; d < 8; d++) begin
        two[d] = (extended[2*d+2] && !extended[2*d+1] && !extended[2*d])
              || (!extended[2*d+2] && extended[2*d+1] && extended[2*d]);
      end
      for (int d = 1; d < 8; d++) begin
        one[d] = extended[2*d+1] ^ extended[2*d];
      end
    end

    always_ff @(posedge core_clk) begin
      prompt_q[c] <= scaled[4+c];
      slope_q[c] <= scaled[6+c];
      code_q[c] <= 17'($signed(scaled[c])) + 17'($signed(scaled[2+c]));
      booth_one_q[c] <= one;
      booth_two_q[c] <= two;
    end

    for (genvar d = 0; d < 8; d++) begin : gen_digit
      logic single;
      logic negative;

      assign single = (d == 0) ? prompt_q[c][0] : booth_one_q[c][d];
      assign negative = prompt_q[c][2*d+1];
      assign plus_one[c][d] = single && !negative;
      assign minus_one[c][d] = single && negative;
      assign plus_two[c][d] = booth_two_q[c][d] && !negative;
      assign minus_two[c][d] = booth_two_q[c][d] && negative;
    end
  end

  // form the partial products of pw, nc, np and ns
  logic [1:0][8:0][31:0] power_rows;
  logic [1:0][8:0][33:0] code_rows;
  logic [8:0][31:0]      carrier_rows;
  logic [1:0][8:0][32:0] slope_rows;

  for (genvar c = 0; c < 2; c++) begin : gen_rows
    dlf_booth_rows #(
      .MULTIPLICAND_WIDTH (16),
      .WIDTH              (32)
    ) u_power (
      .multiplicand (prompt_q[c]),
      .plus_one     (plus_one[c]),
      .minus_one    (minus_one[c]),
      .plus_two     (plus_two[c]),
      .minus_two    (minus_two[c]),
      .rows         (power_rows[c])
    );

    dlf_booth_rows #(
      .MULTIPLICAND_WIDTH (17),
      .WIDTH              (34)
    ) u_code (
      .multiplicand (code_q[c]),
      .plus_one     (plus_one[c]),
      .minus_one    (minus_one[c]),
      .plus_two     (plus_two[c]),
      .minus_two    (minus_two[c]),
      .rows         (code_rows[c])
    );

    dlf_booth_rows #(
      .MULTIPLICAND_WIDTH (16),
      .WIDTH              (33)
    ) u_slope (
      .multiplicand (slope_q[c]),
      .plus_one     (plus_one[c]),
      .minus_one    (minus_one[c]),
      .plus_two     (plus_two[c]),
      .minus_two    (minus_two[c]),
      .rows         (slope_rows[c])
    );
  end

  dlf_booth_rows #(
    .MULTIPLICAND_WIDTH (16),
    .WIDTH              (32)
  ) u_carrier (
    .multiplicand (prompt_q[0]),
    .plus_one     (plus_one[1]),
    .minus_one    (minus_one[1]),
    .plus_two     (plus_two[1]),
    .minus_two    (minus_two[1]),
    .rows         (carrier_rows)
  );

  // Reduce each sum of products to four rows, and the rows to two in the next
  // cycle, to share the tree's depth between the two stages.
  localparam logic [SUPPORT_ROWS-1:0][SUPPORT_WIDTH-1:0] POWER_LIVE = csa_support(booth_support(2, 32), 18, 4, 32);
  localparam logic [SUPPORT_ROWS-1:0][SUPPORT_WIDTH-1:0] CODE_LIVE = csa_support(booth_support(2, 34), 18, 4, 34);
  localparam logic [SUPPORT_ROWS-1:0][SUPPORT_WIDTH-1:0] CARRIER_LIVE = csa_support(booth_support(1, 32), 9, 4, 32);
  localparam logic [SUPPORT_ROWS-1:0][SUPPORT_WIDTH-1:0] SLOPE_LIVE = csa_support(booth_support(2, 33), 18, 4, 33);

  logic [3:0][31:0] power_reduced;
  logic [3:0][33:0] code_reduced;
  logic [3:0][31:0] carrier_reduced;
  logic [3:0][32:0] slope_reduced;
  logic [3:0][31:0] power_rows_q;
  logic [3:0][33:0] code_rows_q;
  logic [3:0][31:0] carrier_rows_q;
  logic [3:0][32:0] slope_rows_q;

  dlf_csa_tree #(
    .ROWS    (18),
    .OUTPUTS (4),
    .WIDTH   (32)
  ) u_power_tree (
    .rows (power_rows),
    .sums (power_reduced)
  );

  dlf_csa_tree #(
    .ROWS    (18),
    .OUTPUTS (4),
    .WIDTH   (34)
  ) u_code_tree (
    .rows (code_rows),
    .sums (code_reduced)
  );

  dlf_csa_tree #(
    .ROWS    (9),
    .OUTPUTS (4),
    .WIDTH   (32)
  ) u_carrier_tree (
    .rows (carrier_rows),
    .sums (carrier_reduced)
  );

  dlf_csa_tree #(
    .ROWS    (18),
    .OUTPUTS (4),
    .WIDTH   (33)
  ) u_slope_tree (
    .rows (slope_rows),
    .sums (slope_reduced)
  );

  dlf_row_register #(
    .ROWS  (4),
    .WIDTH (32),
    .LIVE  (POWER_LIVE)
  ) u_power_register (
    .core_clk (core_clk),
    .rows     (power_reduced),
    .rows_q   (power_rows_q)
  );

  dlf_row_register #(
    .ROWS  (4),
    .WIDTH (34),
    .LIVE  (CODE_LIVE)
  ) u_code_register (
    .core_clk (core_clk),
    .rows     (code_reduced),
    .rows_q   (code_rows_q)
  );

  dlf_row_register #(
    .ROWS  (4),
    .WIDTH (32),
    .LIVE  (CARRIER_LIVE)
  ) u_carrier_register (
    .core_clk (core_clk),
    .rows     (carrier_reduced),
    .rows_q   (carrier_rows_q)
  );

  dlf_row_register #(
    .ROWS  (4),
    .WIDTH (33),
    .LIVE  (SLOPE_LIVE)
  ) u_slope_register (
    .core_clk (core_clk),
    .rows     (slope_reduced),
    .rows_q   (slope_rows_q)
  );

  logic [1:0][31:0] power_pair;
  logic [1:0][33:0] code_pair;
  logic [1:0][31:0] carrier_pair;
  logic [1:0][32:0] slope_pair;

  dlf_csa_tree #(
    .ROWS    (4),
    .OUTPUTS (2),
    .WIDTH   (32)
  ) u_power_pair (
    .rows (power_rows_q),
    .sums (power_pair)
  );

  dlf_csa_tree #(
    .ROWS    (4),
    .OUTPUTS (2),
    .WIDTH   (34)
  ) u_code_pair (
    .rows (code_rows_q),
    .sums (code_pair)
  );

  dlf_csa_tree #(
    .ROWS    (4),
    .OUTPUTS (2),
    .WIDTH   (32)
  ) u_carrier_pair (
    .rows (carrier_rows_q),
    .sums (carrier_pair)
  );

  dlf_csa_tree #(
    .ROWS    (4),
    .OUTPUTS (2),
    .WIDTH   (33)
  ) u_slope_pair (
    .rows (slope_rows_q),
    .sums (slope_pair)
  );

  // Add each numerator and its negation side by side, so that the divider gets a
  // magnitude without a further carry chain.
  logic [31:0] power_sum;
  logic [33:0] code_sum;
  logic [32:0] code_negated;
  logic [31:0] carrier_sum;
  logic [30:0] carrier_negated;
  logic [32:0] slope_sum;
  logic [31:0] slope_negated;

  assign power_sum = power_pair[0] + power_pair[1];
  assign code_sum = code_pair[0] + code_pair[1];
  assign code_negated = ~code_pair[0][32:0] + ~code_pair[1][32:0] + 33'd2;
  assign carrier_sum = carrier_pair[0] + carrier_pair[1];
  assign carrier_negated = ~carrier_pair[0][30:0] + ~carrier_pair[1][30:0] + 31'd2;
  assign slope_sum = slope_pair[0] + slope_pair[1];
  assign slope_negated = ~slope_pair[0][31:0] + ~slope_pair[1][31:0] + 32'd2;

  // hold the numerators while the divider takes them in turn
  always_ff @(posedge core_clk) begin
    if (products_valid) begin
      power <= power_sum;
      code_negative <= code_sum[33];
      code_magnitude <= code_sum[33] ? code_negated : code_sum[32:0];
      carrier_negative <= carrier_sum[31];
      carrier_magnitude <= carrier_sum[31] ? carrier_negated : carrier_sum[30:0];
      slope_negative <= slope_sum[32];
      slope_magnitude <= slope_sum[32] ? slope_negated : slope_sum[31:0];
    end
  end

endmodule
