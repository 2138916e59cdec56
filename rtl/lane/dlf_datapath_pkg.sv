// Datapath register support

package dlf_datapath_pkg;

  localparam int SUPPORT_ROWS = 32;
  localparam int SUPPORT_WIDTH = 40;

  typedef logic [SUPPORT_ROWS-1:0][SUPPORT_WIDTH-1:0] support_t;

  // Mark the bits that the Booth rows of a sum of products can set. Each row
  // sign-extends from bit 2 d, and the ninth row of each product holds the
  // negation bits.
  function automatic support_t booth_support(int products, int width);
    support_t support;
    support = '0;
    for (int p = 0; p < products; p++) begin
      for (int d = 0; d < 8; d++) begin
        for (int b = 2 * d; b < width; b++) begin
          support[9*p+d][b] = 1'b1;
        end
        support[9*p+8][2*d] = 1'b1;
      end
    end
    return support;
  endfunction

  // Follow those bits through a carry-save tree that groups its rows as
  // dlf_csa_tree does: triples in order, then the remaining rows. A register after
  // the tree keeps only the marked bits, since the others are always clear.
  function automatic support_t csa_support(support_t rows_support, int rows, int outputs, int width);
    support_t support;
    support_t next;
    int count;
    int triples;

    support = rows_support;
    count = rows;
    while (count > outputs) begin
      triples = count / 3;
      next = '0;
      for (int t = 0; t < triples; t++) begin
        next[2*t] = support[3*t] | support[3*t+1] | support[3*t+2];
        next[2*t+1] = ((support[3*t] & support[3*t+1]) | (support[3*t] & support[3*t+2])
                     | (support[3*t+1] & support[3*t+2])) << 1;
      end
      for (int r = 3 * triples; r < count; r++) begin
        next[r-triples] = support[r];
      end
      support = next;
      count = count - triples;
    end
    for (int r = 0; r < SUPPORT_ROWS; r++) begin
      for (int b = width; b < SUPPORT_WIDTH; b++) begin
        support[r][b] = 1'b0;
      end
    end
    return support;
  endfunction

endpackage
