// Queue of completed return lines waiting for the egress, taking up to two lines a cycle.
module ready_queue (
  input  wire       clk,
  input  wire       reset,
  input  wire       scan_en,
  input  wire       push_a,
  input  wire [5:0] line_a,
  input  wire       push_b,
  input  wire [5:0] line_b,
  input  wire       pop,
  output wire       head_valid,
  output wire [5:0] head_line
);

  // A line is queued at most once, and 64 entries hold them all.
  reg  [5:0] write_pointer;
  reg  [5:0] read_pointer;
  reg  [6:0] count;
  wire [5:0] second_pointer;
  wire [5:0] first_line;
  wire       both;

  assign both = push_a & push_b;
  assign second_pointer = write_pointer + 6'd1;
  assign first_line = push_a ? line_a : line_b;

  always @(posedge clk) begin
    if (reset) begin
      write_pointer <= 6'd0;
      read_pointer <= 6'd0;
      count <= 7'd0;
    end else begin
      write_pointer <= write_pointer + {5'd0, push_a} + {5'd0, push_b};
      read_pointer <= read_pointer + {5'd0, pop};
      count <= count + {6'd0, push_a} + {6'd0, push_b} - {6'd0, pop};
    end
  end

  assign head_valid = (count != 7'd0);

  // ENTRIES
  wire [5:0] entry [0:63];

  genvar slot;
  generate
    for (slot = 0; slot < 64; slot = slot + 1) begin : g_entry
      wire       first;
      wire       second;
      wire       entry_clk;
      reg  [5:0] data;

      assign first = (push_a | push_b) & (write_pointer == slot);
      assign second = both & (second_pointer == slot);

      clock_gate u_entry_clock_gate (
        .clk       (clk),
        .enable    (first | second),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always @(posedge entry_clk) begin
        data <= first ? first_line : line_b;
      end

      assign entry[slot] = data;
    end
  endgenerate

  // HEAD REGISTER
  // The head is registered to keep the 64-way select off the SRAM read address.
  reg  [5:0] head;
  wire [5:0] following;
  wire [5:0] stay;
  wire [5:0] advance;

  assign following = read_pointer + 6'd1;
  assign stay = (count == 7'd0) ? first_line : head;
  assign advance = (count == 7'd1) ? first_line : entry[following];

  always @(posedge clk) begin
    head <= pop ? advance : stay;
  end

  assign head_line = head;

endmodule
