// Beat ordering, beat parity and the launch strip of one TX lane.
module tx_formatter (
  input  wire         core_clk,
  input  wire         tx_reset,
  input  wire         scan_en,
  input  wire         lane_on,
  input  wire         lane_valid,
  input  wire         lane_rank,
  input  wire [319:0] lane_sector,  // {ecc[63:0], data[255:0]}
  output reg  [319:0] tx_data,
  output reg  [7:0]   tx_parity,
  output reg          tx_valid,
  output reg          tx_rank,
  output wire         tx_clk
);

  // BEAT ORDER AND PARITY
  wire [319:0] beats;
  wire [7:0]   parity;

  genvar beat;
  generate
    for (beat = 0; beat < 8; beat = beat + 1) begin : g_beat
      assign beats[40*beat+31:40*beat] = lane_sector[32*beat+31:32*beat];
      assign beats[40*beat+39:40*beat+32] = lane_sector[256+8*beat+7:256+8*beat];
      assign parity[beat] = ^beats[40*beat+39:40*beat];
    end
  endgenerate

  wire format_clk;
  reg  [319:0] formatted_data;
  reg  [7:0]   formatted_parity;
  reg          formatted_rank;
  reg          formatted_valid;

  clock_gate u_format_clock_gate (
    .clk       (core_clk),
    .enable    (lane_valid),
    .scan_en   (scan_en),
    .gated_clk (format_clk)
  );

  always @(posedge format_clk) begin
    formatted_data <= beats;
    formatted_parity <= parity;
    formatted_rank <= lane_rank;
  end

  always @(posedge core_clk) begin
    if (tx_reset) begin
      formatted_valid <= 1'b0;
    end else begin
      formatted_valid <= lane_valid;
    end
  end

  // LAUNCH STRIP
  wire lane_clk;

  clock_gate u_lane_clock_gate (
    .clk       (core_clk),
    .enable    (lane_on),
    .scan_en   (scan_en),
    .gated_clk (lane_clk)
  );

  always @(posedge lane_clk) begin
    tx_data <= formatted_data;
    tx_parity <= formatted_parity;
    tx_rank <= formatted_rank;
  end

  always @(posedge lane_clk) begin
    if (tx_reset) begin
      tx_valid <= 1'b0;
    end else begin
      tx_valid <= formatted_valid;
    end
  end

  // FORWARDED CLOCK
  clock_forward u_clock_forward (
    .clk           (lane_clk),
    .forwarded_clk (tx_clk)
  );

endmodule
