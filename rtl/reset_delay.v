// Shift-register delay of a synchronous reset by a fixed number of cycles.
module reset_delay #(
  parameter STAGES = 7
) (
  input  wire clk,
  input  wire reset_in,
  output wire reset_out
);

  reg [STAGES-1:0] chain;

  always @(posedge clk) begin
    chain <= {chain[STAGES-2:0], reset_in};
  end

  assign reset_out = chain[STAGES-1];

endmodule
