// One binning lane. We map a gradient to the angular intra mode nearest to its edge direction and give it
// the weight (|Gx| + |Gy|) >> 5. Stage 1 takes magnitudes, the family and the weight, stage 2 compares
// 64 x min against the 16 constant multiples of max, and stage 3 counts the passed boundaries and encodes
// the mode. A gradient of weight 0 leaves with bin_valid low.
module ipa_bin_lane (
  input  wire        clk,
  input  wire        rst,
  input  wire        scan_en,
  input  wire        stall,
  input  wire        valid,
  input  wire [12:0] gx,
  input  wire [12:0] gy,
  output reg         bin_valid,
  output reg  [6:0]  bin_mode,
  output reg  [7:0]  bin_weight
);

  // Clock gates
  wire valid_clk;
  wire stage1_clk;
  wire stage2_clk;
  wire stage3_clk;

  reg  stage1_valid;
  reg  stage2_valid;

  ipa_clock_gate u_gate_valid (
    .clk     (clk),
    .en      (~stall | rst),
    .scan_en (scan_en),
    .gclk    (valid_clk)
  );

  ipa_clock_gate u_gate_stage1 (
    .clk     (clk),
    .en      (~stall & valid),
    .scan_en (scan_en),
    .gclk    (stage1_clk)
  );

  ipa_clock_gate u_gate_stage2 (
    .clk     (clk),
    .en      (~stall & stage1_valid),
    .scan_en (scan_en),
    .gclk    (stage2_clk)
  );

  ipa_clock_gate u_gate_stage3 (
    .clk     (clk),
    .en      (~stall & stage2_valid),
    .scan_en (scan_en),
    .gclk    (stage3_clk)
  );

  // Stage 1: magnitudes, family, weight
  // Sobel magnitudes stay within 4092, so 12 bits hold them. We negate by inverting and adding the sign, and
  // we take |Gy| - |Gx| from the signed inputs in one adder, so the family select is ready with the magnitudes.
  wire        sign_x = gx[12];
  wire        sign_y = gy[12];
  wire [11:0] ones_x = gx[11:0] ^ {12{sign_x}};
  wire [11:0] ones_y = gy[11:0] ^ {12{sign_y}};
  wire [11:0] abs_x = ones_x + {11'd0, sign_x};
  wire [11:0] abs_y = ones_y + {11'd0, sign_y};

  /* verilator lint_off UNUSEDSIGNAL */
  wire [12:0] abs_sum = {1'b0, ones_x} + {1'b0, ones_y} + {12'd0, sign_x} + {12'd0, sign_y};
  wire [13:0] magnitude_difference = ({sign_y, gy} ^ {14{sign_y}}) + ({sign_x, gx} ^ {14{~sign_x}})
                                   + {13'd0, sign_y} + {13'd0, ~sign_x};
  /* verilator lint_on UNUSEDSIGNAL */

  wire        weight_nonzero = |abs_sum[12:5];
  wire        family_h = ~magnitude_difference[13];

  // A zero component gives index 0, where the sign plays no part
  wire        same_sign = ~(sign_x ^ sign_y);

  reg  [11:0] stage1_min;
  reg  [11:0] stage1_max;
  reg  [7:0]  stage1_weight;
  reg         stage1_family_h;
  reg         stage1_negative;

  always @(posedge stage1_clk) begin
    stage1_min      <= family_h ? abs_x : abs_y;
    stage1_max      <= family_h ? abs_y : abs_x;
    stage1_weight   <= abs_sum[12:5];
    stage1_family_h <= family_h;
    stage1_negative <= (family_h == same_sign);
  end

  // Stage 2: boundary compares
  // Each compare 64 x min > K x max is the sign of one multi-operand sum 64 x min - K x max - 1, with K
  // written as a few signed powers of two, so every compare costs a single carry chain.
  wire [18:0] scaled_min = {1'd0, stage1_min, 6'd0};
  wire [18:0] max_x1     = {7'd0, stage1_max};
  wire [18:0] max_x2     = {6'd0, stage1_max, 1'd0};
  wire [18:0] max_x4     = {5'd0, stage1_max, 2'd0};
  wire [18:0] max_x8     = {4'd0, stage1_max, 3'd0};
  wire [18:0] max_x16    = {3'd0, stage1_max, 4'd0};
  wire [18:0] max_x32    = {2'd0, stage1_max, 5'd0};
  wire [18:0] max_x64    = {1'd0, stage1_max, 6'd0};

  /* verilator lint_off UNUSEDSIGNAL */
  wire [18:0] margin_1  = scaled_min - max_x1 - 19'd1;
  wire [18:0] margin_3  = scaled_min - max_x2 - max_x1 - 19'd1;
  wire [18:0] margin_5  = scaled_min - max_x4 - max_x1 - 19'd1;
  wire [18:0] margin_7  = scaled_min - max_x8 + max_x1 - 19'd1;
  wire [18:0] margin_10 = scaled_min - max_x8 - max_x2 - 19'd1;
  wire [18:0] margin_14 = scaled_min - max_x16 + max_x2 - 19'd1;
  wire [18:0] margin_18 = scaled_min - max_x16 - max_x2 - 19'd1;
  wire [18:0] margin_22 = scaled_min - max_x16 - max_x4 - max_x2 - 19'd1;
  wire [18:0] margin_26 = scaled_min - max_x16 - max_x8 - max_x2 - 19'd1;
  wire [18:0] margin_30 = scaled_min - max_x32 + max_x2 - 19'd1;
  wire [18:0] margin_34 = scaled_min - max_x32 - max_x2 - 19'd1;
  wire [18:0] margin_38 = scaled_min - max_x32 - max_x4 - max_x2 - 19'd1;
  wire [18:0] margin_43 = scaled_min - max_x32 - max_x8 - max_x2 - max_x1 - 19'd1;
  wire [18:0] margin_49 = scaled_min - max_x32 - max_x16 - max_x1 - 19'd1;
  wire [18:0] margin_55 = scaled_min - max_x64 + max_x8 + max_x1 - 19'd1;
  wire [18:0] margin_61 = scaled_min - max_x64 + max_x4 - max_x1 - 19'd1;
  /* verilator lint_on UNUSEDSIGNAL */

  // A value on a boundary stays with the mode nearer the axis
  wire [15:0] beyond = ~{margin_61[18], margin_55[18], margin_49[18], margin_43[18],
                         margin_38[18], margin_34[18], margin_30[18], margin_26[18],
                         margin_22[18], margin_18[18], margin_14[18], margin_10[18],
                         margin_7[18],  margin_5[18],  margin_3[18],  margin_1[18]};

  reg  [15:0] stage2_beyond;
  reg  [7:0]  stage2_weight;
  reg         stage2_family_h;
  reg         stage2_negative;

  always @(posedge stage2_clk) begin
    stage2_beyond   <= beyond;
    stage2_weight   <= stage1_weight;
    stage2_family_h <= stage1_family_h;
    stage2_negative <= stage1_negative;
  end

  // Stage 3: boundary count and mode
  // The multiples rise with the index, so the compare results form a thermometer code
  wire [14:0] edge_at = stage2_beyond[14:0] & ~stage2_beyond[15:1];
  wire [4:0]  index;

  assign index[4] = stage2_beyond[15];
  assign index[3] = edge_at[7] | edge_at[8] | edge_at[9] | edge_at[10] | edge_at[11] | edge_at[12] | edge_at[13] | edge_at[14];
  assign index[2] = edge_at[3] | edge_at[4] | edge_at[5] | edge_at[6] | edge_at[11] | edge_at[12] | edge_at[13] | edge_at[14];
  assign index[1] = edge_at[1] | edge_at[2] | edge_at[5] | edge_at[6] | edge_at[9] | edge_at[10] | edge_at[13] | edge_at[14];
  assign index[0] = edge_at[0] | edge_at[2] | edge_at[4] | edge_at[6] | edge_at[8] | edge_at[10] | edge_at[12] | edge_at[14];

  wire [6:0]  mode_base = stage2_family_h ? 7'd18 : 7'd50;
  wire [6:0]  mode = stage2_negative ? (mode_base - {2'd0, index}) : (mode_base + {2'd0, index});

  always @(posedge stage3_clk) begin
    bin_mode   <= mode;
    bin_weight <= stage2_weight;
  end

  // Valid pipeline
  always @(posedge valid_clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      bin_valid    <= 1'b0;
    end else begin
      stage1_valid <= valid & weight_nonzero;
      stage2_valid <= stage1_valid;
      bin_valid    <= stage2_valid;
    end
  end

endmodule
