module lane_input (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         stall,
  input  logic [125:0] cfg_weights,
  input  logic [11:0]  cfg_bound,
  input  logic [7:0]   cfg_number,
  input  logic [9:0]   smp_data,
  input  logic [2:0]   smp_unit,
  input  logic [1:0]   smp_comp,
  input  logic         smp_valid,
  output logic         smp_ready,
  output logic         tag_error,
  output logic         active,
  output logic [125:0] active_weights,
  output logic [7:0]   ended_number,
  output logic [12:0]  position,
  output logic         phase,
  output logic         in_valid,
  output logic [9:0]   in_sample,
  output logic [2:0]   in_unit,
  output logic [3:0]   in_bound,
  output logic         in_row_zero,
  output logic         in_column_zero,
  output logic         in_first,
  output logic         in_last,
  output logic         in_ctu_end
);

  logic [1:0]  comp;
  logic [2:0]  row;
  logic [5:0]  column;
  logic [2:0]  unit;
  logic [11:0] active_bound;
  logic [7:0]  active_number;
  logic        accept;
  logic        ctu_start;
  logic        last_column;
  logic        last_row;
  logic        last_position;
  logic [3:0]  bound;

  // both terms are registers, the lane back's stall and the leaf reset
  assign smp_ready = ~(stall | rst);
  assign accept = smp_valid & smp_ready;

  assign ctu_start = (comp == 2'd0) & (row == 3'd0) & (column == 6'd0) & (unit == 3'd0);
  assign last_column = (comp == 2'd0) ? (column == 6'd63) : (column == 6'd31);
  assign last_row = (comp == 2'd0) ? (row == 3'd7) : (row == 3'd3);
  assign last_position = (comp == 2'd2) & last_row & last_column & (unit == 3'd7);

  // linear position of the next expected sample in the CTU
  always_comb begin
    if (comp == 2'd0) begin
      position = {1'b0, row, column, unit};
    end else begin
      position = {2'b10, comp[1], row[1:0], column[4:0], unit};
    end
  end

  // the sample that starts a CTU already uses the new configuration
  always_comb begin
    case (comp)
      2'd0: bound = ctu_start ? cfg_bound[3:0] : active_bound[3:0];
      2'd1: bound = active_bound[7:4];
      default: bound = active_bound[11:8];
    endcase
  end

  // expected position, activity and CTU phase
  logic position_clock;

  clock_gate position_gate (
    .clk(clk),
    .enable(accept | rst),
    .test_enable(scan_en),
    .gated_clk(position_clock)
  );

  always_ff @(posedge position_clock) begin
    if (rst) begin
      comp <= 2'd0;
      row <= 3'd0;
      column <= 6'd0;
      unit <= 3'd0;
      active <= 1'b0;
      phase <= 1'b0;
    end else begin
      unit <= unit + 3'd1;
      active <= ~last_position;
      if (ctu_start) begin
        phase <= ~phase;
      end
      if (unit == 3'd7) begin
        column <= last_column ? 6'd0 : column + 6'd1;
        if (last_column) begin
          row <= last_row ? 3'd0 : row + 3'd1;
          if (last_row) begin
            comp <= (comp == 2'd2) ? 2'd0 : comp + 2'd1;
          end
        end
      end
    end
  end

  // active configuration
  logic configuration_clock;

  clock_gate configuration_gate (
    .clk(clk),
    .enable((accept & ctu_start) | rst),
    .test_enable(scan_en),
    .gated_clk(configuration_clock)
  );

  always_ff @(posedge configuration_clock) begin
    if (rst) begin
      active_weights <= '0;
      active_bound <= '0;
      active_number <= '0;
    end else begin
      active_weights <= cfg_weights;
      active_bound <= cfg_bound;
      active_number <= cfg_number;
    end
  end

  // The next CTU can start before this one's trailer is built, so the number of
  // the CTU that ended is kept apart for the packer.
  logic ended_clock;

  clock_gate ended_gate (
    .clk(clk),
    .enable(accept & last_position),
    .test_enable(scan_en),
    .gated_clk(ended_clock)
  );

  always_ff @(posedge ended_clock) begin
    ended_number <= active_number;
  end

  // input register
  logic valid_clock;
  logic data_clock;

  clock_gate valid_gate (
    .clk(clk),
    .enable(~stall | rst),
    .test_enable(scan_en),
    .gated_clk(valid_clock)
  );

  always_ff @(posedge valid_clock) begin
    in_valid <= accept;
  end

  clock_gate data_gate (
    .clk(clk),
    .enable(accept),
    .test_enable(scan_en),
    .gated_clk(data_clock)
  );

  always_ff @(posedge data_clock) begin
    in_sample <= smp_data;
    in_unit <= unit;
    in_bound <= bound;
    in_row_zero <= (row == 3'd0);
    in_column_zero <= (column == 6'd0);
    in_first <= (row == 3'd0) & (column == 6'd0);
    in_last <= (comp == 2'd2) & last_row & last_column;
    in_ctu_end <= last_position;
  end

  // tag check, never frozen so that a pulse lasts exactly one cycle
  always_ff @(posedge clk) begin
    tag_error <= ~rst & accept & ((smp_unit != unit) | (smp_comp != comp));
  end

endmodule
