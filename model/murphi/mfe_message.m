-- Kabale-MFE reply, credit and reset messages

const
  DESTS: 2;
  LINES: 3;
  QUEUE_DEPTH: 2;
  LIMIT_MAX: 2;
  LIMIT_DEFAULT: 2;
  -- planted bug for make model-bad, 0 for none
  BUG: 0;

type
  dest_t: 0..DESTS - 1;
  line_t: scalarset(LINES);
  tag_t: scalarset(LINES + 1);
  bank_t: 0..1;
  beat_t: 0..1;
  credit_t: 0..LIMIT_MAX + 1;
  limit_t: 0..LIMIT_MAX;
  flight_t: 0..2 * LIMIT_MAX;
  mask_t: array [dest_t] of boolean;

  core_t: enum { IN_RESET, LOADING, RUNNING };
  source_t: enum { SEND_FIRST, SEND_SECOND, SEND_ORPHAN };

  entry_t: record
    line: line_t;
    tag: tag_t;
  end;

  queue_t: record
    count: 0..QUEUE_DEPTH;
    entry: array [0..QUEUE_DEPTH - 1] of entry_t;
    beat: beat_t;
  end;

  stored_t: record
    written: boolean;
    tag: tag_t;
  end;

  write_t: record
    valid: boolean;
    line: line_t;
    tag: tag_t;
  end;

  open_t: record
    valid: boolean;
    line: line_t;
    tag: tag_t;
  end;

  -- receiver on one egress link with its scoreboard
  link_t: record
    held: credit_t;
    returning: flight_t;
    count: 0..LINES;
    tag: array [0..LINES - 1] of tag_t;
    beat: beat_t;
  end;

var
  -- core
  core: core_t;
  second: boolean;
  open: open_t;
  free: array [line_t] of boolean;
  mask: array [line_t] of mask_t;
  arrival: array [0..LINES - 1] of line_t;
  arrivals: 0..LINES;
  bank: array [bank_t] of array [line_t] of stored_t;
  write: array [bank_t] of write_t;
  queue: array [dest_t] of queue_t;
  credit: array [dest_t] of credit_t;
  limit: limit_t;

  -- limit load handshake, core side
  core_request: boolean;
  core_acknowledge: boolean;
  sampled: boolean;
  sample: limit_t;
  repeat: boolean;

  -- ring node
  ring_limit: limit_t;
  ring_request: boolean;
  ring_acknowledge: boolean;
  load_copy: limit_t;
  reset_notice: boolean;
  acknowledged_value: limit_t;
  ring_reset_in_load: boolean;
  stale_load: boolean;

  -- resets may stop for good, so that a drain without one is also checked
  resets_on: boolean;

  -- source and links
  source: source_t;
  link: array [dest_t] of link_t;

function any(m: mask_t): boolean;
begin
  return exists d: dest_t do m[d] end;
end;

function tag_in_use(t: tag_t): boolean;
begin
  for d: dest_t do
    for i := 0 to LINES - 1 do
      if i < link[d].count then
        if link[d].tag[i] = t then
          return true;
        end;
      end;
    end;
  end;
  if open.valid then
    if open.tag = t then
      return true;
    end;
  end;
  return false;
end;

-- in_ready: a free line and room in every queue, whatever the beat
function ready(): boolean;
begin
  return core = RUNNING &
         (exists l: line_t do free[l] end) &
         (forall d: dest_t do queue[d].count < QUEUE_DEPTH end);
end;

function load_data(): limit_t;
begin
  if BUG = 2 then
    return ring_limit;
  end;
  return load_copy;
end;

procedure retire(l: line_t);
var
  j: 0..LINES;
begin
  free[l] := true;
  undefine mask[l];
  for b: bank_t do
    undefine bank[b][l];
  end;

  j := 0;
  for i := 0 to LINES - 1 do
    if i < arrivals then
      if arrival[i] != l then
        arrival[j] := arrival[i];
        j := j + 1;
      end;
    end;
  end;
  for i := 0 to LINES - 1 do
    if i >= j then
      undefine arrival[i];
    end;
  end;
  arrivals := j;
end;

function rank(l: line_t): 0..LINES;
begin
  for i := 0 to LINES - 1 do
    if i < arrivals then
      if arrival[i] = l then
        return i;
      end;
    end;
  end;
  error "queued line missing from the arrival order";
  return LINES;
end;

-- head on this bank with a credit, and not on the open line's second beat
function waiting(b: bank_t; d: dest_t): boolean;
begin
  if queue[d].count = 0 | queue[d].beat != b | credit[d] = 0 then
    return false;
  end;
  if b = 1 & open.valid & BUG != 1 then
    if open.line = queue[d].entry[0].line then
      return false;
    end;
  end;
  return true;
end;

procedure empty_engine();
begin
  second := false;
  open.valid := false;
  undefine open.line;
  undefine open.tag;
  for l: line_t do
    free[l] := true;
    undefine mask[l];
    for b: bank_t do
      undefine bank[b][l];
    end;
  end;
  undefine arrival;
  arrivals := 0;
  for b: bank_t do
    write[b].valid := false;
    undefine write[b].line;
    undefine write[b].tag;
  end;
  for d: dest_t do
    queue[d].count := 0;
    undefine queue[d].entry;
    queue[d].beat := 0;
    credit[d] := 0;
  end;
end;

procedure flush_receivers();
begin
  for d: dest_t do
    link[d].held := 0;
    link[d].count := 0;
    undefine link[d].tag;
    link[d].beat := 0;
  end;
end;

startstate "after power-up"
begin
  core := IN_RESET;
  empty_engine();
  undefine limit;
  core_request := false;
  core_acknowledge := false;
  sampled := false;
  undefine sample;
  repeat := false;

  ring_limit := LIMIT_DEFAULT;
  ring_request := false;
  ring_acknowledge := false;
  load_copy := LIMIT_DEFAULT;
  reset_notice := false;
  undefine acknowledged_value;
  ring_reset_in_load := false;
  stale_load := false;

  resets_on := true;
  source := SEND_FIRST;
  for d: dest_t do
    link[d].returning := 0;
  end;
  flush_receivers();
end;

-- ingress

ruleset mask0: boolean; mask1: boolean; tag: tag_t; line: line_t do
rule "first beat accepted"
  ready() & source = SEND_FIRST & !write[0].valid & !tag_in_use(tag) & free[line]
==>
var
  m: mask_t;
begin
  if second then
    error "first beat while the engine expects a second";
  end;
  m[0] := mask0;
  m[1] := mask1;
  source := SEND_SECOND;
  second := true;

  if any(m) then
    for d: dest_t do
      for i := 0 to QUEUE_DEPTH - 1 do
        if i < queue[d].count then
          if queue[d].entry[i].line = line then
            error "line reused while a copy is owed";
          end;
        end;
      end;
    end;
    free[line] := false;
    mask[line] := m;
    for b: bank_t do
      bank[b][line].written := false;
      undefine bank[b][line].tag;
    end;
    arrival[arrivals] := line;
    arrivals := arrivals + 1;

    write[0].valid := true;
    write[0].line := line;
    write[0].tag := tag;
    open.valid := true;
    open.line := line;
    open.tag := tag;

    for d: dest_t do
      if m[d] then
        if queue[d].count = QUEUE_DEPTH then
          error "pointer pushed into a full queue";
        end;
        queue[d].entry[queue[d].count].line := line;
        queue[d].entry[queue[d].count].tag := tag;
        queue[d].count := queue[d].count + 1;
        link[d].tag[link[d].count] := tag;
        link[d].count := link[d].count + 1;
      end;
    end;
  end;
end;
end;

rule "second beat accepted"
  ready() & source = SEND_SECOND & !write[1].valid
==>
begin
  if !second then
    error "second beat while the engine expects a first";
  end;
  source := SEND_FIRST;
  second := false;
  if open.valid then
    write[1].valid := true;
    write[1].line := open.line;
    write[1].tag := open.tag;
    open.valid := false;
    undefine open.line;
    undefine open.tag;
  end;
end;

-- The source was not reset with the core and presents the rest of its reply
-- with in_last set.
rule "orphan second beat offered"
  ready() & source = SEND_ORPHAN
==>
begin
  source := SEND_FIRST;
  if second then
    error "orphan beat while the engine expects a second";
  end;
  if BUG = 3 then
    second := true;
  end;
end;

-- banks

ruleset b: bank_t do
rule "bank write"
  write[b].valid
==>
begin
  if free[write[b].line] then
    error "beat written into a free line";
  end;
  if bank[b][write[b].line].written then
    error "beat written twice";
  end;
  bank[b][write[b].line].written := true;
  bank[b][write[b].line].tag := write[b].tag;
  write[b].valid := false;
  undefine write[b].line;
  undefine write[b].tag;
end;

rule "bank read"
  !write[b].valid & exists d: dest_t do waiting(b, d) end
==>
var
  eligible: mask_t;
  found: boolean;
  chosen: line_t;
  head: entry_t;
  data: tag_t;
begin
  for d: dest_t do
    eligible[d] := waiting(b, d);
  end;

  -- pick the oldest waiting reply
  found := false;
  for d: dest_t do
    if eligible[d] then
      if !found then
        chosen := queue[d].entry[0].line;
        found := true;
      elsif rank(queue[d].entry[0].line) < rank(chosen) then
        chosen := queue[d].entry[0].line;
      end;
    end;
  end;

  if found then
    if !bank[b][chosen].written then
      error "beat read before it was written";
    end;
    data := bank[b][chosen].tag;

    -- grant every head on that beat
    for d: dest_t do
      if eligible[d] then
        if queue[d].entry[0].line = chosen then
          head := queue[d].entry[0];
          if head.tag != data then
            error "beat data belongs to another reply";
          end;

          -- receiver checks the beat against its own sequence
          if link[d].count = 0 then
            error "beat delivered that no reply owes";
          end;
          if link[d].tag[0] != data | link[d].beat != b then
            error "beat out of order, duplicated or lost";
          end;
          if link[d].held = limit then
            error "beat sent without a credit";
          end;
          link[d].held := link[d].held + 1;
          credit[d] := credit[d] - 1;

          if b = 0 then
            link[d].beat := 1;
            queue[d].beat := 1;
          else
            link[d].beat := 0;
            for i := 0 to LINES - 1 do
              if i + 1 < link[d].count then
                link[d].tag[i] := link[d].tag[i + 1];
              else
                undefine link[d].tag[i];
              end;
            end;
            link[d].count := link[d].count - 1;

            queue[d].beat := 0;
            for i := 0 to QUEUE_DEPTH - 1 do
              if i + 1 < queue[d].count then
                queue[d].entry[i] := queue[d].entry[i + 1];
              else
                undefine queue[d].entry[i];
              end;
            end;
            queue[d].count := queue[d].count - 1;

            if !mask[chosen][d] then
              error "copy cleared twice";
            end;
            mask[chosen][d] := false;
          end;
        end;
      end;
    end;

    if b = 1 & !any(mask[chosen]) then
      retire(chosen);
    end;
  end;
end;
end;

-- egress links

ruleset d: dest_t do
rule "receiver frees a beat"
  link[d].held > 0
==>
begin
  link[d].held := link[d].held - 1;
  link[d].returning := link[d].returning + 1;
end;

rule "credit return arrives"
  link[d].returning > 0
==>
begin
  link[d].returning := link[d].returning - 1;
  if core = RUNNING then
    if credit[d] < limit then
      credit[d] := credit[d] + 1;
    end;
  end;
end;

-- A pulse with every credit home stands for a receiver that returns more
-- than it was sent. It must be dropped at the limit.
rule "extra credit return arrives"
  core = RUNNING & link[d].held = 0 & link[d].returning = 0 & credit[d] = limit
==>
begin
  if BUG = 4 then
    credit[d] := credit[d] + 1;
  end;
end;
end;

-- core reset

ruleset source_reset: boolean do
rule "core reset"
  resets_on & core != IN_RESET
==>
begin
  core := IN_RESET;
  empty_engine();
  flush_receivers();
  core_request := false;
  core_acknowledge := false;
  sampled := false;
  undefine sample;
  repeat := false;
  ring_reset_in_load := false;
  stale_load := false;

  if source = SEND_SECOND then
    if source_reset then
      source := SEND_FIRST;
    else
      source := SEND_ORPHAN;
    end;
  end;
end;
end;

rule "core reset ends"
  core = IN_RESET
==>
begin
  core := LOADING;
  core_request := true;
end;

-- limit load handshake

rule "ring sees the request level"
  ring_request != core_request
==>
begin
  ring_request := core_request;
end;

rule "ring acknowledges the request"
  ring_request & !ring_acknowledge
==>
begin
  ring_acknowledge := true;
  load_copy := ring_limit;
  acknowledged_value := load_data();
end;

rule "ring drops the acknowledge"
  !ring_request & ring_acknowledge
==>
begin
  ring_acknowledge := false;
  undefine acknowledged_value;
end;

-- The core samples the limit at the edge where it first sees the
-- acknowledge, so the sample and the synchronizer step are one event.
rule "core sees the acknowledge level"
  core != IN_RESET & core_acknowledge != ring_acknowledge
==>
begin
  core_acknowledge := ring_acknowledge;
  if core = LOADING & core_request & core_acknowledge then
    if isundefined(acknowledged_value) then
      error "limit sampled without an acknowledge";
    end;
    if load_data() != acknowledged_value then
      error "limit changed while the core sampled it";
    end;
    sample := load_data();
    sampled := true;
    core_request := false;
  end;
end;

-- A credit return sent before the core reset must arrive before the load
-- ends, because it would otherwise be counted against the reloaded limit.
rule "core ends the limit load"
  core = LOADING & !core_request & !core_acknowledge & sampled &
  (BUG = 5 | forall d: dest_t do link[d].returning = 0 end)
==>
begin
  sampled := false;
  if repeat then
    repeat := false;
    stale_load := false;
    undefine sample;
    core_request := true;
  else
    limit := sample;
    undefine sample;
    for d: dest_t do
      credit[d] := limit;
    end;
    core := RUNNING;
  end;
end;

rule "core sees the ring reset"
  reset_notice
==>
begin
  reset_notice := false;
  if core = LOADING then
    repeat := true;
  end;
end;

-- ring registers

rule "ring reset"
  resets_on &
  (ring_limit != LIMIT_DEFAULT | ring_request | ring_acknowledge | core = LOADING)
==>
begin
  ring_limit := LIMIT_DEFAULT;
  ring_request := false;
  ring_acknowledge := false;
  reset_notice := true;
  if core = LOADING then
    ring_reset_in_load := true;
    if sampled then
      stale_load := true;
    end;
  end;
end;

ruleset value: limit_t do
rule "ring writes a credit limit"
  ring_limit != value & (value > 0 | BUG = 6)
==>
begin
  ring_limit := value;
end;
end;

rule "resets stop"
  resets_on
==>
begin
  resets_on := false;
end;

-- checks

invariant "queue and scoreboard agree"
  forall d: dest_t do queue[d].count = link[d].count end;

invariant "credits in use never exceed the limit"
  core != RUNNING |
  forall d: dest_t do
    credit[d] + link[d].held + link[d].returning <= limit
  end;

liveness "every owed copy is delivered and every credit comes home"
  !resets_on & core = RUNNING &
  forall d: dest_t do
    link[d].count = 0 & link[d].held = 0 & link[d].returning = 0 &
    credit[d] = limit
  end;

cover "one read granted to both links"
  forall d: dest_t do queue[d].count > 0 & queue[d].beat = 0 & credit[d] > 0 end &
  queue[0].entry[0].line = queue[1].entry[0].line;

cover "two heads on different lines of one bank"
  forall d: dest_t do queue[d].count > 0 & credit[d] > 0 end &
  queue[0].beat = queue[1].beat &
  queue[0].entry[0].line != queue[1].entry[0].line;

cover "write blocks a waiting head"
  write[0].valid & exists d: dest_t do
    queue[d].count > 0 & queue[d].beat = 0 & credit[d] > 0
  end;

cover "head waits on the open line"
  open.valid & exists d: dest_t do
    queue[d].count > 0 & queue[d].beat = 1 & queue[d].entry[0].line = open.line
  end;

cover "every line in use"
  forall l: line_t do !free[l] end;

cover "queue full"
  exists d: dest_t do queue[d].count = QUEUE_DEPTH end;

cover "credit return dropped in reset or load"
  core != RUNNING & exists d: dest_t do link[d].returning > 0 end;

cover "orphan beat after a core reset"
  source = SEND_ORPHAN & core = RUNNING;

cover "ring reset in a limit load keeps the limit sampled before it"
  core = RUNNING & stale_load & limit != LIMIT_DEFAULT;

cover "ring reset in a limit load repeats the load"
  core = RUNNING & ring_reset_in_load & !stale_load;

cover "ring reset under traffic"
  core = RUNNING & reset_notice & exists d: dest_t do link[d].count > 0 end;
