// Two-flop synchronizer for one bit entering the clock domain of clk.
module sync_cell (
  input  wire clk,
  input  wire d,
  output wire q
);

  reg first;  // metastable stage, feeds only the second
  reg second;

  always @(posedge clk) begin
    first <= d;
    second <= first;
  end

  assign q = second;

endmodule
