// Slot scheduler of one subchannel.
module scheduler #(
  parameter SUBCHANNEL = 0,
  parameter QUEUE_DEPTH = 24
) (
  input  wire        core_clk,
  input  wire        core_reset,
  input  wire        tx_reset,
  input  wire        scan_en,
  input  wire        slot_phase,

  input  wire        params_valid,
  input  wire [7:0]  t_same_bank_rd,
  input  wire [7:0]  t_same_bank_wr,
  input  wire [7:0]  t_same_bg,
  input  wire [7:0]  t_other_bg,
  input  wire [7:0]  t_rtw,
  input  wire [7:0]  t_wtr,
  input  wire [7:0]  read_latency,
  input  wire [7:0]  age_limit,
  input  wire        lane_on,
  input  wire        lane_in_reset,

  input  wire        enq_valid,
  input  wire        enq_write,
  input  wire [4:0]  enq_bank,
  input  wire [17:0] enq_row,
  input  wire [6:0]  enq_column,
  input  wire [9:0]  enq_tag,
  input  wire [5:0]  enq_wb_line,
  output reg         queue_ready,

  output reg         wb_read_valid,
  output wire        wb_read_rank,
  output wire [5:0]  wb_read_line,
  output reg         wb_release_valid,
  output wire [5:0]  wb_release_line,

  output wire        reserve_request,
  input  wire        reserve_grant,
  input  wire [5:0]  reserve_line,
  output reg         read_grant_valid,
  output reg         read_grant_first,
  output wire [5:0]  read_grant_line,
  output wire        read_grant_rank,
  output reg  [9:0]  read_grant_tag,
  output reg         cancel_valid,
  output reg  [5:0]  cancel_line,
  output reg         cancel_rank,

  output reg         cmd_valid,
  output reg         cmd_write,
  output reg         cmd_rank,
  output reg  [4:0]  cmd_bank,
  output reg  [17:0] cmd_row,
  output reg  [6:0]  cmd_column
);

  localparam DEPTH = QUEUE_DEPTH;

  genvar i;
  genvar j;
  integer k;
  integer m;

  // TIMING PARAMETERS
  // A grant loads the timers one cycle late, from the command register.
  // Each timer therefore takes its interval less three, and the eligibility
  // of the next slot compares against the command register instead.
  function [7:0] timer_load;
    input [7:0] interval;
    begin
      timer_load = (interval > 8'd3) ? interval - 8'd3 : 8'd0;
    end
  endfunction

  reg [7:0] same_bank_rd_load;
  reg [7:0] same_bank_wr_load;
  reg [7:0] same_bg_load;
  reg [7:0] other_bg_load;
  reg [7:0] rtw_load;
  reg [7:0] wtr_load;
  reg       same_bank_rd_binds;     // the interval outlasts the next slot
  reg       same_bank_wr_binds;
  reg       same_bg_binds;
  reg       other_bg_binds;
  reg       rtw_binds;
  reg       wtr_binds;
  reg [8:0] read_window;
  reg [8:0] reset_window;

  wire [7:0] bank_interval_max = (t_same_bank_rd > t_same_bank_wr) ? t_same_bank_rd : t_same_bank_wr;
  wire [7:0] turnaround_max = (t_rtw > t_wtr) ? t_rtw : t_wtr;
  wire [7:0] interval_max = (bank_interval_max > turnaround_max) ? bank_interval_max : turnaround_max;
  wire [7:0] reset_max = (interval_max > read_latency) ? interval_max : read_latency;

  // The copies follow the parameters one cycle late, which is safe because
  // the parameters change only while params_valid is low and a grant comes
  // at least two cycles after params_valid rises.
  always @(posedge core_clk) begin
    same_bank_rd_load <= timer_load(t_same_bank_rd);
    same_bank_wr_load <= timer_load(t_same_bank_wr);
    same_bg_load <= timer_load(t_same_bg);
    other_bg_load <= timer_load(t_other_bg);
    rtw_load <= timer_load(t_rtw);
    wtr_load <= timer_load(t_wtr);
    same_bank_rd_binds <= t_same_bank_rd > 8'd2;
    same_bank_wr_binds <= t_same_bank_wr > 8'd2;
    same_bg_binds <= t_same_bg > 8'd2;
    other_bg_binds <= t_other_bg > 8'd2;
    rtw_binds <= t_rtw > 8'd2;
    wtr_binds <= t_wtr > 8'd2;
    read_window <= {1'b0, read_latency} + 9'd16;
    reset_window <= {1'b0, reset_max} + 9'd16;
  end

  // ENTRY STATE
  reg  [DEPTH-1:0]      pending_0;      // sector of pseudo-rank 0 not yet granted
  reg  [DEPTH-1:0]      pending_1;
  wire [DEPTH-1:0]      entry_write;
  wire [5*DEPTH-1:0]    entry_bank;
  wire [18*DEPTH-1:0]   entry_row;
  wire [7*DEPTH-1:0]    entry_column;
  wire [10*DEPTH-1:0]   entry_tag;
  wire [6*DEPTH-1:0]    entry_line;     // write-buffer line, or return line once taken
  wire [DEPTH-1:0]      entry_old;      // has waited AGE_LIMIT cycles
  wire [DEPTH*DEPTH-1:0] older;         // bit j*DEPTH+i: entry j is older than entry i
  wire [DEPTH*DEPTH-1:0] same_line;

  wire [DEPTH-1:0] occupied = pending_0 | pending_1;
  wire [DEPTH-1:0] partial_read = ~entry_write & (pending_0 ^ pending_1);
  wire [DEPTH-1:0] first_needed = ~entry_write & pending_0 & pending_1;

  // ENQUEUE
  wire [DEPTH-1:0] free = ~occupied;
  wire [DEPTH-1:0] free_first = free & (~free + {{(DEPTH-1){1'b0}}, 1'b1});
  wire [DEPTH-1:0] enqueue = free_first & {DEPTH{enq_valid}};
  wire [DEPTH-1:0] line_match;

  always @(posedge core_clk) begin
    if (core_reset)
      queue_ready <= 1'b0;
    else
      queue_ready <= |(free & ~enqueue);
  end

  // PICK
  reg              rank_q;                // pseudo-rank that the eligibility bits are for
  reg [DEPTH-1:0]  eligible_q;
  reg              reserve_empty;
  reg [5:0]        reserve_line_q;

  wire slot_rank = slot_phase ^ (SUBCHANNEL != 0);
  wire slot_enable = (slot_rank == rank_q) & ~lane_in_reset;

  wire [DEPTH-1:0] candidate = eligible_q & ~(first_needed & {DEPTH{reserve_empty}}) & {DEPTH{slot_enable}};
  wire [DEPTH-1:0] win;

  age_select #(
    .DEPTH (DEPTH)
  ) u_pick (
    .request (candidate),
    .older   (older),
    .grant   (win)
  );

  wire [DEPTH-1:0] pending_other = rank_q ? pending_0 : pending_1;
  wire granted = |win;
  wire grant_write = |(win & entry_write);
  wire grant_first = |(win & first_needed);
  wire grant_last = |(win & ~pending_other);

  reg [4:0]  grant_bank;
  reg [17:0] grant_row;
  reg [6:0]  grant_column;
  reg [9:0]  grant_tag;
  reg [5:0]  entry_grant_line;

  always @(*) begin
    grant_bank = 5'd0;
    grant_row = 18'd0;
    grant_column = 7'd0;
    grant_tag = 10'd0;
    entry_grant_line = 6'd0;
    for (k = 0; k < DEPTH; k = k + 1) begin
      grant_bank = grant_bank | (entry_bank[5*k +: 5] & {5{win[k]}});
      grant_row = grant_row | (entry_row[18*k +: 18] & {18{win[k]}});
      grant_column = grant_column | (entry_column[7*k +: 7] & {7{win[k]}});
      grant_tag = grant_tag | (entry_tag[10*k +: 10] & {10{win[k]}});
      entry_grant_line = entry_grant_line | (entry_line[6*k +: 6] & {6{win[k]}});
    end
  end

  wire [5:0] grant_line = grant_first ? reserve_line_q : entry_grant_line;

  // RETURN-LINE RESERVE
  always @(posedge core_clk) begin
    if (core_reset)
      reserve_empty <= 1'b1;
    else if (reserve_grant)
      reserve_empty <= 1'b0;
    else if (grant_first)
      reserve_empty <= 1'b1;
  end

  always @(posedge core_clk) begin
    if (reserve_grant)
      reserve_line_q <= reserve_line;
  end

  assign reserve_request = reserve_empty;

  // COMMAND REGISTER
  // The command stage takes the delayed reset because a grant made just
  // before a core reset must still reach the lane with its data.
  reg [5:0] grant_line_q;

  always @(posedge core_clk) begin
    if (tx_reset) begin
      cmd_valid <= 1'b0;
      wb_read_valid <= 1'b0;
      wb_release_valid <= 1'b0;
    end else begin
      cmd_valid <= granted;
      wb_read_valid <= granted & grant_write;
      wb_release_valid <= granted & grant_write & grant_last;
    end
  end

  always @(posedge core_clk) begin
    cmd_write <= grant_write;
    cmd_rank <= rank_q;
    cmd_bank <= grant_bank;
    cmd_row <= grant_row;
    cmd_column <= grant_column;
    grant_line_q <= grant_line;
    read_grant_tag <= grant_tag;
    read_grant_first <= grant_first;
  end

  always @(posedge core_clk) begin
    if (core_reset)
      read_grant_valid <= 1'b0;
    else
      read_grant_valid <= granted & ~grant_write;
  end

  assign wb_read_rank = cmd_rank;
  assign wb_read_line = grant_line_q;
  assign wb_release_line = grant_line_q;
  assign read_grant_line = grant_line_q;
  assign read_grant_rank = cmd_rank;

  // TIMERS
  wire [31:0] bank_ready_0;
  wire [31:0] bank_ready_1;
  wire [7:0]  group_ready_0;
  wire [7:0]  group_ready_1;
  wire        rank_ready_0;
  wire        rank_ready_1;
  wire        write_ready_0;
  wire        write_ready_1;
  wire        read_ready_0;
  wire        read_ready_1;

  rank_timers u_rank_0_timers (
    .clk               (core_clk),
    .reset             (core_reset),
    .load              (cmd_valid & ~cmd_rank),
    .write             (cmd_write),
    .bank              (cmd_bank),
    .same_bank_rd_load (same_bank_rd_load),
    .same_bank_wr_load (same_bank_wr_load),
    .same_bg_load      (same_bg_load),
    .other_bg_load     (other_bg_load),
    .rtw_load          (rtw_load),
    .wtr_load          (wtr_load),
    .bank_ready        (bank_ready_0),
    .group_ready       (group_ready_0),
    .rank_ready        (rank_ready_0),
    .write_ready       (write_ready_0),
    .read_ready        (read_ready_0)
  );

  rank_timers u_rank_1_timers (
    .clk               (core_clk),
    .reset             (core_reset),
    .load              (cmd_valid & cmd_rank),
    .write             (cmd_write),
    .bank              (cmd_bank),
    .same_bank_rd_load (same_bank_rd_load),
    .same_bank_wr_load (same_bank_wr_load),
    .same_bg_load      (same_bg_load),
    .other_bg_load     (other_bg_load),
    .rtw_load          (rtw_load),
    .wtr_load          (wtr_load),
    .bank_ready        (bank_ready_1),
    .group_ready       (group_ready_1),
    .rank_ready        (rank_ready_1),
    .write_ready       (write_ready_1),
    .read_ready        (read_ready_1)
  );

  // ELIGIBILITY
  // The bits are made one cycle ahead for the pseudo-rank of the next slot,
  // taken as the opposite of this cycle's.
  wire rank_next = ~slot_rank;

  wire [31:0] bank_ready = rank_next ? bank_ready_1 : bank_ready_0;
  wire [7:0] group_ready = rank_next ? group_ready_1 : group_ready_0;
  wire rank_ready = rank_next ? rank_ready_1 : rank_ready_0;
  wire write_ready = rank_next ? write_ready_1 : write_ready_0;
  wire read_ready = rank_next ? read_ready_1 : read_ready_0;
  wire [DEPTH-1:0] pending_next = rank_next ? pending_1 : pending_0;

  wire last_hit = cmd_valid & (cmd_rank == rank_next);
  wire last_bank_binds = last_hit & (cmd_write ? same_bank_wr_binds : same_bank_rd_binds);
  wire last_group_binds = last_hit & same_bg_binds;
  wire rank_clear = rank_ready & ~(last_hit & other_bg_binds);
  wire write_clear = write_ready & ~(last_hit & ~cmd_write & rtw_binds);
  wire read_clear = read_ready & ~(last_hit & cmd_write & wtr_binds);

  reg  core_quiet;
  reg  lane_quiet;
  reg  hold_active;
  reg  hold_write;                       // direction stopped by the hold
  wire hold_now;
  wire hold_now_write;

  wire grant_gate = params_valid & lane_on & ~core_quiet & ~lane_quiet & ~lane_in_reset;

  wire [DEPTH-1:0] near;                 // eligible apart from the turnaround
  wire [DEPTH-1:0] line_blocked;         // an older entry on the same line goes first
  wire [DEPTH-1:0] turn_clear;
  wire [DEPTH-1:0] eligible_next;

  generate
    for (i = 0; i < DEPTH; i = i + 1) begin : g_eligible
      wire [4:0] bank = entry_bank[5*i +: 5];
      wire same_bank = bank == cmd_bank;
      wire same_group = bank[4:2] == cmd_bank[4:2];
      wire bank_clear = bank_ready[bank] & ~(last_bank_binds & same_bank);
      wire group_clear = group_ready[bank[4:2]] & ~(last_group_binds & same_group);
      wire [DEPTH-1:0] blockers = same_line[i*DEPTH +: DEPTH] & pending_next;
      wire [DEPTH-1:0] older_blockers;

      for (j = 0; j < DEPTH; j = j + 1) begin : g_blocker
        assign older_blockers[j] = blockers[j] & older[j*DEPTH+i];
      end

      assign line_blocked[i] = |older_blockers;
      assign near[i] = pending_next[i] & bank_clear & group_clear & rank_clear & ~|older_blockers & grant_gate;
      assign turn_clear[i] = entry_write[i] ? write_clear : read_clear;
      assign eligible_next[i] = near[i] & turn_clear[i] & ~(hold_now & (entry_write[i] == hold_now_write));
    end
  endgenerate

  reg [DEPTH-1:0] near_q;
  reg [DEPTH-1:0] turn_blocked_q;
  reg [DEPTH-1:0] line_blocked_q;

  always @(posedge core_clk) begin
    rank_q <= rank_next;
    near_q <= near;
    turn_blocked_q <= near & ~turn_clear;
    line_blocked_q <= line_blocked;
  end

  always @(posedge core_clk) begin
    if (core_reset)
      eligible_q <= {DEPTH{1'b0}};
    else
      eligible_q <= eligible_next;
  end

  // STARVATION HOLD
  // Once an entry held back only by a turnaround has reached AGE_LIMIT, the
  // oldest such entry is served: the other direction stops until both of
  // its sectors are granted.
  wire [DEPTH-1:0] aged_pick;

  age_select #(
    .DEPTH (DEPTH)
  ) u_oldest_aged (
    .request (near_q & turn_blocked_q & entry_old),
    .older   (older),
    .grant   (aged_pick)
  );

  reg  [DEPTH-1:0] hold_entry;

  wire hold_start = |aged_pick;
  wire aged_write = |(aged_pick & entry_write);

  // The hold also ends when an older entry on the same line must go first,
  // because that entry may be of the stopped direction.
  wire hold_keep = hold_active & |(hold_entry & occupied & ~line_blocked_q);

  // A hold that ends while another aged entry waits on a turnaround goes on
  // at once with that entry.
  assign hold_now = hold_keep | hold_start;
  assign hold_now_write = hold_keep ? hold_write : ~aged_write;

  always @(posedge core_clk) begin
    if (core_reset) begin
      hold_active <= 1'b0;
      hold_write <= 1'b0;
      hold_entry <= {DEPTH{1'b0}};
    end else begin
      hold_active <= hold_now;
      hold_write <= hold_now_write;
      if (~hold_keep)
        hold_entry <= aged_pick;
    end
  end

  // QUIET TIME
  // One counter serves both resets. It runs from the last read command, or
  // from the moment the parameters arrive after a core reset.
  reg [8:0] window;
  reg       core_quiet_counting;

  wire read_command = cmd_valid & ~cmd_write;
  wire window_done = window == 9'd0;
  wire core_quiet_start = core_quiet & ~core_quiet_counting & params_valid;

  always @(posedge core_clk) begin
    if (core_reset)
      window <= 9'd0;
    else if (core_quiet_start)
      window <= reset_window;
    else if (read_command)
      window <= read_window;
    else if (~window_done)
      window <= window - 9'd1;
  end

  always @(posedge core_clk) begin
    if (core_reset) begin
      core_quiet <= 1'b1;
      core_quiet_counting <= 1'b0;
    end else if (core_quiet_start) begin
      core_quiet_counting <= 1'b1;
    end else if (core_quiet_counting & window_done) begin
      core_quiet <= 1'b0;
      core_quiet_counting <= 1'b0;
    end
  end

  wire any_partial = |partial_read;

  always @(posedge core_clk) begin
    if (core_reset)
      lane_quiet <= 1'b0;
    else if (lane_in_reset)
      lane_quiet <= 1'b1;
    else if (window_done & ~any_partial)
      lane_quiet <= 1'b0;
  end

  // LANE RESET CANCEL
  // Grants stop in the first cycle of a lane reset, and cancels start one
  // cycle later, which keeps a cancel and a grant off the same entry.
  wire [DEPTH-1:0] cancel_candidate = partial_read & {DEPTH{lane_quiet}};
  wire [DEPTH-1:0] cancel_pick = cancel_candidate & (~cancel_candidate + {{(DEPTH-1){1'b0}}, 1'b1});

  reg [5:0] cancel_line_next;

  always @(*) begin
    cancel_line_next = 6'd0;
    for (m = 0; m < DEPTH; m = m + 1) begin
      cancel_line_next = cancel_line_next | (entry_line[6*m +: 6] & {6{cancel_pick[m]}});
    end
  end

  always @(posedge core_clk) begin
    if (core_reset)
      cancel_valid <= 1'b0;
    else
      cancel_valid <= |cancel_pick;
  end

  always @(posedge core_clk) begin
    cancel_line <= cancel_line_next;
    cancel_rank <= |(cancel_pick & pending_1);
  end

  // PENDING SECTORS
  wire [DEPTH-1:0] grant_0 = win & {DEPTH{~rank_q}};
  wire [DEPTH-1:0] grant_1 = win & {DEPTH{rank_q}};

  always @(posedge core_clk) begin
    if (core_reset) begin
      pending_0 <= {DEPTH{1'b0}};
      pending_1 <= {DEPTH{1'b0}};
    end else begin
      pending_0 <= (pending_0 & ~grant_0 & ~cancel_pick) | enqueue;
      pending_1 <= (pending_1 & ~grant_1 & ~cancel_pick) | enqueue;
    end
  end

  // ENTRY FIELDS
  wire [29:0] enq_address = {enq_bank, enq_row, enq_column};

  generate
    for (i = 0; i < DEPTH; i = i + 1) begin : g_entry
      wire       payload_clk;
      reg        write;
      reg [4:0]  bank;
      reg [17:0] row;
      reg [6:0]  column;
      reg [9:0]  tag;
      reg [5:0]  line;
      reg [7:0]  age;                    // cycles left to AGE_LIMIT

      clock_gate u_payload_clock_gate (
        .clk       (core_clk),
        .enable    (enqueue[i]),
        .scan_en   (scan_en),
        .gated_clk (payload_clk)
      );

      always @(posedge payload_clk) begin
        write <= enq_write;
        bank <= enq_bank;
        row <= enq_row;
        column <= enq_column;
        tag <= enq_tag;
      end

      always @(posedge core_clk) begin
        if (enqueue[i])
          line <= enq_wb_line;
        else if (win[i] & first_needed[i])
          line <= reserve_line_q;
      end

      always @(posedge core_clk) begin
        if (enqueue[i])
          age <= age_limit;
        else if (age != 8'd0)
          age <= age - 8'd1;
      end

      assign entry_write[i] = write;
      assign entry_bank[5*i +: 5] = bank;
      assign entry_row[18*i +: 18] = row;
      assign entry_column[7*i +: 7] = column;
      assign entry_tag[10*i +: 10] = tag;
      assign entry_line[6*i +: 6] = line;
      assign entry_old[i] = age == 8'd0;
      assign line_match[i] = occupied[i] & ({bank, row, column} == enq_address);
    end
  endgenerate

  // AGE AND SAME-LINE PAIRS
  // One flop for each pair of entries, written when the younger one enters.
  generate
    for (i = 0; i < DEPTH; i = i + 1) begin : g_row
      assign older[i*DEPTH+i] = 1'b0;
      assign same_line[i*DEPTH+i] = 1'b0;

      for (j = i + 1; j < DEPTH; j = j + 1) begin : g_pair
        reg first_older;                 // entry i is older than entry j
        reg same;

        always @(posedge core_clk) begin
          if (enqueue[j]) begin
            first_older <= 1'b1;
            same <= line_match[i];
          end else if (enqueue[i]) begin
            first_older <= 1'b0;
            same <= line_match[j];
          end
        end

        assign older[i*DEPTH+j] = first_older;
        assign older[j*DEPTH+i] = ~first_older;
        assign same_line[i*DEPTH+j] = same;
        assign same_line[j*DEPTH+i] = same;
      end
    end
  endgenerate

endmodule
