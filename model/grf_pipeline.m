const
  THREADS: 2;
  REGS: 5;
  WRITTEN_REGS: 3;
  ISSUE_DEPTH: 2;
  WB_DEPTH: 2;
  CREDITS: 2;
  TAGS: 1;
  KINDS: 5;
  STRAY_WRITEBACKS: true;

  -- the design forces a drain after 8 cycles of waiting. 2 keeps the ages
  -- small, and an entry that reaches WAIT_BOUND fails the run.
  DRAIN_WAIT: 2;
  WAIT_BOUND: 8;

  -- 0 is the design; 1 lets the late second read take bank data although
  -- cycle 2 matched a write-buffer entry, 2 gives the bank to the write
  -- buffer ahead of a waiting return in the drain cycle, 3 sets the
  -- destination pending bit a cycle late, 4 keeps the send bit of a store,
  -- 5 grants a younger candidate without the bank condition, 6 lets the
  -- arrival register compete while its thread's queue holds a request, 7
  -- leaves the arrival register out of the ready bits, 8 marks a head as
  -- held although a return cleared its register, 9 and 10 grant a younger
  -- late read (9) or load (10) while the oldest ready head meets a late read
  INJECT_FAULT: 0;

type
  thread_t: 0..THREADS-1;
  reg_t: 0..REGS-1;
  choice_t: 0..REGS;
  slot_t: 0..WB_DEPTH-1;
  age_t: 0..WAIT_BOUND;
  bank_t: 0..1;

  -- candidates 0 to THREADS-1 are the queue heads, THREADS is the arrival
  -- register and THREADS+1 stands for none
  candidate_t: 0..THREADS+1;

  request_t: record
    thread: thread_t;
    src0_en: boolean;
    src0: reg_t;
    src1_en: boolean;
    src1: reg_t;
    dst_en: boolean;
    dst: reg_t;
    send: boolean;
  end;

  stage_t: record
    valid: boolean;
    request: request_t;
    late: boolean;
    late_bypass: boolean;
  end;

  -- data is tracked as a flag that is true while the copy holds the
  -- register's newest value
  write_t: record
    index: reg_t;
    current: boolean;
    age: age_t;
  end;

  return_t: record
    index: reg_t;
    age: age_t;
  end;

var
  arrival_valid: boolean;
  arrival: request_t;
  queue: array [thread_t] of array [0..ISSUE_DEPTH-1] of request_t;
  queue_count: array [thread_t] of 0..ISSUE_DEPTH;
  held: array [thread_t] of boolean;
  issue_ready: array [thread_t] of boolean;

  -- threads of the queued requests in acceptance order, so the first
  -- entry of a thread is its head
  age_order: array [0..THREADS*ISSUE_DEPTH-1] of thread_t;
  age_count: 0..THREADS*ISSUE_DEPTH;

  pending: array [reg_t] of boolean;
  clear_valid: boolean;
  clear_index: reg_t;

  stage2: stage_t;
  stage3: stage_t;
  stage4: stage_t;
  stage5: stage_t;

  bank: array [reg_t] of boolean;
  write_buffer: array [slot_t] of write_t;
  write_count: 0..WB_DEPTH;
  write_chosen: 0..WB_DEPTH;
  wb_ready: boolean;

  return_buffer: array [0..CREDITS-1] of return_t;
  return_count: 0..CREDITS;
  return_chosen: 0..CREDITS;
  return_flight_valid: boolean;
  return_flight_index: reg_t;
  credit_pulse: boolean;
  credits: 0..CREDITS;

  tag_count: 0..TAGS;
  tag_flight: boolean;
  sends_outstanding: 0..TAGS;

  -- thread of the oldest ready head that met a late read in the last
  -- cycle, or THREADS
  late_waiter: 0..THREADS;

  -- eu side
  owed: array [reg_t] of boolean;
  returnable: array [reg_t] of boolean;

-- registers 0 and 1 belong to thread 0 and share bank 0, register 2 belongs
-- to thread 1 and lies in bank 1. registers 3 (thread 0) and 4 (thread 1)
-- lie in bank 1 and are only read. the two banks stand for banks of
-- different channels.
function bank_of(index: reg_t): bank_t;
begin
  return (index < 2 ? 0 : 1);
end;

function newest_match(index: reg_t): 0..WB_DEPTH;
var slot: 0..WB_DEPTH;
begin
  slot := WB_DEPTH;
  for i: slot_t do
    if i < write_count & write_buffer[i].index = index then
      slot := i;
    end;
  end;
  return slot;
end;

function read_register(index: reg_t): boolean;
var slot: 0..WB_DEPTH;
begin
  slot := newest_match(index);
  if slot = WB_DEPTH then
    return bank[index];
  else
    return write_buffer[slot].current;
  end;
end;

procedure check_bypass(index: reg_t; slot: slot_t);
begin
  if write_buffer[slot].index != index | !write_buffer[slot].current then
    error "bypass operand is not the newest write of its register";
  end;
end;

procedure check_bank(index: reg_t);
begin
  if !bank[index] then
    error "bank operand is not the newest write of its register";
  end;
end;

function kind_thread(kind: 0..KINDS-1): thread_t;
begin
  return (kind < 3 ? 0 : 1);
end;

function decode(kind: 0..KINDS-1): request_t;
var request: request_t;
begin
  undefine request;
  request.thread := kind_thread(kind);
  request.src0_en := true;
  request.src1_en := false;
  request.dst_en := false;
  request.send := false;
  switch kind
  case 0:
    request.src0 := 0;
    request.src1_en := true;
    request.src1 := 3;
    request.dst_en := true;
    request.dst := 0;
  case 1:
    -- also stands for a store, which the port enters without its send bit
    -- when dst_en is low, exactly like a read with no destination
    request.src0 := 0;
    request.src1_en := true;
    request.src1 := 1;
    request.send := INJECT_FAULT = 4;
  case 2:
    request.src0 := 0;
    request.dst_en := true;
    request.dst := 1;
    request.send := true;
  case 3:
    request.src0 := 2;
    request.src1_en := true;
    request.src1 := 4;
    request.dst_en := true;
    request.dst := 2;
  case 4:
    request.src0_en := false;
    request.dst_en := true;
    request.dst := 2;
    request.send := true;
  end;
  if !request.src0_en then
    undefine request.src0;
  end;
  return request;
end;

-- a writeback to a register that is not pending is legal and is written
-- like any other. it is offered only while no granted request still has to
-- read that register, because the order against such a read is free.
function stray_allowed(index: reg_t): boolean;
begin
  return STRAY_WRITEBACKS
       & index < WRITTEN_REGS
       & !pending[index]
       & !(stage2.valid & ((stage2.request.src0_en & stage2.request.src0 = index)
                          | (stage2.request.src1_en & stage2.request.src1 = index)))
       & !(stage3.valid & stage3.late & stage3.request.src1 = index);
end;

function late_read(request: request_t): boolean;
begin
  return request.src0_en & request.src1_en & request.src0 != request.src1
       & bank_of(request.src0) = bank_of(request.src1);
end;

function reads_bank(request: request_t; b: bank_t): boolean;
begin
  return (request.src0_en & bank_of(request.src0) = b)
       | (request.src1_en & bank_of(request.src1) = b);
end;

function registers_free(request: request_t): boolean;
begin
  return (!request.src0_en | !pending[request.src0])
       & (!request.src1_en | !pending[request.src1])
       & (!request.dst_en | !pending[request.dst]);
end;

function candidate_valid(c: candidate_t): boolean;
begin
  if c < THREADS then
    return queue_count[c] > 0;
  elsif c = THREADS then
    return arrival_valid & (queue_count[arrival.thread] = 0 | INJECT_FAULT = 6);
  else
    return false;
  end;
end;

function candidate_request(c: candidate_t): request_t;
begin
  if c < THREADS then
    return queue[c][0];
  else
    return arrival;
  end;
end;

-- candidates from oldest to youngest. the arrival register was accepted at
-- the last edge, so it is younger than every queued request.
function candidate_at(rank: candidate_t): candidate_t;
var seen: array [thread_t] of boolean;
var position: candidate_t;
begin
  for t: thread_t do
    seen[t] := false;
  end;
  position := 0;
  for i: 0..THREADS*ISSUE_DEPTH-1 do
    if i < age_count then
      if !seen[age_order[i]] then
        seen[age_order[i]] := true;
        if position = rank then
          return age_order[i];
        end;
        position := position + 1;
      end;
    end;
  end;
  if position = rank then
    return THREADS;
  end;
  return THREADS+1;
end;

-- tag and drain conditions, which the arbiter takes from registers
function reservable(c: candidate_t; forced: boolean): boolean;
var request: request_t;
begin
  if !candidate_valid(c) then
    return false;
  end;
  if c < THREADS & held[c] then
    return false;
  end;
  request := candidate_request(c);
  return !forced & (!request.send | tag_count > 0);
end;

-- pending, tag and drain conditions of the check stage
function ready(c: candidate_t; forced: boolean): boolean;
var request: request_t;
begin
  if !candidate_valid(c) then
    return false;
  end;
  request := candidate_request(c);
  return !forced
       & registers_free(request)
       & (!request.send | tag_count > 0);
end;

-- the banks lie in different channels, so a request with both sources in
-- the channel of the late read also reads its bank
function meets_late_read(request: request_t): boolean;
begin
  return stage2.valid & late_read(stage2.request)
       & reads_bank(request, bank_of(stage2.request.src1));
end;

function may_go(c: candidate_t; forced: boolean): boolean;
begin
  if !ready(c, forced) then
    return false;
  end;
  return !meets_late_read(candidate_request(c));
end;

-- candidates younger than hold_rank that make a late read or take a tag
function held_back(rank: candidate_t; hold_rank: candidate_t; request: request_t): boolean;
begin
  return rank > hold_rank
       & ((late_read(request) & INJECT_FAULT != 9) | (request.send & INJECT_FAULT != 10));
end;

function cleared(request: request_t; edge_clear: array [reg_t] of boolean): boolean;
begin
  return (request.src0_en & edge_clear[request.src0])
       | (request.src1_en & edge_clear[request.src1])
       | (request.dst_en & edge_clear[request.dst]);
end;

-- a return waits behind every write-buffer entry of its register that is
-- not already being written
function oldest_return(busy: array [bank_t] of boolean): 0..CREDITS;
var blocked: boolean;
begin
  for i: 0..CREDITS-1 do
    if i < return_count & i != return_chosen then
      if !busy[bank_of(return_buffer[i].index)] then
        blocked := false;
        for j: slot_t do
          if j < write_count & j != write_chosen & write_buffer[j].index = return_buffer[i].index then
            blocked := true;
          end;
        end;
        if !blocked then
          return i;
        end;
      end;
    end;
  end;
  return CREDITS;
end;

function stage_loads(stage: stage_t): boolean;
begin
  return stage.valid & stage.request.send & stage.request.dst_en;
end;

function loads_out(): 0..8;
var count: 0..8;
begin
  count := 0;
  if stage_loads(stage2) then count := count + 1; end;
  if stage_loads(stage3) then count := count + 1; end;
  if stage_loads(stage4) then count := count + 1; end;
  if stage_loads(stage5) then count := count + 1; end;
  for r: reg_t do
    if returnable[r] then count := count + 1; end;
  end;
  return count;
end;

function stage_writes(stage: stage_t; index: reg_t): boolean;
begin
  return stage.valid & stage.request.dst_en & stage.request.dst = index;
end;

function writers(index: reg_t): 0..8;
var count: 0..8;
begin
  count := 0;
  if owed[index] then count := count + 1; end;
  if returnable[index] then count := count + 1; end;
  if clear_valid & clear_index = index then count := count + 1; end;
  if return_flight_valid & return_flight_index = index then count := count + 1; end;
  for i: 0..CREDITS-1 do
    if i < return_count & return_buffer[i].index = index then count := count + 1; end;
  end;
  if stage_writes(stage2, index) then count := count + 1; end;
  if stage_writes(stage3, index) then count := count + 1; end;
  if stage_writes(stage4, index) then count := count + 1; end;
  if stage_writes(stage5, index) then count := count + 1; end;
  return count;
end;

startstate "reset"
begin
  undefine arrival;
  undefine queue;
  undefine age_order;
  undefine stage2;
  undefine stage3;
  undefine stage4;
  undefine stage5;
  undefine write_buffer;
  undefine return_buffer;
  undefine clear_index;
  undefine return_flight_index;
  arrival_valid := false;
  age_count := 0;
  for t: thread_t do
    queue_count[t] := 0;
    held[t] := false;
    issue_ready[t] := true;
  end;
  clear_valid := false;
  stage2.valid := false;
  stage3.valid := false;
  stage4.valid := false;
  stage5.valid := false;
  write_count := 0;
  write_chosen := WB_DEPTH;
  wb_ready := true;
  return_count := 0;
  return_chosen := CREDITS;
  return_flight_valid := false;
  credit_pulse := false;
  credits := CREDITS;
  tag_count := 0;
  tag_flight := false;
  sends_outstanding := 0;
  late_waiter := THREADS;
  for r: reg_t do
    pending[r] := false;
    bank[r] := true;
    owed[r] := false;
    returnable[r] := false;
  end;
end;

-- thread 0 offers r0 and r3 into r0, r0 and r1 with no result or as a
-- store, and a load to r1 that reads r0. thread 1 offers r2 and r4 into r2,
-- which is a late read, and a load to r2. kind KINDS is an idle issue port.
ruleset kind: 0..KINDS; writeback: choice_t; launch: choice_t do
  rule "clock"
    (kind != KINDS -> issue_ready[kind_thread(kind)])
    & (writeback != REGS -> wb_ready & (owed[writeback] | stray_allowed(writeback)))
    & (launch != REGS -> credits > 0 & returnable[launch])
  ==>
  var forced: boolean;
  var candidate: candidate_t;
  var reserved: candidate_t;
  var granted: candidate_t;
  var head: request_t;
  var kept_bank: array [bank_t] of boolean;
  var read_bank: array [bank_t] of boolean;
  var write_bank: array [bank_t] of boolean;
  var next_write: 0..WB_DEPTH;
  var next_return: 0..CREDITS;
  var written: reg_t;
  var match: 0..WB_DEPTH;
  var next2: stage_t;
  var next3: stage_t;
  var pending_next: array [reg_t] of boolean;
  var edge_clear: array [reg_t] of boolean;
  var held_next: array [thread_t] of boolean;
  var found: boolean;
  var order: array [candidate_t] of candidate_t;
  var reserved_rank: candidate_t;
  var ready_rank: candidate_t;
  var hold_rank: candidate_t;
  var waiter: 0..THREADS;
  begin
    -- drain request from the ages at the start of the cycle
    forced := (write_count = WB_DEPTH & write_chosen = WB_DEPTH)
            | (write_count > 0 & write_buffer[0].age >= DRAIN_WAIT)
            | (return_count > 0 & return_buffer[0].age >= DRAIN_WAIT);

    -- the oldest ready head that met a late read meets the pending, tag and
    -- late-read conditions in the next cycle, unless that is a drain cycle
    if late_waiter != THREADS & !forced then
      if !may_go(late_waiter, forced) then
        error "the oldest ready head cannot go in the cycle after it met a late read";
      end;
    end;

    -- no bank is read and written in one cycle
    for b: bank_t do
      read_bank[b] := (stage2.valid & reads_bank(stage2.request, b))
                    | (stage3.valid & stage3.late & bank_of(stage3.request.src1) = b);
      write_bank[b] := (write_chosen != WB_DEPTH & bank_of(write_buffer[write_chosen].index) = b)
                     | (return_chosen != CREDITS & bank_of(return_buffer[return_chosen].index) = b);
      if read_bank[b] & write_bank[b] then
        error "a bank is read and written in one cycle";
      end;
    end;

    -- bank address and bypass match, cycle 2
    undefine next3;
    next3.valid := stage2.valid;
    if stage2.valid then
      next3.request.dst_en := stage2.request.dst_en;
      if stage2.request.dst_en then
        next3.request.dst := stage2.request.dst;
      end;
      next3.request.send := stage2.request.send;
      next3.late := late_read(stage2.request);
      next3.late_bypass := false;

      if stage2.request.src0_en then
        match := newest_match(stage2.request.src0);
        if match = WB_DEPTH then
          check_bank(stage2.request.src0);
        else
          check_bypass(stage2.request.src0, match);
        end;
      end;

      if stage2.request.src1_en then
        match := newest_match(stage2.request.src1);
        if match != WB_DEPTH then
          next3.late_bypass := next3.late;
          check_bypass(stage2.request.src1, match);
          if next3.late then
            next3.request.src1 := stage2.request.src1;
          end;
        elsif next3.late then
          next3.request.src1 := stage2.request.src1;
        else
          check_bank(stage2.request.src1);
        end;
      end;
    end;

    -- late read, cycle 3
    if stage3.valid & stage3.late & (!stage3.late_bypass | INJECT_FAULT = 1) then
      check_bank(stage3.request.src1);
    end;

    -- a held head cannot meet its pending check, which is what lets the
    -- arbiter pass over it
    for t: thread_t do
      if held[t] & queue_count[t] > 0 then
        if registers_free(queue[t][0]) then
          error "a held candidate meets its pending check";
        end;
      end;
    end;

    -- write arbiter: keep free the banks of the reserved candidate and of
    -- the late read in the next cycle
    for rank: candidate_t do
      order[rank] := candidate_at(rank);
    end;
    reserved := THREADS+1;
    reserved_rank := THREADS+1;
    for rank: candidate_t do
      candidate := order[rank];
      if reserved = THREADS+1 & candidate != THREADS+1 then
        if reservable(candidate, forced) then
          reserved := candidate;
          reserved_rank := rank;
        end;
      end;
    end;
    for b: bank_t do
      kept_bank[b] := (reserved != THREADS+1 & reads_bank(candidate_request(reserved), b))
                    | (stage2.valid & late_read(stage2.request) & bank_of(stage2.request.src1) = b);
    end;

    next_write := WB_DEPTH;
    next_return := CREDITS;
    if forced & INJECT_FAULT != 2 then
      next_return := oldest_return(kept_bank);
      if next_return != CREDITS then
        kept_bank[bank_of(return_buffer[next_return].index)] := true;
      end;
    end;
    for i: slot_t do
      if next_write = WB_DEPTH & i < write_count & i != write_chosen then
        if !kept_bank[bank_of(write_buffer[i].index)] then
          next_write := i;
        end;
      end;
    end;
    if next_write != WB_DEPTH then
      kept_bank[bank_of(write_buffer[next_write].index)] := true;
    end;
    if !forced | INJECT_FAULT = 2 then
      next_return := oldest_return(kept_bank);
    end;

    -- oldest ready head. while it meets the late read of the last grant, no
    -- younger late read or load goes, so none can renew the conflict or take
    -- the tag before it.
    ready_rank := THREADS+1;
    for rank: candidate_t do
      candidate := order[rank];
      if ready_rank = THREADS+1 & candidate < THREADS then
        if ready(candidate, forced) then
          ready_rank := rank;
        end;
      end;
    end;
    waiter := THREADS;
    hold_rank := THREADS+1;
    if ready_rank != THREADS+1 then
      if meets_late_read(queue[order[ready_rank]][0]) then
        waiter := order[ready_rank];
        hold_rank := ready_rank;
      end;
    end;

    -- check stage, cycle 1. the reserved candidate goes without the bank
    -- condition, which the bank check above then judges.
    granted := THREADS+1;
    if reserved != THREADS+1 then
      if may_go(reserved, forced) then
        if !held_back(reserved_rank, hold_rank, candidate_request(reserved)) then
          granted := reserved;
        end;
      end;
    end;
    for rank: candidate_t do
      candidate := order[rank];
      if granted = THREADS+1 & candidate != THREADS+1 then
        if may_go(candidate, forced) then
          head := candidate_request(candidate);
          if !held_back(rank, hold_rank, head) then
            found := false;
            for b: bank_t do
              if reads_bank(head, b)
                 & ((next_write != WB_DEPTH & bank_of(write_buffer[next_write].index) = b)
                    | (next_return != CREDITS & bank_of(return_buffer[next_return].index) = b)) then
                found := true;
              end;
            end;
            if !found | INJECT_FAULT = 5 then
              granted := candidate;
            end;
          end;
        end;
      end;
    end;

    -- order per thread
    if granted = THREADS & queue_count[arrival.thread] > 0 then
      error "a request is granted ahead of an older request of its thread";
    end;

    -- held marks from the clears at the edge that ends this cycle
    for r: reg_t do
      edge_clear[r] := (clear_valid & clear_index = r)
                     | (INJECT_FAULT != 8 & return_chosen != CREDITS
                        & return_buffer[return_chosen].index = r);
    end;
    for t: thread_t do
      held_next[t] := false;
      if queue_count[t] > 0 then
        candidate := t;
      elsif arrival_valid & arrival.thread = t then
        candidate := THREADS;
      else
        candidate := THREADS+1;
      end;
      if candidate != THREADS+1 & candidate != granted then
        head := candidate_request(candidate);
        held_next[t] := !registers_free(head) & !cleared(head, edge_clear);
      end;
    end;

    -- scoreboard
    for r: reg_t do
      pending_next[r] := pending[r];
    end;
    if clear_valid then
      pending_next[clear_index] := false;
    end;

    -- return write, chosen at the last edge
    if return_chosen != CREDITS then
      written := return_buffer[return_chosen].index;
      if !pending[written] then
        error "return writes a register that is not pending";
      end;
      bank[written] := true;
      pending_next[written] := false;
      if next_return != CREDITS & next_return > return_chosen then
        next_return := next_return - 1;
      end;
      for i: 0..CREDITS-2 do
        if i >= return_chosen & i + 1 < return_count then
          return_buffer[i] := return_buffer[i + 1];
        end;
      end;
      return_count := return_count - 1;
      undefine return_buffer[return_count];
    end;

    -- write buffer drain, chosen at the last edge
    if write_chosen != WB_DEPTH then
      bank[write_buffer[write_chosen].index] := write_buffer[write_chosen].current;
      if next_write != WB_DEPTH & next_write > write_chosen then
        next_write := next_write - 1;
      end;
      for i: 0..WB_DEPTH-2 do
        if i >= write_chosen & i + 1 < write_count then
          write_buffer[i] := write_buffer[i + 1];
        end;
      end;
      write_count := write_count - 1;
      undefine write_buffer[write_count];
    end;

    -- waiting ages
    for i: slot_t do
      if i < write_count then
        if write_buffer[i].age + 1 = WAIT_BOUND then
          error "write buffer entry waits too long";
        end;
        write_buffer[i].age := write_buffer[i].age + 1;
      end;
    end;
    for i: 0..CREDITS-1 do
      if i < return_count then
        if return_buffer[i].age + 1 = WAIT_BOUND then
          error "return waits too long";
        end;
        return_buffer[i].age := return_buffer[i].age + 1;
      end;
    end;

    -- writeback port
    clear_valid := writeback != REGS & owed[writeback];
    undefine clear_index;
    if writeback != REGS then
      for i: slot_t do
        if i < write_count & write_buffer[i].index = writeback then
          write_buffer[i].current := false;
        end;
      end;
      bank[writeback] := false;
      write_buffer[write_count].index := writeback;
      write_buffer[write_count].current := true;
      write_buffer[write_count].age := 0;
      write_count := write_count + 1;
      if owed[writeback] then
        clear_index := writeback;
        owed[writeback] := false;
      end;
    end;

    -- an entry chosen for the next cycle leaves at the edge that ends it,
    -- when a new writeback can take its slot
    wb_ready := write_count < WB_DEPTH | next_write != WB_DEPTH;

    -- return path
    if return_flight_valid then
      return_buffer[return_count].index := return_flight_index;
      return_buffer[return_count].age := 0;
      return_count := return_count + 1;
    end;
    return_flight_valid := launch != REGS;
    undefine return_flight_index;
    if launch != REGS then
      return_flight_index := launch;
      returnable[launch] := false;
      credits := credits - 1;
      sends_outstanding := sends_outstanding - 1;
    end;
    if credit_pulse then
      credits := credits + 1;
    end;
    credit_pulse := return_chosen != CREDITS;
    write_chosen := next_write;
    return_chosen := next_return;

    -- operands leave, cycle 5
    if stage5.valid & stage5.request.dst_en then
      if stage5.request.send then
        returnable[stage5.request.dst] := true;
      else
        owed[stage5.request.dst] := true;
      end;
    end;
    stage5 := stage4;
    stage4 := stage3;
    if stage4.valid then
      undefine stage4.request.src1;
      undefine stage4.late;
      undefine stage4.late_bypass;
    end;
    stage3 := next3;
    if INJECT_FAULT = 3 & stage2.valid & stage2.request.dst_en then
      pending_next[stage2.request.dst] := true;
    end;

    -- grant
    undefine next2;
    next2.valid := granted != THREADS+1;
    if granted != THREADS+1 then
      head := candidate_request(granted);
      next2.request := head;
      undefine next2.request.thread;
      if head.dst_en & INJECT_FAULT != 3 then
        pending_next[head.dst] := true;
      end;
      if head.send then
        tag_count := tag_count - 1;
        sends_outstanding := sends_outstanding + 1;
      end;
      if granted = THREADS then
        arrival_valid := false;
        undefine arrival;
      else
        for i: 0..ISSUE_DEPTH-2 do
          if i + 1 < queue_count[granted] then
            queue[granted][i] := queue[granted][i + 1];
          end;
        end;
        queue_count[granted] := queue_count[granted] - 1;
        undefine queue[granted][queue_count[granted]];
        found := false;
        for i: 0..THREADS*ISSUE_DEPTH-2 do
          if i < age_count & !found then
            found := age_order[i] = granted;
          end;
          if found & i + 1 < age_count then
            age_order[i] := age_order[i + 1];
          end;
        end;
        age_count := age_count - 1;
        undefine age_order[age_count];
      end;
    end;
    stage2 := next2;
    for r: reg_t do
      pending[r] := pending_next[r];
    end;

    -- an arrival that is not granted joins its thread's queue
    if arrival_valid then
      if queue_count[arrival.thread] = ISSUE_DEPTH then
        error "a thread's queue overflows";
      end;
      queue[arrival.thread][queue_count[arrival.thread]] := arrival;
      queue_count[arrival.thread] := queue_count[arrival.thread] + 1;
      age_order[age_count] := arrival.thread;
      age_count := age_count + 1;
      arrival_valid := false;
      undefine arrival;
    end;
    for t: thread_t do
      held[t] := held_next[t];
    end;
    late_waiter := waiter;

    -- issue port, cycle 0
    if kind != KINDS then
      arrival := decode(kind);
      arrival_valid := true;
    end;
    for t: thread_t do
      if INJECT_FAULT = 7 then
        issue_ready[t] := queue_count[t] < ISSUE_DEPTH;
      else
        issue_ready[t] := queue_count[t] + ((arrival_valid & arrival.thread = t) ? 1 : 0) <= 1;
      end;
    end;

    -- send tags from the top
    if tag_flight then
      tag_count := tag_count + 1;
    end;
    tag_flight := tag_count + sends_outstanding < TAGS;
  end;
end;

-- ownership
invariant "a pending bit has exactly one writer"
  forall r: reg_t do pending[r] -> writers(r) = 1 end;

invariant "no register has two writers"
  forall r: reg_t do writers(r) <= 1 end;

-- data and order
invariant "a read of every register returns its newest write"
  forall r: reg_t do read_register(r) end;

-- credits and tags
invariant "credits are conserved"
  credits + (return_flight_valid ? 1 : 0) + return_count + (credit_pulse ? 1 : 0) = CREDITS;

invariant "tags are conserved"
  tag_count + (tag_flight ? 1 : 0) + sends_outstanding <= TAGS;

invariant "every tag out is held by a load"
  sends_outstanding = loads_out();
