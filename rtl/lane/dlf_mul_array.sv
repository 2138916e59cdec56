// Multiply array

module dlf_mul_array
  import dlf_lane_pkg::*;
  import dlf_datapath_pkg::*;
(
  input  logic              core_clk,
  input  logic [PASSES+1:0] phase,
  input  logic [511:0]      taps,
  input  logic [1023:0]     weights,
  output logic [7:0][39:0]  sums
);

  // Product n of a vector takes tap word n mod 32 and weight word n div 2, so the
  // I and Q products of one weight are neighbours and a pass of at most 16
  // products spans at most two weight sets.
  localparam int PRODUCTS = 128;
  localparam bit SHARED_WEIGHTS = (MULTIPLIERS % 2) == 0;
  localparam int WEIGHT_LANES = SHARED_WEIGHTS ? MULTIPLIERS / 2 : MULTIPLIERS;

  // A product lies in [-2^30 + 2^15, 2^30], so n of them need 31 + clog2(n + 1) bits.
  localparam int ACCUMULATOR_WIDTH = 31 + $clog2(16 + 1);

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

  function automatic bit routed(int pass, int multiplier, int upper, int component);
    int product;
    product = product_of(pass, multiplier);
    return product < PRODUCTS && product % 2 == component
        && (product / 32 != lower_set(pass)) == (upper != 0);
  endfunction

  function automatic bit routable(int upper, int component, int multiplier);
    bit found;
    found = 1'b0;
    for (int pass = 0; pass < PASSES; pass++) begin
      found |= routed(pass, multiplier, upper, component);
    end
    return found;
  endfunction

  function automatic int route_count(int upper, int component);
    int count;
    count = 0;
    for (int i = 0; i < MULTIPLIERS; i++) begin
      count += int'(routable(upper, component, i));
    end
    return count;
  endfunction

  function automatic int route_multiplier(int upper, int component, int index);
    int count;
    int found;
    count = 0;
    found = 0;
    for (int i = 0; i < MULTIPLIERS; i++) begin
      if (routable(upper, component, i)) begin
        if (count == index) begin
          found = i;
        end
        count++;
      end
    end
    return found;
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

  // pass masks for the selects
  function automatic logic [PASSES-1:0] word_passes(int multiplier, int word);
    logic [PASSES-1:0] mask;
    for (int pass = 0; pass < PASSES; pass++) begin
      mask[pass] = product_of(pass, multiplier) < PRODUCTS && product_of(pass, multiplier) % 32 == word;
    end
    return mask;
  endfunction

  function automatic logic [PASSES-1:0] route_passes(int multiplier, int upper, int component);
    logic [PASSES-1:0] mask;
    for (int pass = 0; pass < PASSES; pass++) begin
      mask[pass] = routed(pass, multiplier, upper, component);
    end
    return mask;
  endfunction

  function automatic logic [PASSES-1:0] set_passes(int set, int kind);
    logic [PASSES-1:0] mask;
    for (int pass = 0; pass < PASSES; pass++) begin
      case (kind)
        0: mask[pass] = lower_set(pass) == set;
        1: mask[pass] = takes_upper(pass, set);
        default: mask[pass] = opens_set(pass, set);
      endcase
    end
    return mask;
  endfunction

  localparam logic [SUPPORT_ROWS-1:0][SUPPORT_WIDTH-1:0] PARTIAL_LIVE = csa_support(booth_support(1, 32), 9, 3, 32);

  logic [31:0][15:0] tap_words;
  logic [63:0][15:0] weight_words;

  assign tap_words = taps;
  assign weight_words = weights;

  // Select pass 0 whenever no later pass runs, so that a start needs no select
  // path of its own.
  logic [PASSES-1:0] next_pass;

  assign next_pass[0] = !(|phase[PASSES-2:0]);
  assign next_pass[PASSES-1:1] = phase[PASSES-2:0];

  // select each weight lane's operands from its own copy of the pass
  logic [WEIGHT_LANES-1:0][15:0]        weight_operand;
  logic [MULTIPLIERS-1:0][15:0]         tap_operand;
  logic [WEIGHT_LANES-1:0][PASSES-1:0]  pass_q;

  for (genvar lane = 0; lane < WEIGHT_LANES; lane++) begin : gen_lane
    for (genvar pass = 0; pass < PASSES; pass++) begin : gen_pass
      if (product_of(pass, lane_multiplier(lane)) < PRODUCTS) begin : gen_used
        always_ff @(posedge core_clk) begin
          pass_q[lane][pass] <= next_pass[pass];
        end
      end else begin : gen_unused
        assign pass_q[lane][pass] = 1'b0;
      end
    end

    always_comb begin
      weight_operand[lane] = '0;
      for (int pass = 0; pass < PASSES; pass++) begin
        if (product_of(pass, lane_multiplier(lane)) < PRODUCTS) begin
          weight_operand[lane] |= {16{pass_q[lane][pass]}} & weight_words[product_of(pass, lane_multiplier(lane)) / 2];
        end
      end
    end
  end

  for (genvar i = 0; i < MULTIPLIERS; i++) begin : gen_tap_select
    logic [31:0] select;

    for (genvar word = 0; word < 32; word++) begin : gen_word
      localparam logic [PASSES-1:0] WORD_PASSES = word_passes(i, word);

      assign select[word] = |(pass_q[lane_of(i)] & WORD_PASSES);
    end

    always_comb begin
      tap_operand[i] = '0;
      for (int word = 0; word < 32; word++) begin
        tap_operand[i] |= {16{select[word]}} & tap_words[word];
      end
    end
  end

  // Encode the weight for each multiplier, which halves the load on each digit, and
  // reduce the multiplier's rows to three.
  logic [MULTIPLIERS-1:0][2:0][31:0] partial_q;

  for (genvar i = 0; i < MULTIPLIERS; i++) begin : gen_multiplier
    logic [7:0]       plus_one;
    logic [7:0]       minus_one;
    logic [7:0]       plus_two;
    logic [7:0]       minus_two;
    logic [8:0][31:0] rows;
    logic [2:0][31:0] reduced;

    dlf_booth_encode u_encode (
      .multiplier (weight_operand[lane_of(i)]),
      .plus_one   (plus_one),
      .minus_one  (minus_one),
      .plus_two   (plus_two),
      .minus_two  (minus_two)
    );

    dlf_booth_rows #(
      .MULTIPLICAND_WIDTH (16),
      .WIDTH              (32)
    ) u_rows (
      .multiplicand (tap_operand[i]),
      .plus_one     (plus_one),
      .minus_one    (minus_one),
      .plus_two     (plus_two),
      .minus_two    (minus_two),
      .rows         (rows)
    );

    dlf_csa_tree #(
      .ROWS    (9),
      .OUTPUTS (3),
      .WIDTH   (32)
    ) u_tree (
      .rows (rows),
      .sums (reduced)
    );

    dlf_row_register #(
      .ROWS  (3),
      .WIDTH (32),
      .LIVE  (PARTIAL_LIVE)
    ) u_partial (
      .core_clk (core_clk),
      .rows     (reduced),
      .rows_q   (partial_q[i])
    );
  end

  // finish each product
  logic [MULTIPLIERS-1:0][31:0] product;

  always_comb begin
    for (int i = 0; i < MULTIPLIERS; i++) begin
      product[i] = (partial_q[i][0] ^ partial_q[i][1] ^ partial_q[i][2])
                 + (((partial_q[i][0] & partial_q[i][1]) | (partial_q[i][0] & partial_q[i][2])
                   | (partial_q[i][1] & partial_q[i][2])) << 1);
    end
  end

  // Route each product to the lower or the upper set of the pass, add it in
  // triples and finish the pass sum in the next cycle. A triple's sum sign-extends
  // from bit 31 and its carry from bit 32, so those bits carry the whole value. Only
  // the multipliers that some pass routes to a half have an input in its tree.
  logic [1:0][1:0][ACCUMULATOR_WIDTH-1:0] pass_sum;

  for (genvar upper = 0; upper < 2; upper++) begin : gen_half
    for (genvar component = 0; component < 2; component++) begin : gen_component
      localparam int INPUTS = route_count(upper, component);
      localparam int TRIPLES = INPUTS / 3;
      localparam int SINGLES = INPUTS - 3 * TRIPLES;
      localparam int TREE_ROWS = 2 * TRIPLES + SINGLES;
      localparam int TERMS = (INPUTS < 16) ? INPUTS : 16;
      localparam int PASS_WIDTH = 31 + $clog2(TERMS + 1);

      if (INPUTS > 0) begin : gen_tree
        logic [INPUTS-1:0][31:0]              masked;
        logic [TREE_ROWS-1:0][PASS_WIDTH-1:0] rows;
        logic [1:0][PASS_WIDTH-1:0]           reduced;
        logic [PASS_WIDTH-1:0]                pass_sum_q;

        for (genvar index = 0; index < INPUTS; index++) begin : gen_input
          localparam int MULTIPLIER = route_multiplier(upper, component, index);
          localparam logic [PASSES-1:0] ROUTE_PASSES = route_passes(MULTIPLIER, upper, component);

          assign masked[index] = {32{|(phase[PASSES:1] & ROUTE_PASSES)}} & product[MULTIPLIER];
        end

        for (genvar t = 0; t < TRIPLES; t++) begin : gen_triple
          logic [31:0] a;
          logic [31:0] b;
          logic [31:0] c;
          logic [31:0] sum_q;
          logic [32:1] carry_q;

          assign a = masked[3*t];
          assign b = masked[3*t+1];
          assign c = masked[3*t+2];

          always_ff @(posedge core_clk) begin
            sum_q <= a ^ b ^ c;
            carry_q <= (a & b) | (a & c) | (b & c);
          end

          assign rows[2*t] = PASS_WIDTH'($signed(sum_q));
          assign rows[2*t+1] = PASS_WIDTH'($signed({carry_q, 1'b0}));
        end

        for (genvar k = 0; k < SINGLES; k++) begin : gen_single
          logic [31:0] single_q;

          always_ff @(posedge core_clk) begin
            single_q <= masked[3*TRIPLES+k];
          end

          assign rows[2*TRIPLES+k] = PASS_WIDTH'($signed(single_q));
        end

        dlf_csa_tree #(
          .ROWS    (TREE_ROWS),
          .OUTPUTS (2),
          .WIDTH   (PASS_WIDTH)
        ) u_tree (
          .rows (rows),
          .sums (reduced)
        );

        always_ff @(posedge core_clk) begin
          pass_sum_q <= reduced[0] + reduced[1];
        end

        assign pass_sum[upper][component] = ACCUMULATOR_WIDTH'($signed(pass_sum_q));
      end else begin : gen_unused
        assign pass_sum[upper][component] = '0;
      end
    end
  end

  // accumulate into the sets that the pass touched
  logic [7:0][ACCUMULATOR_WIDTH-1:0] accumulator_q;

  for (genvar set = 0; set < 4; set++) begin : gen_set
    logic take_lower;
    logic restart;
    logic take_lower_q;
    logic take_upper_q;
    logic restart_q;

    // decode the pass one cycle ahead
    localparam logic [PASSES-1:0] LOWER_PASSES = set_passes(set, 0);
    localparam logic [PASSES-1:0] UPPER_PASSES = set_passes(set, 1);
    localparam logic [PASSES-1:0] OPEN_PASSES = set_passes(set, 2);

    assign take_lower = |(phase[PASSES+1:2] & LOWER_PASSES);
    assign restart = |(phase[PASSES+1:2] & OPEN_PASSES);

    always_ff @(posedge core_clk) begin
      take_lower_q <= take_lower;
      restart_q <= restart;
    end

    if (UPPER_PASSES != '0) begin : gen_upper
      always_ff @(posedge core_clk) begin
        take_upper_q <= |(phase[PASSES+1:2] & UPPER_PASSES);
      end
    end else begin : gen_lower_only
      assign take_upper_q = 1'b0;
    end

    for (genvar component = 0; component < 2; component++) begin : gen_component
      logic [ACCUMULATOR_WIDTH-1:0] addend;
      logic [ACCUMULATOR_WIDTH-1:0] base;

      assign addend = take_upper_q ? pass_sum[1][component] : pass_sum[0][component];
      assign base = restart_q ? '0 : accumulator_q[2*set+component];

      always_ff @(posedge core_clk) begin
        if (take_lower_q || take_upper_q) begin
          accumulator_q[2*set+component] <= base + addend;
        end
      end

      assign sums[2*set+component] = 40'($signed(accumulator_q[2*set+component]));
    end
  end

endmodule
