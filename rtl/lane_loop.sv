module lane_loop (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        advance,
  input  logic        in_valid,
  input  logic [9:0]  in_sample,
  input  logic [2:0]  in_unit,
  input  logic [3:0]  in_bound,
  input  logic        in_row_zero,
  input  logic        in_column_zero,
  input  logic        in_first,
  input  logic        in_last,
  input  logic        in_ctu_end,
  input  logic [13:0] entry_weight,
  input  logic [26:0] entry_offset,
  output logic        entry_pop,
  output logic        out_valid,
  output logic [9:0]  out_recon,
  output logic [10:0] out_index,
  output logic [2:0]  out_unit,
  output logic        out_first,
  output logic        out_last,
  output logic        out_ctu_end
);

  // the partial-product rows of wW * W carry bit 13 inverted (Baugh-Wooley), which adds
  // 8192 * 1023 to the sum, so every offset, from the look-ahead or the row-0 constants
  // below, has that amount already subtracted
  localparam logic [26:0] ROW_ZERO_OFFSET = 27'd125841408;
  localparam logic [26:0] FIRST_COLUMN_OFFSET = 27'd130035712;

  function automatic logic [26:0] carry27(input logic [26:0] a, input logic [26:0] b, input logic [26:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  function automatic logic [11:0] carry12(input logic [11:0] a, input logic [11:0] b, input logic [11:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  function automatic logic [16:0] reciprocal(input logic [3:0] bound);
    case (bound)
      4'd0: return 17'd65536;
      4'd1: return 17'd21846;
      4'd2: return 17'd13108;
      4'd3: return 17'd9363;
      4'd4: return 17'd7282;
      4'd5: return 17'd5958;
      4'd6: return 17'd5042;
      4'd7: return 17'd4370;
      4'd8: return 17'd3856;
      4'd9: return 17'd3450;
      4'd10: return 17'd3121;
      4'd11: return 17'd2850;
      4'd12: return 17'd2622;
      4'd13: return 17'd2428;
      4'd14: return 17'd2260;
      default: return 17'd2115;
    endcase
  endfunction

  logic [7:0] valid;
  logic       control_clock;

  logic [9:0] west_register [8];

  // valid chain
  clock_gate control_gate (
    .clk(clk),
    .enable(advance | rst),
    .test_enable(scan_en),
    .gated_clk(control_clock)
  );

  always_ff @(posedge control_clock) begin
    valid <= rst ? 8'd0 : {valid[6:0], in_valid};
  end

  assign entry_pop = advance & in_valid & ~in_row_zero;

  // stage 1: W select, wW * W + K rows, one carry-save level
  logic [9:0]  west;
  logic [13:0] weight;
  logic [26:0] offset;
  logic [26:0] product_row [10];
  logic [26:0] level1_sum [3];
  logic [26:0] level1_carry [3];
  logic        stage1_clock;
  logic [26:0] stage1_row [8];
  logic [9:0]  stage1_sample;
  logic [2:0]  stage1_unit;
  logic [3:0]  stage1_bound;
  logic [2:0]  stage1_flags;

  assign west = west_register[in_unit];
  assign weight = in_row_zero ? (in_column_zero ? 14'd0 : 14'd8191) : entry_weight;
  assign offset = in_row_zero ? (in_column_zero ? FIRST_COLUMN_OFFSET : ROW_ZERO_OFFSET) : entry_offset;

  for (genvar i = 0; i < 10; i++) begin : g_product_row
    assign product_row[i] = 27'({~(west[i] & weight[13]), weight[12:0] & {13{west[i]}}}) << i;
  end

  for (genvar i = 0; i < 3; i++) begin : g_level1
    assign level1_sum[i] = product_row[3*i] ^ product_row[3*i+1] ^ product_row[3*i+2];
    assign level1_carry[i] = carry27(product_row[3*i], product_row[3*i+1], product_row[3*i+2]);
  end

  clock_gate stage1_gate (
    .clk(clk),
    .enable(advance & in_valid),
    .test_enable(scan_en),
    .gated_clk(stage1_clock)
  );

  always_ff @(posedge stage1_clock) begin
    stage1_row[0] <= level1_sum[0];
    stage1_row[1] <= level1_carry[0];
    stage1_row[2] <= level1_sum[1];
    stage1_row[3] <= level1_carry[1];
    stage1_row[4] <= level1_sum[2];
    stage1_row[5] <= level1_carry[2];
    stage1_row[6] <= product_row[9];
    stage1_row[7] <= offset;
    stage1_sample <= in_sample;
    stage1_unit <= in_unit;
    stage1_bound <= in_bound;
    stage1_flags <= {in_first, in_last, in_ctu_end};
  end

  // stage 2: four carry-save levels down to two rows
  logic [26:0] level2_sum [2];
  logic [26:0] level2_carry [2];
  logic [26:0] level3_sum [2];
  logic [26:0] level3_carry [2];
  logic [26:0] level4_sum;
  logic [26:0] level4_carry;
  logic [26:0] level5_sum;
  logic [26:0] level5_carry;
  logic        stage2_clock;
  logic [26:0] stage2_row [2];
  logic [9:0]  stage2_sample;
  logic [2:0]  stage2_unit;
  logic [3:0]  stage2_bound;
  logic [2:0]  stage2_flags;

  assign level2_sum[0] = stage1_row[0] ^ stage1_row[1] ^ stage1_row[2];
  assign level2_carry[0] = carry27(stage1_row[0], stage1_row[1], stage1_row[2]);
  assign level2_sum[1] = stage1_row[3] ^ stage1_row[4] ^ stage1_row[5];
  assign level2_carry[1] = carry27(stage1_row[3], stage1_row[4], stage1_row[5]);
  assign level3_sum[0] = level2_sum[0] ^ level2_carry[0] ^ level2_sum[1];
  assign level3_carry[0] = carry27(level2_sum[0], level2_carry[0], level2_sum[1]);
  assign level3_sum[1] = level2_carry[1] ^ stage1_row[6] ^ stage1_row[7];
  assign level3_carry[1] = carry27(level2_carry[1], stage1_row[6], stage1_row[7]);
  assign level4_sum = level3_sum[0] ^ level3_carry[0] ^ level3_sum[1];
  assign level4_carry = carry27(level3_sum[0], level3_carry[0], level3_sum[1]);
  assign level5_sum = level4_sum ^ level4_carry ^ level3_carry[1];
  assign level5_carry = carry27(level4_sum, level4_carry, level3_carry[1]);

  clock_gate stage2_gate (
    .clk(clk),
    .enable(advance & valid[0]),
    .test_enable(scan_en),
    .gated_clk(stage2_clock)
  );

  always_ff @(posedge stage2_clock) begin
    stage2_row[0] <= level5_sum;
    stage2_row[1] <= level5_carry;
    stage2_sample <= stage1_sample;
    stage2_unit <= stage1_unit;
    stage2_bound <= stage1_bound;
    stage2_flags <= stage1_flags;
  end

  // stage 3: carry-propagate add, shift and clip to p
  logic [26:0] weighted;
  logic [9:0]  prediction;
  logic        stage3_clock;
  logic [9:0]  stage3_prediction;
  logic [9:0]  stage3_sample;
  logic [2:0]  stage3_unit;
  logic [3:0]  stage3_bound;
  logic [2:0]  stage3_flags;

  assign weighted = stage2_row[0] + stage2_row[1];

  always_comb begin
    if (weighted[26]) begin
      prediction = 10'd0;
    end else if (|weighted[25:23]) begin
      prediction = 10'd1023;
    end else begin
      prediction = weighted[22:13];
    end
  end

  clock_gate stage3_gate (
    .clk(clk),
    .enable(advance & valid[1]),
    .test_enable(scan_en),
    .gated_clk(stage3_clock)
  );

  always_ff @(posedge stage3_clock) begin
    stage3_prediction <= prediction;
    stage3_sample <= stage2_sample;
    stage3_unit <= stage2_unit;
    stage3_bound <= stage2_bound;
    stage3_flags <= stage2_flags;
  end

  // stage 4: e, |e| + m and the reciprocal
  logic        negative;
  logic [10:0] above;
  logic [10:0] below;
  logic        stage4_clock;
  logic [10:0] stage4_magnitude;
  logic        stage4_negative;
  logic [16:0] stage4_reciprocal;
  logic [9:0]  stage4_prediction;
  logic [2:0]  stage4_unit;
  logic [3:0]  stage4_bound;
  logic [2:0]  stage4_flags;

  assign negative = stage3_sample < stage3_prediction;
  assign above = {1'b0, stage3_sample} - {1'b0, stage3_prediction} + {7'd0, stage3_bound};
  assign below = {1'b0, stage3_prediction} - {1'b0, stage3_sample} + {7'd0, stage3_bound};

  clock_gate stage4_gate (
    .clk(clk),
    .enable(advance & valid[2]),
    .test_enable(scan_en),
    .gated_clk(stage4_clock)
  );

  always_ff @(posedge stage4_clock) begin
    stage4_magnitude <= negative ? below : above;
    stage4_negative <= negative;
    stage4_reciprocal <= reciprocal(stage3_bound);
    stage4_prediction <= stage3_prediction;
    stage4_unit <= stage3_unit;
    stage4_bound <= stage3_bound;
    stage4_flags <= stage3_flags;
  end

  // stage 5: (|e| + m) * RECIP[m] rows, three carry-save levels
  logic [26:0] quotient_row [11];
  logic [26:0] level6_sum [3];
  logic [26:0] level6_carry [3];
  logic [26:0] level7_sum [2];
  logic [26:0] level7_carry [2];
  logic [26:0] level8_sum [2];
  logic [26:0] level8_carry [2];
  logic        stage5_clock;
  logic [26:0] stage5_row [4];
  logic        stage5_negative;
  logic [9:0]  stage5_prediction;
  logic [2:0]  stage5_unit;
  logic [3:0]  stage5_bound;
  logic [2:0]  stage5_flags;

  for (genvar i = 0; i < 11; i++) begin : g_quotient_row
    assign quotient_row[i] = 27'(stage4_reciprocal & {17{stage4_magnitude[i]}}) << i;
  end

  for (genvar i = 0; i < 3; i++) begin : g_level6
    assign level6_sum[i] = quotient_row[3*i] ^ quotient_row[3*i+1] ^ quotient_row[3*i+2];
    assign level6_carry[i] = carry27(quotient_row[3*i], quotient_row[3*i+1], quotient_row[3*i+2]);
  end

  assign level7_sum[0] = level6_sum[0] ^ level6_carry[0] ^ level6_sum[1];
  assign level7_carry[0] = carry27(level6_sum[0], level6_carry[0], level6_sum[1]);
  assign level7_sum[1] = level6_carry[1] ^ level6_sum[2] ^ level6_carry[2];
  assign level7_carry[1] = carry27(level6_carry[1], level6_sum[2], level6_carry[2]);
  assign level8_sum[0] = level7_sum[0] ^ level7_carry[0] ^ level7_sum[1];
  assign level8_carry[0] = carry27(level7_sum[0], level7_carry[0], level7_sum[1]);
  assign level8_sum[1] = level7_carry[1] ^ quotient_row[9] ^ quotient_row[10];
  assign level8_carry[1] = carry27(level7_carry[1], quotient_row[9], quotient_row[10]);

  clock_gate stage5_gate (
    .clk(clk),
    .enable(advance & valid[3]),
    .test_enable(scan_en),
    .gated_clk(stage5_clock)
  );

  always_ff @(posedge stage5_clock) begin
    stage5_row[0] <= level8_sum[0];
    stage5_row[1] <= level8_carry[0];
    stage5_row[2] <= level8_sum[1];
    stage5_row[3] <= level8_carry[1];
    stage5_negative <= stage4_negative;
    stage5_prediction <= stage4_prediction;
    stage5_unit <= stage4_unit;
    stage5_bound <= stage4_bound;
    stage5_flags <= stage4_flags;
  end

  // stage 6: two carry-save levels and the add that gives |q|
  logic [26:0] level9_sum;
  logic [26:0] level9_carry;
  logic [26:0] level10_sum;
  logic [26:0] level10_carry;
  logic [26:0] scaled;
  logic        stage6_clock;
  logic [10:0] stage6_quotient;
  logic        stage6_negative;
  logic [9:0]  stage6_prediction;
  logic [2:0]  stage6_unit;
  logic [3:0]  stage6_bound;
  logic [2:0]  stage6_flags;

  assign level9_sum = stage5_row[0] ^ stage5_row[1] ^ stage5_row[2];
  assign level9_carry = carry27(stage5_row[0], stage5_row[1], stage5_row[2]);
  assign level10_sum = level9_sum ^ level9_carry ^ stage5_row[3];
  assign level10_carry = carry27(level9_sum, level9_carry, stage5_row[3]);
  assign scaled = level10_sum + level10_carry;

  clock_gate stage6_gate (
    .clk(clk),
    .enable(advance & valid[4]),
    .test_enable(scan_en),
    .gated_clk(stage6_clock)
  );

  always_ff @(posedge stage6_clock) begin
    stage6_quotient <= scaled[26:16];
    stage6_negative <= stage5_negative;
    stage6_prediction <= stage5_prediction;
    stage6_unit <= stage5_unit;
    stage6_bound <= stage5_bound;
    stage6_flags <= stage5_flags;
  end

  // stage 7: p +/- |q| * (2m + 1) in carry-save form, and the mapped index
  // to subtract, p is inverted on the way in and the sum on the way out, as p - x = ~(~p + x)
  logic [4:0]  step;
  logic [11:0] step_row [5];
  logic [11:0] base;
  logic [11:0] level11_sum [2];
  logic [11:0] level11_carry [2];
  logic [11:0] level12_sum;
  logic [11:0] level12_carry;
  logic [11:0] level13_sum;
  logic [11:0] level13_carry;
  logic        stage7_clock;
  logic [11:0] stage7_row [2];
  logic        stage7_negative;
  logic [10:0] stage7_index;
  logic [2:0]  stage7_unit;
  logic [2:0]  stage7_flags;

  assign step = {stage6_bound, 1'b1};
  assign base = {2'b00, stage6_prediction} ^ {12{stage6_negative}};

  for (genvar j = 0; j < 5; j++) begin : g_step_row
    assign step_row[j] = 12'(stage6_quotient & {11{step[j]}}) << j;
  end

  assign level11_sum[0] = step_row[0] ^ step_row[1] ^ step_row[2];
  assign level11_carry[0] = carry12(step_row[0], step_row[1], step_row[2]);
  assign level11_sum[1] = step_row[3] ^ step_row[4] ^ base;
  assign level11_carry[1] = carry12(step_row[3], step_row[4], base);
  assign level12_sum = level11_sum[0] ^ level11_carry[0] ^ level11_sum[1];
  assign level12_carry = carry12(level11_sum[0], level11_carry[0], level11_sum[1]);
  assign level13_sum = level12_sum ^ level12_carry ^ level11_carry[1];
  assign level13_carry = carry12(level12_sum, level12_carry, level11_carry[1]);

  clock_gate stage7_gate (
    .clk(clk),
    .enable(advance & valid[5]),
    .test_enable(scan_en),
    .gated_clk(stage7_clock)
  );

  always_ff @(posedge stage7_clock) begin
    stage7_row[0] <= level13_sum;
    stage7_row[1] <= level13_carry;
    stage7_negative <= stage6_negative;
    stage7_index <= {stage6_quotient[9:0], 1'b0} - {10'd0, stage6_negative & (|stage6_quotient)};
    stage7_unit <= stage6_unit;
    stage7_flags <= stage6_flags;
  end

  // stage 8: final add and clip to r
  logic [11:0] total;
  logic [11:0] signed_total;
  logic [9:0]  recon;
  logic        stage8_clock;
  logic [9:0]  stage8_recon;
  logic [10:0] stage8_index;
  logic [2:0]  stage8_unit;
  logic [2:0]  stage8_flags;

  assign total = stage7_row[0] + stage7_row[1];
  assign signed_total = total ^ {12{stage7_negative}};

  always_comb begin
    if (signed_total[11]) begin
      recon = 10'd0;
    end else if (signed_total[10]) begin
      recon = 10'd1023;
    end else begin
      recon = signed_total[9:0];
    end
  end

  clock_gate stage8_gate (
    .clk(clk),
    .enable(advance & valid[6]),
    .test_enable(scan_en),
    .gated_clk(stage8_clock)
  );

  always_ff @(posedge stage8_clock) begin
    stage8_recon <= recon;
    stage8_index <= stage7_index;
    stage8_unit <= stage7_unit;
    stage8_flags <= stage7_flags;
  end

  // per-unit W registers, written with stage 8
  for (genvar u = 0; u < 8; u++) begin : g_west
    logic west_clock;

    clock_gate west_gate (
      .clk(clk),
      .enable(advance & valid[6] & (stage7_unit == u)),
      .test_enable(scan_en),
      .gated_clk(west_clock)
    );

    logic [9:0] value;

    always_ff @(posedge west_clock) begin
      value <= recon;
    end

    assign west_register[u] = value;
  end

  assign out_valid = valid[7];
  assign out_recon = stage8_recon;
  assign out_index = stage8_index;
  assign out_unit = stage8_unit;
  assign out_first = stage8_flags[2];
  assign out_last = stage8_flags[1];
  assign out_ctu_end = stage8_flags[0];

endmodule
