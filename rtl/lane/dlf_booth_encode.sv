// Radix-4 Booth digits

module dlf_booth_encode (
  input  logic [15:0] multiplier,
  output logic [7:0]  plus_one,
  output logic [7:0]  minus_one,
  output logic [7:0]  plus_two,
  output logic [7:0]  minus_two
);

  logic [16:0] extended;

  assign extended = {multiplier, 1'b0};

  // decode each overlapping bit triple into one of five digits
  always_comb begin
    for (int d = 0; d < 8; d++) begin
      plus_one[d] = !extended[2*d+2] && (extended[2*d+1] ^ extended[2*d]);
      minus_one[d] = extended[2*d+2] && (extended[2*d+1] ^ extended[2*d]);
      plus_two[d] = !extended[2*d+2] && extended[2*d+1] && extended[2*d];
      minus_two[d] = extended[2*d+2] && !extended[2*d+1] && !extended[2*d];
    end
  end

endmodule
