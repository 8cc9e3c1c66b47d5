// Write line store of ten SRAMs, its free list and the read stages toward the lanes.
module write_buffer (
  input  wire         core_clk,
  input  wire         core_reset,
  input  wire         tx_reset,
  input  wire         scan_en,
  input  wire         wb_write_valid,
  input  wire [639:0] wb_write_data,
  output wire         wb_free,
  output wire [5:0]   wb_free_line,
  input  wire         read_valid_a,
  input  wire         read_rank_a,
  input  wire [5:0]   read_line_a,
  input  wire         release_valid_a,
  input  wire [5:0]   release_line_a,
  input  wire         read_valid_b,
  input  wire         read_rank_b,
  input  wire [5:0]   read_line_b,
  input  wire         release_valid_b,
  input  wire [5:0]   release_line_b,
  output reg          lane_valid_a,
  output reg          lane_rank_a,
  output reg  [319:0] lane_sector_a,
  output reg          lane_valid_b,
  output reg          lane_rank_b,
  output reg  [319:0] lane_sector_b
);

  // FREE LIST
  // Releases are registered once, which keeps a freed line from being
  // written before its last read address has been taken.
  reg         released_a;
  reg         released_b;
  reg  [5:0]  released_line_a;
  reg  [5:0]  released_line_b;
  wire [63:0] release_mask;

  always @(posedge core_clk) begin
    if (core_reset) begin
      released_a <= 1'b0;
      released_b <= 1'b0;
    end else begin
      released_a <= release_valid_a;
      released_b <= release_valid_b;
    end
  end

  always @(posedge core_clk) begin
    released_line_a <= release_line_a;
    released_line_b <= release_line_b;
  end

  // A select rather than a shifted flag, so an unreset line number gives no
  // unknown mask while nothing is released.
  assign release_mask = (released_a ? (64'd1 << released_line_a) : 64'd0) | (released_b ? (64'd1 << released_line_b) : 64'd0);

  free_list u_free_list (
    .clk          (core_clk),
    .reset        (core_reset),
    .allocate     (wb_write_valid),
    .release_mask (release_mask),
    .available    (wb_free),
    .line         (wb_free_line)
  );

  // SECTOR SPLIT
  wire [319:0] write_sector [0:1];

  assign write_sector[0] = {wb_write_data[575:512], wb_write_data[255:0]};
  assign write_sector[1] = {wb_write_data[639:576], wb_write_data[511:256]};

  // READ ADDRESS, CYCLE 1
  // Each bank takes its address from the lane whose slot has its pseudo-rank.
  wire [1:0] read_by_a;
  wire [1:0] read_by_b;
  wire [1:0] read_enable;
  wire [5:0] read_address [0:1];

  assign read_by_a[0] = read_valid_a & ~read_rank_a;
  assign read_by_a[1] = read_valid_a & read_rank_a;
  assign read_by_b[0] = read_valid_b & ~read_rank_b;
  assign read_by_b[1] = read_valid_b & read_rank_b;
  assign read_enable = read_by_a | read_by_b;
  assign read_address[0] = read_by_a[0] ? read_line_a : read_line_b;
  assign read_address[1] = read_by_a[1] ? read_line_a : read_line_b;

  // SRAM BANKS
  wire [319:0] read_sector [0:1];

  sram_64x64 u_pr0_sram0 (
    .clk           (core_clk),
    .scan_en       (scan_en),
    .read_enable   (read_enable[0]),
    .read_address  (read_address[0]),
    .read_data     (read_sector[0][63:0]),
    .write_enable  (wb_write_valid),
    .write_address (wb_free_line),
    .write_data    (write_sector[0][63:0])
  );

  sram_64x64 u_pr0_sram1 (
    .clk           (core_clk),
    .scan_en       (scan_en),
    .read_enable   (read_enable[0]),
    .read_address  (read_address[0]),
    .read_data     (read_sector[0][127:64]),
    .write_enable  (wb_write_valid),
    .write_address (wb_free_line),
    .write_data    (write_sector[0][127:64])
  );

  sram_64x64 u_pr0_sram2 (
    .clk           (core_clk),
    .scan_en       (scan_en),
    .read_enable   (read_enable[0]),
    .read_address  (read_address[0]),
    .read_data     (read_sector[0][191:128]),
    .write_enable  (wb_write_valid),
    .write_address (wb_free_line),
    .write_data    (write_sector[0][191:128])
  );

  sram_64x64 u_pr0_sram3 (
    .clk           (core_clk),
    .scan_en       (scan_en),
    .read_enable   (read_enable[0]),
    .read_address  (read_address[0]),
    .read_data     (read_sector[0][255:192]),
    .write_enable  (wb_write_valid),
    .write_address (wb_free_line),
    .write_data    (write_sector[0][255:192])
  );

  sram_64x64 u_pr0_sram4 (
    .clk           (core_clk),
    .scan_en       (scan_en),
    .read_enable   (read_enable[0]),
    .read_address  (read_address[0]),
    .read_data     (read_sector[0][319:256]),
    .write_enable  (wb_write_valid),
    .write_address (wb_free_line),
    .write_data    (write_sector[0][319:256])
  );

  sram_64x64 u_pr1_sram0 (
    .clk           (core_clk),
    .scan_en       (scan_en),
    .read_enable   (read_enable[1]),
    .read_address  (read_address[1]),
    .read_data     (read_sector[1][63:0]),
    .write_enable  (wb_write_valid),
    .write_address (wb_free_line),
    .write_data    (write_sector[1][63:0])
  );

  sram_64x64 u_pr1_sram1 (
    .clk           (core_clk),
    .scan_en       (scan_en),
    .read_enable   (read_enable[1]),
    .read_address  (read_address[1]),
    .read_data     (read_sector[1][127:64]),
    .write_enable  (wb_write_valid),
    .write_address (wb_free_line),
    .write_data    (write_sector[1][127:64])
  );

  sram_64x64 u_pr1_sram2 (
    .clk           (core_clk),
    .scan_en       (scan_en),
    .read_enable   (read_enable[1]),
    .read_address  (read_address[1]),
    .read_data     (read_sector[1][191:128]),
    .write_enable  (wb_write_valid),
    .write_address (wb_free_line),
    .write_data    (write_sector[1][191:128])
  );

  sram_64x64 u_pr1_sram3 (
    .clk           (core_clk),
    .scan_en       (scan_en),
    .read_enable   (read_enable[1]),
    .read_address  (read_address[1]),
    .read_data     (read_sector[1][255:192]),
    .write_enable  (wb_write_valid),
    .write_address (wb_free_line),
    .write_data    (write_sector[1][255:192])
  );

  sram_64x64 u_pr1_sram4 (
    .clk           (core_clk),
    .scan_en       (scan_en),
    .read_enable   (read_enable[1]),
    .read_address  (read_address[1]),
    .read_data     (read_sector[1][319:256]),
    .write_enable  (wb_write_valid),
    .write_address (wb_free_line),
    .write_data    (write_sector[1][319:256])
  );

  // READ DATA, CYCLE 2
  reg  [1:0] read_pending;
  reg  [1:0] read_for_b;

  always @(posedge core_clk) begin
    if (tx_reset) begin
      read_pending <= 2'b00;
    end else begin
      read_pending <= read_enable;
    end
  end

  always @(posedge core_clk) begin
    read_for_b <= read_by_b;
  end

  reg  [319:0] bank_data_0;
  reg  [319:0] bank_data_1;
  reg  [1:0]   bank_valid;
  reg  [1:0]   bank_for_b;
  wire         bank_clk_0;
  wire         bank_clk_1;

  clock_gate u_bank_0_clock_gate (
    .clk       (core_clk),
    .enable    (read_pending[0]),
    .scan_en   (scan_en),
    .gated_clk (bank_clk_0)
  );

  clock_gate u_bank_1_clock_gate (
    .clk       (core_clk),
    .enable    (read_pending[1]),
    .scan_en   (scan_en),
    .gated_clk (bank_clk_1)
  );

  always @(posedge bank_clk_0) begin
    bank_data_0 <= read_sector[0];
  end

  always @(posedge bank_clk_1) begin
    bank_data_1 <= read_sector[1];
  end

  always @(posedge core_clk) begin
    if (tx_reset) begin
      bank_valid <= 2'b00;
    end else begin
      bank_valid <= read_pending;
    end
  end

  always @(posedge core_clk) begin
    bank_for_b <= read_for_b;
  end

  // LANE SELECT, CYCLE 3
  wire [1:0] bank_to_a;
  wire [1:0] bank_to_b;
  wire       lane_clk_a;
  wire       lane_clk_b;

  assign bank_to_a = bank_valid & ~bank_for_b;
  assign bank_to_b = bank_valid & bank_for_b;

  always @(posedge core_clk) begin
    if (tx_reset) begin
      lane_valid_a <= 1'b0;
      lane_valid_b <= 1'b0;
    end else begin
      lane_valid_a <= |bank_to_a;
      lane_valid_b <= |bank_to_b;
    end
  end

  clock_gate u_lane_a_clock_gate (
    .clk       (core_clk),
    .enable    (|bank_to_a),
    .scan_en   (scan_en),
    .gated_clk (lane_clk_a)
  );

  clock_gate u_lane_b_clock_gate (
    .clk       (core_clk),
    .enable    (|bank_to_b),
    .scan_en   (scan_en),
    .gated_clk (lane_clk_b)
  );

  always @(posedge lane_clk_a) begin
    lane_rank_a <= bank_to_a[1];
    lane_sector_a <= bank_to_a[1] ? bank_data_1 : bank_data_0;
  end

  always @(posedge lane_clk_b) begin
    lane_rank_b <= bank_to_b[1];
    lane_sector_b <= bank_to_b[1] ? bank_data_1 : bank_data_0;
  end

endmodule
