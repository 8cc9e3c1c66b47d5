// Capture flops of one RX lane and the beat parity check of the captured word.
module rx_capture (
  input  wire         rx_clk,
  input  wire         rx_reset,
  input  wire [319:0] rx_data,
  input  wire [7:0]   rx_parity,
  input  wire         rx_valid,
  input  wire         rx_rank,
  output wire         word_valid,
  output wire [321:0] word  // {parity_error, rank, ecc[63:0], data[255:0]}
);

  // CAPTURE
  reg [319:0] captured_data;
  reg [7:0]   captured_parity;
  reg         captured_rank;
  reg         captured_valid;

  always @(posedge rx_clk) begin
    captured_data <= rx_data;
    captured_parity <= rx_parity;
    captured_rank <= rx_rank;
  end

  always @(posedge rx_clk) begin
    if (rx_reset) begin
      captured_valid <= 1'b0;
    end else begin
      captured_valid <= rx_valid;
    end
  end

  // PARITY CHECK AND SECTOR ORDER
  wire [7:0]   beat_error;
  wire [319:0] sector;

  genvar beat;
  generate
    for (beat = 0; beat < 8; beat = beat + 1) begin : g_beat
      assign beat_error[beat] = (^captured_data[40*beat+39:40*beat]) ^ captured_parity[beat];
      assign sector[32*beat+31:32*beat] = captured_data[40*beat+31:40*beat];
      assign sector[256+8*beat+7:256+8*beat] = captured_data[40*beat+39:40*beat+32];
    end
  endgenerate

  assign word_valid = captured_valid;
  assign word = {|beat_error, captured_rank, sector};

endmodule
