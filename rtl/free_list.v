// Free list of 64 buffer lines, kept as a bit map with the next line ready in a register.
module free_list (
  input  wire        clk,
  input  wire        reset,
  input  wire        allocate,      // takes line at the end of this cycle
  input  wire [63:0] release_mask,  // driven from registers of the parent
  output reg         available,
  output reg  [5:0]  line
);

  reg  [63:0] free;
  wire [63:0] taken;
  wire [63:0] free_next;

  assign taken = {63'd0, allocate} << line;
  assign free_next = (free & ~taken) | release_mask;

  // FIRST FREE LINE
  // Two levels of eight keep the search at about a dozen gates.
  wire [7:0] group_any;
  wire [2:0] group;
  wire [7:0] group_bits;
  wire [2:0] member;

  genvar index;
  generate
    for (index = 0; index < 8; index = index + 1) begin : g_group
      assign group_any[index] = |free_next[8*index+7:8*index];
    end
  endgenerate

  priority_encoder_8 u_group_encoder (
    .bits  (group_any),
    .index (group)
  );

  assign group_bits = free_next[8*group +: 8];

  priority_encoder_8 u_member_encoder (
    .bits  (group_bits),
    .index (member)
  );

  always @(posedge clk) begin
    if (reset) begin
      free <= {64{1'b1}};
      available <= 1'b1;
      line <= 6'd0;
    end else begin
      free <= free_next;
      available <= |free_next;
      line <= {group, member};
    end
  end

endmodule
