// Combining crossbar and bank queues. Stage 1 compares the modes of every lane pair, and stage 2 gives every
// valid lane the sum of the weights of all lanes that share its mode. Stage 3 steers the sums to their bank,
// word and counter and pushes one entry for every bank that has an increment, or for all eight banks on the
// last segment of a block row. The stop is registered from the next occupancy and freezes every stage from
// the issue register to stage 2, so a full queue never takes a push.
module ipa_xbar #(
  parameter LANES = 8
) (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,

  // Binning lanes
  input  wire [LANES-1:0]   bin_valid,
  input  wire [7*LANES-1:0] bin_mode,
  input  wire [8*LANES-1:0] bin_weight,

  // Segment tag from the Sobel stage
  input  wire         sob_valid,
  input  wire         sob_tag_last,
  input  wire         sob_tag_parity,
  input  wire [2:0]   sob_tag_col,

  output reg          stop,

  // Queue heads, bank b at index b
  output wire [7:0]   q_valid,
  output wire [7:0]   q_marker,
  output wire [7:0]   q_parity,
  output wire [23:0]  q_col,
  output wire [23:0]  q_wmask,
  output wire [351:0] q_incr0,
  output wire [351:0] q_incr1,
  output wire [10:0]  q_incr2,
  input  wire [7:0]   q_pop
);

  localparam PAIRS = LANES * (LANES - 1) / 2;

  genvar i;
  genvar j;
  genvar b;
  genvar m;

  // Tag delay, matching the three binning stages
  wire       tag_clk;
  wire       tag_valid_clk;
  reg  [2:0] tag_valid;
  reg  [2:0] tag_last;
  reg  [2:0] tag_parity;
  reg  [8:0] tag_col;

  ipa_clock_gate u_gate_tag_valid (
    .clk     (clk),
    .en      (~stop | rst),
    .scan_en (scan_en),
    .gclk    (tag_valid_clk)
  );

  ipa_clock_gate u_gate_tag (
    .clk     (clk),
    .en      (~stop & (sob_valid | tag_valid[0] | tag_valid[1])),
    .scan_en (scan_en),
    .gclk    (tag_clk)
  );

  always @(posedge tag_valid_clk) begin
    if (rst) begin
      tag_valid <= 3'd0;
    end else begin
      tag_valid <= {tag_valid[1:0], sob_valid};
    end
  end

  always @(posedge tag_clk) begin
    tag_last   <= {tag_last[1:0], sob_tag_last};
    tag_parity <= {tag_parity[1:0], sob_tag_parity};
    tag_col    <= {tag_col[5:0], sob_tag_col};
  end

  // Stage 1: lane pairs of one mode, pair (i, j) with i < j at bit (LANES-1)i - i(i-1)/2 + j - i - 1
  wire [PAIRS-1:0] pair_match;

  generate
    for (i = 0; i < LANES - 1; i = i + 1) begin : g_pair_row
      for (j = i + 1; j < LANES; j = j + 1) begin : g_pair
        localparam PAIR = (LANES - 1) * i - (i * (i - 1)) / 2 + j - i - 1;

        assign pair_match[PAIR] = bin_valid[i] & bin_valid[j] & (bin_mode[7 * i +: 7] == bin_mode[7 * j +: 7]);
      end
    end
  endgenerate

  wire        compare_clk;
  wire        sum_clk;
  reg         compare_valid;
  reg         compare_last;
  reg         compare_parity;
  reg  [2:0]  compare_col;
  reg  [LANES-1:0]   compare_lane;
  reg  [7*LANES-1:0] compare_mode;
  reg  [8*LANES-1:0] compare_weight;
  reg  [PAIRS-1:0]   compare_match;

  ipa_clock_gate u_gate_compare (
    .clk     (clk),
    .en      (~stop & tag_valid[2]),
    .scan_en (scan_en),
    .gclk    (compare_clk)
  );

  always @(posedge compare_clk) begin
    compare_last   <= tag_last[2];
    compare_parity <= tag_parity[2];
    compare_col    <= tag_col[8:6];
    compare_lane   <= bin_valid;
    compare_mode   <= bin_mode;
    compare_weight <= bin_weight;
    compare_match  <= pair_match;
  end

  // Stage 2: same-mode sums
  wire [11*LANES-1:0] lane_sum;

  generate
    for (i = 0; i < LANES; i = i + 1) begin : g_lane
      wire [LANES-1:0] same;
      reg  [10:0]      total;

      for (j = 0; j < LANES; j = j + 1) begin : g_same
        if (j == i) begin : g_self
          assign same[j] = compare_lane[i];
        end else if (j < i) begin : g_lower
          localparam PAIR = (LANES - 1) * j - (j * (j - 1)) / 2 + i - j - 1;

          assign same[j] = compare_match[PAIR];
        end else begin : g_upper
          localparam PAIR = (LANES - 1) * i - (i * (i - 1)) / 2 + j - i - 1;

          assign same[j] = compare_match[PAIR];
        end
      end

      always @(*) begin : add_lanes
        integer k;
        total = 11'd0;
        for (k = 0; k < LANES; k = k + 1) begin
          total = total + (same[k] ? {3'd0, compare_weight[8 * k +: 8]} : 11'd0);
        end
      end

      assign lane_sum[11 * i +: 11] = total;
    end
  endgenerate

  reg         sum_valid;
  reg         sum_last;
  reg         sum_parity;
  reg  [2:0]  sum_col;
  reg  [LANES-1:0]    sum_lane;
  reg  [7*LANES-1:0]  sum_mode;
  reg  [11*LANES-1:0] sum_value;

  ipa_clock_gate u_gate_sum (
    .clk     (clk),
    .en      (~stop & compare_valid),
    .scan_en (scan_en),
    .gclk    (sum_clk)
  );

  always @(posedge sum_clk) begin
    sum_last   <= compare_last;
    sum_parity <= compare_parity;
    sum_col    <= compare_col;
    sum_lane   <= compare_lane;
    sum_mode   <= compare_mode;
    sum_value  <= lane_sum;
  end

  always @(posedge tag_valid_clk) begin
    if (rst) begin
      compare_valid <= 1'b0;
      sum_valid     <= 1'b0;
    end else begin
      compare_valid <= tag_valid[2];
      sum_valid     <= compare_valid;
    end
  end

  // Stage 3: one increment per mode. Every lane of a mode carries the same sum, so an OR merges them.
  wire [64:0]  mode_hit;
  wire [714:0] mode_incr;

  generate
    for (m = 2; m <= 66; m = m + 1) begin : g_mode
      reg        hit;
      reg [10:0] incr;

      always @(*) begin : steer
        integer k;
        hit  = 1'b0;
        incr = 11'd0;
        for (k = 0; k < LANES; k = k + 1) begin
          if (sum_lane[k] & (sum_mode[7 * k +: 7] == m)) begin
            hit  = 1'b1;
            incr = incr | sum_value[11 * k +: 11];
          end
        end
      end

      assign mode_hit[m - 2]               = hit;
      assign mode_incr[11 * (m - 2) +: 11] = incr;
    end
  endgenerate

  // Bank queues
  wire [7:0] queue_full_next;

  generate
    for (b = 0; b < 8; b = b + 1) begin : g_bank
      localparam WORDS = (b == 7) ? 3 : 2;
      localparam WIDTH = 5 + WORDS + 88 + ((b == 7) ? 11 : 0);

      reg  [2:0]       count;
      reg  [WIDTH-1:0] entry0;
      reg  [WIDTH-1:0] entry1;
      reg  [WIDTH-1:0] entry2;
      reg  [WIDTH-1:0] entry3;

      // Word w, counter k holds mode 2 + 8q + ((b - q) mod 8) with q = 4w + k
      wire [87:0]      incr_words;
      wire [1:0]       word_hit;
      wire [WIDTH-1:0] new_entry;

      for (j = 0; j < 8; j = j + 1) begin : g_counter
        localparam MODE_INDEX = 8 * j + ((b - j + 8) % 8);

        assign incr_words[11 * j +: 11] = mode_incr[11 * MODE_INDEX +: 11];
      end

      assign word_hit[0] = mode_hit[8 * 0 + ((b + 8) % 8)] | mode_hit[8 * 1 + ((b + 7) % 8)]
                         | mode_hit[8 * 2 + ((b + 6) % 8)] | mode_hit[8 * 3 + ((b + 5) % 8)];
      assign word_hit[1] = mode_hit[8 * 4 + ((b + 4) % 8)] | mode_hit[8 * 5 + ((b + 3) % 8)]
                         | mode_hit[8 * 6 + ((b + 2) % 8)] | mode_hit[8 * 7 + ((b + 1) % 8)];

      // Mode 66 is word 2 of bank 7
      if (b == 7) begin : g_extra
        assign new_entry = {mode_incr[11 * 64 +: 11], incr_words, mode_hit[64], word_hit,
                            sum_col, sum_parity, sum_last};
        assign q_incr2 = entry0[WIDTH-1 -: 11];
        assign q_wmask[3 * b +: 3] = entry0[7:5];
      end else begin : g_plain
        assign new_entry = {incr_words, word_hit, sum_col, sum_parity, sum_last};
        assign q_wmask[3 * b +: 3] = {1'b0, entry0[6:5]};
      end

      wire bank_push = sum_valid & ~stop & (|new_entry[4 + WORDS:5] | sum_last);
      wire bank_pop  = q_pop[b];

      // Shift queue, head in entry 0
      wire [2:0] write_slot = bank_pop ? count - 3'd1 : count;
      wire [2:0] count_next = count + {2'd0, bank_push} - {2'd0, bank_pop};

      wire [3:0] write_here;
      wire [3:0] shift_down;
      wire [3:0] slot_clk;

      assign write_here[0] = bank_push & (write_slot == 3'd0);
      assign write_here[1] = bank_push & (write_slot == 3'd1);
      assign write_here[2] = bank_push & (write_slot == 3'd2);
      assign write_here[3] = bank_push & (write_slot == 3'd3);
      assign shift_down[0] = bank_pop & (count > 3'd1);
      assign shift_down[1] = bank_pop & (count > 3'd2);
      assign shift_down[2] = bank_pop & (count > 3'd3);
      assign shift_down[3] = 1'b0;

      for (j = 0; j < 4; j = j + 1) begin : g_slot
        ipa_clock_gate u_gate (
          .clk     (clk),
          .en      (write_here[j] | shift_down[j]),
          .scan_en (scan_en),
          .gclk    (slot_clk[j])
        );
      end

      always @(posedge slot_clk[0]) begin
        entry0 <= write_here[0] ? new_entry : entry1;
      end

      always @(posedge slot_clk[1]) begin
        entry1 <= write_here[1] ? new_entry : entry2;
      end

      always @(posedge slot_clk[2]) begin
        entry2 <= write_here[2] ? new_entry : entry3;
      end

      always @(posedge slot_clk[3]) begin
        entry3 <= new_entry;
      end

      always @(posedge clk) begin
        if (rst) begin
          count <= 3'd0;
        end else begin
          count <= count_next;
        end
      end

      assign queue_full_next[b] = count_next[2];

      assign q_valid[b]             = (count != 3'd0);
      assign q_marker[b]            = entry0[0];
      assign q_parity[b]            = entry0[1];
      assign q_col[3 * b +: 3]      = entry0[4:2];
      assign q_incr0[44 * b +: 44]  = entry0[5 + WORDS +: 44];
      assign q_incr1[44 * b +: 44]  = entry0[5 + WORDS + 44 +: 44];
    end
  endgenerate

  always @(posedge clk) begin
    if (rst) begin
      stop <= 1'b0;
    end else begin
      stop <= |queue_full_next;
    end
  end

endmodule
