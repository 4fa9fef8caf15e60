// Slot selects that order the four children of a node.
module rtu_sort
  import rtu_pkg::*;
(
  input  logic [COLUMNS-1:0] hit,
  input  logic [30:0]        distance [COLUMNS],
  output logic [COLUMNS-1:0] select [COLUMNS]   // select[slot][child]
);

  // PAIRWISE ORDER
  // ahead[i][j] is set when child i goes to a lower slot than child j. Within a pair the
  // lower child wins ties, so the order is total and the ranks form a permutation.
  logic [COLUMNS-1:0] ahead [COLUMNS];

  always_comb begin
    for (int i = 0; i < COLUMNS; i++) begin
      ahead[i] = '0;
    end
    for (int i = 0; i < COLUMNS; i++) begin
      for (int j = i + 1; j < COLUMNS; j++) begin
        ahead[i][j] = hit[i] ? (!hit[j] || distance[i] <= distance[j]) : !hit[j];
        ahead[j][i] = !ahead[i][j];
      end
    end
  end

  // RANKS
  logic [1:0] rank [COLUMNS];

  always_comb begin
    for (int j = 0; j < COLUMNS; j++) begin
      rank[j] = '0;
      for (int i = 0; i < COLUMNS; i++) begin
        rank[j] = rank[j] + {1'b0, ahead[i][j]};
      end
    end
  end

  // SLOT SELECTS
  always_comb begin
    for (int slot = 0; slot < COLUMNS; slot++) begin
      for (int child = 0; child < COLUMNS; child++) begin
        select[slot][child] = rank[child] == 2'(slot);
      end
    end
  end

endmodule
