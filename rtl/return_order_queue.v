// Queue of the read sectors outstanding on one lane, in command order.
module return_order_queue (
  input  wire       clk,
  input  wire       reset,
  input  wire       scan_en,
  input  wire       push,
  input  wire [5:0] push_line,
  input  wire       push_rank,
  input  wire       pop,
  input  wire       mark,       // move the flush mark to the tail
  output wire       head_valid,
  output wire [5:0] head_line,
  output wire       head_rank,
  output wire       head_marked // the head was pushed before the flush mark
);

  // 128 entries cover both sectors of all 64 return lines on one lane.
  // Pointers carry a lap bit above the seven index bits.
  reg  [7:0] write_pointer;
  reg  [7:0] read_pointer;
  reg  [7:0] mark_pointer;
  wire [7:0] write_pointer_next;
  wire [7:0] following_pointer;

  assign write_pointer_next = write_pointer + {7'd0, push};
  assign following_pointer = read_pointer + 8'd1;

  always @(posedge clk) begin
    if (reset) begin
      write_pointer <= 8'd0;
      read_pointer <= 8'd0;
      mark_pointer <= 8'd0;
    end else begin
      write_pointer <= write_pointer_next;
      read_pointer <= read_pointer + {7'd0, pop};
      if (mark) begin
        mark_pointer <= write_pointer_next;
      end
    end
  end

  assign head_valid = (write_pointer != read_pointer);
  assign head_marked = (mark_pointer != read_pointer);

  // ENTRIES
  wire [6:0] entry [0:127];

  genvar slot;
  generate
    for (slot = 0; slot < 128; slot = slot + 1) begin : g_entry
      wire       entry_clk;
      reg  [6:0] data;

      clock_gate u_entry_clock_gate (
        .clk       (clk),
        .enable    (push & (write_pointer[6:0] == slot)),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always @(posedge entry_clk) begin
        data <= {push_rank, push_line};
      end

      assign entry[slot] = data;
    end
  endgenerate

  // HEAD REGISTER
  // The head is registered to keep the 128-way select out of the pop
  // decision and the line-state lookup behind it.
  reg  [6:0] head;
  wire [6:0] pushed;
  wire [6:0] stay;
  wire [6:0] advance;

  assign pushed = {push_rank, push_line};
  assign stay = (push & (write_pointer == read_pointer)) ? pushed : head;
  assign advance = (push & (write_pointer == following_pointer)) ? pushed : entry[following_pointer[6:0]];

  always @(posedge clk) begin
    head <= pop ? advance : stay;
  end

  assign head_line = head[5:0];
  assign head_rank = head[6];

endmodule
