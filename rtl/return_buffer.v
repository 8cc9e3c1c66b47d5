// Return line store of ten SRAMs with line assembly, completion order and the read-data egress.
module return_buffer (
  input  wire         core_clk,
  input  wire         core_reset,
  input  wire         scan_en,
  input  wire         reserve_request_a,
  output wire         reserve_grant_a,
  input  wire         read_grant_valid_a,
  input  wire         read_grant_first_a,
  input  wire [5:0]   read_grant_line_a,
  input  wire         read_grant_rank_a,
  input  wire [9:0]   read_grant_tag_a,
  input  wire         cancel_valid_a,
  input  wire [5:0]   cancel_line_a,
  input  wire         cancel_rank_a,
  input  wire         fifo_valid_a,
  input  wire [321:0] fifo_word_a,
  output wire         fifo_pop_a,
  input  wire         lane_in_reset_a,
  input  wire         fifo_cleared_a,
  output wire         flush_done_a,
  output wire [15:0]  drop_count_a,
  output wire [15:0]  parity_count_a,
  input  wire         reserve_request_b,
  output wire         reserve_grant_b,
  input  wire         read_grant_valid_b,
  input  wire         read_grant_first_b,
  input  wire [5:0]   read_grant_line_b,
  input  wire         read_grant_rank_b,
  input  wire [9:0]   read_grant_tag_b,
  input  wire         cancel_valid_b,
  input  wire [5:0]   cancel_line_b,
  input  wire         cancel_rank_b,
  input  wire         fifo_valid_b,
  input  wire [321:0] fifo_word_b,
  output wire         fifo_pop_b,
  input  wire         lane_in_reset_b,
  input  wire         fifo_cleared_b,
  output wire         flush_done_b,
  output wire [15:0]  drop_count_b,
  output wire [15:0]  parity_count_b,
  output wire [5:0]   reserve_line,
  output reg          fab_rdata_valid,
  input  wire         fab_rdata_ready,
  output wire [639:0] fab_rdata,
  output reg  [9:0]   fab_rdata_tag,
  output reg          fab_rdata_error
);

  // LINE RESERVE
  // One grant a cycle, alternating when both schedulers ask.
  wire        available;
  reg         turn_b;
  reg         released;
  reg  [5:0]  released_line;
  reg  [5:0]  egress_line;
  wire        egress_take;

  assign reserve_grant_a = available & reserve_request_a & (~reserve_request_b | ~turn_b);
  assign reserve_grant_b = available & reserve_request_b & (~reserve_request_a | turn_b);

  always @(posedge core_clk) begin
    if (core_reset) begin
      turn_b <= 1'b0;
    end else if (reserve_grant_a) begin
      turn_b <= 1'b1;
    end else if (reserve_grant_b) begin
      turn_b <= 1'b0;
    end
  end

  // A line returns to the free list one cycle after it leaves the west port.
  always @(posedge core_clk) begin
    if (core_reset) begin
      released <= 1'b0;
    end else begin
      released <= egress_take;
    end
  end

  always @(posedge core_clk) begin
    released_line <= egress_line;
  end

  // The select keeps an unknown line number after reset out of the free map.
  wire [63:0] release_mask;

  assign release_mask = released ? (64'd1 << released_line) : 64'd0;

  free_list u_free_list (
    .clk          (core_clk),
    .reset        (core_reset),
    .allocate     (reserve_grant_a | reserve_grant_b),
    .release_mask (release_mask),
    .available    (available),
    .line         (reserve_line)
  );

  // LANES
  // Lane A writes only the bank of pseudo-rank m mod 2 in cycle m and lane B
  // only the other one, to avoid two writes on one SRAM port.
  reg          phase;
  wire         write_valid_a;
  wire [5:0]   write_line_a;
  wire         write_rank_a;
  wire         write_error_a;
  wire         walk_valid_a;
  wire         held_a;
  wire [5:0]   held_line_a;
  wire         held_rank_a;
  wire [5:0]   next_line_a;
  wire         next_rank_a;
  wire [319:0] write_sector_a;
  wire         done_valid_a;
  wire [5:0]   done_line_a;
  wire         done_rank_a;
  wire         write_valid_b;
  wire [5:0]   write_line_b;
  wire         write_rank_b;
  wire         write_error_b;
  wire         walk_valid_b;
  wire         held_b;
  wire [5:0]   held_line_b;
  wire         held_rank_b;
  wire [5:0]   next_line_b;
  wire         next_rank_b;
  wire [319:0] write_sector_b;
  wire         done_valid_b;
  wire [5:0]   done_line_b;
  wire         done_rank_b;

  always @(posedge core_clk) begin
    if (core_reset) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  return_lane u_lane_a (
    .clk           (core_clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .write_phase   (phase),
    .grant_valid   (read_grant_valid_a),
    .grant_line    (read_grant_line_a),
    .grant_rank    (read_grant_rank_a),
    .cancel_valid  (cancel_valid_a),
    .cancel_line   (cancel_line_a),
    .cancel_rank   (cancel_rank_a),
    .fifo_valid    (fifo_valid_a),
    .fifo_word     (fifo_word_a),
    .fifo_pop      (fifo_pop_a),
    .lane_in_reset (lane_in_reset_a),
    .fifo_cleared  (fifo_cleared_a),
    .flush_done    (flush_done_a),
    .write_valid   (write_valid_a),
    .write_line    (write_line_a),
    .write_rank    (write_rank_a),
    .write_error   (write_error_a),
    .walk_valid    (walk_valid_a),
    .held          (held_a),
    .held_line     (held_line_a),
    .held_rank     (held_rank_a),
    .next_line     (next_line_a),
    .next_rank     (next_rank_a),
    .write_sector  (write_sector_a),
    .done_valid    (done_valid_a),
    .done_line     (done_line_a),
    .done_rank     (done_rank_a),
    .drop_count    (drop_count_a),
    .parity_count  (parity_count_a)
  );

  return_lane u_lane_b (
    .clk           (core_clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .write_phase   (~phase),
    .grant_valid   (read_grant_valid_b),
    .grant_line    (read_grant_line_b),
    .grant_rank    (read_grant_rank_b),
    .cancel_valid  (cancel_valid_b),
    .cancel_line   (cancel_line_b),
    .cancel_rank   (cancel_rank_b),
    .fifo_valid    (fifo_valid_b),
    .fifo_word     (fifo_word_b),
    .fifo_pop      (fifo_pop_b),
    .lane_in_reset (lane_in_reset_b),
    .fifo_cleared  (fifo_cleared_b),
    .flush_done    (flush_done_b),
    .write_valid   (write_valid_b),
    .write_line    (write_line_b),
    .write_rank    (write_rank_b),
    .write_error   (write_error_b),
    .walk_valid    (walk_valid_b),
    .held          (held_b),
    .held_line     (held_line_b),
    .held_rank     (held_rank_b),
    .next_line     (next_line_b),
    .next_rank     (next_rank_b),
    .write_sector  (write_sector_b),
    .done_valid    (done_valid_b),
    .done_line     (done_line_b),
    .done_rank     (done_rank_b),
    .drop_count    (drop_count_b),
    .parity_count  (parity_count_b)
  );

  // BANK WRITE PORTS
  wire         bank_write_0;
  wire [5:0]   bank_line_0;
  wire [319:0] bank_sector_0;
  wire         bank_write_1;
  wire [5:0]   bank_line_1;
  wire [319:0] bank_sector_1;

  assign bank_write_0 = phase ? write_valid_b : write_valid_a;
  assign bank_line_0 = phase ? write_line_b : write_line_a;
  assign bank_sector_0 = phase ? write_sector_b : write_sector_a;
  assign bank_write_1 = phase ? write_valid_a : write_valid_b;
  assign bank_line_1 = phase ? write_line_a : write_line_b;
  assign bank_sector_1 = phase ? write_sector_a : write_sector_b;

  // LINE STATE
  wire        first_a;
  wire        first_b;
  wire [1:0]  pending [0:63];
  wire [63:0] line_error;
  wire [9:0]  tag [0:63];

  assign first_a = read_grant_valid_a & read_grant_first_a;
  assign first_b = read_grant_valid_b & read_grant_first_b;

  genvar index;
  generate
    for (index = 0; index < 64; index = index + 1) begin : g_line
      wire       start_a;
      wire       start_b;
      wire       sector_a;
      wire       sector_b;
      wire       cancel_a;
      wire       cancel_b;
      wire [1:0] clear;
      wire       fail;
      wire       tag_clk;
      reg  [1:0] outstanding;
      reg        failed;
      reg  [9:0] tag_entry;

      // Each source is decoded on its own, to keep the lane's select off this path.
      assign start_a = first_a & (read_grant_line_a == index);
      assign start_b = first_b & (read_grant_line_b == index);
      assign sector_a = (write_valid_a | walk_valid_a) & (write_line_a == index);
      assign sector_b = (write_valid_b | walk_valid_b) & (write_line_b == index);
      assign cancel_a = cancel_valid_a & (cancel_line_a == index);
      assign cancel_b = cancel_valid_b & (cancel_line_b == index);
      assign clear[0] = (sector_a & ~write_rank_a) | (sector_b & ~write_rank_b) | (cancel_a & ~cancel_rank_a) | (cancel_b & ~cancel_rank_b);
      assign clear[1] = (sector_a & write_rank_a) | (sector_b & write_rank_b) | (cancel_a & cancel_rank_a) | (cancel_b & cancel_rank_b);
      assign fail = (sector_a & (walk_valid_a | write_error_a)) | (sector_b & (walk_valid_b | write_error_b)) | cancel_a | cancel_b;

      always @(posedge core_clk) begin
        if (core_reset) begin
          outstanding <= 2'b00;
          failed <= 1'b0;
        end else if (start_a | start_b) begin
          outstanding <= 2'b11;
          failed <= 1'b0;
        end else begin
          outstanding <= outstanding & ~clear;
          failed <= failed | fail;
        end
      end

      clock_gate u_tag_clock_gate (
        .clk       (core_clk),
        .enable    (start_a | start_b),
        .scan_en   (scan_en),
        .gated_clk (tag_clk)
      );

      always @(posedge tag_clk) begin
        tag_entry <= start_a ? read_grant_tag_a : read_grant_tag_b;
      end

      assign pending[index] = outstanding;
      assign line_error[index] = failed;
      assign tag[index] = tag_entry;
    end
  endgenerate

  // COMPLETION
  // The held sector, the queue head and a cancel are looked up apart, which
  // keeps the lane's selects off the shortcut path.
  wire complete_write_a;
  wire complete_write_b;
  wire complete_a;
  wire complete_b;

  assign complete_write_a = held_a ? ~pending[held_line_a][~held_rank_a] : ~pending[next_line_a][~next_rank_a];
  assign complete_write_b = held_b ? ~pending[held_line_b][~held_rank_b] : ~pending[next_line_b][~next_rank_b];
  assign complete_a = done_valid_a & (cancel_valid_a ? ~pending[cancel_line_a][~cancel_rank_a] : complete_write_a);
  assign complete_b = done_valid_b & (cancel_valid_b ? ~pending[cancel_line_b][~cancel_rank_b] : complete_write_b);

  // EGRESS ISSUE
  // A line whose second sector is written while the egress can take it reads
  // its first sector in the same cycle and takes the second past the SRAM.
  // Every other line waits in the ready queue, oldest first.
  // Issue only while the staged read or the skid register is empty. Both are
  // registered, so fab_rdata_ready reaches no SRAM read enable, and the
  // staged line always finds room before the next read lands.
  reg          staged_valid;
  reg  [5:0]   staged_line;
  reg          staged_forward;
  reg          staged_rank;
  reg  [319:0] forward_sector;
  wire         ready_valid;
  wire [5:0]   ready_line;
  wire         can_issue;
  wire         queue_issue;
  wire         shortcut_a;
  wire         shortcut_b;
  wire         shortcut;
  wire         shortcut_rank;
  wire [5:0]   shortcut_line;
  wire [1:0]   read_enable;
  wire [5:0]   read_address;
  wire         issue;
  reg          skid_valid;
  wire         egress_load;
  wire         forward_clk;

  reg          queued_a;
  reg          queued_b;
  reg  [5:0]   queued_line_a;
  reg  [5:0]   queued_line_b;
  wire         waiting;

  assign waiting = ready_valid | queued_a | queued_b;
  assign can_issue = ~staged_valid | ~skid_valid;
  assign queue_issue = ready_valid & can_issue;
  assign shortcut_a = ~waiting & can_issue & write_valid_a & complete_write_a;
  assign shortcut_b = ~waiting & can_issue & write_valid_b & complete_write_b & ~shortcut_a;
  assign shortcut = shortcut_a | shortcut_b;
  assign shortcut_rank = shortcut_a ? done_rank_a : done_rank_b;
  assign shortcut_line = shortcut_a ? done_line_a : done_line_b;
  assign issue = queue_issue | shortcut;

  // Lines for the ready queue are registered first, which keeps the
  // line-state lookup off the queue's write enables.
  always @(posedge core_clk) begin
    if (core_reset) begin
      queued_a <= 1'b0;
      queued_b <= 1'b0;
    end else begin
      queued_a <= complete_a & ~shortcut_a;
      queued_b <= complete_b & ~shortcut_b;
    end
  end

  always @(posedge core_clk) begin
    queued_line_a <= done_line_a;
    queued_line_b <= done_line_b;
  end

  ready_queue u_ready_queue (
    .clk        (core_clk),
    .reset      (core_reset),
    .scan_en    (scan_en),
    .push_a     (queued_a),
    .line_a     (queued_line_a),
    .push_b     (queued_b),
    .line_b     (queued_line_b),
    .pop        (queue_issue),
    .head_valid (ready_valid),
    .head_line  (ready_line)
  );

  assign read_enable[0] = queue_issue | (shortcut & shortcut_rank);
  assign read_enable[1] = queue_issue | (shortcut & ~shortcut_rank);
  assign read_address = queue_issue ? ready_line : shortcut_line;

  // SRAM BANKS
  wire [319:0] read_sector_0;
  wire [319:0] read_sector_1;

  sram_64x64 u_pr0_sram0 (
    .clk           (core_clk),
    .scan_en       (scan_en),
    .read_enable   (read_enable[0]),
    .read_address  (read_address),
    .read_data     (read_sector_0[63:0]),
    .write_enable  (bank_write_0),
    .write_address (bank_line_0),
    .write_data    (bank_sector_0[63:0])
  );

  sram_64x64 u_pr0_sram1 (
    .clk           (core_clk),
    .scan_en       (scan_en),
    .read_enable   (read_enable[0]),
    .read_address  (read_address),
    .read_data     (read_sector_0[127:64]),
    .write_enable  (bank_write_0),
    .write_address (bank_line_0),
    .write_data    (bank_sector_0[127:64])
  );

  sram_64x64 u_pr0_sram2 (
    .clk           (core_clk),
    .scan_en       (scan_en),
    .read_enable   (read_enable[0]),
    .read_address  (read_address),
    .read_data     (read_sector_0[191:128]),
    .write_enable  (bank_write_0),
    .write_address (bank_line_0),
    .write_data    (bank_sector_0[191:128])
  );

  sram_64x64 u_pr0_sram3 (
    .clk           (core_clk),
    .scan_en       (scan_en),
    .read_enable   (read_enable[0]),
    .read_address  (read_address),
    .read_data     (read_sector_0[255:192]),
    .write_enable  (bank_write_0),
    .write_address (bank_line_0),
    .write_data    (bank_sector_0[255:192])
  );

  sram_64x64 u_pr0_sram4 (
    .clk           (core_clk),
    .scan_en       (scan_en),
    .read_enable   (read_enable[0]),
    .read_address  (read_address),
    .read_data     (read_sector_0[319:256]),
    .write_enable  (bank_write_0),
    .write_address (bank_line_0),
    .write_data    (bank_sector_0[319:256])
  );

  sram_64x64 u_pr1_sram0 (
    .clk           (core_clk),
    .scan_en       (scan_en),
    .read_enable   (read_enable[1]),
    .read_address  (read_address),
    .read_data     (read_sector_1[63:0]),
    .write_enable  (bank_write_1),
    .write_address (bank_line_1),
    .write_data    (bank_sector_1[63:0])
  );

  sram_64x64 u_pr1_sram1 (
    .clk           (core_clk),
    .scan_en       (scan_en),
    .read_enable   (read_enable[1]),
    .read_address  (read_address),
    .read_data     (read_sector_1[127:64]),
    .write_enable  (bank_write_1),
    .write_address (bank_line_1),
    .write_data    (bank_sector_1[127:64])
  );

  sram_64x64 u_pr1_sram2 (
    .clk           (core_clk),
    .scan_en       (scan_en),
    .read_enable   (read_enable[1]),
    .read_address  (read_address),
    .read_data     (read_sector_1[191:128]),
    .write_enable  (bank_write_1),
    .write_address (bank_line_1),
    .write_data    (bank_sector_1[191:128])
  );

  sram_64x64 u_pr1_sram3 (
    .clk           (core_clk),
    .scan_en       (scan_en),
    .read_enable   (read_enable[1]),
    .read_address  (read_address),
    .read_data     (read_sector_1[255:192]),
    .write_enable  (bank_write_1),
    .write_address (bank_line_1),
    .write_data    (bank_sector_1[255:192])
  );

  sram_64x64 u_pr1_sram4 (
    .clk           (core_clk),
    .scan_en       (scan_en),
    .read_enable   (read_enable[1]),
    .read_address  (read_address),
    .read_data     (read_sector_1[319:256]),
    .write_enable  (bank_write_1),
    .write_address (bank_line_1),
    .write_data    (bank_sector_1[319:256])
  );

  // STAGED READ
  // A staged line waits in the macro outputs while the skid register is
  // full and the egress register is occupied, because the macros hold their
  // read data until the next read.
  reg  [319:0] skid_sector_0;
  reg  [319:0] skid_sector_1;
  reg  [5:0]   skid_line;
  wire [319:0] staged_sector_0;
  wire [319:0] staged_sector_1;
  wire         egress_room;
  wire         staged_move;
  wire         skid_load;
  wire         skid_clk;

  assign staged_sector_0 = (staged_forward & ~staged_rank) ? forward_sector : read_sector_0;
  assign staged_sector_1 = (staged_forward & staged_rank) ? forward_sector : read_sector_1;

  assign egress_room = ~fab_rdata_valid | fab_rdata_ready;
  assign egress_load = (staged_valid | skid_valid) & egress_room;
  assign staged_move = staged_valid & (~skid_valid | egress_room);
  assign skid_load = staged_valid & (skid_valid ? egress_room : ~egress_room);

  always @(posedge core_clk) begin
    if (core_reset) begin
      staged_valid <= 1'b0;
    end else begin
      staged_valid <= issue | (staged_valid & ~staged_move);
    end
  end

  always @(posedge core_clk) begin
    if (issue) begin
      staged_line <= read_address;
      staged_forward <= shortcut;
      staged_rank <= shortcut_rank;
    end
  end

  clock_gate u_forward_clock_gate (
    .clk       (core_clk),
    .enable    (shortcut),
    .scan_en   (scan_en),
    .gated_clk (forward_clk)
  );

  always @(posedge forward_clk) begin
    forward_sector <= shortcut_a ? write_sector_a : write_sector_b;
  end

  // SKID REGISTER
  // The skid holds the one line that the egress register could not take, and
  // it drains into the egress register ahead of the staged line.
  always @(posedge core_clk) begin
    if (core_reset) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_load | (skid_valid & ~egress_room);
    end
  end

  clock_gate u_skid_clock_gate (
    .clk       (core_clk),
    .enable    (skid_load),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always @(posedge skid_clk) begin
    skid_sector_0 <= staged_sector_0;
    skid_sector_1 <= staged_sector_1;
    skid_line <= staged_line;
  end

  // EGRESS REGISTER
  reg  [319:0] egress_sector_0;
  reg  [319:0] egress_sector_1;
  wire [5:0]   egress_source_line;
  wire         egress_clk;

  assign egress_take = fab_rdata_valid & fab_rdata_ready;
  assign egress_source_line = skid_valid ? skid_line : staged_line;

  always @(posedge core_clk) begin
    if (core_reset) begin
      fab_rdata_valid <= 1'b0;
    end else begin
      fab_rdata_valid <= egress_load | (fab_rdata_valid & ~fab_rdata_ready);
    end
  end

  clock_gate u_egress_clock_gate (
    .clk       (core_clk),
    .enable    (egress_load),
    .scan_en   (scan_en),
    .gated_clk (egress_clk)
  );

  always @(posedge egress_clk) begin
    egress_sector_0 <= skid_valid ? skid_sector_0 : staged_sector_0;
    egress_sector_1 <= skid_valid ? skid_sector_1 : staged_sector_1;
    egress_line <= egress_source_line;
    fab_rdata_tag <= tag[egress_source_line];
    fab_rdata_error <= line_error[egress_source_line];
  end

  assign fab_rdata = {egress_sector_1[319:256], egress_sector_0[319:256], egress_sector_1[255:0], egress_sector_0[255:0]};

endmodule
