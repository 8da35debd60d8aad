module gr_coder (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        advance,
  input  logic        in_valid,
  input  logic [10:0] in_index,
  input  logic [2:0]  in_unit,
  input  logic        in_first,
  input  logic        in_last,
  input  logic        in_ctu_end,
  output logic        out_valid,
  output logic [10:0] out_value,
  output logic [4:0]  out_length,
  output logic [2:0]  out_unit,
  output logic        out_last,
  output logic        out_ctu_end
);

  // stage 1: input register
  logic        valid_1;
  logic [10:0] index_1;
  logic [2:0]  unit_1;
  logic        first_1;
  logic        last_1;
  logic        end_1;
  logic        clk_1;

  clock_gate u_gate_1 (
    .clk         (clk),
    .enable      (rst | (advance & (in_valid | valid_1))),
    .test_enable (scan_en),
    .gated_clk   (clk_1)
  );

  always_ff @(posedge clk_1) begin
    valid_1 <= in_valid & ~rst;
    index_1 <= in_index;
    unit_1 <= in_unit;
    first_1 <= in_first;
    last_1 <= in_last;
    end_1 <= in_ctu_end;
  end

  // per-unit accumulator and counter
  logic [16:0] accum_unit [8];
  logic [5:0]  count_unit [8];
  logic [16:0] accum_read;
  logic [5:0]  count_read;
  logic        halve_read;
  logic [4:0]  bias_read;

  assign accum_read = first_1 ? 17'd4 : accum_unit[unit_1];
  assign count_read = first_1 ? 6'd1 : count_unit[unit_1];
  assign halve_read = (count_read == 6'd63);
  assign bias_read = 5'((12'(count_read) * 12'd49) >> 7);

  // stage 2: state of the sample's unit
  logic        valid_2;
  logic [10:0] index_2;
  logic [2:0]  unit_2;
  logic        last_2;
  logic        end_2;
  logic [16:0] accum_2;
  logic [5:0]  count_2;
  logic        halve_2;
  logic [4:0]  bias_2;
  logic        clk_2;

  clock_gate u_gate_2 (
    .clk         (clk),
    .enable      (rst | (advance & (valid_1 | valid_2))),
    .test_enable (scan_en),
    .gated_clk   (clk_2)
  );

  always_ff @(posedge clk_2) begin
    valid_2 <= valid_1 & ~rst;
    index_2 <= index_1;
    unit_2 <= unit_1;
    last_2 <= last_1;
    end_2 <= end_1;
    accum_2 <= accum_read;
    count_2 <= count_read;
    halve_2 <= halve_read;
    bias_2 <= bias_read;
  end

  // sum for the state update, written back from stage 3
  logic [17:0] accum_sum;

  assign accum_sum = {1'b0, accum_2} + {7'd0, index_2} + {17'd0, halve_2};

  // stage 3: threshold for k
  logic [17:0] threshold;

  assign threshold = {1'b0, accum_2} + {13'd0, bias_2};

  logic        valid_3;
  logic [10:0] index_3;
  logic [2:0]  unit_3;
  logic        last_3;
  logic        end_3;
  logic [17:0] threshold_3;
  logic [5:0]  count_3;
  logic [17:0] sum_3;
  logic        halve_3;
  logic        clk_3;

  clock_gate u_gate_3 (
    .clk         (clk),
    .enable      (rst | (advance & (valid_2 | valid_3))),
    .test_enable (scan_en),
    .gated_clk   (clk_3)
  );

  always_ff @(posedge clk_3) begin
    valid_3 <= valid_2 & ~rst;
    index_3 <= index_2;
    unit_3 <= unit_2;
    last_3 <= last_2;
    end_3 <= end_2;
    threshold_3 <= threshold;
    count_3 <= count_2;
    sum_3 <= accum_sum;
    halve_3 <= halve_2;
  end

  // state update, 2 cycles after the read and at least 6 before the unit's next sample
  logic [16:0] accum_next;
  logic [5:0]  count_next;

  assign accum_next = halve_3 ? sum_3[17:1] : sum_3[16:0];
  assign count_next = halve_3 ? 6'd32 : count_3 + 6'd1;

  for (genvar u = 0; u < 8; u++) begin : g_unit
    logic        clk_unit;
    logic [16:0] accum;
    logic [5:0]  count;

    clock_gate u_gate_unit (
      .clk         (clk),
      .enable      (advance & valid_3 & (unit_3 == u)),
      .test_enable (scan_en),
      .gated_clk   (clk_unit)
    );

    always_ff @(posedge clk_unit) begin
      accum <= accum_next;
      count <= count_next;
    end

    assign accum_unit[u] = accum;
    assign count_unit[u] = count;
  end

  // stage 4: k from C * 2^k <= threshold, also as a thermometer
  logic [10:1] k_reached;
  logic [3:0]  k_select;

  always_comb begin
    k_select = 4'd0;
    for (int k = 1; k <= 10; k++) begin
      k_reached[k] = (({12'd0, count_3} << k) <= threshold_3);
      if (k_reached[k]) begin
        k_select = 4'(k);
      end
    end
  end

  logic        valid_4;
  logic [10:0] index_4;
  logic [2:0]  unit_4;
  logic        last_4;
  logic        end_4;
  logic [3:0]  k_4;
  logic [10:0] below_k_4;
  logic        clk_4;

  clock_gate u_gate_4 (
    .clk         (clk),
    .enable      (rst | (advance & (valid_3 | valid_4))),
    .test_enable (scan_en),
    .gated_clk   (clk_4)
  );

  always_ff @(posedge clk_4) begin
    valid_4 <= valid_3 & ~rst;
    index_4 <= index_3;
    unit_4 <= unit_3;
    last_4 <= last_3;
    end_4 <= end_3;
    k_4 <= k_select;
    below_k_4 <= {1'b0, k_reached};
  end

  // stage 5: codeword as value and length
  logic [3:0]  quotient;
  logic        escape;
  logic [10:0] leading_one;
  logic [10:0] value;
  logic [4:0]  length;

  assign quotient = 4'(index_4 >> k_4);
  assign escape = |(index_4[10:4] & ~below_k_4[6:0]);
  assign leading_one = {below_k_4[9:0], 1'b1} & ~below_k_4;
  assign value = escape ? index_4 : (leading_one | (index_4 & below_k_4));
  assign length = escape ? 5'd27 : {1'b0, quotient} + {1'b0, k_4} + 5'd1;

  logic clk_5;

  clock_gate u_gate_5 (
    .clk         (clk),
    .enable      (rst | (advance & (valid_4 | out_valid))),
    .test_enable (scan_en),
    .gated_clk   (clk_5)
  );

  always_ff @(posedge clk_5) begin
    out_valid <= valid_4 & ~rst;
    out_value <= value;
    out_length <= length;
    out_unit <= unit_4;
    out_last <= last_4;
    out_ctu_end <= end_4;
  end

endmodule
