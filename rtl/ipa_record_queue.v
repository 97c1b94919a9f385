// Record queue: 16 records in flops ahead of a registered candidate port.
// A record pushed into an empty queue goes straight to the output register when that is
// free, so the port sees it one cycle after the push.
module ipa_record_queue (
  input  wire        clk,
  input  wire        rst,
  input  wire        scan_en,

  input  wire        push_valid,
  output wire        push_ready,
  input  wire [95:0] push_data,

  output reg         cand_valid,
  output reg  [95:0] cand_data,
  input  wire        cand_ready,

  output wire        pending
);

  reg  [3:0] write_pointer;
  reg  [3:0] read_pointer;
  reg  [4:0] count;

  // A record pushed into an empty queue is written and read in the same cycle, so the
  // port's ready only reaches the read side and the output register's gate.
  wire push = push_valid & push_ready;
  wire empty = (count == 5'd0);
  wire load = (~cand_valid | cand_ready) & (~empty | push);

  assign push_ready = ~count[4];
  assign pending = cand_valid | ~empty;

  // Storage
  wire [95:0] entry [0:15];

  genvar i;

  generate
    for (i = 0; i < 16; i = i + 1) begin : g_entry
      wire       entry_clk;
      reg [95:0] data;

      ipa_clock_gate u_gate (
        .clk     (clk),
        .en      (push & (write_pointer == i)),
        .scan_en (scan_en),
        .gclk    (entry_clk)
      );

      always @(posedge entry_clk) begin
        data <= push_data;
      end

      assign entry[i] = data;
    end
  endgenerate

  // Pointers
  always @(posedge clk) begin
    if (rst) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      count <= 5'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (load) begin
        read_pointer <= read_pointer + 4'd1;
      end
      if (push & ~load) begin
        count <= count + 5'd1;
      end else if (load & ~push) begin
        count <= count - 5'd1;
      end
    end
  end

  // Output register
  wire out_clk;

  ipa_clock_gate u_gate_out (
    .clk     (clk),
    .en      (load),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  always @(posedge out_clk) begin
    if (empty) begin
      cand_data <= push_data;
    end else begin
      cand_data <= entry[read_pointer];
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      cand_valid <= 1'b0;
    end else if (load) begin
      cand_valid <= 1'b1;
    end else if (cand_ready) begin
      cand_valid <= 1'b0;
    end
  end

endmodule
