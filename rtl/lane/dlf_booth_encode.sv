// Radix-4 Booth digits

module dlf_booth_encode (
  input  logic [15:0] multiplier,
  output logic [7:0]  one,
  output logic [7:0]  two,
  output logic [7:0]  negate
);

  logic [16:0] extended;

  assign extended = {multiplier, 1'b0};

  // decode each overlapping bit triple
  always_comb begin
    for (int d = 0; d < 8; d++) begin
      one[d] = extended[2*d+1] ^ extended[2*d];
      two[d] = (extended[2*d+2] & ~extended[2*d+1] & ~extended[2*d])
             | (~extended[2*d+2] & extended[2*d+1] & extended[2*d]);
      negate[d] = extended[2*d+2];
    end
  end

endmodule
