// Sobel gradients for LANES lanes. The window keeps input rows r-2 and r-1 of the tile in flops, written in
// groups of LANES columns as the gearbox steps along row r. Stage 1 forms the column sums and differences of
// the LANES + 2 columns a step covers, and stage 2 combines them into Gx and Gy. Rows 0 and 1 of a tile only
// load the window.
module ipa_sobel #(
  parameter LANES = 8
) (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  input  wire         stall,
  input  wire         gb_valid,
  input  wire [6:0]   gb_row,
  input  wire [10*LANES+19:0] gb_samples,
  input  wire         gb_tag_last,
  input  wire         gb_tag_parity,
  input  wire [2:0]   gb_tag_col,
  output reg          sob_valid,
  output reg  [13*LANES-1:0] sob_gx,
  output reg  [13*LANES-1:0] sob_gy,
  output reg          sob_tag_last,
  output reg          sob_tag_parity,
  output reg  [2:0]   sob_tag_col
);

  localparam STEPS   = 64 / LANES;
  localparam COLUMNS = LANES + 2;

  genvar g;
  genvar j;

  wire step_take = gb_valid & ~stall;
  wire segment_take = step_take & (gb_row >= 7'd2);

  // Steps arrive in order in every row, so a one-hot copy of the step position, advanced with each step
  // taken, selects the window columns from flops instead of through a decoder of a step number.
  reg  [STEPS-1:0] step_select;
  wire         select_clk;

  ipa_clock_gate u_gate_select (
    .clk     (clk),
    .en      (step_take | rst),
    .scan_en (scan_en),
    .gclk    (select_clk)
  );

  always @(posedge select_clk) begin
    if (rst) begin
      step_select <= {{(STEPS-1){1'b0}}, 1'b1};
    end else begin
      step_select <= {step_select[STEPS-2:0], step_select[STEPS-1]};
    end
  end

  // Window rows, column c at [10c+9:10c]
  wire [659:0] row_older;
  wire [659:0] row_newer;

  // Window groups: step s moves its LANES columns on, and the last step also columns 64 and 65
  generate
    for (g = 0; g < STEPS; g = g + 1) begin : g_window
      localparam LOW   = 10 * LANES * g;
      localparam WIDTH = (g == STEPS - 1) ? 10 * COLUMNS : 10 * LANES;

      wire             group_clk;
      reg  [WIDTH-1:0] older;
      reg  [WIDTH-1:0] newer;

      ipa_clock_gate u_gate (
        .clk     (clk),
        .en      (step_take & step_select[g]),
        .scan_en (scan_en),
        .gclk    (group_clk)
      );

      always @(posedge group_clk) begin
        older <= newer;
        newer <= gb_samples[WIDTH-1:0];
      end

      assign row_older[LOW +: WIDTH] = older;
      assign row_newer[LOW +: WIDTH] = newer;
    end
  endgenerate

  // Columns of the step in both window rows
  reg  [10*COLUMNS-1:0] older_step;
  reg  [10*COLUMNS-1:0] newer_step;

  always @(*) begin : window_read
    integer s;
    older_step = {(10*COLUMNS){1'b0}};
    newer_step = {(10*COLUMNS){1'b0}};
    for (s = 0; s < STEPS; s = s + 1) begin
      older_step = older_step | (row_older[10 * LANES * s +: 10 * COLUMNS] & {(10*COLUMNS){step_select[s]}});
      newer_step = newer_step | (row_newer[10 * LANES * s +: 10 * COLUMNS] & {(10*COLUMNS){step_select[s]}});
    end
  end

  wire [12*COLUMNS-1:0] column_sum;
  wire [11*COLUMNS-1:0] column_diff;

  generate
    for (j = 0; j < COLUMNS; j = j + 1) begin : g_column
      wire [9:0] top    = older_step[10 * j +: 10];
      wire [9:0] middle = newer_step[10 * j +: 10];
      wire [9:0] bottom = gb_samples[10 * j +: 10];

      assign column_sum[12 * j +: 12]  = {2'd0, top} + {1'd0, middle, 1'd0} + {2'd0, bottom};
      assign column_diff[11 * j +: 11] = {1'd0, bottom} - {1'd0, top};
    end
  endgenerate

  wire stage1_clk;
  wire stage2_clk;
  wire valid_clk;

  reg          stage1_valid;
  reg  [12*COLUMNS-1:0] stage1_sum;
  reg  [11*COLUMNS-1:0] stage1_diff;
  reg          stage1_last;
  reg          stage1_parity;
  reg  [2:0]   stage1_col;

  ipa_clock_gate u_gate_stage1 (
    .clk     (clk),
    .en      (segment_take),
    .scan_en (scan_en),
    .gclk    (stage1_clk)
  );

  always @(posedge stage1_clk) begin
    stage1_sum    <= column_sum;
    stage1_diff   <= column_diff;
    stage1_last   <= gb_tag_last;
    stage1_parity <= gb_tag_parity;
    stage1_col    <= gb_tag_col;
  end

  // Stage 2: gradients
  wire [13*LANES-1:0] gradient_x;
  wire [13*LANES-1:0] gradient_y;

  generate
    for (j = 0; j < LANES; j = j + 1) begin : g_lane
      wire [12:0] sum_left   = {1'd0, stage1_sum[12 * j +: 12]};
      wire [12:0] sum_right  = {1'd0, stage1_sum[12 * (j + 2) +: 12]};
      wire [10:0] diff_left  = stage1_diff[11 * j +: 11];
      wire [10:0] diff_mid   = stage1_diff[11 * (j + 1) +: 11];
      wire [10:0] diff_right = stage1_diff[11 * (j + 2) +: 11];

      assign gradient_x[13 * j +: 13] = sum_right - sum_left;
      assign gradient_y[13 * j +: 13] = {{2{diff_left[10]}}, diff_left}
                                      + {diff_mid[10], diff_mid, 1'd0}
                                      + {{2{diff_right[10]}}, diff_right};
    end
  endgenerate

  ipa_clock_gate u_gate_stage2 (
    .clk     (clk),
    .en      (~stall & stage1_valid),
    .scan_en (scan_en),
    .gclk    (stage2_clk)
  );

  always @(posedge stage2_clk) begin
    sob_gx         <= gradient_x;
    sob_gy         <= gradient_y;
    sob_tag_last   <= stage1_last;
    sob_tag_parity <= stage1_parity;
    sob_tag_col    <= stage1_col;
  end

  // Valid pipeline
  ipa_clock_gate u_gate_valid (
    .clk     (clk),
    .en      (~stall | rst),
    .scan_en (scan_en),
    .gclk    (valid_clk)
  );

  always @(posedge valid_clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      sob_valid    <= 1'b0;
    end else begin
      stage1_valid <= gb_valid & (gb_row >= 7'd2);
      sob_valid    <= stage1_valid;
    end
  end

endmodule
