// Slope estimator

module dlf_slope (
  input  logic                core_clk,
  input  logic [31:0][15:0]   taps,
  input  logic [15:0][15:0]   magnitudes,
  output logic [15:0][15:0]   smoothed,
  output logic [20:0]         slope_early,
  output logic [20:0]         slope_late
);

  // Form the tap magnitudes as (I xor sI) + (Q xor sQ) + sI + sQ, so that both
  // absolute values share one carry chain.
  logic [15:0][15:0] magnitude_q;

  always_ff @(posedge core_clk) begin
    for (int k = 0; k < 16; k++) begin
      magnitude_q[k] <= 16'(({1'b0, taps[2*k] ^ {16{taps[2*k][15]}}} + {1'b0, taps[2*k+1] ^ {16{taps[2*k+1][15]}}}
                           + {15'b0, taps[2*k][15] & taps[2*k+1][15], taps[2*k][15] ^ taps[2*k+1][15]}) >> 1);
    end
  end

  // Smooth as (7 m + mag) >> 3, which equals m + ((mag - m) >>> 3) and needs one
  // carry chain.
  logic [15:0][15:0] smoothed_q;

  always_ff @(posedge core_clk) begin
    for (int k = 0; k < 16; k++) begin
      smoothed_q[k] <= 16'(({4'b0, magnitudes[k], 3'b0} - {7'b0, magnitudes[k]} + {7'b0, magnitude_q[k]}) >> 3);
    end
  end

  assign smoothed = smoothed_q;

  // difference the mirrored taps of each flank
  logic [1:0][3:0][16:0] difference_q;

  always_ff @(posedge core_clk) begin
    for (int flank = 0; flank < 2; flank++) begin
      for (int i = 0; i < 4; i++) begin
        difference_q[flank][i] <= {1'b0, smoothed_q[8*flank+7-i]} - {1'b0, smoothed_q[8*flank+i]};
      end
    end
  end

  // Weight the differences by 7, 5, 3 and 1. A slope is at most 16 * 65535 in
  // magnitude, so 21 bits hold it.
  logic [1:0][3:0][20:0] wide;
  logic [1:0][20:0]      slope_next;
  logic [1:0][20:0]      slope_q;

  always_comb begin
    for (int flank = 0; flank < 2; flank++) begin
      for (int i = 0; i < 4; i++) begin
        wide[flank][i] = 21'($signed(difference_q[flank][i]));
      end
      slope_next[flank] = (wide[flank][0] << 3) - wide[flank][0] + (wide[flank][1] << 2) + wide[flank][1]
                        + (wide[flank][2] << 1) + wide[flank][2] + wide[flank][3];
    end
  end

  always_ff @(posedge core_clk) begin
    slope_q <= slope_next;
  end

  assign slope_early = slope_q[0];
  assign slope_late = slope_q[1];

endmodule
