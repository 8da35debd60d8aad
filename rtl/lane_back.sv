module lane_back (
  input  logic         clk,
  input  logic         rst_coder,
  input  logic         rst_packer,
  input  logic         rst_fifo,
  input  logic         scan_en,
  input  logic         code_valid,
  input  logic [10:0]  code_index,
  input  logic [2:0]   code_unit,
  input  logic         code_first,
  input  logic         code_last,
  input  logic         code_ctu_end,
  input  logic [7:0]   code_number,
  input  logic         tag_error,
  output logic         stall,
  output logic [2:0]   tag_gray,
  output logic         beat_valid,
  output logic [127:0] beat_data,
  output logic [2:0]   beat_unit,
  output logic         beat_last,
  input  logic         beat_pop
);

  logic advance;

  assign advance = ~stall;

  // coder
  logic        word_valid;
  logic [10:0] word_value;
  logic [4:0]  word_length;
  logic [2:0]  word_unit;
  logic        word_last;
  logic        word_ctu_end;

  gr_coder u_coder (
    .clk         (clk),
    .rst         (rst_coder),
    .scan_en     (scan_en),
    .advance     (advance),
    .in_valid    (code_valid),
    .in_index    (code_index),
    .in_unit     (code_unit),
    .in_first    (code_first),
    .in_last     (code_last),
    .in_ctu_end  (code_ctu_end),
    .out_valid   (word_valid),
    .out_value   (word_value),
    .out_length  (word_length),
    .out_unit    (word_unit),
    .out_last    (word_last),
    .out_ctu_end (word_ctu_end)
  );

  // packer
  logic         first_valid;
  logic [127:0] first_data;
  logic [2:0]   first_unit;
  logic         first_last;
  logic         second_valid;
  logic [127:0] second_data;

  beat_packer u_packer (
    .clk          (clk),
    .rst          (rst_packer),
    .scan_en      (scan_en),
    .advance      (advance),
    .in_valid     (word_valid),
    .in_value     (word_value),
    .in_length    (word_length),
    .in_unit      (word_unit),
    .in_last      (word_last),
    .in_ctu_end   (word_ctu_end),
    .ctu_number   (code_number),
    .first_valid  (first_valid),
    .first_data   (first_data),
    .first_unit   (first_unit),
    .first_last   (first_last),
    .second_valid (second_valid),
    .second_data  (second_data)
  );

  // beat fifo and stall
  beat_fifo u_fifo (
    .clk          (clk),
    .rst          (rst_fifo),
    .scan_en      (scan_en),
    .first_valid  (first_valid),
    .first_data   (first_data),
    .first_unit   (first_unit),
    .first_last   (first_last),
    .second_valid (second_valid),
    .second_data  (second_data),
    .pop          (beat_pop),
    .head_valid   (beat_valid),
    .head_data    (beat_data),
    .head_unit    (beat_unit),
    .head_last    (beat_last),
    .stall        (stall)
  );

  // tag error count in gray code for the hclk side
  logic [2:0] tag_binary;
  logic [2:0] tag_binary_next;

  assign tag_binary = {tag_gray[2], tag_gray[2] ^ tag_gray[1], tag_gray[2] ^ tag_gray[1] ^ tag_gray[0]};
  assign tag_binary_next = tag_binary + 3'd1;

  always_ff @(posedge clk) begin
    if (rst_fifo) begin
      tag_gray <= 3'd0;
    end else if (tag_error) begin
      tag_gray <= tag_binary_next ^ (tag_binary_next >> 1);
    end
  end

endmodule
