module eukelade #(
  parameter int LANES = 3,
  parameter int LANE_BITS = (LANES > 4) ? 3 : 2
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [10*LANES-1:0]  smp_data,
  input  logic [3*LANES-1:0]   smp_unit,
  input  logic [2*LANES-1:0]   smp_comp,
  input  logic [LANES-1:0]     smp_valid,
  output logic [LANES-1:0]     smp_ready,
  output logic [10*LANES-1:0]  rec_data,
  output logic [LANES-1:0]     rec_valid,
  output logic [127:0]         cmp_data,
  output logic [LANE_BITS-1:0] cmp_lane,
  output logic [2:0]           cmp_unit,
  output logic                 cmp_last,
  output logic                 cmp_valid,
  input  logic                 cmp_ready,
  input  logic                 hclk,
  input  logic                 hresetn,
  input  logic                 hsel,
  input  logic [11:0]          haddr,
  input  logic [1:0]           htrans,
  input  logic                 hwrite,
  input  logic [2:0]           hsize,
  input  logic [31:0]          hwdata,
  input  logic                 hready,
  output logic [31:0]          hrdata,
  output logic                 hreadyout,
  output logic                 hresp,
  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic [15:0]          scan_in,
  output logic [15:0]          scan_out
);

  // scan chains are stitched after placement
  assign scan_out = '0;

  // core reset: synchronizer, then a registered tree
  localparam int LEAF_MERGE = 4 * LANES;
  localparam int LEAF_CONFIG = 4 * LANES + 1;
  localparam int LEAVES = 4 * LANES + 8;

  logic              rst_n_sync;
  logic [LEAVES-1:0] rst;

  reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_n_sync (rst_n_sync)
  );

  reset_tree #(
    .LEAVES (LEAVES)
  ) u_reset_tree (
    .clk        (clk),
    .rst_n_sync (rst_n_sync),
    .test_mode  (test_mode),
    .rst        (rst)
  );

  // configuration transfer
  logic         request;
  logic         acknowledge;
  logic         acknowledge_sync;
  logic [125:0] hold_weights;
  logic [11:0]  hold_bound;
  logic [7:0]   hold_number;
  logic [125:0] cfg_weights;
  logic [11:0]  cfg_bound;
  logic [7:0]   cfg_number;

  cfg_sync u_cfg_sync (
    .clk          (clk),
    .rst          (rst[LEAF_CONFIG +: 7]),
    .scan_en      (scan_en),
    .request      (request),
    .hold_weights (hold_weights),
    .hold_bound   (hold_bound),
    .hold_number  (hold_number),
    .acknowledge  (acknowledge),
    .cfg_weights  (cfg_weights),
    .cfg_bound    (cfg_bound),
    .cfg_number   (cfg_number)
  );

  sync_2ff #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk (hclk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  // lanes
  logic [LANES-1:0]     active;
  logic [3*LANES-1:0]   tag_gray;
  logic [LANES-1:0]     beat_valid;
  logic [128*LANES-1:0] beat_data;
  logic [3*LANES-1:0]   beat_unit;
  logic [LANES-1:0]     beat_last;
  logic [LANES-1:0]     beat_pop;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    lane u_lane (
      .clk         (clk),
      .rst_front   (rst[4*i]),
      .rst_coder   (rst[4*i+1]),
      .rst_packer  (rst[4*i+2]),
      .rst_fifo    (rst[4*i+3]),
      .scan_en     (scan_en),
      .cfg_weights (cfg_weights),
      .cfg_bound   (cfg_bound),
      .cfg_number  (cfg_number),
      .smp_data    (smp_data[10*i +: 10]),
      .smp_unit    (smp_unit[3*i +: 3]),
      .smp_comp    (smp_comp[2*i +: 2]),
      .smp_valid   (smp_valid[i]),
      .smp_ready   (smp_ready[i]),
      .rec_data    (rec_data[10*i +: 10]),
      .rec_valid   (rec_valid[i]),
      .active      (active[i]),
      .tag_gray    (tag_gray[3*i +: 3]),
      .beat_valid  (beat_valid[i]),
      .beat_data   (beat_data[128*i +: 128]),
      .beat_unit   (beat_unit[3*i +: 3]),
      .beat_last   (beat_last[i]),
      .beat_pop    (beat_pop[i])
    );
  end

  // compressed stream
  merge #(
    .LANES     (LANES),
    .LANE_BITS (LANE_BITS)
  ) u_merge (
    .clk        (clk),
    .rst        (rst[LEAF_MERGE]),
    .scan_en    (scan_en),
    .beat_valid (beat_valid),
    .beat_data  (beat_data),
    .beat_unit  (beat_unit),
    .beat_last  (beat_last),
    .beat_pop   (beat_pop),
    .cmp_data   (cmp_data),
    .cmp_lane   (cmp_lane),
    .cmp_unit   (cmp_unit),
    .cmp_last   (cmp_last),
    .cmp_valid  (cmp_valid),
    .cmp_ready  (cmp_ready)
  );

  // register file and status in hclk
  logic [LANES-1:0] active_sync;
  logic [LANES-1:0] tag_event;

  status_sync #(
    .LANES (LANES)
  ) u_status_sync (
    .hclk        (hclk),
    .active      (active),
    .tag_gray    (tag_gray),
    .active_sync (active_sync),
    .tag_event   (tag_event)
  );

  ahb_regfile #(
    .LANES (LANES)
  ) u_regfile (
    .hclk             (hclk),
    .hresetn          (hresetn),
    .scan_en          (scan_en),
    .hsel             (hsel),
    .haddr            (haddr),
    .htrans           (htrans),
    .hwrite           (hwrite),
    .hsize            (hsize),
    .hwdata           (hwdata),
    .hready           (hready),
    .hrdata           (hrdata),
    .hreadyout        (hreadyout),
    .hresp            (hresp),
    .request          (request),
    .acknowledge_sync (acknowledge_sync),
    .hold_weights     (hold_weights),
    .hold_bound       (hold_bound),
    .hold_number      (hold_number),
    .active_sync      (active_sync),
    .tag_event        (tag_event)
  );

endmodule
