-- CONSTANTS

const
  TAG_COUNT: 2;
  QUEUE_DEPTH: 2;
  WRITE_LINES: 2;
  RETURN_LINES: 2;
  READ_LATENCY: 1;          -- grant to RX pins, in core cycles
  FIFO_DEPTH: 3;
  TURNAROUND: 1;
  AGE_LIMIT: 1;
  AGE_BOUND: 3;

  -- Rule switches. Every one must stay true in the committed model.
  ORDER_RULE: true;
  RESERVE_RULE: true;
  PHASE_RULE: true;
  STARVATION_RULE: true;

-- TYPES

type
  lane_t: 0..1;             -- subchannel, lane and line address at once
  rank_t: 0..1;
  data_t: 0..1;
  tag_t: 0..TAG_COUNT-1;
  write_line_t: 0..WRITE_LINES-1;
  return_line_t: 0..RETURN_LINES-1;
  queue_index_t: 0..QUEUE_DEPTH-1;
  queue_count_t: 0..QUEUE_DEPTH;
  fifo_index_t: 0..FIFO_DEPTH-1;
  fifo_count_t: 0..FIFO_DEPTH;
  order_count_t: 0..4;
  order_index_t: 0..3;
  stage_t: 1..READ_LATENCY;

  entry_t: record
    is_write: boolean;
    tag: tag_t;
    pending: array [rank_t] of boolean;
    write_line: write_line_t;
    has_line: boolean;
    return_line: return_line_t;
    expect: data_t;
    age: 0..AGE_BOUND;
  end;

  word_t: record
    valid: boolean;
    rank: rank_t;
    data: data_t;
    line: return_line_t;    -- not on the wire, checking only
    slow: boolean;
  end;

  order_entry_t: record
    line: return_line_t;
    rank: rank_t;
  end;

  write_state_t: enum { WB_FREE, WB_ALLOCATED, WB_WRITTEN };
  return_state_t: enum { RB_FREE, RB_RESERVED, RB_ASSEMBLING, RB_READY };

  return_buffer_line_t: record
    state: return_state_t;
    owner: lane_t;
    tag: tag_t;
    have: array [rank_t] of boolean;
    data: array [rank_t] of data_t;
    expect: data_t;
  end;

  scheduler_t: record
    queue: array [queue_index_t] of entry_t;
    count: queue_count_t;
    reserve_valid: boolean;
    reserve_line: return_line_t;
    last_write: boolean;
    turnaround: 0..TURNAROUND;
    hold: boolean;            -- starvation hold
    hold_write: boolean;      -- direction stopped by the hold
  end;

  lane_state_t: record
    flight: array [stage_t] of word_t;
    fifo: array [fifo_index_t] of word_t;
    fifo_count: fifo_count_t;
    holding: word_t;
    order: array [order_index_t] of order_entry_t;
    order_count: order_count_t;
  end;

-- STATE

var
  cycle_phase: 0..1;
  scheduler: array [lane_t] of scheduler_t;
  lanes: array [lane_t] of lane_state_t;
  write_buffer: array [write_line_t] of write_state_t;
  write_data: array [write_line_t] of data_t;
  return_buffer: array [return_line_t] of return_buffer_line_t;
  ready_queue: array [return_line_t] of return_line_t;
  ready_count: 0..RETURN_LINES;
  refill_turn: lane_t;
  tag_busy: array [tag_t] of boolean;
  dram: array [lane_t] of data_t;
  accepted_data: array [lane_t] of data_t;

-- HELPERS

function slot_rank(lane: lane_t): rank_t;
begin
  return (cycle_phase + lane) % 2;
end;

function free_return_line(): return_line_t;
begin
  for line: return_line_t do
    if return_buffer[line].state = RB_FREE then
      return line;
    end;
  end;
  return 0;
end;

function any_free_return_line(): boolean;
begin
  return exists line: return_line_t do return_buffer[line].state = RB_FREE end;
end;

procedure remove_entry(lane: lane_t; index: queue_index_t);
begin
  alias s: scheduler[lane] do
    for i: queue_index_t do
      if i >= index & i < s.count - 1 then
        s.queue[i] := s.queue[i + 1];
      end;
    end;
    undefine s.queue[s.count - 1];
    s.count := s.count - 1;
  end;
end;

procedure write_sector(lane: lane_t; word: word_t; var bank_used: array [rank_t] of boolean);
var line: return_line_t;
begin
  alias l: lanes[lane] do
    if PHASE_RULE & word.rank != (cycle_phase + lane) % 2 then
      error "return-buffer bank written out of phase";
    end;
    if bank_used[word.rank] then
      error "return-buffer bank written twice in one cycle";
    end;
    bank_used[word.rank] := true;

    if l.order_count = 0 then
      error "sector lost after its return-order entry was popped";
    end;
    line := l.order[0].line;
    if l.order[0].rank != word.rank | line != word.line then
      error "return word matched to another read";
    end;
    for i: order_index_t do
      if i < l.order_count - 1 then
        l.order[i] := l.order[i + 1];
      end;
    end;
    undefine l.order[l.order_count - 1];
    l.order_count := l.order_count - 1;

    alias r: return_buffer[line] do
      if r.state != RB_ASSEMBLING | r.have[word.rank] then
        error "return word for a line that does not expect it";
      end;
      r.have[word.rank] := true;
      r.data[word.rank] := word.data;
      if r.have[0] & r.have[1] then
        r.state := RB_READY;
        ready_queue[ready_count] := line;
        ready_count := ready_count + 1;
      end;
    end;
  end;
end;

function eligible(lane: lane_t; index: queue_index_t; rank: rank_t; ignore_turnaround: boolean): boolean;
begin
  alias s: scheduler[lane]; e: scheduler[lane].queue[index] do
    if !e.pending[rank] then
      return false;
    end;
    if ORDER_RULE & exists j: queue_index_t do j < index & s.queue[j].pending[rank] end then
      return false;
    end;
    if !ignore_turnaround then
      if s.turnaround > 0 & e.is_write != s.last_write then
        return false;
      end;
      if s.hold & e.is_write = s.hold_write then
        return false;
      end;
    end;
    if e.is_write then
      return write_buffer[e.write_line] = WB_WRITTEN;
    end;
    if e.has_line then
      return true;
    end;
    if RESERVE_RULE then
      return s.reserve_valid;
    end;
    return any_free_return_line();
  end;
end;

-- CYCLE

-- Lane A always crosses in k cycles and lane B in k or k+1, which covers
-- every relative phase of the two lanes.
ruleset request: 0..4; fabric_ready: boolean; slow_b: boolean do
  rule "cycle"
    true
  ==>
  var bank_used: array [rank_t] of boolean;
  var line: return_line_t;
  var granted: boolean;
  var rank: rank_t;
  var addr: lane_t;
  var pool_line: return_line_t;
  var pool_free: boolean;
  var slow: boolean;
  var refilled: boolean;
  var placed: boolean;
  begin
    placed := false;
    -- egress
    if ready_count > 0 & fabric_ready then
      line := ready_queue[0];
      alias r: return_buffer[line] do
        if !tag_busy[r.tag] then
          error "read data returned for a tag that is not outstanding";
        end;
        if r.data[0] != r.expect | r.data[1] != r.expect then
          error "read returned data other than the latest write before it";
        end;
        tag_busy[r.tag] := false;
        undefine r;
        r.state := RB_FREE;
      end;
      for i: return_line_t do
        if i < ready_count - 1 then
          ready_queue[i] := ready_queue[i + 1];
        end;
      end;
      undefine ready_queue[ready_count - 1];
      ready_count := ready_count - 1;
    end;

    -- return-buffer writes
    for rank: rank_t do
      bank_used[rank] := false;
    end;
    for lane: lane_t do
      alias l: lanes[lane] do
        if l.holding.valid then
          write_sector(lane, l.holding, bank_used);
          undefine l.holding;
          l.holding.valid := false;
        elsif l.fifo_count > 0 & !l.fifo[0].slow then
          if l.order_count = 0 then
            -- dropped and counted
          elsif !PHASE_RULE | l.fifo[0].rank = (cycle_phase + lane) % 2 then
            write_sector(lane, l.fifo[0], bank_used);
          else
            l.holding := l.fifo[0];
          end;
          for i: fifo_index_t do
            if i < l.fifo_count - 1 then
              l.fifo[i] := l.fifo[i + 1];
            end;
          end;
          undefine l.fifo[l.fifo_count - 1];
          l.fifo_count := l.fifo_count - 1;
        end;
      end;
    end;

    -- crossing
    for lane: lane_t do
      alias l: lanes[lane] do
        for i: fifo_index_t do
          if i < l.fifo_count then
            l.fifo[i].slow := false;
          end;
        end;
        if l.flight[READ_LATENCY].valid then
          if l.fifo_count = FIFO_DEPTH then
            error "crossing FIFO overflow, sector lost";
          end;
          l.fifo[l.fifo_count] := l.flight[READ_LATENCY];
          slow := lane = 1 & slow_b;
          l.fifo[l.fifo_count].slow := slow;
          l.fifo_count := l.fifo_count + 1;
        end;
        for j: stage_t do
          if READ_LATENCY + 1 - j >= 2 then
            l.flight[READ_LATENCY + 1 - j] := l.flight[READ_LATENCY - j];
          end;
        end;
        undefine l.flight[1];
        l.flight[1].valid := false;
      end;
    end;

    -- slot grants
    pool_free := any_free_return_line();
    pool_line := free_return_line();
    for lane: lane_t do
      rank := (cycle_phase + lane) % 2;
      granted := false;
      alias s: scheduler[lane] do
        for i: queue_index_t do
          if !granted & i < s.count then
            if eligible(lane, i, rank, false) then
              granted := true;
              if exists j: queue_index_t do j < i & s.queue[j].pending[rank] end then
                error "same line and pseudo-rank granted out of arrival order";
              end;
              alias e: s.queue[i] do
                e.pending[rank] := false;
                if s.hold & e.is_write != s.hold_write then
                  s.hold := false;
                  undefine s.hold_write;
                end;
                s.last_write := e.is_write;
                s.turnaround := TURNAROUND;
                if e.is_write then
                  dram[lane] := write_data[e.write_line];
                  if !e.pending[0] & !e.pending[1] then
                    undefine write_data[e.write_line];
                    write_buffer[e.write_line] := WB_FREE;
                    remove_entry(lane, i);
                  end;
                else
                  if !e.has_line then
                    if RESERVE_RULE then
                      line := s.reserve_line;
                      if return_buffer[line].state != RB_RESERVED | return_buffer[line].owner != lane then
                        error "reserve line not held by its scheduler";
                      end;
                      s.reserve_valid := false;
                      undefine s.reserve_line;
                    else
                      line := pool_line;
                      if return_buffer[line].state != RB_FREE then
                        error "two schedulers own one return line";
                      end;
                    end;
                    e.has_line := true;
                    e.return_line := line;
                    return_buffer[line].state := RB_ASSEMBLING;
                    return_buffer[line].owner := lane;
                    return_buffer[line].tag := e.tag;
                    return_buffer[line].expect := e.expect;
                    return_buffer[line].have[0] := false;
                    return_buffer[line].have[1] := false;
                  end;
                  line := e.return_line;
                  alias l: lanes[lane] do
                    l.flight[1].valid := true;
                    l.flight[1].rank := rank;
                    l.flight[1].data := dram[lane];
                    l.flight[1].line := line;
                    l.flight[1].slow := false;
                    l.order[l.order_count].line := line;
                    l.order[l.order_count].rank := rank;
                    l.order_count := l.order_count + 1;
                  end;
                  if !e.pending[0] & !e.pending[1] then
                    remove_entry(lane, i);
                  end;
                end;
              end;
            elsif eligible(lane, i, rank, true) then
              -- blocked by the turnaround alone
              if s.queue[i].age < AGE_BOUND then
                s.queue[i].age := s.queue[i].age + 1;
              end;
              if STARVATION_RULE & s.queue[i].age >= AGE_LIMIT & !s.hold then
                s.hold := true;
                s.hold_write := !s.queue[i].is_write;
              end;
            end;
          end;
        end;
        if !granted & s.turnaround > 0 then
          s.turnaround := s.turnaround - 1;
        end;
      end;
    end;

    -- reserve refill, one line a cycle, alternating priority
    refilled := false;
    for k: lane_t do
      alias s: scheduler[(refill_turn + k) % 2] do
        if !refilled & RESERVE_RULE & !s.reserve_valid & any_free_return_line() then
          line := free_return_line();
          s.reserve_valid := true;
          s.reserve_line := line;
          return_buffer[line].state := RB_RESERVED;
          return_buffer[line].owner := (refill_turn + k) % 2;
          refilled := true;
        end;
      end;
    end;
    if refilled then
      refill_turn := 1 - refill_turn;
    end;

    -- write lines written
    for w: write_line_t do
      if write_buffer[w] = WB_ALLOCATED then
        write_buffer[w] := WB_WRITTEN;
      end;
    end;

    -- fabric request
    if request > 0 then
      addr := (request - 1) % 2;
      alias s: scheduler[addr] do
        if s.count < QUEUE_DEPTH then
          if request <= 2 then
            if exists t: tag_t do !tag_busy[t] end then
              for t: tag_t do
                if !tag_busy[t] & !placed then
                  placed := true;
                  s.queue[s.count].is_write := false;
                  s.queue[s.count].tag := t;
                  s.queue[s.count].pending[0] := true;
                  s.queue[s.count].pending[1] := true;
                  s.queue[s.count].has_line := false;
                  s.queue[s.count].expect := accepted_data[addr];
                  s.queue[s.count].age := 0;
                  tag_busy[t] := true;
                  s.count := s.count + 1;
                end;
              end;
            end;
          elsif exists w: write_line_t do write_buffer[w] = WB_FREE end then
            for w: write_line_t do
              if write_buffer[w] = WB_FREE & !placed then
                placed := true;
                accepted_data[addr] := 1 - accepted_data[addr];
                write_buffer[w] := WB_ALLOCATED;
                write_data[w] := accepted_data[addr];
                s.queue[s.count].is_write := true;
                s.queue[s.count].pending[0] := true;
                s.queue[s.count].pending[1] := true;
                s.queue[s.count].write_line := w;
                s.queue[s.count].has_line := false;
                s.queue[s.count].age := 0;
                s.count := s.count + 1;
              end;
            end;
          end;
        end;
      end;
    end;

    cycle_phase := 1 - cycle_phase;
  end;
end;

-- START

startstate
begin
  cycle_phase := 0;
  undefine scheduler;
  undefine lanes;
  for lane: lane_t do
    scheduler[lane].count := 0;
    scheduler[lane].reserve_valid := false;
    scheduler[lane].turnaround := 0;
    scheduler[lane].hold := false;
    scheduler[lane].last_write := false;
    for i: stage_t do
      lanes[lane].flight[i].valid := false;
    end;
    lanes[lane].fifo_count := 0;
    lanes[lane].holding.valid := false;
    lanes[lane].order_count := 0;
    dram[lane] := 0;
    accepted_data[lane] := 0;
  end;
  undefine write_data;
  for w: write_line_t do
    write_buffer[w] := WB_FREE;
  end;
  undefine return_buffer;
  for line: return_line_t do
    return_buffer[line].state := RB_FREE;
  end;
  undefine ready_queue;
  ready_count := 0;
  refill_turn := 0;
  for t: tag_t do
    tag_busy[t] := false;
  end;
end;

-- INVARIANTS

invariant "no two schedulers own one return line"
  forall a: lane_t do forall b: lane_t do
    (a != b & scheduler[a].reserve_valid & scheduler[b].reserve_valid)
      -> scheduler[a].reserve_line != scheduler[b].reserve_line
  end end;

invariant "reserve line held by its scheduler"
  forall lane: lane_t do
    scheduler[lane].reserve_valid ->
      (return_buffer[scheduler[lane].reserve_line].state = RB_RESERVED
        & return_buffer[scheduler[lane].reserve_line].owner = lane)
  end;

invariant "return line held by one read"
  forall a: lane_t do forall i: queue_index_t do forall b: lane_t do forall j: queue_index_t do
    (i < scheduler[a].count & j < scheduler[b].count & (a != b | i != j)
      & !scheduler[a].queue[i].is_write & !scheduler[b].queue[j].is_write
      & scheduler[a].queue[i].has_line & scheduler[b].queue[j].has_line)
      -> scheduler[a].queue[i].return_line != scheduler[b].queue[j].return_line
  end end end end;

invariant "write line held by one write"
  forall a: lane_t do forall i: queue_index_t do forall b: lane_t do forall j: queue_index_t do
    (i < scheduler[a].count & j < scheduler[b].count & (a != b | i != j)
      & scheduler[a].queue[i].is_write & scheduler[b].queue[j].is_write)
      -> scheduler[a].queue[i].write_line != scheduler[b].queue[j].write_line
  end end end end;

invariant "no entry starved by the turnaround"
  forall lane: lane_t do forall i: queue_index_t do
    i < scheduler[lane].count -> scheduler[lane].queue[i].age < AGE_BOUND
  end end;
