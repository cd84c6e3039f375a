// Balanced adder tree over signed operands.
module twlane_sum #(
  parameter int COUNT = 8,
  parameter int WIDTH = 16,
  parameter int LEVELS = $clog2(COUNT),
  parameter int SUM_WIDTH = WIDTH + LEVELS
) (
  input  logic [COUNT-1:0][WIDTH-1:0] operands,
  output logic signed [SUM_WIDTH-1:0] sum
);

  function automatic int nodes(input int level);
    return (COUNT + (1 << level) - 1) >> level;
  endfunction

  // LEVELS
  // Level 0 holds the operands, and each level adds neighbouring pairs of the one below. An odd
  // node at the end of a level passes up unchanged.
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    logic signed [WIDTH+level-1:0] node [nodes(level)];

    if (level == 0) begin : g_operand
      for (genvar i = 0; i < nodes(0); i++) begin : g_node
        assign node[i] = operands[i];
      end
    end else begin : g_add
      for (genvar i = 0; i < nodes(level); i++) begin : g_node
        if (2 * i + 1 < nodes(level - 1)) begin : g_pair
          assign node[i] = g_level[level-1].node[2*i] + g_level[level-1].node[2*i+1];
        end else begin : g_single
          assign node[i] = (WIDTH + level)'(g_level[level-1].node[2*i]);
        end
      end
    end
  end

  assign sum = g_level[LEVELS].node[0];

endmodule
