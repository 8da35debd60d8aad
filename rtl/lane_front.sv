module lane_front (
  input  logic         clk,
  input  logic         rst,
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
  output logic         tag_error,
  output logic         active,
  output logic         code_valid,
  output logic [10:0]  code_index,
  output logic [2:0]   code_unit,
  output logic         code_first,
  output logic         code_last,
  output logic         code_ctu_end,
  output logic [7:0]   code_number,
  input  logic         stall
);

  logic         advance;
  logic [125:0] active_weights;
  logic [12:0]  position;
  logic         phase;
  logic         in_valid;
  logic [9:0]   in_sample;
  logic [2:0]   in_unit;
  logic [3:0]   in_bound;
  logic         in_row_zero;
  logic         in_column_zero;
  logic         in_first;
  logic         in_last;
  logic         in_ctu_end;
  logic         entry_pop;
  logic [13:0]  entry_weight;
  logic [26:0]  entry_offset;
  logic         loop_valid;
  logic [9:0]   loop_recon;
  logic [10:0]  loop_index;
  logic [2:0]   loop_unit;
  logic         loop_first;
  logic         loop_last;
  logic         loop_ctu_end;
  logic [1:0]        memory_enable;
  logic [1:0]        memory_write;
  logic [1:0][7:0]   memory_address;
  logic [31:0]       memory_write_data;
  logic [1:0][31:0]  memory_read_data;

  assign advance = ~stall;

  lane_input input_stage (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .stall(stall),
    .cfg_weights(cfg_weights),
    .cfg_bound(cfg_bound),
    .cfg_number(cfg_number),
    .smp_data(smp_data),
    .smp_unit(smp_unit),
    .smp_comp(smp_comp),
    .smp_valid(smp_valid),
    .smp_ready(smp_ready),
    .tag_error(tag_error),
    .active(active),
    .active_weights(active_weights),
    .ended_number(code_number),
    .position(position),
    .phase(phase),
    .in_valid(in_valid),
    .in_sample(in_sample),
    .in_unit(in_unit),
    .in_bound(in_bound),
    .in_row_zero(in_row_zero),
    .in_column_zero(in_column_zero),
    .in_first(in_first),
    .in_last(in_last),
    .in_ctu_end(in_ctu_end)
  );

  lane_lookahead lookahead (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .stall(stall),
    .in_position(position),
    .in_phase(phase),
    .active_weights(active_weights),
    .entry_pop(entry_pop),
    .entry_weight(entry_weight),
    .entry_offset(entry_offset),
    .recon_valid(loop_valid),
    .recon(loop_recon),
    .memory_enable(memory_enable),
    .memory_write(memory_write),
    .memory_address(memory_address),
    .memory_write_data(memory_write_data),
    .memory_read_data(memory_read_data)
  );

  lane_loop loop (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .advance(advance),
    .in_valid(in_valid),
    .in_sample(in_sample),
    .in_unit(in_unit),
    .in_bound(in_bound),
    .in_row_zero(in_row_zero),
    .in_column_zero(in_column_zero),
    .in_first(in_first),
    .in_last(in_last),
    .in_ctu_end(in_ctu_end),
    .entry_weight(entry_weight),
    .entry_offset(entry_offset),
    .entry_pop(entry_pop),
    .out_valid(loop_valid),
    .out_recon(loop_recon),
    .out_index(loop_index),
    .out_unit(loop_unit),
    .out_first(loop_first),
    .out_last(loop_last),
    .out_ctu_end(loop_ctu_end)
  );

  // row stores, even rows in memory 0 and odd rows in memory 1
  for (genvar m = 0; m < 2; m++) begin : g_memory
    sram_256x32 row_store (
      .clk(clk),
      .enable(memory_enable[m]),
      .write(memory_write[m]),
      .address(memory_address[m]),
      .write_data(memory_write_data),
      .read_data(memory_read_data[m])
    );
  end

  // output register
  logic control_clock;
  logic output_clock;

  clock_gate control_gate (
    .clk(clk),
    .enable(advance | rst),
    .test_enable(scan_en),
    .gated_clk(control_clock)
  );

  always_ff @(posedge control_clock) begin
    code_valid <= ~rst & loop_valid;
  end

  clock_gate output_gate (
    .clk(clk),
    .enable(advance & loop_valid),
    .test_enable(scan_en),
    .gated_clk(output_clock)
  );

  always_ff @(posedge output_clock) begin
    rec_data <= loop_recon;
    code_index <= loop_index;
    code_unit <= loop_unit;
    code_first <= loop_first;
    code_last <= loop_last;
    code_ctu_end <= loop_ctu_end;
  end

  // rec_valid is never frozen, so a stall cannot show one sample twice
  always_ff @(posedge clk) begin
    rec_valid <= ~rst & advance & loop_valid;
  end

endmodule
