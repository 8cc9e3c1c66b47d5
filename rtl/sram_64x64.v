// Two-port 64x64 register file macro with its read and write clocks gated.
module sram_64x64 (
  input  wire        clk,
  input  wire        scan_en,
  input  wire        read_enable,
  input  wire [5:0]  read_address,
  output wire [63:0] read_data,
  input  wire        write_enable,
  input  wire [5:0]  write_address,
  input  wire [63:0] write_data
);

  wire read_clk;
  wire write_clk;

  clock_gate u_read_clock_gate (
    .clk       (clk),
    .enable    (read_enable),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  clock_gate u_write_clock_gate (
    .clk       (clk),
    .enable    (write_enable),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  // Every write covers the whole word.
  fakeregfile_64x64 u_macro (
    .rclk      (read_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wclk      (write_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

endmodule
