// Core side of one read lane: return order, bank phase, lane flush and counters.
module return_lane (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,
  input  wire         write_phase,    // the bank this lane may write in this cycle
  input  wire         grant_valid,
  input  wire [5:0]   grant_line,
  input  wire         grant_rank,
  input  wire         cancel_valid,
  input  wire [5:0]   cancel_line,
  input  wire         cancel_rank,
  input  wire         fifo_valid,
  input  wire [321:0] fifo_word,      // {parity_error, rank, data}
  output wire         fifo_pop,
  input  wire         lane_in_reset,
  input  wire         fifo_cleared,
  output reg          flush_done,
  output wire         write_valid,
  output wire [5:0]   write_line,
  output wire         write_rank,
  output wire         write_error,
  output wire         walk_valid,
  output wire         held,
  output wire [5:0]   held_line,
  output wire         held_rank,
  output wire [5:0]   next_line,
  output wire         next_rank,
  output wire [319:0] write_sector,
  output wire         done_valid,
  output wire [5:0]   done_line,
  output wire         done_rank,
  output reg  [15:0]  drop_count,
  output reg  [15:0]  parity_count
);

  // RETURN ORDER
  wire       head_valid;
  wire [5:0] head_line;
  wire       head_rank;
  wire       head_marked;
  wire       queue_pop;
  wire       walk;

  return_order_queue u_order (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .push        (grant_valid),
    .push_line   (grant_line),
    .push_rank   (grant_rank),
    .pop         (queue_pop),
    .mark        (lane_in_reset),
    .head_valid  (head_valid),
    .head_line   (head_line),
    .head_rank   (head_rank),
    .head_marked (head_marked)
  );

  // ARRIVALS
  // A cancel takes the cycle, and arrivals wait for it.
  reg          hold_valid;
  reg  [5:0]   hold_line;
  reg          hold_rank;
  reg          hold_error;
  reg  [319:0] hold_sector;
  wire         word_error;
  wire         hold_write;
  wire         take;
  wire         matched;
  wire         direct_write;
  wire         hold_load;
  wire         drop;
  wire         hold_clk;

  assign word_error = fifo_word[321] | (fifo_word[320] != head_rank);
  assign hold_write = hold_valid & (hold_rank == write_phase) & ~cancel_valid;
  assign take = fifo_valid & ~hold_valid & ~cancel_valid & ~flush_done & ~lane_in_reset;
  assign matched = take & head_valid;
  assign direct_write = matched & (head_rank == write_phase);
  assign hold_load = matched & (head_rank != write_phase);
  assign drop = take & ~head_valid;
  assign walk = flush_done & head_marked & ~cancel_valid & ~hold_valid;

  assign fifo_pop = take;
  assign queue_pop = matched | walk;

  always @(posedge clk) begin
    if (reset) begin
      hold_valid <= 1'b0;
    end else if (hold_load) begin
      hold_valid <= 1'b1;
    end else if (hold_write) begin
      hold_valid <= 1'b0;
    end
  end

  clock_gate u_hold_clock_gate (
    .clk       (clk),
    .enable    (hold_load),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always @(posedge hold_clk) begin
    hold_line <= head_line;
    hold_rank <= head_rank;
    hold_error <= word_error;
    hold_sector <= fifo_word[319:0];
  end

  assign write_valid = hold_write | direct_write;
  assign write_line = hold_valid ? hold_line : head_line;
  assign write_rank = hold_valid ? hold_rank : head_rank;
  assign write_error = hold_valid ? hold_error : word_error;
  assign walk_valid = walk;
  assign held = hold_valid;
  assign held_line = hold_line;
  assign held_rank = hold_rank;
  assign next_line = head_line;
  assign next_rank = head_rank;
  assign write_sector = hold_valid ? hold_sector : fifo_word[319:0];

  // SECTOR DONE
  assign done_valid = cancel_valid | walk | write_valid;
  assign done_line = cancel_valid ? cancel_line : write_line;
  assign done_rank = cancel_valid ? cancel_rank : write_rank;

  // LANE FLUSH
  // The flush ends only after the lane reset has gone, the FIFO has been seen
  // empty from both sides and every sector commanded before it is marked lost.
  always @(posedge clk) begin
    if (reset) begin
      flush_done <= 1'b0;
    end else if (lane_in_reset) begin
      flush_done <= 1'b1;
    end else if (fifo_cleared & ~head_marked) begin
      flush_done <= 1'b0;
    end
  end

  // COUNTERS
  always @(posedge clk) begin
    if (reset) begin
      drop_count <= 16'd0;
    end else if (drop & ~(&drop_count)) begin
      drop_count <= drop_count + 16'd1;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      parity_count <= 16'd0;
    end else if (take & fifo_word[321] & ~(&parity_count)) begin
      parity_count <= parity_count + 16'd1;
    end
  end

endmodule
