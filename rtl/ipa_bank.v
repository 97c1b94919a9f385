// One histogram bank. We run the head entry of the bank queue through three stages, one word per cycle: issue
// the read (S1), capture the read data (S2), and add the four increments and write the whole word (S3). A word
// still in S2 or S3 is never read again but takes its newer sum from the last written word, and a fresh bit per
// word lets the first update of a block row start from zero without a read. The drain port reads finished words
// for the merge unit in read cycles that the updates leave free.
module ipa_bank #(
  parameter BANK = 0
) (
  input  wire        clk,
  input  wire        rst,
  input  wire        scan_en,

  input  wire        q_valid,
  input  wire        q_marker,
  input  wire        q_parity,
  input  wire [2:0]  q_col,
  input  wire [2:0]  q_wmask,
  input  wire [43:0] q_incr0,
  input  wire [43:0] q_incr1,
  input  wire [10:0] q_incr2,
  output wire        q_pop,

  input  wire [1:0]  set_release,
  output reg  [1:0]  done,

  input  wire        drain_req,
  input  wire        drain_parity,
  input  wire [2:0]  drain_col,
  input  wire [1:0]  drain_word,
  input  wire        drain_urgent,
  output wire        drain_accept,
  output reg         drain_rvalid,
  output reg  [63:0] drain_rdata
);

  // Only bank 7 holds a third word per block (mode 66)
  localparam WORDS = (BANK == 7) ? 3 : 2;

  wire [63:0] rdata;
  wire        ren;
  wire [5:0]  raddr;
  wire        wen;
  wire [5:0]  waddr;
  wire [63:0] wdata;

  // Pipeline state
  reg             s2_update;
  reg             s2_marker;
  reg  [3:0]      s2_slot;
  reg  [1:0]      s2_word;
  reg  [43:0]     s2_incr;
  reg             s2_read;
  reg             s2_bypass_capture;
  reg             s2_bypass_add;
  reg             s3_update;
  reg             s3_marker;
  reg  [3:0]      s3_slot;
  reg  [1:0]      s3_word;
  reg  [43:0]     s3_incr;
  reg             s3_bypass_add;
  reg  [63:0]     s3_data;
  reg  [63:0]     last_write;
  reg  [WORDS-2:0] issued;
  reg             drain_s2_valid;
  reg             drain_s2_zero;

  // Fresh bits by {parity, word, col}
  wire [63:0] fresh;

  // Word select within the head entry
  wire [WORDS-1:0] remaining = q_wmask[WORDS-1:0] & ~{1'b0, issued};
  wire [WORDS-1:0] current = remaining & ~(remaining - 1'b1);
  wire             entry_last = ~|(remaining & ~current);
  wire             s1_update = |remaining;
  wire             s1_marker = q_marker & entry_last;
  wire [1:0]       s1_word = {current[WORDS-1] & (WORDS == 3), current[1]};
  wire [3:0]       s1_slot = {q_parity, q_col};
  wire [43:0]      s1_incr = ({44{current[0]}} & q_incr0)
                           | ({44{current[1]}} & q_incr1)
                           | ({44{current[WORDS-1] & (WORDS == 3)}} & {33'd0, q_incr2});

  // Hazard check against S2 and S3
  // Every word of the head slot is checked in parallel and the current word picks its result, which keeps
  // the word select off the fresh-bit mux and the address compares.
  wire             s2_slot_hit = s2_update & (s2_slot == s1_slot);
  wire             s3_slot_hit = s3_update & (s3_slot == s1_slot);
  wire [WORDS-1:0] word_fresh;
  wire [WORDS-1:0] word_hit_s2;
  wire [WORDS-1:0] word_hit_s3;

  genvar word_index;
  generate
    for (word_index = 0; word_index < WORDS; word_index = word_index + 1) begin : head_word
      wire [7:0] set_fresh = q_parity ? fresh[32+8*word_index+:8] : fresh[8*word_index+:8];

      assign word_fresh[word_index] = set_fresh[q_col];
      assign word_hit_s2[word_index] = s2_slot_hit & (s2_word == word_index);
      assign word_hit_s3[word_index] = s3_slot_hit & (s3_word == word_index);
    end
  endgenerate

  wire s1_fresh = |(current & word_fresh);
  wire s1_hit_s2 = |(current & word_hit_s2);
  wire s1_hit_s3 = |(current & word_hit_s3);
  wire s1_read = |(current & ~word_fresh & ~word_hit_s2 & ~word_hit_s3);

  // Read port arbitration
  // A non-urgent drain read only takes a cycle in which the head update needs no read. An urgent one
  // takes the port and holds the update in S1.
  wire drain_fresh = fresh[{drain_parity, drain_word, drain_col}];
  wire update_wants_read = q_valid & s1_read;
  assign drain_accept = ~rst & drain_req & (drain_fresh | drain_urgent | ~update_wants_read);
  wire drain_read = drain_accept & ~drain_fresh;
  wire urgent_read = drain_req & drain_urgent & ~drain_fresh;
  wire s1_go = ~rst & q_valid & ~(s1_read & urgent_read);
  assign q_pop = s1_go & entry_last;

  wire [5:0] s1_address = {s1_slot, 1'b0} + {2'b00, s1_slot} + {4'b0000, s1_word};
  wire [5:0] drain_address = {drain_parity, drain_col, 1'b0} + {2'b00, drain_parity, drain_col} + {4'b0000, drain_word};
  assign ren = drain_read | (s1_go & s1_read);
  assign raddr = drain_read ? drain_address : s1_address;

  // S3 add and write
  // A word that S1 found in S2 was written by the previous S3, so its operand is the last written word.
  wire [63:0] operand = s3_bypass_add ? last_write : s3_data;
  assign wdata[15:0] = operand[15:0] + {5'd0, s3_incr[10:0]};
  assign wdata[31:16] = operand[31:16] + {5'd0, s3_incr[21:11]};
  assign wdata[47:32] = operand[47:32] + {5'd0, s3_incr[32:22]};
  assign wdata[63:48] = operand[63:48] + {5'd0, s3_incr[43:33]};
  assign wen = s3_update;
  assign waddr = {s3_slot, 1'b0} + {2'b00, s3_slot} + {4'b0000, s3_word};

  ipa_sram_64x64 u_sram (
    .clk     (clk),
    .scan_en (scan_en),
    .ren     (ren),
    .raddr   (raddr),
    .rdata   (rdata),
    .wen     (wen),
    .waddr   (waddr),
    .wdata   (wdata)
  );

  // Stage valid bits
  always @(posedge clk) begin
    if (rst) begin
      s2_update <= 1'b0;
      s2_marker <= 1'b0;
      s3_update <= 1'b0;
      s3_marker <= 1'b0;
      drain_s2_valid <= 1'b0;
      drain_rvalid <= 1'b0;
    end else begin
      s2_update <= s1_go & s1_update;
      s2_marker <= s1_go & s1_marker;
      s3_update <= s2_update;
      s3_marker <= s2_marker;
      drain_s2_valid <= drain_accept;
      drain_rvalid <= drain_s2_valid;
    end
  end

  // Fresh drain word
  always @(posedge clk) begin
    drain_s2_zero <= drain_fresh;
  end

  // S2 registers
  wire s2_gclk;

  ipa_clock_gate u_gate_s2 (
    .clk     (clk),
    .en      (s1_go),
    .scan_en (scan_en),
    .gclk    (s2_gclk)
  );

  always @(posedge s2_gclk) begin
    s2_slot <= s1_slot;
    s2_word <= s1_word;
    s2_incr <= s1_incr;
    s2_read <= s1_read;
    s2_bypass_capture <= s1_hit_s3 & ~s1_hit_s2;
    s2_bypass_add <= s1_hit_s2;
  end

  // S3 registers
  // Only one AND-OR level with selects from flops sits between the macro output and the capture flop. It takes
  // the read data, or the last written word when S1 found the word in S3, or zero otherwise.
  wire s3_gclk;

  ipa_clock_gate u_gate_s3 (
    .clk     (clk),
    .en      (s2_update | s2_marker),
    .scan_en (scan_en),
    .gclk    (s3_gclk)
  );

  always @(posedge s3_gclk) begin
    s3_slot <= s2_slot;
    s3_word <= s2_word;
    s3_incr <= s2_incr;
    s3_bypass_add <= s2_bypass_add;
    s3_data <= ({64{s2_read}} & rdata) | ({64{s2_bypass_capture}} & last_write);
  end

  // Last written word
  wire write_gclk;

  ipa_clock_gate u_gate_write (
    .clk     (clk),
    .en      (s3_update),
    .scan_en (scan_en),
    .gclk    (write_gclk)
  );

  always @(posedge write_gclk) begin
    last_write <= wdata;
  end

  // Drain data
  wire drain_gclk;

  ipa_clock_gate u_gate_drain (
    .clk     (clk),
    .en      (drain_s2_valid),
    .scan_en (scan_en),
    .gclk    (drain_gclk)
  );

  always @(posedge drain_gclk) begin
    drain_rdata <= rdata & {64{~drain_s2_zero}};
  end

  // Entry position and set completion
  wire control_gclk;
  wire marker_done = s3_marker;

  ipa_clock_gate u_gate_control (
    .clk     (clk),
    .en      (rst | s1_go | marker_done | |set_release),
    .scan_en (scan_en),
    .gclk    (control_gclk)
  );

  always @(posedge control_gclk) begin
    if (rst) begin
      issued <= {(WORDS - 1){1'b0}};
      done <= 2'b00;
    end else begin
      if (s1_go) begin
        issued <= entry_last ? {(WORDS - 1){1'b0}} : issued | current[WORDS-2:0];
      end
      done <= (done | ({2{marker_done}} & {s3_slot[3], ~s3_slot[3]})) & ~set_release;
    end
  end

  // Fresh bits
  // Every word of a set starts fresh after reset and after the release of the set. Words beyond WORDS
  // read as fresh, so they never reach the macro.
  wire clear_fresh = s1_go & s1_update & s1_fresh;

  genvar set_index;
  genvar stored_word;
  generate
    for (set_index = 0; set_index < 2; set_index = set_index + 1) begin : fresh_set
      wire set_gclk;
      wire set_clear = clear_fresh & (q_parity == set_index);

      ipa_clock_gate u_gate_fresh (
        .clk     (clk),
        .en      (rst | set_release[set_index] | set_clear),
        .scan_en (scan_en),
        .gclk    (set_gclk)
      );

      for (stored_word = 0; stored_word < 4; stored_word = stored_word + 1) begin : fresh_word
        if (stored_word < WORDS) begin : used
          reg [7:0] bits;

          always @(posedge set_gclk) begin
            if (rst | set_release[set_index]) begin
              bits <= 8'hff;
            end else if (set_clear & current[stored_word]) begin
              bits[q_col] <= 1'b0;
            end
          end

          assign fresh[32*set_index+8*stored_word+:8] = bits;
        end else begin : unused
          assign fresh[32*set_index+8*stored_word+:8] = 8'hff;
        end
      end
    end
  endgenerate

  // Protocol checks
  always @(posedge clk) begin
    if (!rst) begin
      assert (!q_pop || q_valid);
      assert (!drain_req || done[drain_parity]);
      assert (!q_valid || q_wmask[2] == 1'b0 || WORDS == 3);
      assert (!drain_req || drain_word < WORDS);
    end
  end

endmodule
