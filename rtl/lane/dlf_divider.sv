// Power normalisation divider

module dlf_divider (
  input  logic             core_clk,
  input  logic [32:0]      numerator,
  input  logic             negative,
  input  logic [31:0]      divisor,
  input  logic [2:0][4:0]  shift,
  output logic [15:0]      quotient,
  output logic [2:0][31:0] term,
  output logic [2:0]       term_carry,
  output logic [31:15]     divisor_high
);

  localparam int STAGES = 8;

  // Stage k holds 2 k - 1 quotient bits, from bit (k - 1)^2 of the packed bits.
  function automatic int bits_base(int stage);
    return (stage - 1) * (stage - 1);
  endfunction

  logic [STAGES-1:1][30:0]             remainder_q;
  logic [STAGES-1:1][31:0]             divisor_q;
  logic [STAGES-1:1][33:1]             triple_q;
  logic [bits_base(STAGES)-1:0]        bits_q;
  logic [STAGES-1:1]                   zero_q;
  logic [STAGES-1:1]                   saturate_q;
  logic [STAGES-1:1]                   negative_q;

  // compare for the saturation bit and take the first fraction bit
  logic        zero;
  logic        saturate;
  logic [31:0] doubled;
  logic [32:0] doubled_less;
  logic        first_bit;
  logic [33:1] triple;

  assign zero = divisor == 32'd0;
  assign saturate = numerator >= {1'b0, divisor};
  assign doubled = {numerator[30:0], 1'b0};
  assign doubled_less = {1'b0, doubled} - {1'b0, divisor};
  assign first_bit = !doubled_less[32];
  assign triple = {1'b0, divisor} + {2'b00, divisor[31:1]};

  always_ff @(posedge core_clk) begin
    remainder_q[1] <= first_bit ? doubled_less[30:0] : doubled[30:0];
    divisor_q[1] <= divisor;
    triple_q[1] <= triple;
    bits_q[0] <= !zero && (saturate || first_bit);
    zero_q[1] <= zero;
    saturate_q[1] <= saturate;
    negative_q[1] <= negative;
  end

  // take two quotient bits a stage
  for (genvar k = 2; k < STAGES; k++) begin : gen_stage
    logic [1:0]  digit;
    logic [30:0] remainder_next;

    dlf_divider_step u_step (
      .remainder      (remainder_q[k-1]),
      .divisor        (divisor_q[k-1]),
      .triple         ({triple_q[k-1], divisor_q[k-1][0]}),
      .zero           (zero_q[k-1]),
      .saturate       (saturate_q[k-1]),
      .digit          (digit),
      .remainder_next (remainder_next)
    );

    always_ff @(posedge core_clk) begin
      remainder_q[k] <= remainder_next;
      divisor_q[k] <= divisor_q[k-1];
      triple_q[k] <= triple_q[k-1];
      bits_q[bits_base(k) +: 2*k-1] <= {bits_q[bits_base(k-1) +: 2*k-3], digit};
      zero_q[k] <= zero_q[k-1];
      saturate_q[k] <= saturate_q[k-1];
      negative_q[k] <= negative_q[k-1];
    end
  end

  // resolve the last digit
  logic [1:0]  last_digit;

  dlf_divider_step u_last_step (
    .remainder      (remainder_q[STAGES-1]),
    .divisor        (divisor_q[STAGES-1]),
    .triple         ({triple_q[STAGES-1], divisor_q[STAGES-1][0]}),
    .zero           (zero_q[STAGES-1]),
    .saturate       (saturate_q[STAGES-1]),
    .digit          (last_digit),
    .remainder_next ()
  );

  // Negate the early bits ahead of the last digit, so that the sign costs only a
  // select after it.
  logic [12:0] high;
  logic [12:0] high_negated;
  logic [14:0] magnitude;
  logic [14:0] negated;
  logic [15:0] signed_quotient;

  assign high = bits_q[bits_base(STAGES-1) +: 13];
  assign high_negated = -high;
  assign magnitude = {high, last_digit};
  assign negated = (last_digit == 2'd0) ? {high_negated, 2'b00} : {~high, 2'(-last_digit)};
  assign signed_quotient = negative_q[STAGES-1] ? {magnitude != 15'd0, negated} : {1'b0, magnitude};

  // form the loop gain terms in the same stage
  logic [2:0][30:0] term_next;
  logic [2:0]       carry_next;

  for (genvar t = 0; t < 3; t++) begin : gen_term
    dlf_gain_term u_term (
      .high     (high),
      .low      (last_digit),
      .negative (negative_q[STAGES-1]),
      .shift    (shift[t]),
      .term     (term_next[t]),
      .carry    (carry_next[t])
    );
  end

  // The terms share their sign bit, since every magnitude is below 2^31.
  logic [2:0][30:0] term_low_q;
  logic             term_sign_q;

  always_ff @(posedge core_clk) begin
    quotient <= signed_quotient;
    term_sign_q <= negative_q[STAGES-1];
    for (int t = 0; t < 3; t++) begin
      term_low_q[t] <= term_next[t];
    end
    term_carry <= carry_next;
    divisor_high <= divisor_q[STAGES-1][31:15];
  end

  always_comb begin
    for (int t = 0; t < 3; t++) begin
      term[t] = {term_sign_q, term_low_q[t]};
    end
  end

endmodule
