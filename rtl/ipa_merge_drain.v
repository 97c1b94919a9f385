// Merge front end: bank drain, beat slots, 8x8 items and pair sums
//
// We read a completed block row out of the eight banks in Z order, one beat (word w of block c in every bank,
// plus the mode-66 word of bank 7 when w = 1) per address phase, and land each bank's answer in one of three
// beat slots taken in turn. A full slot goes out as two 8x8 half items, and once two slots hold a pair of
// sibling beats their per-counter sums go into a two-entry pair queue for the merge engine. Three slots let the
// next phase be on the port while two beats are still being sent, which keeps the drain at the item rate of
// two cycles a beat. The set is released when the row's last word has landed.
module ipa_merge_drain (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,

  input  wire         row_valid,
  input  wire [2:0]   row_index,
  output wire         row_taken,

  input  wire [15:0]  bank_done,
  input  wire [1:0]   issue_wait,
  input  wire         issue_row_open,
  output reg  [7:0]   drain_req,
  output reg          drain_parity,
  output reg  [2:0]   drain_col,
  output reg  [1:0]   drain_word,
  output reg          drain_urgent,
  input  wire [7:0]   drain_accept,
  input  wire [7:0]   drain_rvalid,
  input  wire [511:0] drain_rdata,
  output reg  [1:0]   set_release,

  output wire         a_valid,
  input  wire         a_ready,
  output wire [1:0]   a_tracker,
  output wire         a_first,
  output wire         a_half,
  output wire         a_word,
  output wire [255:0] a_count,
  output wire         a_has66,
  output wire [15:0]  a_count66,
  input  wire [3:0]   a_block,
  output wire         a_group_done,

  output reg  [511:0] pair_lanes,
  output reg  [15:0]  pair_count66,
  input  wire         pair_consume,
  output wire         pair_next_valid,
  output wire [2:0]   pair_next_row,
  output wire [1:0]   pair_next_q,
  output wire         pair_next_w
);

  genvar s;
  genvar b;
  genvar l;

  // Done bits of the row's set
  wire [7:0] done_even;
  wire [7:0] done_odd;

  generate
    for (b = 0; b < 8; b = b + 1) begin : done_split
      assign done_even[b] = bank_done[2*b];
      assign done_odd[b]  = bank_done[2*b+1];
    end
  endgenerate

  wire row_done = row_index[0] ? (&done_odd) : (&done_even);

  // Phase sequencer
  reg  [3:0] phase_beat;
  reg        phase_word2;
  reg        phase_last;
  reg  [1:0] phase_slot;
  reg        phase_is_word2;
  reg  [1:0] alloc_slot;
  reg        tile_end;

  wire [2:0] slot_free;

  wire [7:0] req_left   = drain_req & ~drain_accept;
  wire       phase_free = ~|req_left;
  wire       row_start  = (phase_beat == 4'd0) & ~phase_word2;
  wire       row_ok     = row_valid & (~row_start | row_done);
  wire       slot_ok    = phase_word2 | slot_free[alloc_slot];
  wire       phase_load = phase_free & row_ok & slot_ok;
  wire       row_end    = phase_word2 & (phase_beat == 4'd15);
  wire       allocate   = phase_load & ~phase_word2;

  assign row_taken = phase_load & row_end;

  always @(posedge clk) begin
    if (rst) begin
      drain_req <= 8'd0;
    end else if (phase_load) begin
      drain_req <= phase_word2 ? 8'h80 : 8'hff;
    end else begin
      drain_req <= req_left;
    end
  end

  wire phase_clk;

  ipa_clock_gate u_gate_phase (
    .clk     (clk),
    .en      (phase_load | rst),
    .scan_en (scan_en),
    .gclk    (phase_clk)
  );

  always @(posedge phase_clk) begin
    if (rst) begin
      phase_beat     <= 4'd0;
      phase_word2    <= 1'b0;
      alloc_slot     <= 2'd0;
      drain_parity   <= 1'b0;
      drain_col      <= 3'd0;
      drain_word     <= 2'd0;
      phase_slot     <= 2'd0;
      phase_is_word2 <= 1'b0;
      tile_end       <= 1'b0;
    end else begin
      drain_parity   <= row_index[0];
      tile_end       <= row_index == 3'd7;
      drain_col      <= {phase_beat[3], phase_beat[1], phase_beat[0]};
      drain_word     <= phase_word2 ? 2'd2 : {1'b0, phase_beat[2]};
      phase_is_word2 <= phase_word2;
      if (allocate) begin
        phase_slot <= alloc_slot;
      end
      if (phase_beat[2] & ~phase_word2) begin
        phase_word2 <= 1'b1;
      end else begin
        phase_word2 <= 1'b0;
        phase_beat  <= phase_beat + 4'd1;
      end
      if (allocate) begin
        alloc_slot <= (alloc_slot == 2'd2) ? 2'd0 : alloc_slot + 2'd1;
      end
    end
  end

  // Urgency follows the row of the phase on the port. The last block row of a tile is always urgent, because
  // its records are bound by the tile-end latency while the next tile's first row is already open.
  wire parity_next   = phase_load ? row_index[0] : drain_parity;
  wire tile_end_next = phase_load ? (row_index == 3'd7) : tile_end;

  always @(posedge clk) begin
    if (rst) begin
      drain_urgent <= 1'b0;
    end else begin
      drain_urgent <= issue_wait[parity_next] | ~issue_row_open | tile_end_next;
    end
  end

  // Release two cycles after the last accept, when the last word has landed
  wire last_accepted = phase_last & phase_free;

  reg release_stage1;
  reg release_stage2;
  reg release_parity1;
  reg release_parity2;

  always @(posedge clk) begin
    if (rst) begin
      phase_last     <= 1'b0;
      release_stage1 <= 1'b0;
      release_stage2 <= 1'b0;
      set_release    <= 2'd0;
    end else begin
      phase_last     <= phase_load ? row_end : (phase_last & ~phase_free);
      release_stage1 <= last_accepted;
      release_stage2 <= release_stage1;
      set_release    <= {release_stage2 & release_parity2, release_stage2 & ~release_parity2};
    end
  end

  always @(posedge clk) begin
    release_parity1 <= drain_parity;
    release_parity2 <= release_parity1;
  end

  // Answer tags, one per accepted request, two cycles deep
  reg [7:0]  tag1_valid;
  reg [7:0]  tag2_valid;
  reg [15:0] tag1_slot;
  reg [15:0] tag2_slot;
  reg [7:0]  tag1_word2;
  reg [7:0]  tag2_word2;

  always @(posedge clk) begin
    if (rst) begin
      tag1_valid <= 8'd0;
      tag2_valid <= 8'd0;
    end else begin
      tag1_valid <= drain_req & drain_accept;
      tag2_valid <= tag1_valid;
    end
  end

  always @(posedge clk) begin
    tag1_slot  <= {8{phase_slot}};
    tag1_word2 <= {8{phase_is_word2}};
    tag2_slot  <= tag1_slot;
    tag2_word2 <= tag1_word2;
  end

  wire [7:0] answer = drain_rvalid & tag2_valid;

  // Item presenter and pair pointers
  reg  [1:0] item_slot;
  reg        item_half;
  reg  [1:0] pair_slot;
  wire       item_handshake;
  wire       pair_form;

  wire [1:0] pair_odd_slot = (pair_slot == 2'd2) ? 2'd0 : pair_slot + 2'd1;

  // Beat slots, filled in turn
  wire [2:0]    slot_alloc;
  wire [2:0]    slot_full;
  wire [2:0]    slot_items_done;
  wire [2:0]    slot_pair_done;
  wire [8:0]    slot_row;
  wire [11:0]   slot_beat;
  wire [1535:0] slot_words;
  wire [47:0]   slot_word66;

  generate
    for (s = 0; s < 3; s = s + 1) begin : slot
      reg        alloc;
      reg [8:0]  landed;
      reg        items_done;
      reg        pair_done;
      reg [2:0]  row;
      reg [3:0]  beat;
      reg [15:0] word66;

      wire [7:0] mine;

      for (b = 0; b < 8; b = b + 1) begin : tag_match
        assign mine[b] = tag2_slot[2*b +: 2] == s;
      end

      wire [7:0] land   = answer & ~tag2_word2 & mine;
      wire       land66 = answer[7] & tag2_word2[7] & mine[7];

      wire take           = allocate & (alloc_slot == s);
      wire items_last     = item_handshake & item_half & (item_slot == s);
      wire paired         = pair_form & ((pair_slot == s) | (pair_odd_slot == s));
      wire items_done_now = items_done | items_last;
      wire pair_done_now  = pair_done | paired;
      wire vacate         = alloc & items_done_now & pair_done_now;

      assign slot_free[s] = ~alloc | vacate;

      wire state_clk;

      ipa_clock_gate u_gate_state (
        .clk     (clk),
        .en      (take | vacate | (|land) | land66 | items_last | paired | rst),
        .scan_en (scan_en),
        .gclk    (state_clk)
      );

      always @(posedge state_clk) begin
        if (rst) begin
          alloc      <= 1'b0;
          landed     <= 9'd0;
          items_done <= 1'b0;
          pair_done  <= 1'b0;
        end else if (take) begin
          alloc      <= 1'b1;
          landed     <= 9'd0;
          items_done <= 1'b0;
          pair_done  <= 1'b0;
        end else begin
          alloc      <= alloc & ~vacate;
          landed     <= landed | {land66, land};
          items_done <= items_done_now;
          pair_done  <= pair_done_now;
        end
      end

      wire meta_clk;

      ipa_clock_gate u_gate_meta (
        .clk     (clk),
        .en      (take),
        .scan_en (scan_en),
        .gclk    (meta_clk)
      );

      always @(posedge meta_clk) begin
        row  <= row_index;
        beat <= phase_beat;
      end

      for (b = 0; b < 8; b = b + 1) begin : bank
        reg [63:0] word;
        wire       word_clk;

        ipa_clock_gate u_gate_word (
          .clk     (clk),
          .en      (land[b]),
          .scan_en (scan_en),
          .gclk    (word_clk)
        );

        always @(posedge word_clk) begin
          word <= drain_rdata[64*b +: 64];
        end

        assign slot_words[512*s + 64*b +: 64] = word;
      end

      wire word66_clk;

      ipa_clock_gate u_gate_word66 (
        .clk     (clk),
        .en      (land66),
        .scan_en (scan_en),
        .gclk    (word66_clk)
      );

      always @(posedge word66_clk) begin
        word66 <= drain_rdata[64*7 +: 16];
      end

      assign slot_alloc[s]           = alloc;
      assign slot_full[s]            = (&landed[7:0]) & (landed[8] | ~beat[2]);
      assign slot_items_done[s]      = items_done;
      assign slot_pair_done[s]       = pair_done;
      assign slot_row[3*s +: 3]      = row;
      assign slot_beat[4*s +: 4]     = beat;
      assign slot_word66[16*s +: 16] = word66;

      // Item payload of this slot must hold while it is offered
      always @(posedge clk) begin
        if (!rst) begin
          assert (!(a_valid && !a_ready && item_slot == s && (take || (|land) || land66)));
        end
      end
    end
  endgenerate

  // 8x8 half items in beat order
  reg  [2:0]   item_beat;
  reg          item_ready;
  wire [255:0] item_counts;
  wire [15:0]  item_count66;

  always @(*) begin
    case (item_slot)
      2'd1: begin
        item_beat  = slot_beat[6:4];
        item_ready = slot_alloc[1] & slot_full[1] & ~slot_items_done[1];
      end
      2'd2: begin
        item_beat  = slot_beat[10:8];
        item_ready = slot_alloc[2] & slot_full[2] & ~slot_items_done[2];
      end
      default: begin
        item_beat  = slot_beat[2:0];
        item_ready = slot_alloc[0] & slot_full[0] & ~slot_items_done[0];
      end
    endcase
  end

  // The payload mux has its own one-hot select ring (slot and half), so that the control above is not behind its
  // buffer tree
  reg [5:0] item_pick;

  wire [1535:0] item_parts;
  wire [47:0]   item_parts66;

  generate
    for (l = 0; l < 6; l = l + 1) begin : item_part
      assign item_parts[256*l +: 256] = slot_words[256*l +: 256] & {256{item_pick[l]}};
    end

    for (l = 0; l < 3; l = l + 1) begin : item_part66
      assign item_parts66[16*l +: 16] = slot_word66[16*l +: 16] & {16{item_pick[2*l] | item_pick[2*l+1]}};
    end
  endgenerate

  assign item_counts  = item_parts[255:0] | item_parts[511:256] | item_parts[767:512] | item_parts[1023:768] |
                        item_parts[1279:1024] | item_parts[1535:1280];
  assign item_count66 = item_parts66[15:0] | item_parts66[31:16] | item_parts66[47:32];

  assign a_first   = ~item_half & ~item_beat[2];
  assign a_tracker = item_beat[1:0];
  assign a_half    = item_half;
  assign a_word    = item_beat[2];
  assign a_has66   = item_half & item_beat[2];
  assign a_count   = item_counts;
  assign a_count66 = item_count66;
  assign a_valid   = item_ready & ~(a_first & a_block[a_tracker]);

  assign item_handshake = a_valid & a_ready;
  assign a_group_done   = item_handshake & item_half & (item_beat == 3'b111);

  wire item_clk;

  ipa_clock_gate u_gate_item (
    .clk     (clk),
    .en      (item_handshake | rst),
    .scan_en (scan_en),
    .gclk    (item_clk)
  );

  always @(posedge item_clk) begin
    if (rst) begin
      item_slot <= 2'd0;
      item_half <= 1'b0;
      item_pick <= 6'b000001;
    end else begin
      item_pick <= {item_pick[4:0], item_pick[5]};
      item_half <= ~item_half;
      if (item_half) begin
        item_slot <= (item_slot == 2'd2) ? 2'd0 : item_slot + 2'd1;
      end
    end
  end

  // Pair sums: the even beat sits in pair_slot, its odd sibling in the slot after it
  reg [2:0] even_row;
  reg [3:1] even_beat;

  always @(*) begin
    case (pair_slot)
      2'd1: begin
        even_row  = slot_row[5:3];
        even_beat = slot_beat[7:5];
      end
      2'd2: begin
        even_row  = slot_row[8:6];
        even_beat = slot_beat[11:9];
      end
      default: begin
        even_row  = slot_row[2:0];
        even_beat = slot_beat[3:1];
      end
    endcase
  end

  // Slot 0 is an addend unless the pair is slots 1 and 2, slot 2 unless it is slots 0 and 1. These selects are
  // flops of their own for the same reason as the item ring.
  reg          use_slot0;
  reg          use_slot2;
  wire [511:0] addend_x   = use_slot0 ? slot_words[511:0] : slot_words[1023:512];
  wire [511:0] addend_y   = use_slot2 ? slot_words[1535:1024] : slot_words[1023:512];
  wire [15:0]  addend_x66 = use_slot0 ? slot_word66[15:0] : slot_word66[31:16];
  wire [15:0]  addend_y66 = use_slot2 ? slot_word66[47:32] : slot_word66[31:16];

  wire [527:0] pair_sum;
  wire [5:0]   pair_info = {even_row, even_beat[3], even_beat[1], even_beat[2]};

  generate
    for (l = 0; l < 32; l = l + 1) begin : pair_lane
      assign pair_sum[16*l +: 16] = addend_x[16*l +: 16] + addend_y[16*l +: 16];
    end
  endgenerate

  assign pair_sum[527:512] = addend_x66 + addend_y66;

  // Pair queue of two entries. The second entry lets the drain run a pair beat further ahead of the engine in
  // rows 3 and 7, so that their sets are released before the stream input needs them again.
  reg  [1:0] queue_valid;
  reg        queue_write;
  reg        queue_read;

  wire even_ready = slot_alloc[pair_slot] & slot_full[pair_slot] & ~slot_pair_done[pair_slot];
  wire odd_ready  = slot_alloc[pair_odd_slot] & slot_full[pair_odd_slot] & ~slot_pair_done[pair_odd_slot];
  wire queue_full = &queue_valid;

  assign pair_form = even_ready & odd_ready & (~queue_full | pair_consume);

  wire queue_clk;

  ipa_clock_gate u_gate_queue (
    .clk     (clk),
    .en      (pair_form | pair_consume | rst),
    .scan_en (scan_en),
    .gclk    (queue_clk)
  );

  always @(posedge queue_clk) begin
    if (rst) begin
      queue_valid <= 2'b00;
      queue_write <= 1'b0;
      queue_read  <= 1'b0;
      pair_slot   <= 2'd0;
      use_slot0   <= 1'b1;
      use_slot2   <= 1'b0;
    end else begin
      queue_valid <= (queue_valid & ~({1'b0, pair_consume} << queue_read)) | ({1'b0, pair_form} << queue_write);
      if (pair_consume) begin
        queue_read <= ~queue_read;
      end
      if (pair_form) begin
        queue_write <= ~queue_write;
        pair_slot   <= (pair_slot == 2'd0) ? 2'd2 : pair_slot - 2'd1;
        use_slot0   <= pair_slot != 2'd2;
        use_slot2   <= pair_slot != 2'd1;
      end
    end
  end

  wire [1055:0] entry_sums;
  wire [11:0]   entry_info;

  generate
    for (l = 0; l < 2; l = l + 1) begin : entry
      reg [527:0] sums;
      reg [5:0]   info;
      wire        entry_clk;

      ipa_clock_gate u_gate_entry (
        .clk     (clk),
        .en      (pair_form & (queue_write == l)),
        .scan_en (scan_en),
        .gclk    (entry_clk)
      );

      always @(posedge entry_clk) begin
        sums <= pair_sum;
        info <= pair_info;
      end

      assign entry_sums[528*l +: 528] = sums;
      assign entry_info[6*l +: 6]     = info;
    end
  endgenerate

  // Head of the queue, and the head the engine will see next cycle
  wire         head_valid = queue_valid[queue_read];
  wire         second     = queue_valid[~queue_read];
  wire [527:0] head_sums  = queue_read ? entry_sums[1055:528] : entry_sums[527:0];
  wire [5:0]   head_info  = queue_read ? entry_info[11:6] : entry_info[5:0];
  wire [5:0]   other_info = queue_read ? entry_info[5:0] : entry_info[11:6];
  wire [5:0]   next_info  = pair_consume ? (second ? other_info : pair_info) : (head_valid ? head_info : pair_info);

  always @(*) begin
    pair_lanes   = head_sums[511:0];
    pair_count66 = head_sums[527:512];
  end

  assign pair_next_valid = pair_consume ? (second | pair_form) : (head_valid | pair_form);
  assign pair_next_row   = next_info[5:3];
  assign pair_next_q     = next_info[2:1];
  assign pair_next_w     = next_info[0];

  // Port checks
  always @(posedge clk) begin
    if (!rst) begin
      assert ((drain_rvalid & ~tag2_valid) == 8'd0);
      assert ((tag2_valid & ~drain_rvalid) == 8'd0);
      assert ((drain_accept & ~drain_req) == 8'd0);
      assert (!(pair_consume && !head_valid));
    end
  end

endmodule
