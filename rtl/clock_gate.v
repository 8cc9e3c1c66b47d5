// Integrated clock gate, passing the clock while enable or scan_en is high.
module clock_gate (
  input  wire clk,
  input  wire enable,
  input  wire scan_en,
  output wire gated_clk
);

  ICGx1_ASAP7_75t_R u_cell (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
