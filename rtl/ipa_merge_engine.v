// Merge engine: parent sums through the two merge memories
//
// Each pair beat is worked as four steps, one per bank pair i, and a step issues between one and six operations,
// one memory read each, in a four-stage pipeline: issue, read capture, add, write. Memory 0 holds the words of
// banks 0, 2, 4 and 6 and memory 1 those of banks 1, 3, 5 and 7 at one shared address, and the mode-66 counts
// of the parents ride along as a ninth lane whose operands come from flops. Parent items and memory writes leave
// through one output register, and the pipeline freezes when either meets an item that b_ready has not taken.
module ipa_merge_engine (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,

  input  wire [511:0] pair_lanes,
  input  wire [15:0]  pair_count66,
  input  wire         pair_next_valid,
  input  wire [2:0]   pair_next_row,
  input  wire [1:0]   pair_next_q,
  input  wire         pair_next_w,
  output wire         pair_consume,

  output reg          b_valid,
  input  wire         b_ready,
  output reg  [2:0]   b_tracker,
  output reg          b_first,
  output reg          b_word,
  output reg  [1:0]   b_pair,
  output reg  [127:0] b_count,
  output reg          b_has66,
  output reg  [15:0]  b_count66,
  output wire         b_row_done
);

  genvar l;
  genvar n;

  // Operations per step: one, or three for an odd q of rows 3 and 7, six for the 64x64 step
  function [2:0] op_count;
    input [2:0] row;
    input [1:0] q;
    begin
      if (row[1] & row[0] & q[0]) begin
        op_count = (row[2] & q[1]) ? 3'd6 : 3'd3;
      end else begin
        op_count = 3'd1;
      end
    end
  endfunction

  // Merge memory map
  function [6:0] read_address;
    input [1:0] q;
    input       w;
    input [1:0] i;
    input [2:0] op;
    begin
      case (op)
        3'd0:    read_address = {2'b00, q, w, i};
        3'd1:    read_address = {2'b01, q - 2'd1, w, i};
        3'd2:    read_address = {2'b01, q, w, i};
        3'd3:    read_address = {3'b100, 1'b0, w, i};
        3'd4:    read_address = {3'b100, 1'b1, w, i};
        default: read_address = {3'b101, 1'b0, w, i};
      endcase
    end
  endfunction

  wire advance;

  // Issue stage
  reg       issue_valid;
  reg [2:0] issue_row;
  reg [1:0] issue_q;
  reg       issue_w;
  reg [1:0] issue_i;
  reg [2:0] issue_op;
  reg       issue_ren;
  reg [6:0] issue_raddr;

  wire issue_more_ops = issue_valid & (issue_op != op_count(issue_row, issue_q) - 3'd1);
  wire issue_more_steps = issue_valid & (issue_i != 2'd3);

  reg       next_valid;
  reg [2:0] next_row;
  reg [1:0] next_q;
  reg       next_w;
  reg [1:0] next_i;
  reg [2:0] next_op;

  always @(*) begin
    next_valid = 1'b1;
    next_row   = issue_row;
    next_q     = issue_q;
    next_w     = issue_w;
    next_i     = issue_i;
    next_op    = 3'd0;
    if (issue_more_ops) begin
      next_op = issue_op + 3'd1;
    end else if (issue_more_steps) begin
      next_i = issue_i + 2'd1;
    end else begin
      next_valid = pair_next_valid;
      next_row   = pair_next_row;
      next_q     = pair_next_q;
      next_w     = pair_next_w;
      next_i     = 2'd0;
    end
  end

  assign pair_consume = issue_valid & (issue_i == 2'd3) & (issue_op == 3'd0) & advance;

  wire issue_clk;

  ipa_clock_gate u_gate_issue (
    .clk     (clk),
    .en      (advance | rst),
    .scan_en (scan_en),
    .gclk    (issue_clk)
  );

  always @(posedge issue_clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
      issue_ren   <= 1'b0;
    end else begin
      issue_valid <= next_valid;
      issue_ren   <= next_valid & (next_row[0] | (next_op != 3'd0));
    end
  end

  always @(posedge issue_clk) begin
    issue_row   <= next_row;
    issue_q     <= next_q;
    issue_w     <= next_w;
    issue_i     <= next_i;
    issue_op    <= next_op;
    issue_raddr <= read_address(next_q, next_w, next_i, next_op);
  end

  // Pair lanes and held P of the step, taken at issue
  reg  [127:0] step_pair;
  reg  [15:0]  step_pair66;
  reg  [127:0] step_hold;
  wire [511:0] hold;

  wire step_clk;

  ipa_clock_gate u_gate_step (
    .clk     (clk),
    .en      (advance & issue_valid & (issue_op == 3'd0)),
    .scan_en (scan_en),
    .gclk    (step_clk)
  );

  always @(posedge step_clk) begin
    step_pair   <= pair_lanes[128*issue_i +: 128];
    step_pair66 <= pair_count66;
    step_hold   <= hold[128*issue_i +: 128];
  end

  // Read stage
  reg       read_valid;
  reg [2:0] read_row;
  reg [1:0] read_q;
  reg       read_w;
  reg [1:0] read_i;
  reg [2:0] read_op;

  wire read_clk;

  ipa_clock_gate u_gate_read (
    .clk     (clk),
    .en      (advance | rst),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  always @(posedge read_clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue_valid;
    end
  end

  always @(posedge read_clk) begin
    read_row <= issue_row;
    read_q   <= issue_q;
    read_w   <= issue_w;
    read_i   <= issue_i;
    read_op  <= issue_op;
  end

  // Merge memories
  wire [63:0] mem0_rdata;
  wire [63:0] mem1_rdata;
  reg         write_en;
  reg  [6:0]  write_addr;

  ipa_sram_128x64 u_mem0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ren     (issue_ren & advance),
    .raddr   (issue_raddr),
    .rdata   (mem0_rdata),
    .wen     (write_en),
    .waddr   (write_addr),
    .wdata   (b_count[63:0])
  );

  ipa_sram_128x64 u_mem1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ren     (issue_ren & advance),
    .raddr   (issue_raddr),
    .rdata   (mem1_rdata),
    .wen     (write_en),
    .waddr   (write_addr),
    .wdata   (b_count[127:64])
  );

  // Mode-66 parent counts
  wire [63:0] ps66;
  wire [63:0] u66;
  wire [31:0] t66;
  reg  [15:0] rt66;
  reg  [15:0] hold66;

  reg  [15:0] read66;
  wire [1:0]  read_q_left = read_q - 2'd1;

  always @(*) begin
    case (read_op)
      3'd0:    read66 = read_row[0] ? ps66[16*read_q +: 16] : 16'd0;
      3'd1:    read66 = u66[16*read_q_left +: 16];
      3'd2:    read66 = u66[16*read_q +: 16];
      3'd3:    read66 = t66[15:0];
      3'd4:    read66 = t66[31:16];
      default: read66 = rt66;
    endcase
  end

  wire read_ren = read_row[0] | (read_op != 3'd0);

  // Operands into the adders
  reg  [143:0] operand;
  reg  [143:0] pair_sum;
  reg  [161:0] base;

  wire operand_clk;

  ipa_clock_gate u_gate_operand (
    .clk     (clk),
    .en      (advance & read_valid),
    .scan_en (scan_en),
    .gclk    (operand_clk)
  );

  always @(posedge operand_clk) begin
    operand[127:0]   <= read_ren ? {mem1_rdata, mem0_rdata} : 128'd0;
    operand[143:128] <= read66;
  end

  wire base_clk;

  ipa_clock_gate u_gate_base (
    .clk     (clk),
    .en      (advance & read_valid & (read_op == 3'd0)),
    .scan_en (scan_en),
    .gclk    (base_clk)
  );

  generate
    for (l = 0; l < 8; l = l + 1) begin : base_lane
      always @(posedge base_clk) begin
        pair_sum[16*l +: 16] <= step_pair[16*l +: 16];
        base[18*l +: 18]     <= {2'b00, step_pair[16*l +: 16]} + {2'b00, step_hold[16*l +: 16]};
      end
    end
  endgenerate

  always @(posedge base_clk) begin
    pair_sum[143:128] <= step_pair66;
    base[161:144]     <= {2'b00, step_pair66} + {2'b00, hold66};
  end

  // Add stage
  reg       add_valid;
  reg [2:0] add_row;
  reg [1:0] add_q;
  reg       add_w;
  reg [1:0] add_i;
  reg [2:0] add_op;

  wire add_clk;

  ipa_clock_gate u_gate_add (
    .clk     (clk),
    .en      (advance | rst),
    .scan_en (scan_en),
    .gclk    (add_clk)
  );

  always @(posedge add_clk) begin
    if (rst) begin
      add_valid <= 1'b0;
    end else begin
      add_valid <= read_valid;
    end
  end

  // Adder selects are decoded a stage early, because they fan out to every lane
  reg add_op0;
  reg add_op3;

  always @(posedge add_clk) begin
    add_row <= read_row;
    add_q   <= read_q;
    add_w   <= read_w;
    add_i   <= read_i;
    add_op  <= read_op;
    add_op0 <= read_op == 3'd0;
    add_op3 <= read_op == 3'd3;
  end

  // Step decode at the add stage
  wire add_chain   = add_row[1] & add_row[0] & add_q[0];
  wire add_top     = add_chain & add_row[2] & add_q[1];
  wire add_op2     = add_op == 3'd2;
  wire add_op5     = add_op == 3'd5;
  wire add_item    = (add_row[0] & add_op0) | (add_chain & add_op2) | (add_top & add_op5);
  wire add_write   = (~add_row[1] & add_op0) | (~add_row[0] & add_op0) | (add_chain & ~add_top & add_op2);
  wire add_hold    = add_row[0] & add_row[1] & ~add_q[0] & add_op0;
  wire add_has66   = add_w & (add_i == 2'd3);
  wire add_last_op = add_op == op_count(add_row, add_q) - 3'd1;
  wire add_last    = add_row[0] & add_w & (add_i == 2'd3) & (add_q == 2'd3) & add_last_op;

  reg [6:0] add_waddr;

  always @(*) begin
    if (~add_row[0]) begin
      add_waddr = {2'b00, add_q, add_w, add_i};
    end else if (~add_row[1]) begin
      add_waddr = {2'b01, add_q, add_w, add_i};
    end else if (~add_row[2]) begin
      add_waddr = {3'b100, add_q[1], add_w, add_i};
    end else begin
      add_waddr = {3'b101, 1'b0, add_w, add_i};
    end
  end

  // Lane adders, 18 bits, one operand a cycle. The 64x64 chain restarts the accumulator from its 32x32 value.
  reg  [161:0] acc;
  wire [143:0] parent_sum;
  wire [161:0] acc_sum;

  generate
    for (l = 0; l < 9; l = l + 1) begin : adder
      reg [17:0] acc_base;

      always @(*) begin
        if (add_op0) begin
          acc_base = base[18*l +: 18];
        end else if (add_op3) begin
          acc_base = {2'b00, acc[18*l+2 +: 16]};
        end else begin
          acc_base = acc[18*l +: 18];
        end
      end

      assign parent_sum[16*l +: 16] = pair_sum[16*l +: 16] + operand[16*l +: 16];
      assign acc_sum[18*l +: 18]    = acc_base + {2'b00, operand[16*l +: 16]};
    end
  endgenerate

  wire acc_clk;

  ipa_clock_gate u_gate_acc (
    .clk     (clk),
    .en      (advance & add_valid & add_chain),
    .scan_en (scan_en),
    .gclk    (acc_clk)
  );

  always @(posedge acc_clk) begin
    acc <= acc_sum;
  end

  // Parent value of the operation, shifted for 32x32 and 64x64
  reg [143:0] item_value;

  generate
    for (l = 0; l < 9; l = l + 1) begin : item_lane
      always @(*) begin
        if (add_op0) begin
          item_value[16*l +: 16] = parent_sum[16*l +: 16];
        end else begin
          item_value[16*l +: 16] = acc_sum[18*l+2 +: 16];
        end
      end
    end
  endgenerate

  // Items and writes both pass through the output register, so either waits for a full output
  wire item_load  = advance & add_valid & add_item;
  wire write_load = advance & add_valid & add_write;
  wire out_load   = advance & add_valid & (add_item | add_write);

  assign advance = ~(b_valid & ~b_ready & add_valid & (add_item | add_write));

  // Held P of even q, per bank pair
  generate
    for (n = 0; n < 4; n = n + 1) begin : held
      wire hold_clk;

      ipa_clock_gate u_gate_hold (
        .clk     (clk),
        .en      (advance & add_valid & add_hold & (add_i == n)),
        .scan_en (scan_en),
        .gclk    (hold_clk)
      );

      reg [127:0] value;

      always @(posedge hold_clk) begin
        value <= parent_sum[127:0];
      end

      assign hold[128*n +: 128] = value;
    end
  endgenerate

  wire store66 = advance & add_valid & add_has66;

  wire hold66_clk;

  ipa_clock_gate u_gate_hold66 (
    .clk     (clk),
    .en      (store66 & add_hold),
    .scan_en (scan_en),
    .gclk    (hold66_clk)
  );

  always @(posedge hold66_clk) begin
    hold66 <= parent_sum[143:128];
  end

  generate
    for (n = 0; n < 4; n = n + 1) begin : store66_q
      wire ps_clk;
      wire u_clk;

      ipa_clock_gate u_gate_ps66 (
        .clk     (clk),
        .en      (store66 & ~add_row[0] & (add_q == n)),
        .scan_en (scan_en),
        .gclk    (ps_clk)
      );

      reg [15:0] ps_value;
      reg [15:0] u_value;

      always @(posedge ps_clk) begin
        ps_value <= parent_sum[143:128];
      end

      assign ps66[16*n +: 16] = ps_value;

      ipa_clock_gate u_gate_u66 (
        .clk     (clk),
        .en      (store66 & add_row[0] & ~add_row[1] & (add_q == n)),
        .scan_en (scan_en),
        .gclk    (u_clk)
      );

      always @(posedge u_clk) begin
        u_value <= parent_sum[143:128];
      end

      assign u66[16*n +: 16] = u_value;
    end

    for (n = 0; n < 2; n = n + 1) begin : store66_s
      wire t_clk;

      ipa_clock_gate u_gate_t66 (
        .clk     (clk),
        .en      (store66 & add_chain & ~add_row[2] & add_op2 & (add_q[1] == n)),
        .scan_en (scan_en),
        .gclk    (t_clk)
      );

      reg [15:0] t_value;

      always @(posedge t_clk) begin
        t_value <= acc_sum[18*8+2 +: 16];
      end

      assign t66[16*n +: 16] = t_value;
    end
  endgenerate

  wire rt66_clk;

  ipa_clock_gate u_gate_rt66 (
    .clk     (clk),
    .en      (store66 & add_chain & ~add_top & add_row[2] & add_op2),
    .scan_en (scan_en),
    .gclk    (rt66_clk)
  );

  always @(posedge rt66_clk) begin
    rt66 <= acc_sum[18*8+2 +: 16];
  end

  // Write stage, never frozen, data from the output register
  always @(posedge clk) begin
    if (rst) begin
      write_en <= 1'b0;
    end else begin
      write_en <= write_load;
    end
  end

  wire write_clk;

  ipa_clock_gate u_gate_write (
    .clk     (clk),
    .en      (write_load),
    .scan_en (scan_en),
    .gclk    (write_clk)
  );

  always @(posedge write_clk) begin
    write_addr <= add_waddr;
  end

  // Parent items
  reg b_last;

  always @(posedge clk) begin
    if (rst) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= item_load | (b_valid & ~b_ready);
    end
  end

  wire b_clk;

  ipa_clock_gate u_gate_b (
    .clk     (clk),
    .en      (out_load),
    .scan_en (scan_en),
    .gclk    (b_clk)
  );

  always @(posedge b_clk) begin
    b_tracker <= add_op0 ? {1'b0, add_q} : (add_op2 ? {2'b10, add_q[1]} : 3'd6);
    b_first   <= ~add_w & (add_i == 2'd0);
    b_word    <= add_w;
    b_pair    <= add_i;
    b_count   <= item_value[127:0];
    b_has66   <= add_has66;
    b_count66 <= item_value[143:128];
    b_last    <= add_last;
  end

  assign b_row_done = b_valid & b_ready & b_last;

  // Output must hold while offered
  always @(posedge clk) begin
    if (!rst) begin
      assert (!(out_load && b_valid && !b_ready));
    end
  end

endmodule
