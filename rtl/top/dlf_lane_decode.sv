// Tag to lane decode

module dlf_lane_decode (
  input  logic [11:0] tag,
  output logic [5:0]  lane,
  output logic        valid
);

  logic [2:0] digit_residue [6];
  logic [2:0] pair_residue [3];
  logic [2:0] quad_residue;
  logic [2:0] residue;
  logic       odd;

  // Four is one modulo three, so the tag modulo three is the sum of its base-4
  // digits modulo three. Residues are one-hot to keep the tree two gates deep
  // per level, because this decode is on the tap_tag input path.
  function automatic logic [2:0] one_hot_digit(input logic [1:0] digit);
    logic [2:0] result;
    result[0] = (digit == 2'd0) || (digit == 2'd3);
    result[1] = (digit == 2'd1);
    result[2] = (digit == 2'd2);
    return result;
  endfunction

  function automatic logic [2:0] add_residue(input logic [2:0] a, input logic [2:0] b);
    logic [2:0] sum;
    sum[0] = (a[0] && b[0]) || (a[1] && b[2]) || (a[2] && b[1]);
    sum[1] = (a[0] && b[1]) || (a[1] && b[0]) || (a[2] && b[2]);
    sum[2] = (a[0] && b[2]) || (a[2] && b[0]) || (a[1] && b[1]);
    return sum;
  endfunction

  // reduce digits modulo three
  always_comb begin
    for (int digit = 0; digit < 6; digit++) begin
      digit_residue[digit] = one_hot_digit(tag[2*digit +: 2]);
    end
    for (int pair = 0; pair < 3; pair++) begin
      pair_residue[pair] = add_residue(digit_residue[2*pair], digit_residue[2*pair + 1]);
    end
    quad_residue = add_residue(pair_residue[0], pair_residue[1]);
    residue = add_residue(quad_residue, pair_residue[2]);
  end

  // combine with the tag parity
  assign odd = tag[0];
  assign valid = !(tag[11] && tag[10]);

  assign lane[0] = valid && !odd && residue[0];
  assign lane[1] = valid && odd && residue[1];
  assign lane[2] = valid && !odd && residue[2];
  assign lane[3] = valid && odd && residue[0];
  assign lane[4] = valid && !odd && residue[1];
  assign lane[5] = valid && odd && residue[2];

endmodule
