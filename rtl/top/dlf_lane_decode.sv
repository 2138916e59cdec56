// Tag to lane decode

module dlf_lane_decode (
  input  logic [11:0] tag,
  output logic [5:0]  lane,
  output logic        valid
);

  logic [2:0] nibble_residue [3];
  logic [2:0] residue;
  logic       odd;

  // Sixteen is one modulo three, so the tag modulo three is the sum of its
  // nibbles modulo three. Residues are one-hot and the three nibbles are
  // combined in one step, because this decode is on the tap_tag input path.
  function automatic logic [2:0] one_hot_nibble(input logic [3:0] nibble);
    logic [2:0] result;
    result = '0;
    result[int'(nibble) % 3] = 1'b1;
    return result;
  endfunction

  always_comb begin
    for (int nibble = 0; nibble < 3; nibble++) begin
      nibble_residue[nibble] = one_hot_nibble(tag[4*nibble +: 4]);
    end
    residue = '0;
    for (int high = 0; high < 3; high++) begin
      for (int middle = 0; middle < 3; middle++) begin
        for (int low = 0; low < 3; low++) begin
          if (nibble_residue[2][high] && nibble_residue[1][middle] && nibble_residue[0][low]) begin
            residue[(high + middle + low) % 3] = 1'b1;
          end
        end
      end
    end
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
