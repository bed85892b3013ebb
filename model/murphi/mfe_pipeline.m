-- Kabale-MFE allocation pipeline

const
  DESTS: 2;
  LINES: 5;
  QUEUE_DEPTH: 2;
  LIMIT: 2;
  -- Pick ages count one stored reply per epoch. Steps saturate at 1 and
  -- ages at 3, because wider fields multiply the states of the liveness proof.
  EPOCH: 1;
  STEP_MAX: 1;
  AGE_MAX: 3;
  -- planted bug for make model-bad, 0 for none
  BUG: 0;
  -- open pick for make model-free-pick
  FREE_PICK: false;

type
  dest_t: 0..DESTS - 1;
  line_t: scalarset(LINES);
  bank_t: 0..1;
  beat_t: 0..1;
  credit_t: 0..LIMIT;
  depth_t: 0..QUEUE_DEPTH;
  epoch_t: 0..EPOCH - 1;
  step_t: 0..STEP_MAX;
  age_t: 0..AGE_MAX;
  waiting_t: 0..QUEUE_DEPTH + 3;
  owed_t: 0..LINES;
  kind_t: enum { EMPTY, FIRST, SECOND };
  mask_t: array [dest_t] of boolean;

  slot_t: record
    valid: boolean;
    line: line_t;
  end;

  head_t: record
    valid: boolean;
    line: line_t;
    beat: beat_t;
  end;

  -- pointer queue: head and next registers, then the macro. Every entry
  -- behind the head keeps its step, the epochs ended between the push
  -- before it and its own.
  queue_t: record
    head: head_t;
    next: slot_t;
    next_step: step_t;
    count: depth_t;
    entry: array [0..QUEUE_DEPTH - 1] of line_t;
    step: array [0..QUEUE_DEPTH - 1] of step_t;
    reading: boolean;
    landing: line_t;
    landing_step: step_t;
    epochs: step_t;
    age: age_t;
  end;

  capture_t: record
    kind: kind_t;
    line: line_t;
    mask: mask_t;
  end;

  open_t: record
    valid: boolean;
    line: line_t;
    captured: boolean;
  end;

  write_t: record
    valid: boolean;
    bank: bank_t;
    line: line_t;
  end;

  grant_t: record
    valid: boolean;
    line: line_t;
    dest: mask_t;
  end;

  queues_t: array [dest_t] of queue_t;

  -- receiver scoreboard: replies owed, oldest first
  expect_t: record
    count: owed_t;
    line: array [0..LINES - 1] of line_t;
    beat: beat_t;
  end;

  state_t: record
    ready: boolean;
    second: boolean;
    capture: capture_t;
    open: open_t;
    write: write_t;
    next_line: slot_t;
    epoch: epoch_t;
    fuller: boolean;
    free: array [line_t] of boolean;
    mask: array [line_t] of mask_t;
    written: array [bank_t] of array [line_t] of boolean;
    queue: queues_t;
    grant: array [bank_t] of grant_t;
    credit: array [dest_t] of credit_t;
    held: array [dest_t] of credit_t;
    expect: array [dest_t] of expect_t;
  end;

var
  s: state_t;

function any(m: mask_t): boolean;
begin
  return exists d: dest_t do m[d] end;
end;

function owes(e: expect_t; l: line_t): boolean;
begin
  for i := 0 to LINES - 1 do
    if i < e.count then
      if e.line[i] = l then
        return true;
      end;
    end;
  end;
  return false;
end;

-- Count the replies waiting in a queue, head included
function waiting(q: queue_t): waiting_t;
var
  total: waiting_t;
begin
  total := q.count;
  if q.head.valid then
    total := total + 1;
  end;
  if q.next.valid then
    total := total + 1;
  end;
  if BUG = 4 & q.reading then
    total := total + 1;
  end;
  return total;
end;

-- Step of the entry that takes the head's place
function behind(q: queue_t): step_t;
begin
  if q.next.valid then
    return q.next_step;
  end;
  if BUG = 4 & q.reading then
    return q.landing_step;
  end;
  return q.step[0];
end;

-- Order the links by head age, then by the queue counts of the last edge
-- On equal ages the queue that held more replies at the last edge goes
-- first, and link 0 on equal counts, as the rank flop of the allocator
-- gives it. FREE_PICK replaces the order by a choice at every edge.
function before(j: dest_t; d: dest_t; choice: boolean): boolean;
begin
  if FREE_PICK then
    return (j < d) = choice;
  end;
  if BUG = 6 then
    return s.queue[j].age >= s.queue[d].age;
  end;
  if s.queue[j].age != s.queue[d].age then
    return s.queue[j].age > s.queue[d].age;
  end;
  if j < d | BUG = 7 then
    return s.fuller;
  end;
  return !s.fuller;
end;

-- Tell whether a head can be granted at the coming edge
function grantable(t: state_t; d: dest_t): boolean;
var
  bank: bank_t;
begin
  if !t.queue[d].head.valid | t.credit[d] = 0 then
    return false;
  end;
  bank := t.queue[d].head.beat;

  -- keep the bank that is written at the read edge
  if BUG != 1 then
    if (bank = 0 & t.capture.kind = FIRST) | (bank = 1 & t.capture.kind = SECOND) then
      return false;
    end;
  end;

  -- hold a second beat until its line's second beat is captured
  if bank = 1 & t.open.valid & !t.open.captured & BUG != 2 then
    return t.open.line != t.queue[d].head.line;
  end;
  return true;
end;

function pick_ok(p: line_t): boolean;
begin
  if s.next_line.valid & s.capture.kind != FIRST then
    return p = s.next_line.line;
  end;
  if exists l: line_t do s.free[l] end then
    return s.free[p];
  end;
  return true;
end;

procedure deliver(var n: state_t; d: dest_t; l: line_t; beat: beat_t);
begin
  if n.expect[d].count = 0 then
    error "copy delivered that is not owed";
  end;
  if n.expect[d].line[0] != l | n.expect[d].beat != beat then
    error "copy out of order or duplicated";
  end;
  if n.held[d] = LIMIT then
    error "beat sent without a credit";
  end;
  n.held[d] := n.held[d] + 1;

  if beat = 0 then
    n.expect[d].beat := 1;
  else
    n.expect[d].beat := 0;
    for i := 0 to LINES - 1 do
      if i + 1 < n.expect[d].count then
        n.expect[d].line[i] := n.expect[d].line[i + 1];
      else
        undefine n.expect[d].line[i];
      end;
    end;
    n.expect[d].count := n.expect[d].count - 1;
  end;
end;

ruleset offer: 0..2; mask0: boolean; mask1: boolean;
        return0: boolean; return1: boolean; choice: boolean; pick: line_t do
rule "clock edge"
  (s.ready | offer = 0) &
  ((offer = 1 & !s.second) | (!mask0 & !mask1)) &
  (!return0 | s.held[0] > 0) &
  (!return1 | s.held[1] > 0) &
  (!choice | FREE_PICK) &
  pick_ok(pick)
==>
var
  n: state_t;
  in_mask: mask_t;
  returned: mask_t;
  eligible: mask_t;
  granted: mask_t;
  beaten: boolean;
  found: boolean;
  chosen: line_t;
  count: -1..LIMIT + 1;
  pushing: boolean;
  pushed: line_t;
  push: boolean;
  placed: boolean;
  vacant: boolean;
  available: 0..LINES + 1;
  occupied: waiting_t;
  margin: -2..LINES + 1;
  epoch_end: boolean;
  popped: boolean;
  empty: boolean;
  older: -STEP_MAX..AGE_MAX + 1;
begin
  n := s;
  in_mask[0] := mask0;
  in_mask[1] := mask1;
  returned[0] := return0;
  returned[1] := return1;

  -- take credit returns at the receivers
  for d: dest_t do
    if returned[d] then
      n.held[d] := s.held[d] - 1;
    end;
  end;

  -- read the banks named by the grant flops
  for b: bank_t do
    if s.grant[b].valid then
      if s.write.valid & s.write.bank = b then
        error "bank read and written at one edge";
      end;
      if !s.written[b][s.grant[b].line] then
        error "beat read before it was written";
      end;
      for d: dest_t do
        if s.grant[b].dest[d] then
          deliver(n, d, s.grant[b].line, b);
        end;
      end;
    end;
  end;

  -- write the beat in the write stage
  if s.write.valid then
    if s.free[s.write.line] then
      error "beat written into a free line";
    end;
    n.written[s.write.bank][s.write.line] := true;
  end;

  -- find the eligible heads
  for d: dest_t do
    eligible[d] := grantable(s, d);
    granted[d] := false;
  end;

  -- pick per bank the head that no other eligible head of the bank is
  -- ahead of, and grant every head on that beat
  for b: bank_t do
    found := false;
    for d: dest_t do
      if eligible[d] & s.queue[d].head.beat = b then
        beaten := exists j: dest_t do
          j != d & eligible[j] & s.queue[j].head.beat = b & before(j, d, choice)
        end;
        if !beaten then
          if found then
            error "two heads win one bank";
          end;
          chosen := s.queue[d].head.line;
          found := true;
        end;
      end;
    end;

    if found then
      n.grant[b].valid := true;
      n.grant[b].line := chosen;
      for d: dest_t do
        n.grant[b].dest[d] := false;
        if eligible[d] & s.queue[d].head.beat = b then
          if s.queue[d].head.line = chosen then
            n.grant[b].dest[d] := true;
            granted[d] := true;
            if b = 1 then
              if !s.mask[chosen][d] then
                error "mask bit cleared twice";
              end;
              n.mask[chosen][d] := false;
            end;
          end;
        end;
      end;
    else
      n.grant[b].valid := false;
      undefine n.grant[b].line;
      undefine n.grant[b].dest;
    end;
  end;

  -- update the credit counters
  for d: dest_t do
    count := s.credit[d];
    if granted[d] then
      count := count - 1;
    end;
    if returned[d] then
      count := count + 1;
    end;
    if count > LIMIT then
      error "credit counter above its limit";
    end;
    n.credit[d] := count;
  end;

  -- retire lines whose mask cleared
  for l: line_t do
    if any(s.mask[l]) & (!any(n.mask[l]) | (BUG = 3 & n.mask[l] != s.mask[l])) then
      n.free[l] := true;
    end;
  end;

  -- write the mask row, push the pointer, open the line
  pushing := false;
  if s.capture.kind = FIRST then
    if !s.next_line.valid then
      error "first beat accepted without a free line";
    end;
    pushed := s.next_line.line;
    pushing := true;

    for d: dest_t do
      if owes(s.expect[d], pushed) then
        error "line reused while a copy is owed";
      end;
    end;
    for b: bank_t do
      if s.grant[b].valid then
        if s.grant[b].line = pushed then
          error "line reused while a read is in flight";
        end;
      end;
    end;

    n.mask[pushed] := s.capture.mask;
    n.written[0][pushed] := false;
    n.written[1][pushed] := false;

    n.open.valid := true;
    n.open.line := pushed;
    n.open.captured := false;

    n.write.valid := true;
    n.write.bank := 0;
    n.write.line := pushed;

    for d: dest_t do
      if s.capture.mask[d] then
        if n.expect[d].count = LINES then
          error "scoreboard overflow";
        end;
        n.expect[d].line[n.expect[d].count] := pushed;
        n.expect[d].count := n.expect[d].count + 1;
      end;
    end;
  elsif s.capture.kind = SECOND then
    n.write.valid := true;
    n.write.bank := 1;
    n.write.line := s.capture.line;
    n.open.valid := false;
    undefine n.open.line;
    undefine n.open.captured;
  else
    n.write.valid := false;
    undefine n.write.bank;
    undefine n.write.line;
  end;

  -- count stored replies into epochs
  epoch_end := pushing & s.epoch = EPOCH - 1;
  if pushing then
    n.epoch := (s.epoch + 1) % EPOCH;
  end;

  -- capture the ingress beat and apply the framing rule
  n.capture.kind := EMPTY;
  undefine n.capture.line;
  undefine n.capture.mask;
  if offer != 0 then
    if !s.second then
      if offer = 1 then
        n.second := true;
        if any(in_mask) then
          n.capture.kind := FIRST;
          n.capture.mask := in_mask;
        end;
      end;
    else
      n.second := false;
      if s.capture.kind = FIRST then
        n.capture.kind := SECOND;
        n.capture.line := pushed;
        n.open.captured := true;
      elsif s.open.valid then
        n.capture.kind := SECOND;
        n.capture.line := s.open.line;
        n.open.captured := true;
      end;
    end;
  end;

  -- reload the next-line register
  if pushing | !s.next_line.valid then
    if exists l: line_t do s.free[l] end then
      n.next_line.valid := true;
      n.next_line.line := pick;
      n.free[pick] := false;

    else
      n.next_line.valid := false;
      undefine n.next_line.line;
    end;
  end;

  -- advance the pointer queues
  for d: dest_t do
    alias q: s.queue[d]; nq: n.queue[d] do
      push := pushing & s.capture.mask[d];
      placed := false;
      vacant := !q.head.valid | (granted[d] & q.head.beat = 1);

      if granted[d] & q.head.beat = 0 then
        nq.head.beat := 1;
      elsif vacant then
        if q.next.valid then
          nq.head.valid := true;
          nq.head.line := q.next.line;
          nq.head.beat := 0;
        elsif push & q.count = 0 then
          nq.head.valid := true;
          nq.head.line := pushed;
          nq.head.beat := 0;
          placed := true;
        else
          nq.head.valid := false;
          undefine nq.head.line;
          undefine nq.head.beat;
        end;
      end;

      if !q.next.valid | vacant then
        if q.reading & BUG = 4 then
          nq.next.valid := true;
          nq.next.line := q.landing;
          nq.next_step := q.landing_step;
          undefine nq.landing;
          undefine nq.landing_step;
        elsif q.reading then
          nq.next.valid := true;
          nq.next.line := q.entry[0];
          nq.next_step := q.step[0];
          for i := 0 to QUEUE_DEPTH - 1 do
            if i + 1 < q.count then
              nq.entry[i] := q.entry[i + 1];
              nq.step[i] := q.step[i + 1];
            else
              undefine nq.entry[i];
              undefine nq.step[i];
            end;
          end;
          nq.count := q.count - 1;
        elsif push & !placed & q.count = 0 then
          nq.next.valid := true;
          nq.next.line := pushed;
          nq.next_step := q.epochs;
          placed := true;
        else
          nq.next.valid := false;
          undefine nq.next.line;
          undefine nq.next_step;
        end;
      end;

      if push & !placed then
        if nq.count = QUEUE_DEPTH then
          error "push into a full queue";
        end;
        nq.entry[nq.count] := pushed;
        nq.step[nq.count] := q.epochs;
        nq.count := nq.count + 1;
      end;

      -- Read the macro ahead when the next register may empty at the
      -- coming edge. A read that lands on a full next register is dropped
      -- and the entry stays in the macro, because the read pointer only
      -- moves when the data is taken.
      nq.reading := !q.reading & !push & q.count > 0 &
                    (!q.next.valid | (q.head.valid & q.head.beat = 1));

      if BUG = 4 then
        if q.reading & q.next.valid & !vacant then
          error "macro read data lost";
        end;
        nq.reading := !q.reading & !push & q.count > 0 & !q.next.valid;
        if nq.reading then
          nq.landing := nq.entry[0];
          nq.landing_step := nq.step[0];
          for i := 0 to QUEUE_DEPTH - 1 do
            if i + 1 < nq.count then
              nq.entry[i] := nq.entry[i + 1];
              nq.step[i] := nq.step[i + 1];
            else
              undefine nq.entry[i];
              undefine nq.step[i];
            end;
          end;
          nq.count := nq.count - 1;
        end;
      end;

      -- count the epochs since the last push, up to STEP_MAX
      if push then
        nq.epochs := epoch_end ? 1 : 0;
      elsif epoch_end & q.epochs < STEP_MAX then
        nq.epochs := q.epochs + 1;
      end;

      -- Age the head by every epoch that ends, and step it back by the
      -- entry that takes its place. The model's head can stay empty for a
      -- cycle while an older entry is still on its way out of the macro, so
      -- the age then belongs to that entry and is not restarted. A pop with
      -- a step of 0 at an epoch end keeps an age at AGE_MAX. FREE_PICK has
      -- no use for the ages and keeps them at 0.
      if !FREE_PICK then
        empty := !q.head.valid & !q.next.valid & q.count = 0 & !q.reading;
        popped := granted[d] & q.head.beat = 1;
        older := q.age;
        if epoch_end then
          older := older + 1;
        end;
        if empty | (popped & !q.next.valid & q.count = 0 & !q.reading) then
          nq.age := epoch_end ? 1 : 0;
        else
          if popped then
            older := older - behind(q);
          end;
          if older < 0 then
            nq.age := 0;
          elsif older > AGE_MAX then
            nq.age := AGE_MAX;
          else
            nq.age := older;
          end;
        end;
      end;
    end;
  end;

  -- load in_ready from registered state only. A stored first beat in the
  -- capture flops needs its line and queue entry; of the beat taken at this
  -- edge and the one after it at most one is a stored first beat, so one
  -- more of each covers both. With in_ready at 0 and a second beat due, the
  -- beat after this edge is that second beat and needs neither.
  available := 0;
  if s.next_line.valid then
    available := 1;
  end;
  for l: line_t do
    if s.free[l] then
      available := available + 1;
    end;
  end;
  margin := available;
  if s.capture.kind = FIRST then
    margin := margin - 1;
  end;
  n.ready := margin >= 1;
  for d: dest_t do
    occupied := waiting(s.queue[d]);
    margin := QUEUE_DEPTH + 2 - occupied;
    if s.capture.kind = FIRST then
      if s.capture.mask[d] then
        margin := margin - 1;
      end;
    end;
    if margin < 1 & BUG != 5 then
      n.ready := false;
    end;
  end;
  if !s.ready & s.second then
    n.ready := true;
  end;

  -- Load the rank from the registered queue counts, as the allocator's
  -- flop is loaded, so that the next pick sees counts one edge older than
  -- its ages
  n.fuller := waiting(s.queue[0]) >= waiting(s.queue[1]);

  s := n;
end;
end;

startstate "idle after the limit load"
begin
  s.ready := false;
  s.second := false;
  s.capture.kind := EMPTY;
  undefine s.capture.line;
  undefine s.capture.mask;
  s.open.valid := false;
  undefine s.open.line;
  undefine s.open.captured;
  s.write.valid := false;
  undefine s.write.bank;
  undefine s.write.line;
  s.next_line.valid := false;
  undefine s.next_line.line;
  s.epoch := 0;
  s.fuller := true;
  for l: line_t do
    s.free[l] := true;
    for d: dest_t do
      s.mask[l][d] := false;
    end;
    for b: bank_t do
      s.written[b][l] := true;
    end;
  end;
  for d: dest_t do
    s.queue[d].head.valid := false;
    undefine s.queue[d].head.line;
    undefine s.queue[d].head.beat;
    s.queue[d].next.valid := false;
    undefine s.queue[d].next.line;
    undefine s.queue[d].next_step;
    s.queue[d].count := 0;
    undefine s.queue[d].entry;
    undefine s.queue[d].step;
    s.queue[d].reading := false;
    undefine s.queue[d].landing;
    undefine s.queue[d].landing_step;
    s.queue[d].epochs := 0;
    s.queue[d].age := 0;
    s.credit[d] := LIMIT;
    s.held[d] := 0;
    s.expect[d].count := 0;
    undefine s.expect[d].line;
    s.expect[d].beat := 0;
  end;
  for b: bank_t do
    s.grant[b].valid := false;
    undefine s.grant[b].line;
    undefine s.grant[b].dest;
  end;
end;

liveness "every owed copy can be delivered"
  forall d: dest_t do s.expect[d].count = 0 end;

-- collisions the model must reach
cover "two heads on different lines of one bank"
  s.queue[0].head.valid & s.queue[1].head.valid &
  s.queue[0].head.beat = s.queue[1].head.beat &
  s.queue[0].head.line != s.queue[1].head.line &
  s.credit[0] > 0 & s.credit[1] > 0;

cover "one read granted to both links"
  exists b: bank_t do s.grant[b].valid & s.grant[b].dest[0] & s.grant[b].dest[1] end;

cover "two heads of one bank with equal ages"
  s.queue[0].head.valid & s.queue[1].head.valid &
  s.queue[0].head.beat = s.queue[1].head.beat &
  s.queue[0].head.line != s.queue[1].head.line &
  s.credit[0] > 0 & s.credit[1] > 0 &
  s.queue[0].age = s.queue[1].age;

cover "equal ages on one bank, link 1 first by its queue count"
  grantable(s, 0) & grantable(s, 1) &
  s.queue[0].head.beat = s.queue[1].head.beat &
  s.queue[0].head.line != s.queue[1].head.line &
  s.queue[0].age = s.queue[1].age & !s.fuller;

cover "both banks read at one edge"
  s.grant[0].valid & s.grant[1].valid;

cover "head waits on the open line"
  exists d: dest_t do
    s.queue[d].head.valid & s.queue[d].head.beat = 1 & s.open.valid &
    !s.open.captured & s.credit[d] > 0
  end &
  exists d: dest_t do s.queue[d].head.valid & s.queue[d].head.line = s.open.line end;

cover "head blocked by the write"
  s.capture.kind = FIRST &
  exists d: dest_t do
    s.queue[d].head.valid & s.queue[d].head.beat = 0 & s.credit[d] > 0
  end;

cover "pointer held in the macro"
  exists d: dest_t do s.queue[d].count = QUEUE_DEPTH end;

cover "every line in use"
  !s.next_line.valid & forall l: line_t do !s.free[l] end;

cover "in_ready low for queue room"
  !s.ready & s.next_line.valid &
  exists l: line_t do s.free[l] end;
