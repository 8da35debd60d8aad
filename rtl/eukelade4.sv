module eukelade4 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [39:0]  smp_data,
  input  logic [11:0]  smp_unit,
  input  logic [7:0]   smp_comp,
  input  logic [3:0]   smp_valid,
  output logic [3:0]   smp_ready,
  output logic [39:0]  rec_data,
  output logic [3:0]   rec_valid,
  output logic [127:0] cmp_data,
  output logic [1:0]   cmp_lane,
  output logic [2:0]   cmp_unit,
  output logic         cmp_last,
  output logic         cmp_valid,
  input  logic         cmp_ready,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic [31:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  eukelade #(
    .LANES (4)
  ) u_core (
    .*
  );

endmodule
