// Loop gain term

module dlf_gain_term (
  input  logic [12:0] high,
  input  logic [1:0]  low,
  input  logic        negative,
  input  logic [4:0]  shift,
  output logic [30:0] term,
  output logic        carry
);

  // shift the early quotient bits while the last digit resolves
  logic [31:0] high_field;
  logic [30:0] high_value;
  logic        high_sticky;

  assign high_field = {1'b0, high, 18'b0};
  assign high_value = 31'(high_field >> shift);
  assign high_sticky = |(high_field & ((32'd1 << shift) - 32'd1));

  // place the last digit with the decoded shift
  logic [30:0] low_value;
  logic        low_sticky;

  always_comb begin
    for (int b = 0; b < 31; b++) begin
      low_value[b] = (low[0] && int'(shift) == 16 - b) || (low[1] && int'(shift) == 17 - b);
    end
  end

  assign low_sticky = (low[0] && shift > 5'd16) || (low[1] && shift > 5'd17);

  // A negative term is the inverted magnitude plus a carry-in that the adders
  // take. Bits shifted out make the floor one lower, which cancels that carry.
  // Bit 31 of the term is its sign, so only the bits below it are given.
  logic [30:0] magnitude;

  assign magnitude = high_value | low_value;
  assign term = magnitude ^ {31{negative}};
  assign carry = negative && !(high_sticky || low_sticky);

endmodule
