// Bank, bank-group, rank and turnaround timers of one pseudo-rank.
module rank_timers (
  input  wire        clk,
  input  wire        reset,
  input  wire        load,               // grant of this pseudo-rank, from the command register
  input  wire        write,
  input  wire [4:0]  bank,
  input  wire [7:0]  same_bank_rd_load,
  input  wire [7:0]  same_bank_wr_load,
  input  wire [7:0]  same_bg_load,
  input  wire [7:0]  other_bg_load,
  input  wire [7:0]  rtw_load,
  input  wire [7:0]  wtr_load,
  output wire [31:0] bank_ready,
  output wire [7:0]  group_ready,
  output wire        rank_ready,
  output wire        write_ready,        // read-to-write turnaround has run out
  output wire        read_ready          // write-to-read turnaround has run out
);

  genvar b;
  genvar g;

  // BANKS
  generate
    for (b = 0; b < 32; b = b + 1) begin : g_bank
      reg [7:0] count;

      always @(posedge clk) begin
        if (reset)
          count <= 8'd0;
        else if (load & (bank == b))
          count <= write ? same_bank_wr_load : same_bank_rd_load;
        else if (count != 8'd0)
          count <= count - 8'd1;
      end

      assign bank_ready[b] = count == 8'd0;
    end
  endgenerate

  // BANK GROUPS
  generate
    for (g = 0; g < 8; g = g + 1) begin : g_group
      reg [7:0] count;

      always @(posedge clk) begin
        if (reset)
          count <= 8'd0;
        else if (load & (bank[4:2] == g))
          count <= same_bg_load;
        else if (count != 8'd0)
          count <= count - 8'd1;
      end

      assign group_ready[g] = count == 8'd0;
    end
  endgenerate

  // RANK AND TURNAROUND
  reg [7:0] rank_count;
  reg [7:0] rtw_count;
  reg [7:0] wtr_count;

  always @(posedge clk) begin
    if (reset)
      rank_count <= 8'd0;
    else if (load)
      rank_count <= other_bg_load;
    else if (rank_count != 8'd0)
      rank_count <= rank_count - 8'd1;
  end

  always @(posedge clk) begin
    if (reset)
      rtw_count <= 8'd0;
    else if (load & ~write)
      rtw_count <= rtw_load;
    else if (rtw_count != 8'd0)
      rtw_count <= rtw_count - 8'd1;
  end

  always @(posedge clk) begin
    if (reset)
      wtr_count <= 8'd0;
    else if (load & write)
      wtr_count <= wtr_load;
    else if (wtr_count != 8'd0)
      wtr_count <= wtr_count - 8'd1;
  end

  assign rank_ready = rank_count == 8'd0;
  assign write_ready = rtw_count == 8'd0;
  assign read_ready = wtr_count == 8'd0;

endmodule
