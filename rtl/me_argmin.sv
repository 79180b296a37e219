// Pipelined argmin tree
module me_argmin #(
  parameter int INPUTS = 25,
  parameter int WIDTH = 9,
  parameter int LEVELS = 5
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_mode,
  input  logic                          enable,

  input  logic [INPUTS-1:0]             valid,
  input  logic [INPUTS-1:0][WIDTH-1:0]  cost,

  output logic                          best_valid,
  output logic [WIDTH-1:0]              best_cost,
  output logic [LEVELS-1:0]             best_index
);

  localparam int LEAVES = 1 << LEVELS;

  // Let the left input win a tie. It always has the lower index, so the
  // tree returns the lowest index among equal costs.
  for (genvar level = 0; level <= LEVELS; level++) begin : stage
    localparam int NODES = LEAVES >> level;

    logic [NODES-1:0]             node_valid;
    logic [NODES-1:0][WIDTH-1:0]  node_cost;
    logic [NODES-1:0][LEVELS-1:0] node_index;

    if (level == 0) begin : leaves
      for (genvar leaf = 0; leaf < LEAVES; leaf++) begin : input_leaf
        if (leaf < INPUTS) begin : used
          assign node_valid[leaf] = valid[leaf];
          assign node_cost[leaf] = cost[leaf];
        end else begin : padding
          assign node_valid[leaf] = 1'b0;
          assign node_cost[leaf] = '1;
        end
        assign node_index[leaf] = LEVELS'(leaf);
      end
    end else begin : nodes
      logic [NODES-1:0]             pick_valid;
      logic [NODES-1:0][WIDTH-1:0]  pick_cost;
      logic [NODES-1:0][LEVELS-1:0] pick_index;

      // Compare pairs of the level below
      for (genvar node = 0; node < NODES; node++) begin : pair
        logic left_valid;
        logic right_valid;
        logic right_wins;

        assign left_valid = stage[level-1].node_valid[2*node];
        assign right_valid = stage[level-1].node_valid[2*node+1];
        assign right_wins = right_valid &
                            (~left_valid |
                             (stage[level-1].node_cost[2*node+1] < stage[level-1].node_cost[2*node]));

        assign pick_valid[node] = left_valid | right_valid;
        assign pick_cost[node] = right_wins ? stage[level-1].node_cost[2*node+1]
                                            : stage[level-1].node_cost[2*node];
        assign pick_index[node] = right_wins ? stage[level-1].node_index[2*node+1]
                                             : stage[level-1].node_index[2*node];
      end

      // Register every level, so that a stage holds one compare
      logic gclk;

      me_clock_gate u_gate (
        .clk       (clk),
        .enable    (enable | ~rst_n),
        .test_mode (test_mode),
        .gclk      (gclk)
      );

      always_ff @(posedge gclk) begin
        node_valid <= pick_valid;
        node_cost <= pick_cost;
        node_index <= pick_index;
      end
    end
  end

  assign best_valid = stage[LEVELS].node_valid[0];
  assign best_cost = stage[LEVELS].node_cost[0];
  assign best_index = stage[LEVELS].node_index[0];

endmodule
