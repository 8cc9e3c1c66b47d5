// Kirkwall-SIL, the MRDIMM sector interleaver of one memory channel.
module kirkwall #(
  parameter QUEUE_DEPTH = 32
) (
  input  wire         core_clk,
  input  wire         rst_core_n,
  input  wire         fab_req_valid,
  output wire         fab_req_ready,
  input  wire         fab_req_write,
  input  wire [47:0]  fab_req_addr,
  input  wire [9:0]   fab_req_tag,
  input  wire         fab_wdata_valid,
  output wire         fab_wdata_ready,
  input  wire [639:0] fab_wdata,
  output wire         fab_rdata_valid,
  input  wire         fab_rdata_ready,
  output wire [639:0] fab_rdata,
  output wire [9:0]   fab_rdata_tag,
  output wire         fab_rdata_error,
  input  wire         cfg_clk,
  input  wire         rst_cfg_n,
  input  wire         reg_req,
  input  wire         reg_write,
  input  wire [15:0]  reg_addr,
  input  wire [31:0]  reg_wdata,
  output wire         reg_ack,
  output wire [31:0]  reg_rdata,
  output wire         cmd_a_valid,
  output wire         cmd_a_write,
  output wire         cmd_a_rank,
  output wire [4:0]   cmd_a_bank,
  output wire [17:0]  cmd_a_row,
  output wire [6:0]   cmd_a_column,
  output wire [319:0] tx_a_data,
  output wire [7:0]   tx_a_parity,
  output wire         tx_a_valid,
  output wire         tx_a_rank,
  output wire         tx_clk_a,
  input  wire         rx_clk_a,
  input  wire         rst_rx_a_n,
  input  wire [319:0] rx_a_data,
  input  wire [7:0]   rx_a_parity,
  input  wire         rx_a_valid,
  input  wire         rx_a_rank,
  input  wire         cmd_slot_phase,
  output wire         cmd_b_valid,
  output wire         cmd_b_write,
  output wire         cmd_b_rank,
  output wire [4:0]   cmd_b_bank,
  output wire [17:0]  cmd_b_row,
  output wire [6:0]   cmd_b_column,
  output wire [319:0] tx_b_data,
  output wire [7:0]   tx_b_parity,
  output wire         tx_b_valid,
  output wire         tx_b_rank,
  output wire         tx_clk_b,
  input  wire         rx_clk_b,
  input  wire         rst_rx_b_n,
  input  wire [319:0] rx_b_data,
  input  wire [7:0]   rx_b_parity,
  input  wire         rx_b_valid,
  input  wire         rx_b_rank,
  input  wire         scan_en,
  input  wire [23:0]  scan_in,
  output wire [23:0]  scan_out
);

  // The chains are stitched in layout.
  assign scan_out = 24'd0;

  // RESETS
  wire core_reset;
  wire core_refuse;
  wire tx_reset;
  wire cfg_reset;
  wire cfg_refuse;

  reset_sync u_core_reset (
    .clk     (core_clk),
    .reset_n (rst_core_n),
    .reset   (core_reset),
    .refuse  (core_refuse)
  );

  // Commands granted before a core reset still leave with their data, so the
  // command and TX stages follow the core reset seven cycles late.
  reset_delay #(
    .STAGES (7)
  ) u_tx_reset (
    .clk       (core_clk),
    .reset_in  (core_reset),
    .reset_out (tx_reset)
  );

  reset_sync u_cfg_reset (
    .clk     (cfg_clk),
    .reset_n (rst_cfg_n),
    .reset   (cfg_reset),
    .refuse  (cfg_refuse)
  );

  // SLOT PHASE
  reg slot_phase;

  always @(posedge core_clk) begin
    slot_phase <= cmd_slot_phase;
  end

  // REGISTER FILE
  wire       params_valid;
  wire [7:0] t_same_bank_rd;
  wire [7:0] t_same_bank_wr;
  wire [7:0] t_same_bg;
  wire [7:0] t_other_bg;
  wire [7:0] t_rtw;
  wire [7:0] t_wtr;
  wire [7:0] read_latency;
  wire [7:0] age_limit;
  wire [1:0] lane_on;

  wire         queue_ready_a;
  wire         enq_valid_a;
  wire         wb_read_valid_a;
  wire         wb_read_rank_a;
  wire [5:0]   wb_read_line_a;
  wire         wb_release_valid_a;
  wire [5:0]   wb_release_line_a;
  wire         reserve_request_a;
  wire         reserve_grant_a;
  wire         read_grant_valid_a;
  wire         read_grant_first_a;
  wire [5:0]   read_grant_line_a;
  wire         read_grant_rank_a;
  wire [9:0]   read_grant_tag_a;
  wire         cancel_valid_a;
  wire [5:0]   cancel_line_a;
  wire         cancel_rank_a;
  wire         lane_valid_a;
  wire         lane_rank_a;
  wire [319:0] lane_sector_a;
  wire         rx_reset_a;
  wire         word_valid_a;
  wire [321:0] word_a;
  wire         fifo_valid_a;
  wire [321:0] fifo_word_a;
  wire         fifo_pop_a;
  wire         lane_in_reset_a;
  wire         flush_done_a;
  wire         fifo_cleared_a;
  wire [15:0]  drop_count_a;
  wire [15:0]  parity_count_a;
  wire         queue_ready_b;
  wire         enq_valid_b;
  wire         wb_read_valid_b;
  wire         wb_read_rank_b;
  wire [5:0]   wb_read_line_b;
  wire         wb_release_valid_b;
  wire [5:0]   wb_release_line_b;
  wire         reserve_request_b;
  wire         reserve_grant_b;
  wire         read_grant_valid_b;
  wire         read_grant_first_b;
  wire [5:0]   read_grant_line_b;
  wire         read_grant_rank_b;
  wire [9:0]   read_grant_tag_b;
  wire         cancel_valid_b;
  wire [5:0]   cancel_line_b;
  wire         cancel_rank_b;
  wire         lane_valid_b;
  wire         lane_rank_b;
  wire [319:0] lane_sector_b;
  wire         rx_reset_b;
  wire         word_valid_b;
  wire [321:0] word_b;
  wire         fifo_valid_b;
  wire [321:0] fifo_word_b;
  wire         fifo_pop_b;
  wire         lane_in_reset_b;
  wire         flush_done_b;
  wire         fifo_cleared_b;
  wire [15:0]  drop_count_b;
  wire [15:0]  parity_count_b;

  register_file u_register_file (
    .cfg_clk         (cfg_clk),
    .cfg_reset       (cfg_reset),
    .cfg_refuse      (cfg_refuse),
    .core_clk        (core_clk),
    .core_reset      (core_reset),
    .scan_en         (scan_en),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .params_valid    (params_valid),
    .t_same_bank_rd  (t_same_bank_rd),
    .t_same_bank_wr  (t_same_bank_wr),
    .t_same_bg       (t_same_bg),
    .t_other_bg      (t_other_bg),
    .t_rtw           (t_rtw),
    .t_wtr           (t_wtr),
    .read_latency    (read_latency),
    .age_limit       (age_limit),
    .lane_on         (lane_on),
    .lane_in_reset_a (lane_in_reset_a),
    .lane_in_reset_b (lane_in_reset_b),
    .drop_count_a    (drop_count_a),
    .drop_count_b    (drop_count_b),
    .parity_count_a  (parity_count_a),
    .parity_count_b  (parity_count_b)
  );

  // INGRESS
  wire         enq_write;
  wire [4:0]   enq_bank;
  wire [17:0]  enq_row;
  wire [6:0]   enq_column;
  wire [9:0]   enq_tag;
  wire [5:0]   enq_wb_line;
  wire         wb_free;
  wire [5:0]   wb_free_line;
  wire         wb_write_valid;
  wire [639:0] wb_write_data;

  ingress_mapper u_ingress (
    .core_clk        (core_clk),
    .core_reset      (core_reset),
    .core_refuse     (core_refuse),
    .scan_en         (scan_en),
    .params_valid    (params_valid),
    .fab_req_valid   (fab_req_valid),
    .fab_req_write   (fab_req_write),
    .fab_req_addr    (fab_req_addr),
    .fab_req_tag     (fab_req_tag),
    .fab_wdata_valid (fab_wdata_valid),
    .fab_wdata       (fab_wdata),
    .fab_req_ready   (fab_req_ready),
    .queue_ready_a   (queue_ready_a),
    .queue_ready_b   (queue_ready_b),
    .enq_valid_a     (enq_valid_a),
    .enq_valid_b     (enq_valid_b),
    .enq_write       (enq_write),
    .enq_bank        (enq_bank),
    .enq_row         (enq_row),
    .enq_column      (enq_column),
    .enq_tag         (enq_tag),
    .enq_wb_line     (enq_wb_line),
    .wb_free         (wb_free),
    .wb_free_line    (wb_free_line),
    .wb_write_valid  (wb_write_valid),
    .wb_write_data   (wb_write_data)
  );

  assign fab_wdata_ready = fab_req_ready;

  // SCHEDULERS
  wire [5:0] reserve_line;

  scheduler #(
    .SUBCHANNEL  (0),
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_sched_a (
    .core_clk         (core_clk),
    .core_reset       (core_reset),
    .tx_reset         (tx_reset),
    .scan_en          (scan_en),
    .slot_phase       (slot_phase),
    .params_valid     (params_valid),
    .t_same_bank_rd   (t_same_bank_rd),
    .t_same_bank_wr   (t_same_bank_wr),
    .t_same_bg        (t_same_bg),
    .t_other_bg       (t_other_bg),
    .t_rtw            (t_rtw),
    .t_wtr            (t_wtr),
    .read_latency     (read_latency),
    .age_limit        (age_limit),
    .lane_on          (lane_on[0]),
    .lane_in_reset    (lane_in_reset_a),
    .enq_valid        (enq_valid_a),
    .enq_write        (enq_write),
    .enq_bank         (enq_bank),
    .enq_row          (enq_row),
    .enq_column       (enq_column),
    .enq_tag          (enq_tag),
    .enq_wb_line      (enq_wb_line),
    .queue_ready      (queue_ready_a),
    .wb_read_valid    (wb_read_valid_a),
    .wb_read_rank     (wb_read_rank_a),
    .wb_read_line     (wb_read_line_a),
    .wb_release_valid (wb_release_valid_a),
    .wb_release_line  (wb_release_line_a),
    .reserve_request  (reserve_request_a),
    .reserve_grant    (reserve_grant_a),
    .reserve_line     (reserve_line),
    .read_grant_valid (read_grant_valid_a),
    .read_grant_first (read_grant_first_a),
    .read_grant_line  (read_grant_line_a),
    .read_grant_rank  (read_grant_rank_a),
    .read_grant_tag   (read_grant_tag_a),
    .cancel_valid     (cancel_valid_a),
    .cancel_line      (cancel_line_a),
    .cancel_rank      (cancel_rank_a),
    .cmd_valid        (cmd_a_valid),
    .cmd_write        (cmd_a_write),
    .cmd_rank         (cmd_a_rank),
    .cmd_bank         (cmd_a_bank),
    .cmd_row          (cmd_a_row),
    .cmd_column       (cmd_a_column)
  );

  scheduler #(
    .SUBCHANNEL  (1),
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_sched_b (
    .core_clk         (core_clk),
    .core_reset       (core_reset),
    .tx_reset         (tx_reset),
    .scan_en          (scan_en),
    .slot_phase       (slot_phase),
    .params_valid     (params_valid),
    .t_same_bank_rd   (t_same_bank_rd),
    .t_same_bank_wr   (t_same_bank_wr),
    .t_same_bg        (t_same_bg),
    .t_other_bg       (t_other_bg),
    .t_rtw            (t_rtw),
    .t_wtr            (t_wtr),
    .read_latency     (read_latency),
    .age_limit        (age_limit),
    .lane_on          (lane_on[1]),
    .lane_in_reset    (lane_in_reset_b),
    .enq_valid        (enq_valid_b),
    .enq_write        (enq_write),
    .enq_bank         (enq_bank),
    .enq_row          (enq_row),
    .enq_column       (enq_column),
    .enq_tag          (enq_tag),
    .enq_wb_line      (enq_wb_line),
    .queue_ready      (queue_ready_b),
    .wb_read_valid    (wb_read_valid_b),
    .wb_read_rank     (wb_read_rank_b),
    .wb_read_line     (wb_read_line_b),
    .wb_release_valid (wb_release_valid_b),
    .wb_release_line  (wb_release_line_b),
    .reserve_request  (reserve_request_b),
    .reserve_grant    (reserve_grant_b),
    .reserve_line     (reserve_line),
    .read_grant_valid (read_grant_valid_b),
    .read_grant_first (read_grant_first_b),
    .read_grant_line  (read_grant_line_b),
    .read_grant_rank  (read_grant_rank_b),
    .read_grant_tag   (read_grant_tag_b),
    .cancel_valid     (cancel_valid_b),
    .cancel_line      (cancel_line_b),
    .cancel_rank      (cancel_rank_b),
    .cmd_valid        (cmd_b_valid),
    .cmd_write        (cmd_b_write),
    .cmd_rank         (cmd_b_rank),
    .cmd_bank         (cmd_b_bank),
    .cmd_row          (cmd_b_row),
    .cmd_column       (cmd_b_column)
  );

  // WRITE BUFFER
  write_buffer u_write_buffer (
    .core_clk        (core_clk),
    .core_reset      (core_reset),
    .tx_reset        (tx_reset),
    .scan_en         (scan_en),
    .wb_write_valid  (wb_write_valid),
    .wb_write_data   (wb_write_data),
    .wb_free         (wb_free),
    .wb_free_line    (wb_free_line),
    .read_valid_a    (wb_read_valid_a),
    .read_rank_a     (wb_read_rank_a),
    .read_line_a     (wb_read_line_a),
    .release_valid_a (wb_release_valid_a),
    .release_line_a  (wb_release_line_a),
    .read_valid_b    (wb_read_valid_b),
    .read_rank_b     (wb_read_rank_b),
    .read_line_b     (wb_read_line_b),
    .release_valid_b (wb_release_valid_b),
    .release_line_b  (wb_release_line_b),
    .lane_valid_a    (lane_valid_a),
    .lane_rank_a     (lane_rank_a),
    .lane_sector_a   (lane_sector_a),
    .lane_valid_b    (lane_valid_b),
    .lane_rank_b     (lane_rank_b),
    .lane_sector_b   (lane_sector_b)
  );

  // LANE A
  tx_formatter u_tx_a (
    .core_clk    (core_clk),
    .tx_reset    (tx_reset),
    .scan_en     (scan_en),
    .lane_on     (lane_on[0]),
    .lane_valid  (lane_valid_a),
    .lane_rank   (lane_rank_a),
    .lane_sector (lane_sector_a),
    .tx_data     (tx_a_data),
    .tx_parity   (tx_a_parity),
    .tx_valid    (tx_a_valid),
    .tx_rank     (tx_a_rank),
    .tx_clk      (tx_clk_a)
  );

  reset_sync u_rx_a_reset (
    .clk     (rx_clk_a),
    .reset_n (rst_rx_a_n),
    .reset   (rx_reset_a),
    .refuse  ()
  );

  rx_capture u_rx_a (
    .rx_clk     (rx_clk_a),
    .rx_reset   (rx_reset_a),
    .rx_data    (rx_a_data),
    .rx_parity  (rx_a_parity),
    .rx_valid   (rx_a_valid),
    .rx_rank    (rx_a_rank),
    .word_valid (word_valid_a),
    .word       (word_a)
  );

  crossing_fifo u_fifo_a (
    .rx_clk        (rx_clk_a),
    .rx_reset      (rx_reset_a),
    .write_valid   (word_valid_a),
    .write_word    (word_a),
    .core_clk      (core_clk),
    .core_reset    (core_reset),
    .scan_en       (scan_en),
    .fifo_valid    (fifo_valid_a),
    .fifo_word     (fifo_word_a),
    .fifo_pop      (fifo_pop_a),
    .lane_in_reset (lane_in_reset_a),
    .flush_done    (flush_done_a),
    .fifo_cleared  (fifo_cleared_a)
  );

  // LANE B
  tx_formatter u_tx_b (
    .core_clk    (core_clk),
    .tx_reset    (tx_reset),
    .scan_en     (scan_en),
    .lane_on     (lane_on[1]),
    .lane_valid  (lane_valid_b),
    .lane_rank   (lane_rank_b),
    .lane_sector (lane_sector_b),
    .tx_data     (tx_b_data),
    .tx_parity   (tx_b_parity),
    .tx_valid    (tx_b_valid),
    .tx_rank     (tx_b_rank),
    .tx_clk      (tx_clk_b)
  );

  reset_sync u_rx_b_reset (
    .clk     (rx_clk_b),
    .reset_n (rst_rx_b_n),
    .reset   (rx_reset_b),
    .refuse  ()
  );

  rx_capture u_rx_b (
    .rx_clk     (rx_clk_b),
    .rx_reset   (rx_reset_b),
    .rx_data    (rx_b_data),
    .rx_parity  (rx_b_parity),
    .rx_valid   (rx_b_valid),
    .rx_rank    (rx_b_rank),
    .word_valid (word_valid_b),
    .word       (word_b)
  );

  crossing_fifo u_fifo_b (
    .rx_clk        (rx_clk_b),
    .rx_reset      (rx_reset_b),
    .write_valid   (word_valid_b),
    .write_word    (word_b),
    .core_clk      (core_clk),
    .core_reset    (core_reset),
    .scan_en       (scan_en),
    .fifo_valid    (fifo_valid_b),
    .fifo_word     (fifo_word_b),
    .fifo_pop      (fifo_pop_b),
    .lane_in_reset (lane_in_reset_b),
    .flush_done    (flush_done_b),
    .fifo_cleared  (fifo_cleared_b)
  );

  // RETURN BUFFER
  return_buffer u_return_buffer (
    .core_clk        (core_clk),
    .core_reset      (core_reset),
    .scan_en         (scan_en),
    .reserve_request_a (reserve_request_a),
    .reserve_grant_a (reserve_grant_a),
    .read_grant_valid_a (read_grant_valid_a),
    .read_grant_first_a (read_grant_first_a),
    .read_grant_line_a (read_grant_line_a),
    .read_grant_rank_a (read_grant_rank_a),
    .read_grant_tag_a (read_grant_tag_a),
    .cancel_valid_a (cancel_valid_a),
    .cancel_line_a (cancel_line_a),
    .cancel_rank_a (cancel_rank_a),
    .fifo_valid_a (fifo_valid_a),
    .fifo_word_a (fifo_word_a),
    .fifo_pop_a (fifo_pop_a),
    .lane_in_reset_a (lane_in_reset_a),
    .fifo_cleared_a (fifo_cleared_a),
    .flush_done_a (flush_done_a),
    .drop_count_a (drop_count_a),
    .parity_count_a (parity_count_a),
    .reserve_request_b (reserve_request_b),
    .reserve_grant_b (reserve_grant_b),
    .read_grant_valid_b (read_grant_valid_b),
    .read_grant_first_b (read_grant_first_b),
    .read_grant_line_b (read_grant_line_b),
    .read_grant_rank_b (read_grant_rank_b),
    .read_grant_tag_b (read_grant_tag_b),
    .cancel_valid_b (cancel_valid_b),
    .cancel_line_b (cancel_line_b),
    .cancel_rank_b (cancel_rank_b),
    .fifo_valid_b (fifo_valid_b),
    .fifo_word_b (fifo_word_b),
    .fifo_pop_b (fifo_pop_b),
    .lane_in_reset_b (lane_in_reset_b),
    .fifo_cleared_b (fifo_cleared_b),
    .flush_done_b (flush_done_b),
    .drop_count_b (drop_count_b),
    .parity_count_b (parity_count_b),
    .reserve_line    (reserve_line),
    .fab_rdata_valid (fab_rdata_valid),
    .fab_rdata_ready (fab_rdata_ready),
    .fab_rdata       (fab_rdata),
    .fab_rdata_tag   (fab_rdata_tag),
    .fab_rdata_error (fab_rdata_error)
  );

endmodule
