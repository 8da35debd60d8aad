`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = __CHAINS__;
  localparam int CYCLES = __CYCLES__;
  localparam int LENGTH [CHAINS] = '{__LENGTHS__};
  localparam bit INVERTED [CHAINS] = '{__INVERTED__};
  localparam bit ON_HCLK [CHAINS] = '{__DOMAINS__};
  localparam real PERIOD = 10.0;

__PORTS__

  __TOP__ dut (.*);

  // Shift mode with every functional input unknown: the chains must not depend on them.
  initial begin
    clk = 1'b0;
    hclk = 1'b0;
    rst_n = 1'b1;
    hresetn = 1'b1;
    scan_en = 1'b1;
    test_mode = 1'b1;
    smp_data = 'x;
    smp_unit = 'x;
    smp_comp = 'x;
    smp_valid = 'x;
    cmp_ready = 1'bx;
    hsel = 1'bx;
    haddr = 'x;
    htrans = 'x;
    hwrite = 1'bx;
    hsize = 'x;
    hwdata = 'x;
    hready = 1'bx;
    for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern(chain, 0);
  end

  always #(PERIOD / 2) clk = ~clk;

  initial begin
    #3.0;
    forever #(PERIOD / 2) hclk = ~hclk;
  end

  function automatic bit pattern(int chain, int cycle);
    logic [31:0] value;
    value = 32'(cycle) * 32'h9e37_79b1 ^ 32'(chain + 1) * 32'h85eb_ca6b;
    value ^= value >> 15;
    value *= 32'h2c1b_3c6d;
    value ^= value >> 12;
    return value[3];
  endfunction

  int edges [2] = '{0, 0};
  int checked [CHAINS];
  int wrong [CHAINS];
  int first_wrong [CHAINS];

  initial
    for (int chain = 0; chain < CHAINS; chain++) begin
      checked[chain] = 0;
      wrong[chain] = 0;
      first_wrong[chain] = -1;
    end

  always @(posedge clk) edges[0]++;
  always @(posedge hclk) edges[1]++;

  // after n rising edges, scan_out shows the bit that went in n - LENGTH edges ago
  task automatic observe(bit domain);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (ON_HCLK[chain] != domain) continue;
      if (edges[domain] >= LENGTH[chain] && edges[domain] <= CYCLES) begin
        checked[chain]++;
        if (scan_out[chain] !== (pattern(chain, edges[domain] - LENGTH[chain]) ^ INVERTED[chain])) begin
          wrong[chain]++;
          if (first_wrong[chain] < 0) first_wrong[chain] = edges[domain];
        end
      end
      scan_in[chain] = pattern(chain, edges[domain]);
    end
  endtask

  always @(negedge clk) observe(0);
  always @(negedge hclk) observe(1);

  initial begin
    int failed;
    int bits;
    int flops;
    wait (edges[0] > CYCLES && edges[1] > CYCLES);
    failed = 0;
    bits = 0;
    flops = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      bits += checked[chain];
      flops += LENGTH[chain];
      if (wrong[chain] > 0 || checked[chain] == 0) begin
        failed++;
        $display("scan_shift: chain %0d (%0d flops, %s): %0d of %0d bits wrong, the first after %0d edges",
                 chain, LENGTH[chain], ON_HCLK[chain] ? "hclk" : "clk", wrong[chain], checked[chain], first_wrong[chain]);
      end
    end
    if (failed == 0)
      $display("scan_shift PASS: %0d of %0d chains shift, %0d flops, %0d bits checked at scan_out, netlist %s",
               CHAINS, CHAINS, flops, bits, "__NETLIST__");
    else begin
      $display("scan_shift FAIL: %0d of %0d chains do not shift, %0d flops, %0d bits checked at scan_out, netlist %s",
               failed, CHAINS, flops, bits, "__NETLIST__");
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
