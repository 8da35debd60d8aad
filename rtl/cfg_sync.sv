module cfg_sync (
  input  logic         clk,
  input  logic [6:0]   rst,
  input  logic         scan_en,
  input  logic         request,
  input  logic [125:0] hold_weights,
  input  logic [11:0]  hold_bound,
  input  logic [7:0]   hold_number,
  output logic         acknowledge,
  output logic [125:0] cfg_weights,
  output logic [11:0]  cfg_bound,
  output logic [7:0]   cfg_number
);

  localparam int SLICE = 23;

  logic request_sync;

  sync_2ff #(
    .WIDTH (1)
  ) u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // the holding registers are stable while the synchronized request is 1
  logic load;

  assign load = request_sync & ~acknowledge;

  always_ff @(posedge clk) begin
    acknowledge <= request_sync & ~rst[6];
  end

  // next configuration in six slices, one reset leaf each
  logic [137:0] hold;
  logic [137:0] next;

  assign hold = {hold_bound, hold_weights};

  for (genvar s = 0; s < 6; s++) begin : g_slice
    logic             clk_slice;
    logic [SLICE-1:0] value;

    clock_gate u_gate_slice (
      .clk         (clk),
      .enable      (rst[s] | load),
      .test_enable (scan_en),
      .gated_clk   (clk_slice)
    );

    always_ff @(posedge clk_slice) begin
      value <= rst[s] ? '0 : hold[SLICE*s +: SLICE];
    end

    assign next[SLICE*s +: SLICE] = value;
  end

  assign {cfg_bound, cfg_weights} = next;

  // configuration number, on the acknowledge's leaf
  logic clk_number;

  clock_gate u_gate_number (
    .clk         (clk),
    .enable      (rst[6] | load),
    .test_enable (scan_en),
    .gated_clk   (clk_number)
  );

  always_ff @(posedge clk_number) begin
    cfg_number <= rst[6] ? '0 : hold_number;
  end

endmodule
