module ahb_regfile #(
  parameter int LANES = 4
) (
  input  logic             hclk,
  input  logic             hresetn,
  input  logic             scan_en,
  input  logic             hsel,
  input  logic [11:0]      haddr,
  input  logic [1:0]       htrans,
  input  logic             hwrite,
  input  logic [2:0]       hsize,
  input  logic [31:0]      hwdata,
  input  logic             hready,
  output logic [31:0]      hrdata,
  output logic             hreadyout,
  output logic             hresp,
  output logic             request,
  input  logic             acknowledge_sync,
  output logic [125:0]     hold_weights,
  output logic [11:0]      hold_bound,
  output logic [7:0]       hold_number,
  input  logic [LANES-1:0] active_sync,
  input  logic [LANES-1:0] tag_event
);

  localparam logic [31:0] ID_VALUE = 32'h45524600 + 32'(LANES);

  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_STATUS = 10'h001;
  localparam logic [9:0] WORD_APPLY = 10'h002;
  localparam logic [9:0] WORD_WEIGHT = 10'h004;
  localparam logic [9:0] WORD_BOUND = 10'h010;

  assign hreadyout = 1'b1;
  assign hresp = 1'b0;

  // address phase
  logic       data_phase;
  logic       data_write;
  logic [9:0] data_word;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      data_phase <= 1'b0;
      data_write <= 1'b0;
      data_word <= '0;
    end else begin
      data_phase <= hsel & hready & htrans[1];
      data_write <= hwrite;
      data_word <= haddr[11:2];
    end
  end

  // data phase decode
  logic       write_status;
  logic       write_apply;
  logic       write_bound;
  logic [8:0] write_weight;
  logic       pending;
  logic       apply;
  logic       refuse;

  assign write_status = data_phase & data_write & (data_word == WORD_STATUS);
  assign write_apply = data_phase & data_write & (data_word == WORD_APPLY) & hwdata[0];
  assign write_bound = data_phase & data_write & (data_word == WORD_BOUND);

  for (genvar n = 0; n < 9; n++) begin : g_weight_select
    assign write_weight[n] = data_phase & data_write & (data_word == WORD_WEIGHT + 10'(n));
  end

  // A request raised just before an AHB reset can still reach the core, and its
  // acknowledge can come back after the reset. APPLY stays refused for seven hclk
  // cycles after the reset so that the holding registers never change under a copy.
  logic [2:0] reset_guard;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      reset_guard <= 3'd7;
    end else if (reset_guard != 3'd0) begin
      reset_guard <= reset_guard - 3'd1;
    end
  end

  assign pending = request | acknowledge_sync | (reset_guard != 3'd0);
  assign apply = write_apply & ~pending;
  assign refuse = write_apply & pending;

  // staging registers
  logic [13:0] stage_weight [9];
  logic [11:0] stage_bound;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      stage_bound <= '0;
    end else if (write_bound) begin
      stage_bound <= hwdata[11:0];
    end
  end

  for (genvar n = 0; n < 9; n++) begin : g_weight
    always_ff @(posedge hclk) begin
      if (!hresetn) begin
        stage_weight[n] <= '0;
      end else if (write_weight[n]) begin
        stage_weight[n] <= hwdata[13:0];
      end
    end
  end

  // configuration number, 0 is kept for the core's reset configuration
  logic [7:0] number;
  logic [7:0] number_next;

  assign number_next = (number == 8'd255) ? 8'd1 : number + 8'd1;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      number <= '0;
    end else if (apply) begin
      number <= number_next;
    end
  end

  // holding registers, no reset
  logic [125:0] stage_weights;
  logic         hclk_hold;

  for (genvar n = 0; n < 9; n++) begin : g_weight_flat
    assign stage_weights[14*n +: 14] = stage_weight[n];
  end

  clock_gate u_gate_hold (
    .clk         (hclk),
    .enable      (apply),
    .test_enable (scan_en),
    .gated_clk   (hclk_hold)
  );

  always_ff @(posedge hclk_hold) begin
    hold_weights <= stage_weights;
    hold_bound <= stage_bound;
    hold_number <= number_next;
  end

  // request, refused and tag error flags; a new event wins over a clear
  logic             refused;
  logic [LANES-1:0] tag_error;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      request <= 1'b0;
      refused <= 1'b0;
      tag_error <= '0;
    end else begin
      request <= apply | (request & ~acknowledge_sync);
      refused <= refuse | (refused & ~(write_status & hwdata[1]));
      tag_error <= tag_event | (tag_error & ~({LANES{write_status}} & hwdata[16 +: LANES]));
    end
  end

  // read data as of the start of the data phase
  logic [31:0] status;

  always_comb begin
    status = '0;
    status[0] = pending;
    status[1] = refused;
    status[8 +: LANES] = active_sync;
    status[16 +: LANES] = tag_error;
    status[31:24] = number;
  end

  always_comb begin
    hrdata = '0;
    if (data_word == WORD_ID) begin
      hrdata = ID_VALUE;
    end
    if (data_word == WORD_STATUS) begin
      hrdata = status;
    end
    if (data_word == WORD_BOUND) begin
      hrdata[11:0] = stage_bound;
    end
    for (int n = 0; n < 9; n++) begin
      if (data_word == WORD_WEIGHT + 10'(n)) begin
        hrdata[13:0] = stage_weight[n];
      end
    end
  end

endmodule
