// Multiply array

module dlf_mul_array
  import dlf_lane_pkg::*;
(
  input  logic                 core_clk,
  input  logic [PASSES+2:0]    phase,
  input  logic [511:0]         taps,
  input  logic [1023:0]        weights,
  output logic [7:0][39:0]     sums
);

  // Product n of a vector takes tap word n mod 32 and weight word n div 2, so the
  // I and Q products of one weight are neighbours and a pass of at most 16
  // products spans at most two weight sets.
  localparam int PRODUCTS = 128;
  localparam bit SHARED_WEIGHTS = (MULTIPLIERS % 2) == 0;
  localparam int WEIGHT_LANES = SHARED_WEIGHTS ? MULTIPLIERS / 2 : MULTIPLIERS;
  localparam int TREE_INPUTS = SHARED_WEIGHTS ? MULTIPLIERS / 2 : MULTIPLIERS;
  localparam int TREE_ROWS = (TREE_INPUTS < 4) ? TREE_INPUTS : 4;
  localparam int TREE_WIDTH = 36;

  // schedule
  function automatic int product_of(int pass, int multiplier);
    return pass * MULTIPLIERS + multiplier;
  endfunction

  function automatic int lower_set(int pass);
    return pass * MULTIPLIERS / 32;
  endfunction

  function automatic int lane_multiplier(int lane);
    return SHARED_WEIGHTS ? 2 * lane : lane;
  endfunction

  function automatic int lane_of(int multiplier);
    return SHARED_WEIGHTS ? multiplier / 2 : multiplier;
  endfunction

  function automatic int tree_multiplier(int component, int index);
    return SHARED_WEIGHTS ? 2 * index + component : index;
  endfunction

  function automatic bit routed(int pass, int multiplier, int upper, int component);
    int product;
    product = product_of(pass, multiplier);
    return product < PRODUCTS && product % 2 == component
        && (product / 32 != lower_set(pass)) == (upper != 0);
  endfunction

  function automatic bit takes_upper(int pass, int set);
    bit found;
    found = 1'b0;
    for (int i = 0; i < MULTIPLIERS; i++) begin
      if (product_of(pass, i) < PRODUCTS && product_of(pass, i) / 32 == set && set != lower_set(pass)) begin
        found = 1'b1;
      end
    end
    return found;
  endfunction

  function automatic bit opens_set(int pass, int set);
    return pass == 32 * set / MULTIPLIERS;
  endfunction

  logic [31:0][15:0] tap_words;
  logic [63:0][15:0] weight_words;

  assign tap_words = taps;
  assign weight_words = weights;

  // select each weight lane's operand for the pass
  logic [WEIGHT_LANES-1:0][15:0] weight_operand;

  for (genvar lane = 0; lane < WEIGHT_LANES; lane++) begin : gen_weight_select
    always_comb begin
      weight_operand[lane] = '0;
      for (int pass = 0; pass < PASSES; pass++) begin
        if (product_of(pass, lane_multiplier(lane)) < PRODUCTS) begin
          weight_operand[lane] |= {16{phase[pass]}} & weight_words[product_of(pass, lane_multiplier(lane)) / 2];
        end
      end
    end
  end

  // select each multiplier's tap operand for the pass
  logic [MULTIPLIERS-1:0][15:0] tap_operand;

  for (genvar i = 0; i < MULTIPLIERS; i++) begin : gen_tap_select
    logic [31:0] select;

    always_comb begin
      select = '0;
      for (int pass = 0; pass < PASSES; pass++) begin
        if (product_of(pass, i) < PRODUCTS) begin
          select[product_of(pass, i) % 32] = select[product_of(pass, i) % 32] | phase[pass];
        end
      end
      tap_operand[i] = '0;
      for (int word = 0; word < 32; word++) begin
        tap_operand[i] |= {16{select[word]}} & tap_words[word];
      end
    end
  end

  // encode each weight lane once
  logic [WEIGHT_LANES-1:0][7:0] booth_one;
  logic [WEIGHT_LANES-1:0][7:0] booth_two;
  logic [WEIGHT_LANES-1:0][7:0] booth_negate;

  for (genvar lane = 0; lane < WEIGHT_LANES; lane++) begin : gen_lane
    dlf_booth_encode u_encode (
      .multiplier (weight_operand[lane]),
      .one        (booth_one[lane]),
      .two        (booth_two[lane]),
      .negate     (booth_negate[lane])
    );
  end

  // reduce each multiplier's rows to carry-save form
  logic [MULTIPLIERS-1:0][31:0] partial_sum_q;
  logic [MULTIPLIERS-1:0][31:0] partial_carry_q;

  for (genvar i = 0; i < MULTIPLIERS; i++) begin : gen_multiplier
    logic [8:0][31:0] rows;
    logic [1:0][31:0] reduced;

    dlf_booth_rows #(
      .MULTIPLICAND_WIDTH (16),
      .WIDTH              (32)
    ) u_rows (
      .multiplicand (tap_operand[i]),
      .one          (booth_one[lane_of(i)]),
      .two          (booth_two[lane_of(i)]),
      .negate       (booth_negate[lane_of(i)]),
      .rows         (rows)
    );

    dlf_csa_tree #(
      .ROWS    (9),
      .OUTPUTS (2),
      .WIDTH   (32)
    ) u_tree (
      .rows (rows),
      .sums (reduced)
    );

    always_ff @(posedge core_clk) begin
      partial_sum_q[i] <= reduced[0];
      partial_carry_q[i] <= reduced[1];
    end
  end

  // add each product and route it to the lower or upper set of the pass
  logic [MULTIPLIERS-1:0][31:0] product;

  always_comb begin
    for (int i = 0; i < MULTIPLIERS; i++) begin
      product[i] = partial_sum_q[i] + partial_carry_q[i];
    end
  end

  logic [1:0][1:0][TREE_ROWS-1:0][TREE_WIDTH-1:0] tree_rows_q;

  for (genvar upper = 0; upper < 2; upper++) begin : gen_half
    for (genvar component = 0; component < 2; component++) begin : gen_component
      logic [TREE_INPUTS-1:0][TREE_WIDTH-1:0] inputs;
      logic [TREE_ROWS-1:0][TREE_WIDTH-1:0] reduced;

      always_comb begin
        for (int index = 0; index < TREE_INPUTS; index++) begin
          logic route;
          route = 1'b0;
          for (int pass = 0; pass < PASSES; pass++) begin
            if (routed(pass, tree_multiplier(component, index), upper, component)) begin
              route |= phase[pass+1];
            end
          end
          inputs[index] = {TREE_WIDTH{route}} & TREE_WIDTH'($signed(product[tree_multiplier(component, index)]));
        end
      end

      dlf_csa_tree #(
        .ROWS    (TREE_INPUTS),
        .OUTPUTS (TREE_ROWS),
        .WIDTH   (TREE_WIDTH)
      ) u_tree (
        .rows (inputs),
        .sums (reduced)
      );

      always_ff @(posedge core_clk) begin
        tree_rows_q[upper][component] <= reduced;
      end
    end
  end

  // finish each pass sum
  logic [1:0][1:0][TREE_WIDTH-1:0] pass_sum_q;

  for (genvar upper = 0; upper < 2; upper++) begin : gen_pass_half
    for (genvar component = 0; component < 2; component++) begin : gen_pass_component
      logic [1:0][TREE_WIDTH-1:0] reduced;

      dlf_csa_tree #(
        .ROWS    (TREE_ROWS),
        .OUTPUTS (2),
        .WIDTH   (TREE_WIDTH)
      ) u_tree (
        .rows (tree_rows_q[upper][component]),
        .sums (reduced)
      );

      always_ff @(posedge core_clk) begin
        pass_sum_q[upper][component] <= reduced[0] + reduced[1];
      end
    end
  end

  // accumulate into the sets that the pass touched
  logic [7:0][39:0] accumulator_q;

  for (genvar set = 0; set < 4; set++) begin : gen_set
    logic take_lower;
    logic take_upper;
    logic restart;

    always_comb begin
      take_lower = 1'b0;
      take_upper = 1'b0;
      restart = 1'b0;
      for (int pass = 0; pass < PASSES; pass++) begin
        if (lower_set(pass) == set) begin
          take_lower |= phase[pass+3];
        end
        if (takes_upper(pass, set)) begin
          take_upper |= phase[pass+3];
        end
        if (opens_set(pass, set)) begin
          restart |= phase[pass+3];
        end
      end
    end

    for (genvar component = 0; component < 2; component++) begin : gen_component
      logic [39:0] addend;
      logic [39:0] base;

      assign addend = take_upper ? 40'($signed(pass_sum_q[1][component])) : 40'($signed(pass_sum_q[0][component]));
      assign base = restart ? '0 : accumulator_q[2*set+component];

      always_ff @(posedge core_clk) begin
        if (take_lower || take_upper) begin
          accumulator_q[2*set+component] <= base + addend;
        end
      end
    end
  end

  assign sums = accumulator_q;

endmodule
