module status_sync #(
  parameter int LANES = 4
) (
  input  logic               hclk,
  input  logic [LANES-1:0]   active,
  input  logic [3*LANES-1:0] tag_gray,
  output logic [LANES-1:0]   active_sync,
  output logic [LANES-1:0]   tag_event
);

  sync_2ff #(
    .WIDTH (LANES)
  ) u_active_sync (
    .clk (hclk),
    .d   (active),
    .q   (active_sync)
  );

  logic [3*LANES-1:0] gray_sync;
  logic [3*LANES-1:0] gray_previous;

  sync_2ff #(
    .WIDTH (3*LANES)
  ) u_gray_sync (
    .clk (hclk),
    .d   (tag_gray),
    .q   (gray_sync)
  );

  // the previous value follows every cycle, also during hresetn
  always_ff @(posedge hclk) begin
    gray_previous <= gray_sync;
  end

  for (genvar i = 0; i < LANES; i++) begin : g_event
    assign tag_event[i] = (gray_sync[3*i +: 3] != gray_previous[3*i +: 3]);
  end

endmodule
