module merge #(
  parameter int LANES = 4,
  parameter int LANE_BITS = (LANES > 4) ? 3 : 2
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic [LANES-1:0]     beat_valid,
  input  logic [128*LANES-1:0] beat_data,
  input  logic [3*LANES-1:0]   beat_unit,
  input  logic [LANES-1:0]     beat_last,
  output logic [LANES-1:0]     beat_pop,
  output logic [127:0]         cmp_data,
  output logic [LANE_BITS-1:0] cmp_lane,
  output logic [2:0]           cmp_unit,
  output logic                 cmp_last,
  output logic                 cmp_valid,
  input  logic                 cmp_ready
);

  localparam int WIDTH = 128 + LANE_BITS + 3 + 1;

  // round-robin choice, starting after the last lane served
  logic [LANE_BITS-1:0] last_grant;
  logic [LANE_BITS-1:0] grant;
  logic                 found;

  always_comb begin
    grant = '0;
    found = 1'b0;
    for (int offset = 1; offset <= LANES; offset++) begin
      int candidate;
      candidate = int'(last_grant) + offset;
      if (candidate >= LANES) begin
        candidate = candidate - LANES;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (!found && candidate == lane && beat_valid[lane]) begin
          found = 1'b1;
          grant = LANE_BITS'(lane);
        end
      end
    end
  end

  // a beat is taken only while the skid entry is free
  logic skid_valid;
  logic take;

  assign take = found & ~skid_valid & ~rst;

  for (genvar i = 0; i < LANES; i++) begin : g_pop
    assign beat_pop[i] = take & (grant == i);
  end

  logic [WIDTH-1:0] incoming;

  always_comb begin
    incoming = {beat_data[127:0], LANE_BITS'(0), beat_unit[2:0], beat_last[0]};
    for (int lane = 1; lane < LANES; lane++) begin
      if (grant == LANE_BITS'(lane)) begin
        incoming = {beat_data[128*lane +: 128], LANE_BITS'(lane), beat_unit[3*lane +: 3], beat_last[lane]};
      end
    end
  end

  // output buffer: head drives the ports, skid catches a beat while cmp_ready is low
  logic [WIDTH-1:0] head;
  logic [WIDTH-1:0] skid;
  logic [WIDTH-1:0] head_next;
  logic             clk_head;
  logic             clk_skid;

  assign head_next = (cmp_valid & ~cmp_ready) ? head : (skid_valid ? skid : incoming);

  clock_gate u_gate_head (
    .clk         (clk),
    .enable      (skid_valid | take | rst),
    .test_enable (scan_en),
    .gated_clk   (clk_head)
  );

  always_ff @(posedge clk_head) begin
    head[WIDTH-1:1] <= head_next[WIDTH-1:1];
  end

  // cmp_last is a control output, so it is the only head bit with a reset
  always_ff @(posedge clk_head) begin
    head[0] <= rst ? 1'b0 : head_next[0];
  end

  clock_gate u_gate_skid (
    .clk         (clk),
    .enable      (take & cmp_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_skid)
  );

  always_ff @(posedge clk_skid) begin
    skid <= incoming;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cmp_valid <= 1'b0;
      skid_valid <= 1'b0;
      last_grant <= LANE_BITS'(LANES - 1);
    end else begin
      cmp_valid <= cmp_valid ? (~cmp_ready | skid_valid | take) : take;
      skid_valid <= ~cmp_ready & (skid_valid | (take & cmp_valid));
      if (take) begin
        last_grant <= grant;
      end
    end
  end

  assign {cmp_data, cmp_lane, cmp_unit, cmp_last} = head;

endmodule
