// Eight-entry FIFO carrying RX words from rx_clk into core_clk, with the lane flush handshake.
module crossing_fifo (
  input  wire         rx_clk,
  input  wire         rx_reset,
  input  wire         write_valid,
  input  wire [321:0] write_word,
  input  wire         core_clk,
  input  wire         core_reset,
  input  wire         scan_en,
  output reg          fifo_valid,
  output reg  [321:0] fifo_word,
  input  wire         fifo_pop,
  output wire         lane_in_reset,
  input  wire         flush_done,
  output reg          fifo_cleared
);

  // CLEAR REQUEST INTO RX_CLK
  // The lane side clears its write pointer only once the core has stopped
  // reading, because an earlier clear would let the core take old entries.
  reg  clear_request;
  wire lane_clear;

  always @(posedge core_clk) begin
    clear_request <= core_reset | flush_done;
  end

  sync_cell u_clear_sync (
    .clk (rx_clk),
    .d   (clear_request),
    .q   (lane_clear)
  );

  // LANE RESET INTO CORE_CLK
  sync_cell u_lane_reset_sync (
    .clk (core_clk),
    .d   (rx_reset),
    .q   (lane_in_reset)
  );

  // POINTER SYNCHRONIZERS
  reg  [3:0] write_pointer;
  reg  [3:0] write_gray;
  reg  [3:0] read_pointer;
  reg  [3:0] read_gray;
  wire [3:0] write_gray_synced;
  wire [3:0] read_gray_synced;

  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin : g_pointer_sync
      sync_cell u_write_sync (
        .clk (core_clk),
        .d   (write_gray[bit_index]),
        .q   (write_gray_synced[bit_index])
      );
      sync_cell u_read_sync (
        .clk (rx_clk),
        .d   (read_gray[bit_index]),
        .q   (read_gray_synced[bit_index])
      );
    end
  endgenerate

  // WRITE SIDE
  wire       full;
  wire       write;
  wire [3:0] write_pointer_next;

  assign full = (write_gray == {~read_gray_synced[3:2], read_gray_synced[1:0]});
  assign write = write_valid & ~full & ~lane_clear;
  assign write_pointer_next = write_pointer + 4'd1;

  always @(posedge rx_clk) begin
    if (lane_clear) begin
      write_pointer <= 4'd0;
      write_gray <= 4'd0;
    end else if (write) begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ {1'b0, write_pointer_next[3:1]};
    end
  end

  // ENTRIES
  wire [321:0] entry [0:7];

  genvar slot;
  generate
    for (slot = 0; slot < 8; slot = slot + 1) begin : g_entry
      wire         entry_clk;
      reg  [321:0] data;

      clock_gate u_entry_clock_gate (
        .clk       (rx_clk),
        .enable    (write & (write_pointer[2:0] == slot)),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always @(posedge entry_clk) begin
        data <= write_word;
      end

      assign entry[slot] = data;
    end
  endgenerate

  // READ SIDE
  // The output register takes only entries that the synchronized write
  // pointer has already passed, and these are stable.
  wire       read_clear;
  wire       occupied;
  wire       load;
  wire [3:0] read_pointer_next;
  wire       output_clk;

  assign read_clear = core_reset | flush_done;
  assign occupied = (write_gray_synced != read_gray);
  assign load = occupied & (~fifo_valid | fifo_pop) & ~read_clear;
  assign read_pointer_next = read_pointer + 4'd1;

  always @(posedge core_clk) begin
    if (read_clear) begin
      read_pointer <= 4'd0;
      read_gray <= 4'd0;
    end else if (load) begin
      read_pointer <= read_pointer_next;
      read_gray <= read_pointer_next ^ {1'b0, read_pointer_next[3:1]};
    end
  end

  always @(posedge core_clk) begin
    if (read_clear) begin
      fifo_valid <= 1'b0;
    end else if (load) begin
      fifo_valid <= 1'b1;
    end else if (fifo_pop) begin
      fifo_valid <= 1'b0;
    end
  end

  clock_gate u_output_clock_gate (
    .clk       (core_clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always @(posedge output_clk) begin
    fifo_word <= entry[read_pointer[2:0]];
  end

  // FLUSH STATUS
  always @(posedge core_clk) begin
    if (core_reset | ~flush_done) begin
      fifo_cleared <= 1'b0;
    end else if (write_gray_synced == 4'd0) begin
      fifo_cleared <= 1'b1;
    end
  end

endmodule
