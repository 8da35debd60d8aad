module beat_fifo (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         first_valid,
  input  logic [127:0] first_data,
  input  logic [2:0]   first_unit,
  input  logic         first_last,
  input  logic         second_valid,
  input  logic [127:0] second_data,
  input  logic         pop,
  output logic         head_valid,
  output logic [127:0] head_data,
  output logic [2:0]   head_unit,
  output logic         head_last,
  output logic         stall
);

  localparam int DEPTH = 16;

  logic [3:0] write_pointer;
  logic [3:0] read_pointer;
  logic [4:0] count;
  logic [3:0] second_pointer;

  assign second_pointer = write_pointer + 4'd1;

  // entries
  logic [131:0] entry [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic         clk_entry;
    logic         take_first;
    logic         take_second;
    logic [131:0] beat;

    assign take_first = first_valid & (write_pointer == i);
    assign take_second = second_valid & (second_pointer == i);

    clock_gate u_gate_entry (
      .clk         (clk),
      .enable      (take_first | take_second),
      .test_enable (scan_en),
      .gated_clk   (clk_entry)
    );

    always_ff @(posedge clk_entry) begin
      beat <= (write_pointer == i) ? {first_last, first_unit, first_data} : {1'b0, first_unit, second_data};
    end

    assign entry[i] = beat;
  end

  assign head_valid = (count != 5'd0);
  assign {head_last, head_unit, head_data} = entry[read_pointer];

  // pointers, count and stall
  logic [1:0] writes;
  logic [4:0] count_next;

  assign writes = {1'b0, first_valid} + {1'b0, second_valid};
  assign count_next = count + {3'd0, writes} - {4'd0, pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      count <= 5'd0;
      stall <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {2'd0, writes};
      read_pointer <= read_pointer + {3'd0, pop};
      count <= count_next;
      stall <= (count_next > 5'(DEPTH - 2));
    end
  end

endmodule
