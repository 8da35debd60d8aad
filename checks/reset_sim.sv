`timescale 1ns / 1ps

module reset_sim;

`ifdef DUT_EUKELADE4
  localparam int LANES = 4;
`else
  localparam int LANES = 3;
`endif
  localparam int LANE_BITS = (LANES > 4) ? 3 : 2;
  localparam real CLK_PERIOD = 1.176;
  localparam real HCLK_PERIOD = 2.5;
  localparam int SAMPLES = 24;
  localparam int RUN_CYCLES = 400;

  logic                 clk = 1'b0;
  logic                 rst_n;
  logic [10*LANES-1:0]  smp_data;
  logic [3*LANES-1:0]   smp_unit;
  logic [2*LANES-1:0]   smp_comp;
  logic [LANES-1:0]     smp_valid;
  logic [LANES-1:0]     smp_ready;
  logic [10*LANES-1:0]  rec_data;
  logic [LANES-1:0]     rec_valid;
  logic [127:0]         cmp_data;
  logic [LANE_BITS-1:0] cmp_lane;
  logic [2:0]           cmp_unit;
  logic                 cmp_last;
  logic                 cmp_valid;
  logic                 cmp_ready;
  logic                 hclk = 1'b0;
  logic                 hresetn;
  logic                 hsel;
  logic [11:0]          haddr;
  logic [1:0]           htrans;
  logic                 hwrite;
  logic [2:0]           hsize;
  logic [31:0]          hwdata;
  logic                 hready;
  logic [31:0]          hrdata;
  logic                 hreadyout;
  logic                 hresp;
  logic                 scan_en;
  logic                 test_mode;
  logic [15:0]          scan_in;
  logic [15:0]          scan_out;

`ifdef DUT_EUKELADE4
  eukelade4 dut (.*);
`else
  eukelade dut (.*);
`endif

  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #0.37;
    forever #(HCLK_PERIOD / 2) hclk = ~hclk;
  end

  // Every register starts unknown. Data inputs stay unknown while their
  // valid is low, so that an unknown can only be cleared by a reset.
  // +skip=rst_n leaves out the core reset, and the check was seen to fail
  // then on smp_ready and rec_valid.
  string skip;
  logic core_checked = 1'b0;
  logic ahb_checked = 1'b0;
  int unknown_bits = 0;
  int core_cycles = 0;
  int ahb_cycles = 0;
  int unknown_by_name [string];

  initial begin
    if (!$value$plusargs("skip=%s", skip)) skip = "";
    rst_n = (skip == "rst_n") ? 1'b1 : 1'b0;
    hresetn = (skip == "hresetn") ? 1'b1 : 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 'x;
    smp_valid = '0;
    smp_data = 'x;
    smp_unit = 'x;
    smp_comp = 'x;
    cmp_ready = 1'b1;
    hsel = 1'b0;
    htrans = 2'b00;
    hready = 1'b1;
    haddr = 'x;
    hwrite = 1'bx;
    hsize = 'x;
    hwdata = 'x;
  end

  // core reset, held for 12 cycles and released between edges
  initial begin
    repeat (12) @(posedge clk);
    #(CLK_PERIOD / 4);
    rst_n = 1'b1;
    @(negedge clk);
    core_checked = 1'b1;
  end

  // AHB reset, released after a rising edge of hclk
  initial begin
    repeat (8) @(posedge hclk);
    #0.1;
    hresetn = 1'b1;
    @(negedge hclk);
    ahb_checked = 1'b1;
  end

  function automatic void note(string name, logic [127:0] value, int width);
    for (int i = 0; i < width; i++) begin
      if ($isunknown(value[i])) begin
        unknown_bits++;
        if (!unknown_by_name.exists(name)) unknown_by_name[name] = 0;
        unknown_by_name[name]++;
      end
    end
  endfunction

  always @(negedge clk) begin
    if (core_checked) begin
      core_cycles++;
      note("smp_ready", smp_ready, LANES);
      note("rec_valid", rec_valid, LANES);
      note("cmp_valid", cmp_valid, 1);
      note("cmp_last", cmp_last, 1);
      note("scan_out", scan_out, 16);
      if (cmp_valid === 1'b1) begin
        note("cmp_lane", cmp_lane, LANE_BITS);
        note("cmp_unit", cmp_unit, 3);
      end
    end
  end

  always @(negedge hclk) begin
    if (ahb_checked) begin
      ahb_cycles++;
      note("hreadyout", hreadyout, 1);
      note("hresp", hresp, 1);
    end
  end

  // a few samples a lane after reset, to measure the latency
  int accepted_cycle [LANES][$];
  int latency_min = 1 << 30;
  int latency_max = -1;
  int cycle = 0;
  int sent [LANES];
  int received [LANES];
  int lost_lanes = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    for (int i = 0; i < LANES; i++) begin
      if (smp_valid[i] === 1'b1 && smp_ready[i] === 1'b1) accepted_cycle[i].push_back(cycle);
      if (rec_valid[i] === 1'b1 && accepted_cycle[i].size() > 0) begin
        int latency;
        latency = cycle - accepted_cycle[i].pop_front();
        if (latency < latency_min) latency_min = latency;
        if (latency > latency_max) latency_max = latency;
        received[i]++;
      end
    end
  end

  // luma samples in the expected order, units 0 to 7 at each position
  initial begin
    for (int i = 0; i < LANES; i++) begin
      sent[i] = 0;
      received[i] = 0;
    end
    wait (core_checked);
    repeat (20) @(posedge clk);
    while (sent[0] < SAMPLES) begin
      #(CLK_PERIOD / 4);
      for (int i = 0; i < LANES; i++) begin
        smp_valid[i] = 1'b1;
        smp_data[10*i +: 10] = 10'(100 * i + 37 * sent[i]);
        smp_unit[3*i +: 3] = 3'(sent[i] % 8);
        smp_comp[2*i +: 2] = 2'd0;
      end
      @(posedge clk);
      for (int i = 0; i < LANES; i++)
        if (smp_ready[i] === 1'b1) sent[i]++;
    end
    #(CLK_PERIOD / 4);
    smp_valid = '0;
    smp_data = 'x;
    smp_unit = 'x;
    smp_comp = 'x;
  end

  initial begin
    wait (core_checked && ahb_checked);
    repeat (RUN_CYCLES) @(posedge clk);
    for (int i = 0; i < LANES; i++)
      if (received[i] != sent[i]) begin
        lost_lanes++;
        $display("reset_sim: lane %0d sent %0d samples and reconstructed %0d", i, sent[i], received[i]);
      end
    if (latency_max >= 0)
      $display("reset_sim: %0d samples a lane, latency %0d to %0d cycles from the accepting edge to rec_valid",
               sent[0], latency_min, latency_max);
    if (unknown_bits == 0 && lost_lanes == 0 && core_cycles > 0 && ahb_cycles > 0)
      $display("reset_sim PASS: 0 unknown control output bits over %0d clk and %0d hclk cycles after reset",
               core_cycles, ahb_cycles);
    else begin
      automatic string names = "";
      foreach (unknown_by_name[name])
        names = {names, names == "" ? "" : ", ", $sformatf("%s %0d", name, unknown_by_name[name])};
      $display("reset_sim FAIL: %0d unknown control output bits over %0d clk and %0d hclk cycles after reset (%s), %0d lanes lost samples",
               unknown_bits, core_cycles, ahb_cycles, names, lost_lanes);
      $error("unknown control outputs after reset");
    end
    $finish;
  end

endmodule
