module beat_packer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         advance,
  input  logic         in_valid,
  input  logic [10:0]  in_value,
  input  logic [4:0]   in_length,
  input  logic [2:0]   in_unit,
  input  logic         in_last,
  input  logic         in_ctu_end,
  input  logic [7:0]   ctu_number,
  output logic         first_valid,
  output logic [127:0] first_data,
  output logic [2:0]   first_unit,
  output logic         first_last,
  output logic         second_valid,
  output logic [127:0] second_data
);

  // per-unit state read
  logic [6:0]  fill_unit [8];
  logic [14:0] length_unit [8];
  logic [7:0]  open;

  // stage 0: codeword with the state of its unit
  logic        valid_0;
  logic [10:0] value_0;
  logic [4:0]  length_0;
  logic [2:0]  unit_0;
  logic        last_0;
  logic        end_0;
  logic        fresh_0;
  logic [6:0]  fill_0;
  logic [14:0] total_0;
  logic        clk_0;

  clock_gate u_gate_0 (
    .clk         (clk),
    .enable      (rst | (advance & (in_valid | valid_0))),
    .test_enable (scan_en),
    .gated_clk   (clk_0)
  );

  always_ff @(posedge clk_0) begin
    valid_0 <= in_valid & ~rst;
    value_0 <= in_value;
    length_0 <= in_length;
    unit_0 <= in_unit;
    last_0 <= in_last;
    end_0 <= in_ctu_end;
    fresh_0 <= ~open[in_unit];
    fill_0 <= open[in_unit] ? fill_unit[in_unit] : 7'd0;
    total_0 <= open[in_unit] ? length_unit[in_unit] : 15'd0;
  end

  // new fill and stream length, written back 1 cycle after the read
  logic [7:0]  position;
  logic [14:0] total_next;

  assign position = {1'b0, fill_0} + {3'd0, length_0};
  assign total_next = total_0 + {10'd0, length_0};

  for (genvar u = 0; u < 8; u++) begin : g_unit_state
    logic        clk_unit;
    logic [6:0]  fill;
    logic [14:0] total;
    logic        opened;

    clock_gate u_gate_unit (
      .clk         (clk),
      .enable      (rst | (advance & valid_0 & (unit_0 == u))),
      .test_enable (scan_en),
      .gated_clk   (clk_unit)
    );

    always_ff @(posedge clk_unit) begin
      opened <= ~rst & ~last_0;
      fill <= position[6:0];
      total <= total_next;
    end

    assign open[u] = opened;
    assign fill_unit[u] = fill;
    assign length_unit[u] = total;
  end

  // stage 1: codeword shifted by the low 3 bits of its end position
  logic        valid_1;
  logic [17:0] value_1;
  logic [4:0]  octet_1;
  logic        full_1;
  logic        rest_1;
  logic        fresh_1;
  logic [2:0]  unit_1;
  logic        last_1;
  logic        end_1;
  logic        clk_1;

  clock_gate u_gate_1 (
    .clk         (clk),
    .enable      (rst | (advance & (valid_0 | valid_1))),
    .test_enable (scan_en),
    .gated_clk   (clk_1)
  );

  always_ff @(posedge clk_1) begin
    valid_1 <= valid_0 & ~rst;
    value_1 <= {value_0, 7'd0} >> position[2:0];
    octet_1 <= position[7:3];
    full_1 <= position[7];
    rest_1 <= |position[6:0];
    fresh_1 <= fresh_0;
    unit_1 <= unit_0;
    last_1 <= last_0;
    end_1 <= end_0;
  end

  // bit assembly on a 155-bit window, the buffer at the top and the codeword ending at bit 155 - position
  logic [127:0] buffer_unit [8];
  logic [127:0] buffer_read;
  logic [154:0] placed;
  logic [154:0] window;
  logic [127:0] buffer_next;

  assign buffer_read = fresh_1 ? 128'd0 : buffer_unit[unit_1];
  assign placed = 155'({value_1, 148'd0} >> {octet_1, 3'd0});
  assign window = placed | {buffer_read, 27'd0};
  assign buffer_next = full_1 ? {window[26:0], 101'd0} : window[154:27];

  for (genvar u = 0; u < 8; u++) begin : g_unit_buffer
    logic         clk_unit;
    logic [127:0] buffer;

    clock_gate u_gate_unit (
      .clk         (clk),
      .enable      (advance & valid_1 & (unit_1 == u)),
      .test_enable (scan_en),
      .gated_clk   (clk_unit)
    );

    always_ff @(posedge clk_unit) begin
      buffer <= buffer_next;
    end

    assign buffer_unit[u] = buffer;
  end

  // trailer with the eight stream lengths and the configuration number
  logic         trailer_valid;
  logic [127:0] trailer_data;
  logic [127:0] trailer_next;
  logic         clk_trailer;

  for (genvar u = 0; u < 8; u++) begin : g_trailer_field
    assign trailer_next[16*u +: 16] = {ctu_number[u], length_unit[u]};
  end

  clock_gate u_gate_trailer (
    .clk         (clk),
    .enable      (rst | (advance & ((valid_1 & end_1) | trailer_valid))),
    .test_enable (scan_en),
    .gated_clk   (clk_trailer)
  );

  always_ff @(posedge clk_trailer) begin
    trailer_valid <= valid_1 & end_1 & ~rst;
    trailer_data <= trailer_next;
  end

  // beats to the fifo, a full beat ahead of the partial one
  logic partial;

  assign partial = last_1 & rest_1;
  assign first_valid = advance & ((valid_1 & (full_1 | partial)) | trailer_valid);
  assign first_data = trailer_valid ? trailer_data : (full_1 ? window[154:27] : buffer_next);
  assign first_unit = trailer_valid ? 3'd0 : unit_1;
  assign first_last = trailer_valid;
  assign second_valid = advance & valid_1 & full_1 & partial;
  assign second_data = buffer_next;

endmodule
