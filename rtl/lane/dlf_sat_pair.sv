// Two chained saturating adds

module dlf_sat_pair (
  input  logic [31:0] base,
  input  logic [31:0] first_term,
  input  logic        first_carry,
  input  logic [31:0] second_term,
  input  logic        second_carry,
  output logic [31:0] first_sum,
  output logic [31:0] second_sum
);

  function automatic logic [31:0] saturate(logic [33:0] value);
    if (value[33:31] == 3'b000 || value[33:31] == 3'b111) begin
      return value[31:0];
    end
    return value[33] ? 32'h8000_0000 : 32'h7FFF_FFFF;
  endfunction

  logic [33:0] base_wide;
  logic [33:0] first_wide;
  logic [33:0] second_wide;

  assign base_wide = 34'($signed(base));
  assign first_wide = 34'($signed(first_term));
  assign second_wide = 34'($signed(second_term));

  // add the first term
  logic [33:0] first_total;
  logic        first_overflow;

  assign first_total = base_wide + first_wide + 34'(first_carry);
  assign first_overflow = first_total[33:31] != 3'b000 && first_total[33:31] != 3'b111;
  assign first_sum = saturate(first_total);

  // Add both terms at once, and the second term to the limit that the first sum
  // reaches when it saturates, so that the second add does not wait for the first.
  logic [33:0] sum_row;
  logic [33:0] carry_row;
  logic [33:0] both_total;
  logic [33:0] limit;
  logic [33:0] limit_total;

  assign sum_row = base_wide ^ first_wide ^ second_wide;
  assign carry_row = {((base_wide[32:0] & first_wide[32:0]) | (base_wide[32:0] & second_wide[32:0])
                      | (first_wide[32:0] & second_wide[32:0])), first_carry};
  assign both_total = sum_row + carry_row + 34'(second_carry);
  assign limit = base[31] ? 34'h3_8000_0000 : 34'h0_7FFF_FFFF;
  assign limit_total = limit + second_wide + 34'(second_carry);
  assign second_sum = first_overflow ? saturate(limit_total) : saturate(both_total);

endmodule
