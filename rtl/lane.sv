module lane (
  input  logic         clk,
  input  logic         rst_front,
  input  logic         rst_coder,
  input  logic         rst_packer,
  input  logic         rst_fifo,
  input  logic         scan_en,
  input  logic [125:0] cfg_weights,
  input  logic [11:0]  cfg_bound,
  input  logic [7:0]   cfg_number,
  input  logic [9:0]   smp_data,
  input  logic [2:0]   smp_unit,
  input  logic [1:0]   smp_comp,
  input  logic         smp_valid,
  output logic         smp_ready,
  output logic [9:0]   rec_data,
  output logic         rec_valid,
  output logic         active,
  output logic [2:0]   tag_gray,
  output logic         beat_valid,
  output logic [127:0] beat_data,
  output logic [2:0]   beat_unit,
  output logic         beat_last,
  input  logic         beat_pop
);

  logic        stall;
  logic        tag_error;
  logic        code_valid;
  logic [10:0] code_index;
  logic [2:0]  code_unit;
  logic        code_first;
  logic        code_last;
  logic        code_ctu_end;
  logic [7:0]  code_number;

  lane_front u_front (
    .clk          (clk),
    .rst          (rst_front),
    .scan_en      (scan_en),
    .cfg_weights  (cfg_weights),
    .cfg_bound    (cfg_bound),
    .cfg_number   (cfg_number),
    .smp_data     (smp_data),
    .smp_unit     (smp_unit),
    .smp_comp     (smp_comp),
    .smp_valid    (smp_valid),
    .smp_ready    (smp_ready),
    .rec_data     (rec_data),
    .rec_valid    (rec_valid),
    .tag_error    (tag_error),
    .active       (active),
    .code_valid   (code_valid),
    .code_index   (code_index),
    .code_unit    (code_unit),
    .code_first   (code_first),
    .code_last    (code_last),
    .code_ctu_end (code_ctu_end),
    .code_number  (code_number),
    .stall        (stall)
  );

  lane_back u_back (
    .clk          (clk),
    .rst_coder    (rst_coder),
    .rst_packer   (rst_packer),
    .rst_fifo     (rst_fifo),
    .scan_en      (scan_en),
    .code_valid   (code_valid),
    .code_index   (code_index),
    .code_unit    (code_unit),
    .code_first   (code_first),
    .code_last    (code_last),
    .code_ctu_end (code_ctu_end),
    .code_number  (code_number),
    .tag_error    (tag_error),
    .stall        (stall),
    .tag_gray     (tag_gray),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_unit    (beat_unit),
    .beat_last    (beat_last),
    .beat_pop     (beat_pop)
  );

endmodule
