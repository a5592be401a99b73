// Pairwise age order of the requests

module mxs_age_order (
  input  logic [7:0][11:0] stamp,
  input  logic [11:0]      slot,
  output logic [7:0][7:0]  older,
  output logic [7:0][7:0]  same
);

  // Compare two stamps as a balanced tree of bit groups, four levels deep,
  // because a carry chain does not fit the grant half of the cycle
  function automatic logic greater_than(input logic [11:0] a, input logic [11:0] b);
    logic [11:0] greater;
    logic [11:0] equal;

    greater = a & ~b;
    equal = a ~^ b;

    // Merge each group with the next more significant one
    for (int width = 1; width < 12; width = width * 2) begin
      for (int k = 0; k + width < 12; k = k + 2 * width) begin
        greater[k] = greater[k + width] | (equal[k + width] & greater[k]);
        equal[k] = equal[k + width] & equal[k];
      end
    end

    return greater[0];
  endfunction

  logic [7:0] wrapped;

  // Flag stamps ahead of the slot number. Their age has wrapped past zero,
  // so they are older than every stamp at or behind it.
  for (genvar i = 0; i < 8; i++) begin : g_wrap
    assign wrapped[i] = greater_than(stamp[i], slot);
  end

  // Compare each pair once, and order by wrap first, then by stamp
  for (genvar i = 0; i < 8; i++) begin : g_row
    for (genvar j = 0; j < 8; j++) begin : g_column
      if (i == j) begin : g_self
        assign older[i][j] = 1'b0;
        assign same[i][j] = 1'b1;
      end else if (i < j) begin : g_pair
        logic later;
        logic equal;
        logic same_wrap;

        assign later = greater_than(stamp[i], stamp[j]);
        assign equal = stamp[i] == stamp[j];
        assign same_wrap = wrapped[i] ~^ wrapped[j];

        assign older[i][j] = (wrapped[i] & ~wrapped[j]) | (same_wrap & ~later & ~equal);
        assign older[j][i] = (wrapped[j] & ~wrapped[i]) | (same_wrap & later);
        assign same[i][j] = equal;
        assign same[j][i] = equal;
      end
    end
  end

endmodule
