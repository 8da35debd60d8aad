module lane_lookahead (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             stall,
  input  logic [12:0]      in_position,
  input  logic             in_phase,
  input  logic [125:0]     active_weights,
  input  logic             entry_pop,
  output logic [13:0]      entry_weight,
  output logic [26:0]      entry_offset,
  input  logic             recon_valid,
  input  logic [9:0]       recon,
  output logic [1:0]       memory_enable,
  output logic [1:0]       memory_write,
  output logic [1:0][7:0]  memory_address,
  output logic [31:0]      memory_write_data,
  input  logic [1:0][31:0] memory_read_data
);

  // an entry is issued at most LEAD positions ahead of the input's next expected sample,
  // and the FIFO holds every entry from the one in the input register to the last one issued
  localparam int LEAD = 6;
  localparam int ENTRIES = 8;
  localparam int QUEUE_DEPTH = 9;

  // the row-0 constant in lane_loop carries the same bias: +4096 for rounding, and
  // -8192 * 1023 for the inverted sign bits of the loop's partial products
  localparam logic [26:0] OFFSET_BIAS = 27'd125841408;

  logic advance;

  assign advance = ~stall;

  // issue position, rows 1 and up only
  logic [1:0]  issue_comp;
  logic [2:0]  issue_row;
  logic [5:0]  issue_column;
  logic [2:0]  issue_unit;
  logic [1:0]  issue_slot;
  logic [4:0]  issue_word;
  logic        issue_phase;
  logic [12:0] issue_position;
  logic        issue_last_column;
  logic        issue_last_row;
  logic        issue;
  logic        issue_read;
  logic        read_memory;
  logic [7:0]  read_address;

  always_comb begin
    if (issue_comp == 2'd0) begin
      issue_position = {1'b0, issue_row, issue_column, issue_unit};
    end else begin
      issue_position = {2'b10, issue_comp[1], issue_row[1:0], issue_column[4:0], issue_unit};
    end
  end

  assign issue_last_column = (issue_comp == 2'd0) ? (issue_column == 6'd63) : (issue_column == 6'd31);
  assign issue_last_row = (issue_comp == 2'd0) ? (issue_row == 3'd7) : (issue_row == 3'd3);
  assign issue = advance & (issue_phase == in_phase) & (issue_position <= in_position + 13'(LEAD));

  // word w of the row above is read at column 3w - 1, word 0 at column 0
  assign issue_read = (issue_column == 6'd0) | (issue_slot == 2'd2);
  assign read_memory = ~issue_row[0];
  assign read_address = {issue_unit, (issue_column == 6'd0) ? 5'd0 : issue_word + 5'd1};

  logic issue_clock;

  clock_gate issue_gate (
    .clk(clk),
    .enable(issue | rst),
    .test_enable(scan_en),
    .gated_clk(issue_clock)
  );

  always_ff @(posedge issue_clock) begin
    if (rst) begin
      issue_comp <= 2'd0;
      issue_row <= 3'd1;
      issue_column <= 6'd0;
      issue_unit <= 3'd0;
      issue_slot <= 2'd0;
      issue_word <= 5'd0;
      issue_phase <= 1'b1;
    end else begin
      issue_unit <= issue_unit + 3'd1;
      if (issue_unit == 3'd7) begin
        if (issue_last_column) begin
          issue_column <= 6'd0;
          issue_slot <= 2'd0;
          issue_word <= 5'd0;
          issue_row <= issue_last_row ? 3'd1 : issue_row + 3'd1;
          if (issue_last_row) begin
            issue_comp <= (issue_comp == 2'd2) ? 2'd0 : issue_comp + 2'd1;
            if (issue_comp == 2'd2) begin
              issue_phase <= ~issue_phase;
            end
          end
        end else begin
          issue_column <= issue_column + 6'd1;
          issue_slot <= (issue_slot == 2'd2) ? 2'd0 : issue_slot + 2'd1;
          issue_word <= (issue_slot == 2'd2) ? issue_word + 5'd1 : issue_word;
        end
      end
    end
  end

  // valid chain
  logic [3:0] valid;
  logic       control_clock;

  clock_gate control_gate (
    .clk(clk),
    .enable(advance | rst),
    .test_enable(scan_en),
    .gated_clk(control_clock)
  );

  always_ff @(posedge control_clock) begin
    valid <= rst ? 4'd0 : {valid[2:0], issue};
  end

  // stage 1: SRAM read in flight
  logic       stage1_clock;
  logic [2:0] stage1_unit;
  logic       stage1_first_column;
  logic       stage1_last_column;
  logic [1:0] stage1_slot;
  logic       stage1_read;
  logic [1:0] stage1_comp;

  clock_gate stage1_gate (
    .clk(clk),
    .enable(issue),
    .test_enable(scan_en),
    .gated_clk(stage1_clock)
  );

  always_ff @(posedge stage1_clock) begin
    stage1_unit <= issue_unit;
    stage1_first_column <= (issue_column == 6'd0);
    stage1_last_column <= issue_last_column;
    stage1_slot <= issue_slot;
    stage1_read <= issue_read;
    stage1_comp <= issue_comp;
  end

  // read data capture
  // the word is captured on the edge after the read even when the lane stalls, and is
  // taken from the capture register when the entry moves on later
  logic        read_pending;
  logic        read_select;
  logic        capture_clock;
  logic [29:0] captured;
  logic [29:0] fresh;

  always_ff @(posedge clk) begin
    read_pending <= ~rst & issue & issue_read;
  end

  always_ff @(posedge clk) begin
    read_select <= read_memory;
  end

  clock_gate capture_gate (
    .clk(clk),
    .enable(read_pending),
    .test_enable(scan_en),
    .gated_clk(capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    captured <= memory_read_data[read_select][29:0];
  end

  assign fresh = read_pending ? memory_read_data[read_select][29:0] : captured;

  // per-unit window on the row above: the last word read and the word before's last sample
  logic [29:0] current_word [8];
  logic [9:0]  previous_sample [8];

  for (genvar u = 0; u < 8; u++) begin : g_window
    logic window_clock;

    clock_gate window_gate (
      .clk(clk),
      .enable(advance & valid[0] & stage1_read & (stage1_unit == u)),
      .test_enable(scan_en),
      .gated_clk(window_clock)
    );

    logic [29:0] word;
    logic [9:0]  sample;

    always_ff @(posedge window_clock) begin
      word <= fresh;
      sample <= word[29:20];
    end

    assign current_word[u] = word;
    assign previous_sample[u] = sample;
  end

  // stage 2: north neighbours
  logic [29:0] window;
  logic [9:0]  north_west;
  logic [9:0]  north;
  logic [9:0]  north_east;
  logic        stage2_clock;
  logic [9:0]  stage2_north_west;
  logic [9:0]  stage2_north;
  logic [9:0]  stage2_north_east;
  logic        stage2_first_column;
  logic [1:0]  stage2_comp;

  assign window = current_word[stage1_unit];

  always_comb begin
    if (stage1_first_column) begin
      north_west = fresh[9:0];
      north = fresh[9:0];
      north_east = fresh[19:10];
    end else if (stage1_read) begin
      north_west = window[19:10];
      north = window[29:20];
      north_east = fresh[9:0];
    end else if (stage1_slot == 2'd0) begin
      north_west = previous_sample[stage1_unit];
      north = window[9:0];
      north_east = stage1_last_column ? window[9:0] : window[19:10];
    end else begin
      north_west = window[9:0];
      north = window[19:10];
      north_east = stage1_last_column ? window[19:10] : window[29:20];
    end
  end

  clock_gate stage2_gate (
    .clk(clk),
    .enable(advance & valid[0]),
    .test_enable(scan_en),
    .gated_clk(stage2_clock)
  );

  always_ff @(posedge stage2_clock) begin
    stage2_north_west <= north_west;
    stage2_north <= north;
    stage2_north_east <= north_east;
    stage2_first_column <= stage1_first_column;
    stage2_comp <= stage1_comp;
  end

  // stage 3: R and the differences
  // at column 0 W equals N, so wW * (W - R) joins K here and the loop gets wW = 0
  logic [11:0]        reference_sum;
  logic [9:0]         reference;
  logic signed [10:0] delta_north;
  logic signed [10:0] delta_north_west;
  logic               stage3_clock;
  logic [9:0]         stage3_reference;
  logic signed [10:0] stage3_delta_north;
  logic signed [10:0] stage3_delta_north_west;
  logic signed [10:0] stage3_delta_west;
  logic               stage3_first_column;
  logic [1:0]         stage3_comp;

  assign reference_sum = {2'b00, stage2_north_west} + {1'b0, stage2_north, 1'b0} + {2'b00, stage2_north_east} + 12'd2;
  assign reference = reference_sum[11:2];
  assign delta_north = $signed({1'b0, stage2_north}) - $signed({1'b0, reference});
  assign delta_north_west = $signed({1'b0, stage2_north_west}) - $signed({1'b0, reference});

  clock_gate stage3_gate (
    .clk(clk),
    .enable(advance & valid[1]),
    .test_enable(scan_en),
    .gated_clk(stage3_clock)
  );

  always_ff @(posedge stage3_clock) begin
    stage3_reference <= reference;
    stage3_delta_north <= delta_north;
    stage3_delta_north_west <= delta_north_west;
    stage3_delta_west <= stage2_first_column ? delta_north : -$signed({1'b0, reference});
    stage3_first_column <= stage2_first_column;
    stage3_comp <= stage2_comp;
  end

  // stage 4: weight products
  logic signed [13:0] weight_west;
  logic signed [13:0] weight_north;
  logic signed [13:0] weight_north_west;
  logic               stage4_clock;
  logic signed [24:0] stage4_product_west;
  logic signed [24:0] stage4_product_north;
  logic signed [24:0] stage4_product_north_west;
  logic [9:0]         stage4_reference;
  logic [13:0]        stage4_weight;

  // component 3 never occurs, and takes the luma weights
  logic [41:0] component_weights;

  always_comb begin
    case (stage3_comp)
      2'd1: component_weights = active_weights[42 +: 42];
      2'd2: component_weights = active_weights[84 +: 42];
      default: component_weights = active_weights[41:0];
    endcase
  end

  assign weight_west = component_weights[13:0];
  assign weight_north = component_weights[27:14];
  assign weight_north_west = component_weights[41:28];

  clock_gate stage4_gate (
    .clk(clk),
    .enable(advance & valid[2]),
    .test_enable(scan_en),
    .gated_clk(stage4_clock)
  );

  always_ff @(posedge stage4_clock) begin
    stage4_product_west <= weight_west * stage3_delta_west;
    stage4_product_north <= weight_north * stage3_delta_north;
    stage4_product_north_west <= weight_north_west * stage3_delta_north_west;
    stage4_reference <= stage3_reference;
    stage4_weight <= stage3_first_column ? 14'd0 : weight_west;
  end

  // K into the FIFO
  logic [26:0] offset;

  assign offset = {4'd0, stage4_reference, 13'd0} + {{2{stage4_product_west[24]}}, stage4_product_west} + {{2{stage4_product_north[24]}}, stage4_product_north} + {{2{stage4_product_north_west[24]}}, stage4_product_north_west} + OFFSET_BIAS;

  logic [13:0] fifo_weight [ENTRIES];
  logic [26:0] fifo_offset [ENTRIES];
  logic [2:0]  fifo_write_pointer;
  logic [2:0]  fifo_read_pointer;
  logic [3:0]  fifo_count;
  logic        fifo_push;

  assign fifo_push = advance & valid[3];

  for (genvar i = 0; i < ENTRIES; i++) begin : g_fifo
    logic entry_clock;

    clock_gate entry_gate (
      .clk(clk),
      .enable(fifo_push & (fifo_write_pointer == i)),
      .test_enable(scan_en),
      .gated_clk(entry_clock)
    );

    logic [13:0] weight;
    logic [26:0] entry;

    always_ff @(posedge entry_clock) begin
      weight <= stage4_weight;
      entry <= offset;
    end

    assign fifo_weight[i] = weight;
    assign fifo_offset[i] = entry;
  end

  always_ff @(posedge control_clock) begin
    if (rst) begin
      fifo_write_pointer <= 3'd0;
      fifo_read_pointer <= 3'd0;
      fifo_count <= 4'd0;
    end else begin
      fifo_write_pointer <= fifo_write_pointer + 3'(fifo_push);
      fifo_read_pointer <= fifo_read_pointer + 3'(entry_pop);
      fifo_count <= fifo_count + 4'(fifo_push) - 4'(entry_pop);
    end
  end

  assign entry_weight = fifo_weight[fifo_read_pointer];
  assign entry_offset = fifo_offset[fifo_read_pointer];

  // write packer, three samples a word
  logic        pack;
  logic [1:0]  pack_comp;
  logic [2:0]  pack_row;
  logic [5:0]  pack_column;
  logic [2:0]  pack_unit;
  logic [1:0]  pack_slot;
  logic [4:0]  pack_word;
  logic        pack_last_column;
  logic        pack_last_row;
  logic [9:0]  hold_newer [8];
  logic [9:0]  hold_older [8];
  logic [29:0] packed_word;
  logic        queue_push;
  logic        pack_clock;

  assign pack = advance & recon_valid;
  assign pack_last_column = (pack_comp == 2'd0) ? (pack_column == 6'd63) : (pack_column == 6'd31);
  assign pack_last_row = (pack_comp == 2'd0) ? (pack_row == 3'd7) : (pack_row == 3'd3);

  clock_gate pack_gate (
    .clk(clk),
    .enable(pack | rst),
    .test_enable(scan_en),
    .gated_clk(pack_clock)
  );

  always_ff @(posedge pack_clock) begin
    if (rst) begin
      pack_comp <= 2'd0;
      pack_row <= 3'd0;
      pack_column <= 6'd0;
      pack_unit <= 3'd0;
      pack_slot <= 2'd0;
      pack_word <= 5'd0;
    end else begin
      pack_unit <= pack_unit + 3'd1;
      if (pack_unit == 3'd7) begin
        if (pack_last_column) begin
          pack_column <= 6'd0;
          pack_slot <= 2'd0;
          pack_word <= 5'd0;
          pack_row <= pack_last_row ? 3'd0 : pack_row + 3'd1;
          if (pack_last_row) begin
            pack_comp <= (pack_comp == 2'd2) ? 2'd0 : pack_comp + 2'd1;
          end
        end else begin
          pack_column <= pack_column + 6'd1;
          pack_slot <= (pack_slot == 2'd2) ? 2'd0 : pack_slot + 2'd1;
          pack_word <= (pack_slot == 2'd2) ? pack_word + 5'd1 : pack_word;
        end
      end
    end
  end

  for (genvar u = 0; u < 8; u++) begin : g_hold
    logic hold_clock;

    clock_gate hold_gate (
      .clk(clk),
      .enable(pack & (pack_unit == u)),
      .test_enable(scan_en),
      .gated_clk(hold_clock)
    );

    logic [9:0] newer;
    logic [9:0] older;

    always_ff @(posedge hold_clock) begin
      newer <= recon;
      older <= newer;
    end

    assign hold_newer[u] = newer;
    assign hold_older[u] = older;
  end

  always_comb begin
    case (pack_slot)
      2'd0: packed_word = {20'd0, recon};
      2'd1: packed_word = {10'd0, recon, hold_newer[pack_unit]};
      default: packed_word = {recon, hold_newer[pack_unit], hold_older[pack_unit]};
    endcase
  end

  // the last row of a component is never read, so it is not written
  assign queue_push = pack & ((pack_slot == 2'd2) | pack_last_column) & ~pack_last_row;

  // write queue
  logic [29:0] queue_data [QUEUE_DEPTH];
  logic [7:0]  queue_address [QUEUE_DEPTH];
  logic        queue_memory [QUEUE_DEPTH];
  logic [3:0]  queue_head;
  logic [3:0]  queue_tail;
  logic [4:0]  queue_count;
  logic        queue_write;

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
    logic queue_clock;

    clock_gate queue_gate (
      .clk(clk),
      .enable(queue_push & (queue_tail == i)),
      .test_enable(scan_en),
      .gated_clk(queue_clock)
    );

    logic [29:0] data;
    logic [7:0]  address;
    logic        memory;

    always_ff @(posedge queue_clock) begin
      data <= packed_word;
      address <= {pack_unit, pack_word};
      memory <= pack_row[0];
    end

    assign queue_data[i] = data;
    assign queue_address[i] = address;
    assign queue_memory[i] = memory;
  end

  // head entry; a head past the last entry never occurs and reads entry 0
  logic [29:0] head_data;
  logic [7:0]  head_address;
  logic        head_memory;

  always_comb begin
    head_data = queue_data[0];
    head_address = queue_address[0];
    head_memory = queue_memory[0];
    for (int i = 1; i < QUEUE_DEPTH; i++) begin
      if (queue_head == 4'(i)) begin
        head_data = queue_data[i];
        head_address = queue_address[i];
        head_memory = queue_memory[i];
      end
    end
  end

  // reads go first, and the head waits while its SRAM is being read
  assign queue_write = advance & (queue_count != 5'd0) & ~(issue & issue_read & (read_memory == head_memory));

  always_ff @(posedge control_clock) begin
    if (rst) begin
      queue_head <= 4'd0;
      queue_tail <= 4'd0;
      queue_count <= 5'd0;
    end else begin
      queue_head <= queue_write ? ((queue_head == 4'(QUEUE_DEPTH - 1)) ? 4'd0 : queue_head + 4'd1) : queue_head;
      queue_tail <= queue_push ? ((queue_tail == 4'(QUEUE_DEPTH - 1)) ? 4'd0 : queue_tail + 4'd1) : queue_tail;
      queue_count <= queue_count + 5'(queue_push) - 5'(queue_write);
    end
  end

  // SRAM ports
  for (genvar m = 0; m < 2; m++) begin : g_memory
    logic read_here;
    logic write_here;

    assign read_here = issue & issue_read & (read_memory == m);
    assign write_here = queue_write & (head_memory == m);
    assign memory_enable[m] = read_here | write_here;
    assign memory_write[m] = write_here;
    assign memory_address[m] = read_here ? read_address : head_address;
  end

  assign memory_write_data = {2'b00, head_data};

  // the loop never waits for an entry
  assert property (@(posedge clk) disable iff (rst) entry_pop |-> (fifo_count != 4'd0))
    else $error("look-ahead FIFO empty when the loop takes an entry");

  assert property (@(posedge clk) disable iff (rst) fifo_push |-> ((fifo_count != 4'(ENTRIES)) | entry_pop))
    else $error("look-ahead FIFO overflow");

  assert property (@(posedge clk) disable iff (rst) queue_push |-> ((queue_count != 5'(QUEUE_DEPTH)) | queue_write))
    else $error("write queue overflow");

  // no entry reads a word that still waits in the write queue
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue_check
    logic [4:0] age;

    assign age = 5'((i + QUEUE_DEPTH - int'(queue_head)) % QUEUE_DEPTH);

    assert property (@(posedge clk) disable iff (rst)
        (issue & issue_read & (age < queue_count)) |-> ((queue_memory[i] != read_memory) | (queue_address[i] != read_address)))
      else $error("read of a word still in the write queue");
  end

endmodule
