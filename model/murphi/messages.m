-- CONSTANTS

const
  TAG_COUNT: 2;
  ADDR_COUNT: 2;
  QUEUE_DEPTH: 2;
  WRITE_LINES: 2;
  RETURN_LINES: 2;
  LANE_DEPTH: 2;            -- commands and returns in flight on the lane
  LANE_RESETS: 1;
  CORE_RESETS: 1;

  -- Rule switches. Every one must stay true in the committed model.
  ORDER_RULE: true;
  QUIET_RULE: true;
  CANCEL_RULE: true;
  TX_HOLD_RULE: true;

-- TYPES

type
  tag_t: scalarset(TAG_COUNT);
  write_line_t: scalarset(WRITE_LINES);
  return_line_t: scalarset(RETURN_LINES);
  addr_t: 0..ADDR_COUNT-1;
  rank_t: 0..1;
  data_t: 0..1;
  queue_index_t: 0..QUEUE_DEPTH-1;
  queue_count_t: 0..QUEUE_DEPTH;
  lane_index_t: 0..LANE_DEPTH-1;
  lane_count_t: 0..LANE_DEPTH;

  entry_t: record
    is_write: boolean;
    addr: addr_t;
    tag: tag_t;
    pending: array [rank_t] of boolean;
    write_line: write_line_t;
    has_line: boolean;
    return_line: return_line_t;
    expect: array [rank_t] of data_t;
  end;

  write_state_t: enum { WB_FREE, WB_ALLOCATED, WB_WRITTEN };
  write_buffer_line_t: record
    state: write_state_t;
    data: data_t;
  end;

  return_state_t: enum { RB_FREE, RB_RESERVED, RB_ASSEMBLING, RB_READY };
  return_buffer_line_t: record
    state: return_state_t;
    tag: tag_t;
    addr: addr_t;
    have: array [rank_t] of boolean;
    data: array [rank_t] of data_t;
    expect: array [rank_t] of data_t;
    failed: boolean;
  end;

  item_kind_t: enum { CMD_READ, CMD_WRITE, RETURN_WORD };
  lane_item_t: record
    kind: item_kind_t;
    addr: addr_t;
    rank: rank_t;
    data: data_t;
    old: boolean;
  end;

  order_entry_t: record
    line: return_line_t;
    rank: rank_t;
  end;

-- STATE

var
  queue: array [queue_index_t] of entry_t;
  queue_count: queue_count_t;
  write_buffer: array [write_line_t] of write_buffer_line_t;
  return_buffer: array [return_line_t] of return_buffer_line_t;
  reserve_valid: boolean;
  reserve_line: return_line_t;
  lane: array [lane_index_t] of lane_item_t;
  lane_count: lane_count_t;
  return_order: array [lane_index_t] of order_entry_t;
  return_order_count: lane_count_t;
  tag_busy: array [tag_t] of boolean;
  dram: array [addr_t] of array [rank_t] of data_t;
  accepted_data: array [addr_t] of array [rank_t] of data_t;   -- latest write accepted
  granted_data: array [addr_t] of array [rank_t] of data_t;    -- latest write granted
  lane_resets_left: 0..LANE_RESETS;
  core_resets_left: 0..CORE_RESETS;

-- QUEUE AND LANE HELPERS

procedure remove_entry(index: queue_index_t);
begin
  for i: queue_index_t do
    if i >= index & i < queue_count - 1 then
      queue[i] := queue[i + 1];
    end;
  end;
  undefine queue[queue_count - 1];
  queue_count := queue_count - 1;
end;

procedure remove_item(index: lane_index_t);
begin
  for i: lane_index_t do
    if i >= index & i < lane_count - 1 then
      lane[i] := lane[i + 1];
    end;
  end;
  undefine lane[lane_count - 1];
  lane_count := lane_count - 1;
end;

procedure push_item(kind: item_kind_t; addr: addr_t; rank: rank_t; data: data_t);
begin
  lane[lane_count].kind := kind;
  lane[lane_count].addr := addr;
  lane[lane_count].rank := rank;
  if kind = CMD_WRITE then
    lane[lane_count].data := data;
  end;
  lane[lane_count].old := false;
  lane_count := lane_count + 1;
end;

procedure pop_return_order();
begin
  for i: lane_index_t do
    if i < return_order_count - 1 then
      return_order[i] := return_order[i + 1];
    end;
  end;
  undefine return_order[return_order_count - 1];
  return_order_count := return_order_count - 1;
end;

procedure free_return_line(line: return_line_t);
begin
  undefine return_buffer[line];
  return_buffer[line].state := RB_FREE;
end;

function old_read_on_lane(): boolean;
begin
  return exists i: lane_index_t do
    i < lane_count & lane[i].old & lane[i].kind != CMD_WRITE
  end;
end;

function first_command(): lane_count_t;
begin
  for i: lane_index_t do
    if i < lane_count & lane[i].kind != RETURN_WORD then
      return i;
    end;
  end;
  return LANE_DEPTH;
end;

function eligible(index: queue_index_t; rank: rank_t): boolean;
begin
  if !queue[index].pending[rank] then
    return false;
  end;
  if ORDER_RULE & exists j: queue_index_t do
      j < index & queue[j].addr = queue[index].addr & queue[j].pending[rank]
    end then
    return false;
  end;
  if queue[index].is_write then
    return write_buffer[queue[index].write_line].state = WB_WRITTEN;
  end;
  if QUIET_RULE & old_read_on_lane() then
    return false;
  end;
  return queue[index].has_line | reserve_valid;
end;

-- FABRIC REQUESTS

ruleset tag: tag_t; addr: addr_t do
  rule "read request"
    !tag_busy[tag] & queue_count < QUEUE_DEPTH
  ==>
  begin
    alias entry: queue[queue_count] do
      entry.is_write := false;
      entry.addr := addr;
      entry.tag := tag;
      entry.has_line := false;
      for rank: rank_t do
        entry.pending[rank] := true;
        entry.expect[rank] := accepted_data[addr][rank];
      end;
    end;
    queue_count := queue_count + 1;
    tag_busy[tag] := true;
  end;
end;

-- A write is accepted together with its data, so its line is allocated at once.
-- Its data is the inverse of the latest accepted data for that line, so that
-- consecutive writes to one line can always be told apart.
ruleset line: write_line_t; addr: addr_t do
  rule "write request"
    write_buffer[line].state = WB_FREE & queue_count < QUEUE_DEPTH
  ==>
  var data: data_t;
  begin
    data := 1 - accepted_data[addr][0];
    alias entry: queue[queue_count] do
      entry.is_write := true;
      entry.addr := addr;
      entry.write_line := line;
      entry.has_line := false;
      for rank: rank_t do
        entry.pending[rank] := true;
        accepted_data[addr][rank] := data;
      end;
    end;
    queue_count := queue_count + 1;
    write_buffer[line].state := WB_ALLOCATED;
    write_buffer[line].data := data;
  end;
end;

ruleset line: write_line_t do
  rule "write line written"
    write_buffer[line].state = WB_ALLOCATED
  ==>
  begin
    write_buffer[line].state := WB_WRITTEN;
  end;
end;

-- SCHEDULER

ruleset index: queue_index_t; rank: rank_t do
  rule "grant sector"
    index < queue_count & lane_count < LANE_DEPTH & eligible(index, rank)
  ==>
  var line: return_line_t;
  begin
    if exists j: queue_index_t do
        j < index & queue[j].addr = queue[index].addr & queue[j].pending[rank]
      end then
      error "same line and pseudo-rank granted out of arrival order";
    end;

    alias entry: queue[index] do
      entry.pending[rank] := false;
      if entry.is_write then
        push_item(CMD_WRITE, entry.addr, rank, write_buffer[entry.write_line].data);
        granted_data[entry.addr][rank] := write_buffer[entry.write_line].data;
        if !entry.pending[0] & !entry.pending[1] then
          undefine write_buffer[entry.write_line];
          write_buffer[entry.write_line].state := WB_FREE;
          remove_entry(index);
        end;
      else
        if !entry.has_line then
          entry.has_line := true;
          entry.return_line := reserve_line;
          return_buffer[reserve_line].state := RB_ASSEMBLING;
          return_buffer[reserve_line].tag := entry.tag;
          return_buffer[reserve_line].addr := entry.addr;
          return_buffer[reserve_line].failed := false;
          for r: rank_t do
            return_buffer[reserve_line].have[r] := false;
            return_buffer[reserve_line].expect[r] := entry.expect[r];
          end;
          reserve_valid := false;
          undefine reserve_line;
        end;
        line := entry.return_line;
        push_item(CMD_READ, entry.addr, rank, 0);
        return_order[return_order_count].line := line;
        return_order[return_order_count].rank := rank;
        return_order_count := return_order_count + 1;
        if !entry.pending[0] & !entry.pending[1] then
          remove_entry(index);
        end;
      end;
    end;
  end;
end;

ruleset line: return_line_t do
  rule "refill reserve"
    !reserve_valid & return_buffer[line].state = RB_FREE
  ==>
  begin
    reserve_valid := true;
    reserve_line := line;
    return_buffer[line].state := RB_RESERVED;
  end;
end;

-- DRAM

rule "dram command"
  first_command() < lane_count
==>
var index: lane_index_t;
begin
  index := first_command();
  alias item: lane[index] do
    if item.kind = CMD_WRITE then
      dram[item.addr][item.rank] := item.data;
      remove_item(index);
    else
      item.kind := RETURN_WORD;
      item.data := dram[item.addr][item.rank];
    end;
  end;
end;

-- RETURN PATH

rule "return word arrives"
  lane_count > 0 & lane[0].kind = RETURN_WORD
==>
var line: return_line_t;
var rank: rank_t;
begin
  if return_order_count > 0 then
    line := return_order[0].line;
    rank := return_order[0].rank;
    pop_return_order();
    if lane[0].rank != rank then
      error "return word pseudo-rank differs from the return-order queue";
    end;
    if return_buffer[line].state != RB_ASSEMBLING | return_buffer[line].have[rank] then
      error "return word for a line that does not expect it";
    end;
    if return_buffer[line].addr != lane[0].addr then
      error "return word written into the line of another address";
    end;
    return_buffer[line].have[rank] := true;
    return_buffer[line].data[rank] := lane[0].data;
    if return_buffer[line].have[0] & return_buffer[line].have[1] then
      return_buffer[line].state := RB_READY;
    end;
  end;
  remove_item(0);
end;

ruleset line: return_line_t do
  rule "egress line"
    return_buffer[line].state = RB_READY
  ==>
  begin
    alias entry: return_buffer[line] do
      if !tag_busy[entry.tag] then
        error "read data returned for a tag that is not outstanding";
      end;
      if !entry.failed then
        for rank: rank_t do
          if entry.data[rank] != entry.expect[rank] then
            error "read returned data other than the latest write before it";
          end;
        end;
      end;
      tag_busy[entry.tag] := false;
    end;
    free_return_line(line);
  end;
end;

-- RESETS

rule "lane reset"
  lane_resets_left > 0
==>
begin
  lane_resets_left := lane_resets_left - 1;

  for line: return_line_t do
    if return_buffer[line].state = RB_ASSEMBLING then
      return_buffer[line].state := RB_READY;
      return_buffer[line].failed := true;
      undefine return_buffer[line].have;
      undefine return_buffer[line].data;
    end;
  end;

  if CANCEL_RULE then
    for i := QUEUE_DEPTH - 1 to 0 by -1 do
      if i < queue_count & !queue[i].is_write & queue[i].has_line then
        remove_entry(i);
      end;
    end;
  end;

  undefine return_order;
  return_order_count := 0;
  for i: lane_index_t do
    if i < lane_count then
      lane[i].old := true;
    end;
  end;
end;

-- Granted writes keep their place on the lane, because the command and TX
-- stages leave reset the write latency after the rest of the core.
rule "core reset"
  core_resets_left > 0
==>
begin
  core_resets_left := core_resets_left - 1;

  undefine queue;
  queue_count := 0;
  for line: write_line_t do
    undefine write_buffer[line];
    write_buffer[line].state := WB_FREE;
  end;
  for line: return_line_t do
    free_return_line(line);
  end;
  reserve_valid := false;
  undefine reserve_line;
  undefine return_order;
  return_order_count := 0;
  for tag: tag_t do
    tag_busy[tag] := false;
  end;
  accepted_data := granted_data;

  if !TX_HOLD_RULE then
    for i := LANE_DEPTH - 1 to 0 by -1 do
      if i < lane_count & lane[i].kind = CMD_WRITE then
        remove_item(i);
      end;
    end;
  end;
  for i: lane_index_t do
    if i < lane_count then
      lane[i].old := true;
    end;
  end;
end;

-- START

startstate
begin
  undefine queue;
  queue_count := 0;
  for line: write_line_t do
    undefine write_buffer[line];
    write_buffer[line].state := WB_FREE;
  end;
  for line: return_line_t do
    free_return_line(line);
  end;
  reserve_valid := false;
  undefine reserve_line;
  undefine lane;
  lane_count := 0;
  undefine return_order;
  return_order_count := 0;
  for tag: tag_t do
    tag_busy[tag] := false;
  end;
  for addr: addr_t do
    for rank: rank_t do
      dram[addr][rank] := 0;
      accepted_data[addr][rank] := 0;
      granted_data[addr][rank] := 0;
    end;
  end;
  lane_resets_left := LANE_RESETS;
  core_resets_left := CORE_RESETS;
end;

-- OWNERSHIP

invariant "return line held by one read"
  forall i: queue_index_t do forall j: queue_index_t do
    (i < queue_count & j < queue_count & i != j & !queue[i].is_write & !queue[j].is_write
      & queue[i].has_line & queue[j].has_line) -> queue[i].return_line != queue[j].return_line
  end end;

invariant "queued read owns its return line"
  forall i: queue_index_t do
    (i < queue_count & !queue[i].is_write & queue[i].has_line) ->
      (return_buffer[queue[i].return_line].state = RB_ASSEMBLING
        & return_buffer[queue[i].return_line].tag = queue[i].tag)
  end;

invariant "reserve line is unowned"
  reserve_valid -> return_buffer[reserve_line].state = RB_RESERVED;

invariant "write line held by one write"
  forall i: queue_index_t do forall j: queue_index_t do
    (i < queue_count & j < queue_count & i != j & queue[i].is_write & queue[j].is_write)
      -> queue[i].write_line != queue[j].write_line
  end end;

invariant "queued write owns its write line"
  forall i: queue_index_t do
    (i < queue_count & queue[i].is_write) -> write_buffer[queue[i].write_line].state != WB_FREE
  end;

-- A tag is held by a queued read that has no line yet, or by a return line.
invariant "every outstanding tag held exactly once"
  forall tag: tag_t do
    tag_busy[tag] ->
      ((exists i: queue_index_t do
          i < queue_count & !queue[i].is_write & !queue[i].has_line & queue[i].tag = tag end)
        != (exists line: return_line_t do
          (return_buffer[line].state = RB_ASSEMBLING | return_buffer[line].state = RB_READY)
            & return_buffer[line].tag = tag end))
  end;

invariant "no tag in flight twice"
  forall line: return_line_t do forall other: return_line_t do
    (line != other & return_buffer[line].state != RB_FREE & return_buffer[line].state != RB_RESERVED
      & return_buffer[other].state != RB_FREE & return_buffer[other].state != RB_RESERVED)
      -> return_buffer[line].tag != return_buffer[other].tag
  end end;
