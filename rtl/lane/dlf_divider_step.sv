// Radix-4 quotient step

module dlf_divider_step (
  input  logic [30:0] remainder,
  input  logic [31:0] divisor,
  input  logic [33:0] triple,
  input  logic        zero,
  input  logic        saturate,
  output logic [1:0]  digit,
  output logic [30:0] remainder_next
);

  logic [34:0] shifted;
  logic [34:0] less_one;
  logic [34:0] less_two;
  logic [34:0] less_three;

  assign shifted = {2'b00, remainder, 2'b00};
  assign less_one = shifted - {3'b000, divisor};
  assign less_two = shifted - {2'b00, divisor, 1'b0};
  assign less_three = shifted - {1'b0, triple};

  // take the largest multiple of the divisor that fits
  always_comb begin
    if (!less_three[34]) begin
      digit = 2'd3;
      remainder_next = less_three[30:0];
    end else if (!less_two[34]) begin
      digit = 2'd2;
      remainder_next = less_two[30:0];
    end else if (!less_one[34]) begin
      digit = 2'd1;
      remainder_next = less_one[30:0];
    end else begin
      digit = 2'd0;
      remainder_next = shifted[30:0];
    end

    // force the digits of a zero power or a saturated quotient
    if (zero) begin
      digit = 2'd0;
    end else if (saturate) begin
      digit = 2'd3;
    end
  end

endmodule
