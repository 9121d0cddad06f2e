module first_one #(
  parameter int WIDTH = 64,
  localparam int INDEX_BITS = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]      bits,
  output logic                  found,
  output logic [INDEX_BITS-1:0] index
);

  localparam int LEAVES = 2 ** INDEX_BITS;

  // binary tree of (found, index) pairs, the lower half wins
  logic [INDEX_BITS:0][LEAVES-1:0] level_found;
  logic [INDEX_BITS:0][LEAVES-1:0][INDEX_BITS-1:0] level_index;

  always_comb begin
    level_found = '0;
    level_index = '0;
    for (int leaf = 0; leaf < LEAVES; leaf++) begin
      level_found[0][leaf] = leaf < WIDTH ? bits[leaf] : 1'b0;
      level_index[0][leaf] = INDEX_BITS'(leaf);
    end
    for (int level = 1; level <= INDEX_BITS; level++) begin
      for (int node = 0; node < (LEAVES >> level); node++) begin
        level_found[level][node] = level_found[level-1][2*node] || level_found[level-1][2*node+1];
        level_index[level][node] = level_found[level-1][2*node] ? level_index[level-1][2*node] : level_index[level-1][2*node+1];
      end
    end
  end

  assign found = level_found[INDEX_BITS][0];
  assign index = level_index[INDEX_BITS][0];

endmodule
