module reset_tree #(
  parameter int LEAVES = 1
) (
  input  logic              clk,
  input  logic              rst_n_sync,
  input  logic              test_mode,
  output logic [LEAVES-1:0] rst
);

  localparam int FANOUT = 24;
  localparam int BRANCHES = (LEAVES + FANOUT - 1) / FANOUT;

  logic root;
  logic [BRANCHES-1:0] branch;

  // scan holds the internal reset released
  assign root = ~(rst_n_sync | test_mode);

  always_ff @(posedge clk) begin
    branch <= {BRANCHES{root}};
  end

  for (genvar i = 0; i < LEAVES; i++) begin : g_leaf
    always_ff @(posedge clk) begin
      rst[i] <= branch[i / FANOUT];
    end
  end

endmodule
