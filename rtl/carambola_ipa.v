// Carambola-IPA top level
module carambola_ipa #(
  parameter LANES = 4
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         hclk,
  input  wire         hresetn,

  input  wire [127:0] s_axis_tdata,
  input  wire         s_axis_tvalid,
  input  wire         s_axis_tuser,
  input  wire         s_axis_tlast,
  output wire         s_axis_tready,

  output wire [95:0]  cand_data,
  output wire         cand_valid,
  input  wire         cand_ready,

  input  wire         hsel,
  input  wire [11:0]  haddr,
  input  wire [1:0]   htrans,
  input  wire         hwrite,
  input  wire [2:0]   hsize,
  input  wire [31:0]  hwdata,
  input  wire         hready,
  output wire [31:0]  hrdata,
  output wire         hreadyout,
  output wire         hresp,

  input  wire         scan_en,
  input  wire [47:0]  scan_in,
  output wire [47:0]  scan_out
);

  genvar i;

  // Chains are stitched after placement
  assign scan_out = 48'd0;

  // Core reset
  wire rst;

  ipa_reset_sync u_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (rst)
  );

  // Fabric levels into the core clock
  wire fabric_enable;
  wire fabric_clear_request;
  wire fabric_snapshot_request;
  wire enable;
  wire clear_request;
  wire snapshot_request;

  ipa_sync #(
    .WIDTH (3)
  ) u_sync_control (
    .clk (clk),
    .d   ({fabric_snapshot_request, fabric_clear_request, fabric_enable}),
    .q   ({snapshot_request, clear_request, enable})
  );

  // Stream input
  wire         stall;
  wire         gb_valid;
  wire [6:0]   gb_row;
  wire [10*LANES+19:0] gb_samples;
  wire         gb_tag_last;
  wire         gb_tag_parity;
  wire [2:0]   gb_tag_col;
  wire [1:0]   set_release;
  wire         hold_for_set;
  wire         hold_parity;
  wire         in_block_row;
  wire         desc_valid;
  wire [7:0]   desc_tile;
  wire [2:0]   desc_row;
  wire         desc_err;
  wire         input_busy;
  wire         tile_started;
  wire         frame_error;
  wire         input_stall;
  wire         bank_stall;

  ipa_stream_in #(
    .LANES (LANES)
  ) u_stream_in (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .enable        (enable),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .stall         (stall),
    .gb_valid      (gb_valid),
    .gb_row        (gb_row),
    .gb_samples    (gb_samples),
    .gb_tag_last   (gb_tag_last),
    .gb_tag_parity (gb_tag_parity),
    .gb_tag_col    (gb_tag_col),
    .set_release   (set_release),
    .hold_for_set  (hold_for_set),
    .hold_parity   (hold_parity),
    .in_block_row  (in_block_row),
    .desc_valid    (desc_valid),
    .desc_tile     (desc_tile),
    .desc_row      (desc_row),
    .desc_err      (desc_err),
    .busy          (input_busy),
    .tile_started  (tile_started),
    .frame_error   (frame_error),
    .input_stall   (input_stall),
    .bank_stall    (bank_stall)
  );

  // Sobel
  wire         sob_valid;
  wire [13*LANES-1:0] sob_gx;
  wire [13*LANES-1:0] sob_gy;
  wire         sob_tag_last;
  wire         sob_tag_parity;
  wire [2:0]   sob_tag_col;

  ipa_sobel #(
    .LANES (LANES)
  ) u_sobel (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .stall          (stall),
    .gb_valid       (gb_valid),
    .gb_row         (gb_row),
    .gb_samples     (gb_samples),
    .gb_tag_last    (gb_tag_last),
    .gb_tag_parity  (gb_tag_parity),
    .gb_tag_col     (gb_tag_col),
    .sob_valid      (sob_valid),
    .sob_gx         (sob_gx),
    .sob_gy         (sob_gy),
    .sob_tag_last   (sob_tag_last),
    .sob_tag_parity (sob_tag_parity),
    .sob_tag_col    (sob_tag_col)
  );

  // Binning lanes
  wire [LANES-1:0]   bin_valid;
  wire [7*LANES-1:0] bin_mode;
  wire [8*LANES-1:0] bin_weight;

  generate
    for (i = 0; i < LANES; i = i + 1) begin : g_lane
      ipa_bin_lane u_bin_lane (
        .clk        (clk),
        .rst        (rst),
        .scan_en    (scan_en),
        .stall      (stall),
        .valid      (sob_valid),
        .gx         (sob_gx[13*i +: 13]),
        .gy         (sob_gy[13*i +: 13]),
        .bin_valid  (bin_valid[i]),
        .bin_mode   (bin_mode[7*i +: 7]),
        .bin_weight (bin_weight[8*i +: 8])
      );
    end
  endgenerate

  // Combining crossbar and bank queues
  wire [7:0]   q_valid;
  wire [7:0]   q_marker;
  wire [7:0]   q_parity;
  wire [23:0]  q_col;
  wire [23:0]  q_wmask;
  wire [351:0] q_incr0;
  wire [351:0] q_incr1;
  wire [10:0]  q_incr2;
  wire [7:0]   q_pop;

  ipa_xbar #(
    .LANES (LANES)
  ) u_xbar (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .bin_valid      (bin_valid),
    .bin_mode       (bin_mode),
    .bin_weight     (bin_weight),
    .sob_valid      (sob_valid),
    .sob_tag_last   (sob_tag_last),
    .sob_tag_parity (sob_tag_parity),
    .sob_tag_col    (sob_tag_col),
    .stop           (stall),
    .q_valid        (q_valid),
    .q_marker       (q_marker),
    .q_parity       (q_parity),
    .q_col          (q_col),
    .q_wmask        (q_wmask),
    .q_incr0        (q_incr0),
    .q_incr1        (q_incr1),
    .q_incr2        (q_incr2),
    .q_pop          (q_pop)
  );

  // Histogram banks
  wire [15:0]  bank_done;
  wire [7:0]   drain_req;
  wire         drain_parity;
  wire [2:0]   drain_col;
  wire [1:0]   drain_word;
  wire         drain_urgent;
  wire [7:0]   drain_accept;
  wire [7:0]   drain_rvalid;
  wire [511:0] drain_rdata;

  generate
    for (i = 0; i < 8; i = i + 1) begin : g_bank
      // Only bank 7 holds a third word, for mode 66
      wire [10:0] incr2 = (i == 7) ? q_incr2 : 11'd0;

      ipa_bank #(
        .BANK (i)
      ) u_bank (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (scan_en),
        .q_valid      (q_valid[i]),
        .q_marker     (q_marker[i]),
        .q_parity     (q_parity[i]),
        .q_col        (q_col[3*i +: 3]),
        .q_wmask      (q_wmask[3*i +: 3]),
        .q_incr0      (q_incr0[44*i +: 44]),
        .q_incr1      (q_incr1[44*i +: 44]),
        .q_incr2      (incr2),
        .q_pop        (q_pop[i]),
        .set_release  (set_release),
        .done         (bank_done[2*i +: 2]),
        .drain_req    (drain_req[i]),
        .drain_parity (drain_parity),
        .drain_col    (drain_col),
        .drain_word   (drain_word),
        .drain_urgent (drain_urgent),
        .drain_accept (drain_accept[i]),
        .drain_rvalid (drain_rvalid[i]),
        .drain_rdata  (drain_rdata[64*i +: 64])
      );
    end
  endgenerate

  // Merge unit
  wire         a_valid;
  wire         a_ready;
  wire [1:0]   a_tracker;
  wire         a_first;
  wire         a_half;
  wire         a_word;
  wire [255:0] a_count;
  wire         a_has66;
  wire [15:0]  a_count66;
  wire         b_valid;
  wire         b_ready;
  wire [2:0]   b_tracker;
  wire         b_first;
  wire         b_word;
  wire [1:0]   b_pair;
  wire [127:0] b_count;
  wire         b_has66;
  wire [15:0]  b_count66;
  wire         e_valid;
  wire         e_ready;
  wire         e_kind;
  wire [2:0]   e_tracker;
  wire [1:0]   e_level;
  wire [2:0]   e_col;
  wire [2:0]   e_row;
  wire [7:0]   e_tile;
  wire         e_err;

  wire [1:0] issue_wait = {hold_for_set & hold_parity, hold_for_set & ~hold_parity};

  ipa_merge u_merge (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .desc_valid     (desc_valid),
    .desc_tile      (desc_tile),
    .desc_row       (desc_row),
    .desc_err       (desc_err),
    .bank_done      (bank_done),
    .issue_wait     (issue_wait),
    .issue_row_open (in_block_row),
    .drain_req      (drain_req),
    .drain_parity   (drain_parity),
    .drain_col      (drain_col),
    .drain_word     (drain_word),
    .drain_urgent   (drain_urgent),
    .drain_accept   (drain_accept),
    .drain_rvalid   (drain_rvalid),
    .drain_rdata    (drain_rdata),
    .set_release    (set_release),
    .a_valid        (a_valid),
    .a_ready        (a_ready),
    .a_tracker      (a_tracker),
    .a_first        (a_first),
    .a_half         (a_half),
    .a_word         (a_word),
    .a_count        (a_count),
    .a_has66        (a_has66),
    .a_count66      (a_count66),
    .b_valid        (b_valid),
    .b_ready        (b_ready),
    .b_tracker      (b_tracker),
    .b_first        (b_first),
    .b_word         (b_word),
    .b_pair         (b_pair),
    .b_count        (b_count),
    .b_has66        (b_has66),
    .b_count66      (b_count66),
    .e_valid        (e_valid),
    .e_ready        (e_ready),
    .e_kind         (e_kind),
    .e_tracker      (e_tracker),
    .e_level        (e_level),
    .e_col          (e_col),
    .e_row          (e_row),
    .e_tile         (e_tile),
    .e_err          (e_err)
  );

  // Selection
  wire        rec_valid;
  wire        rec_ready;
  wire [95:0] rec_data;
  wire        select_busy;

  ipa_select u_select (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .a_valid   (a_valid),
    .a_ready   (a_ready),
    .a_tracker (a_tracker),
    .a_first   (a_first),
    .a_half    (a_half),
    .a_word    (a_word),
    .a_count   (a_count),
    .a_has66   (a_has66),
    .a_count66 (a_count66),
    .b_valid   (b_valid),
    .b_ready   (b_ready),
    .b_tracker (b_tracker),
    .b_first   (b_first),
    .b_word    (b_word),
    .b_pair    (b_pair),
    .b_count   (b_count),
    .b_has66   (b_has66),
    .b_count66 (b_count66),
    .e_valid   (e_valid),
    .e_ready   (e_ready),
    .e_kind    (e_kind),
    .e_tracker (e_tracker),
    .e_level   (e_level),
    .e_col     (e_col),
    .e_row     (e_row),
    .e_tile    (e_tile),
    .e_err     (e_err),
    .rec_valid (rec_valid),
    .rec_ready (rec_ready),
    .rec_data  (rec_data),
    .busy      (select_busy)
  );

  // Record queue
  wire records_pending;

  ipa_record_queue u_record_queue (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .push_valid (rec_valid),
    .push_ready (rec_ready),
    .push_data  (rec_data),
    .cand_valid (cand_valid),
    .cand_data  (cand_data),
    .cand_ready (cand_ready),
    .pending    (records_pending)
  );

  // Core counters and status
  // The 64x64 record is the last of every tile.
  wire record_out = cand_valid & cand_ready;
  wire output_stall = cand_valid & ~cand_ready;
  wire tile_done = record_out & (cand_data[9:8] == 2'd3);
  wire busy_in = input_busy | select_busy | records_pending;
  wire snapshot_ack;
  wire [207:0] snapshot_data;
  wire clear_ack;
  wire core_busy;

  ipa_core_counters u_core_counters (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .tile_started     (tile_started),
    .record_out       (record_out),
    .frame_error      (frame_error),
    .input_stall      (input_stall),
    .output_stall     (output_stall),
    .bank_stall       (bank_stall),
    .beat_valid       (s_axis_tvalid),
    .beat_ready       (s_axis_tready),
    .beat_user        (s_axis_tuser),
    .beat_last        (s_axis_tlast),
    .clear_request    (clear_request),
    .clear_ack        (clear_ack),
    .snapshot_request (snapshot_request),
    .snapshot_ack     (snapshot_ack),
    .snapshot_data    (snapshot_data),
    .tile_done        (tile_done),
    .busy_in          (busy_in),
    .busy             (core_busy)
  );

  // Register file on hclk
  ipa_ahb_regs u_ahb_regs (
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
    .enable           (fabric_enable),
    .clear_request    (fabric_clear_request),
    .clear_ack        (clear_ack),
    .core_reset       (rst),
    .core_busy        (core_busy),
    .core_enabled     (enable),
    .snapshot_request (fabric_snapshot_request),
    .snapshot_ack     (snapshot_ack),
    .snapshot_data    (snapshot_data)
  );

endmodule
