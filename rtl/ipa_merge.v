// Merge unit: drains each completed block row, forms the parent histograms and feeds the selection trackers
//
// Row descriptors from the stream input wait in a four-entry queue. The drain front end reads each row out of
// the banks once its set is done, releases the set and sends the 8x8 half items, and the engine sums the
// 16x16, 32x32 and 64x64 parents through the merge memories and sends them as parent items. The emit sequencer
// then names each finished tracker in record order, never before all of its items have been taken, and a
// tracker is refilled only after its emit has been taken.
module ipa_merge (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,

  input  wire         desc_valid,
  input  wire [7:0]   desc_tile,
  input  wire [2:0]   desc_row,
  input  wire         desc_err,

  input  wire [15:0]  bank_done,
  input  wire [1:0]   issue_wait,
  input  wire         issue_row_open,
  output wire [7:0]   drain_req,
  output wire         drain_parity,
  output wire [2:0]   drain_col,
  output wire [1:0]   drain_word,
  output wire         drain_urgent,
  input  wire [7:0]   drain_accept,
  input  wire [7:0]   drain_rvalid,
  input  wire [511:0] drain_rdata,
  output wire [1:0]   set_release,

  output wire         a_valid,
  input  wire         a_ready,
  output wire [1:0]   a_tracker,
  output wire         a_first,
  output wire         a_half,
  output wire         a_word,
  output wire [255:0] a_count,
  output wire         a_has66,
  output wire [15:0]  a_count66,

  output wire         b_valid,
  input  wire         b_ready,
  output wire [2:0]   b_tracker,
  output wire         b_first,
  output wire         b_word,
  output wire [1:0]   b_pair,
  output wire [127:0] b_count,
  output wire         b_has66,
  output wire [15:0]  b_count66,

  output reg          e_valid,
  input  wire         e_ready,
  output reg          e_kind,
  output reg  [2:0]   e_tracker,
  output reg  [1:0]   e_level,
  output reg  [2:0]   e_col,
  output reg  [2:0]   e_row,
  output reg  [7:0]   e_tile,
  output reg          e_err
);

  genvar n;

  // Row descriptor queue
  reg [2:0] write_ptr;
  reg [2:0] drain_ptr;
  reg [2:0] retire_ptr;

  wire [47:0] entries;

  generate
    for (n = 0; n < 4; n = n + 1) begin : entry
      reg [11:0] fields;
      wire       entry_clk;

      ipa_clock_gate u_gate_entry (
        .clk     (clk),
        .en      (desc_valid & (write_ptr[1:0] == n)),
        .scan_en (scan_en),
        .gclk    (entry_clk)
      );

      always @(posedge entry_clk) begin
        fields <= {desc_err, desc_tile, desc_row};
      end

      assign entries[12*n +: 12] = fields;
    end
  endgenerate

  wire [2:0]  drain_row    = entries[12*drain_ptr[1:0] +: 3];
  wire [11:0] retire_entry = entries[12*retire_ptr[1:0] +: 12];
  wire        row_valid    = drain_ptr != write_ptr;
  wire        retire_valid = retire_ptr != write_ptr;
  wire        row_taken;
  wire        retire_pop;

  wire ptr_clk;

  ipa_clock_gate u_gate_ptr (
    .clk     (clk),
    .en      (desc_valid | row_taken | retire_pop | rst),
    .scan_en (scan_en),
    .gclk    (ptr_clk)
  );

  always @(posedge ptr_clk) begin
    if (rst) begin
      write_ptr  <= 3'd0;
      drain_ptr  <= 3'd0;
      retire_ptr <= 3'd0;
    end else begin
      write_ptr  <= write_ptr + {2'b00, desc_valid};
      drain_ptr  <= drain_ptr + {2'b00, row_taken};
      retire_ptr <= retire_ptr + {2'b00, retire_pop};
    end
  end

  // Tracker hand-over flags
  reg  [3:0] pending8;
  wire       a_group_done;
  wire       b_row_done;

  // Drain, 8x8 items and pair sums
  wire [511:0] pair_lanes;
  wire [15:0]  pair_count66;
  wire         pair_consume;
  wire         pair_next_valid;
  wire [2:0]   pair_next_row;
  wire [1:0]   pair_next_q;
  wire         pair_next_w;

  ipa_merge_drain u_drain (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .row_valid       (row_valid),
    .row_index       (drain_row),
    .row_taken       (row_taken),
    .bank_done       (bank_done),
    .issue_wait      (issue_wait),
    .issue_row_open  (issue_row_open),
    .drain_req       (drain_req),
    .drain_parity    (drain_parity),
    .drain_col       (drain_col),
    .drain_word      (drain_word),
    .drain_urgent    (drain_urgent),
    .drain_accept    (drain_accept),
    .drain_rvalid    (drain_rvalid),
    .drain_rdata     (drain_rdata),
    .set_release     (set_release),
    .a_valid         (a_valid),
    .a_ready         (a_ready),
    .a_tracker       (a_tracker),
    .a_first         (a_first),
    .a_half          (a_half),
    .a_word          (a_word),
    .a_count         (a_count),
    .a_has66         (a_has66),
    .a_count66       (a_count66),
    .a_block         (pending8),
    .a_group_done    (a_group_done),
    .pair_lanes      (pair_lanes),
    .pair_count66    (pair_count66),
    .pair_consume    (pair_consume),
    .pair_next_valid (pair_next_valid),
    .pair_next_row   (pair_next_row),
    .pair_next_q     (pair_next_q),
    .pair_next_w     (pair_next_w)
  );

  // Parent sums and items
  ipa_merge_engine u_engine (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .pair_lanes      (pair_lanes),
    .pair_count66    (pair_count66),
    .pair_next_valid (pair_next_valid),
    .pair_next_row   (pair_next_row),
    .pair_next_q     (pair_next_q),
    .pair_next_w     (pair_next_w),
    .pair_consume    (pair_consume),
    .b_valid         (b_valid),
    .b_ready         (b_ready),
    .b_tracker       (b_tracker),
    .b_first         (b_first),
    .b_word          (b_word),
    .b_pair          (b_pair),
    .b_count         (b_count),
    .b_has66         (b_has66),
    .b_count66       (b_count66),
    .b_row_done      (b_row_done)
  );

  // Emit sequencer: 8x8 emits 0..7, then 16x16 8..11, 32x32 12..13 and 64x64 14 as the row completes them
  reg [3:0] emit_index;
  reg [1:0] groups_ready;
  reg [1:0] rows_ready;

  wire [2:0] retire_row = retire_entry[2:0];

  reg [3:0] emit_last;

  always @(*) begin
    case (retire_row)
      3'd3:    emit_last = 4'd13;
      3'd7:    emit_last = 4'd14;
      3'd1:    emit_last = 4'd11;
      3'd5:    emit_last = 4'd11;
      default: emit_last = 4'd7;
    endcase
  end

  wire group_wait = (emit_index == 4'd0) | (emit_index == 4'd4);
  wire row_wait   = emit_index == 4'd8;
  wire group_ok   = (groups_ready != 2'd0) | a_group_done;
  wire rows_ok    = (rows_ready != 2'd0) | b_row_done;
  wire emit_ok    = retire_valid & (~group_wait | group_ok) & (~row_wait | rows_ok);
  wire e_load     = (~e_valid | e_ready) & emit_ok;
  wire emit_end   = emit_index == emit_last;
  wire e_handshake = e_valid & e_ready;

  assign retire_pop = e_load & emit_end;

  wire [1:0] groups_taken = {1'b0, e_load & group_wait};
  wire [1:0] rows_taken   = {1'b0, e_load & row_wait};

  wire emit_state_clk;

  ipa_clock_gate u_gate_emit_state (
    .clk     (clk),
    .en      (e_load | a_group_done | b_row_done | e_handshake | rst),
    .scan_en (scan_en),
    .gclk    (emit_state_clk)
  );

  always @(posedge emit_state_clk) begin
    if (rst) begin
      emit_index   <= 4'd0;
      groups_ready <= 2'd0;
      rows_ready   <= 2'd0;
      pending8     <= 4'd0;
    end else begin
      if (e_load) begin
        emit_index <= emit_end ? 4'd0 : emit_index + 4'd1;
      end
      groups_ready <= groups_ready + {1'b0, a_group_done} - groups_taken;
      rows_ready   <= rows_ready + {1'b0, b_row_done} - rows_taken;
      if (a_group_done) begin
        pending8 <= 4'hf;
      end else if (e_handshake & ~e_kind) begin
        pending8[e_tracker[1:0]] <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      e_valid <= 1'b0;
    end else begin
      e_valid <= e_load | (e_valid & ~e_ready);
    end
  end

  wire e_clk;

  ipa_clock_gate u_gate_e (
    .clk     (clk),
    .en      (e_load),
    .scan_en (scan_en),
    .gclk    (e_clk)
  );

  always @(posedge e_clk) begin
    e_tile <= retire_entry[10:3];
    e_err  <= retire_entry[11];
    if (emit_index[3] == 1'b0) begin
      e_kind    <= 1'b0;
      e_tracker <= {1'b0, emit_index[1:0]};
      e_level   <= 2'd0;
      e_col     <= emit_index[2:0];
      e_row     <= retire_row;
    end else if (emit_index[2] == 1'b0) begin
      e_kind    <= 1'b1;
      e_tracker <= {1'b0, emit_index[1:0]};
      e_level   <= 2'd1;
      e_col     <= {1'b0, emit_index[1:0]};
      e_row     <= {1'b0, retire_row[2:1]};
    end else if (emit_index[1] == 1'b0) begin
      e_kind    <= 1'b1;
      e_tracker <= {2'b10, emit_index[0]};
      e_level   <= 2'd2;
      e_col     <= {2'b00, emit_index[0]};
      e_row     <= {2'b00, retire_row[2]};
    end else begin
      e_kind    <= 1'b1;
      e_tracker <= 3'd6;
      e_level   <= 2'd3;
      e_col     <= 3'd0;
      e_row     <= 3'd0;
    end
  end

  // Checks: queue depth, release of a done set only, held emits, no 8x8 tracker refilled before its emit
  wire [7:0] done_even;
  wire [7:0] done_odd;

  generate
    for (n = 0; n < 8; n = n + 1) begin : done_split
      assign done_even[n] = bank_done[2*n];
      assign done_odd[n]  = bank_done[2*n+1];
    end
  endgenerate

  wire [2:0] queue_used = write_ptr - retire_ptr;

  always @(posedge clk) begin
    if (!rst) begin
      assert (!(desc_valid && queue_used == 3'd4));
      assert (!(set_release[0] && !(&done_even)));
      assert (!(set_release[1] && !(&done_odd)));
      assert (!(e_load && e_valid && !e_ready));
      assert (!(a_group_done && (groups_ready == 2'd3)));
      assert (!(a_valid && a_ready && a_first && pending8[a_tracker]));
    end
  end

endmodule
