const
  BEATS: 4;
  DEPTH: 2;                       -- reads the memory holds

type
  Line: scalarset(2);
  Value: 0..1;
  Beat: 0..BEATS-1;
  Phase: enum { Idle, Writeback, FillRequest, FillWait };
  Point: enum { Twice, Drain, IdleDirty, WritebackStart, WritebackBeats,
                FillOffered, FillOwed, FillBeats, Other };

  Read: record
    addr: Line;
    data: Value;                  -- memory line when the read was accepted
    own: boolean;                 -- ghost: the open fill's own read
  end;

var
  -- SLICE, all cleared by reset
  in_reset: boolean;
  idle_seen: boolean;             -- mem_idle seen high since reset
  phase: Phase;
  cache: record valid: boolean; tag: Line; dirty: boolean; data: Value; end;
  miss: record addr: Line; write: boolean; wdata: Value; end;
  beat: Beat;                     -- next writeback beat or next fill beat
  fill_data: Value;
  fill_expect: Value;             -- ghost
  fill_good: boolean;             -- ghost

  -- MEMORY
  line: array [Line] of Value;
  queue: array [0..DEPTH-1] of Read;
  count: 0..DEPTH;
  sent: Beat;                     -- beats of the head read already sent
  burst: record open: boolean; addr: Line; next: Beat; data: Value; end;

  -- CHECKER
  armed: boolean;                 -- resets still possible
  just_reset: boolean;            -- no event since the last reset ended
  reset_point: Point;             -- where the last reset hit

procedure ClearFill();
begin
  undefine beat;
  undefine fill_data;
  undefine fill_expect;
  undefine fill_good;
end;

procedure Abandon();
begin
  burst.open := false;
  undefine burst.addr;
  undefine burst.next;
  undefine burst.data;
end;

procedure Event();
begin
  just_reset := false;
  undefine reset_point;
end;

-- mem_idle is high exactly when no accepted read has beats left to send.
function MemIdle(): boolean;
begin
  return count = 0;
end;

startstate "power-on"
  in_reset := false;
  idle_seen := false;
  phase := Idle;
  cache.valid := false;
  undefine cache.tag;
  undefine cache.dirty;
  undefine cache.data;
  undefine miss;
  ClearFill();
  for a: Line do
    line[a] := 0;
  endfor;
  undefine queue;
  count := 0;
  undefine sent;
  Abandon();
  armed := true;
  just_reset := false;
  undefine reset_point;
endstartstate;

-- REQUEST PORT
-- A read carries no write data, so only one value of it is explored.
ruleset a: Line; write: boolean; value: Value do
  rule "request"
    !in_reset & phase = Idle & (write | value = 0)
  ==>
  begin
    if just_reset then
      cover "miss at once after reset, read still owed" count > 0;
      cover "miss at once after reset, write burst unfinished" burst.open;
      cover "miss at once after two resets in a row" reset_point = Twice;
      cover "miss at once after reset during the drain" reset_point = Drain;
      cover "miss at once after reset idle with a dirty line"
        reset_point = IdleDirty;
      cover "miss at once after reset before writeback beat 0"
        reset_point = WritebackStart;
      cover "miss at once after reset between writeback beats"
        reset_point = WritebackBeats;
      cover "miss at once after reset with fill read offered"
        reset_point = FillOffered;
      cover "miss at once after reset between fill read and response"
        reset_point = FillOwed;
      cover "miss at once after reset between fill beats"
        reset_point = FillBeats;
    endif;
    Event();

    if cache.valid & cache.tag = a then
      if write then
        cache.data := value;
        cache.dirty := true;
      endif;
    else
      miss.addr := a;
      miss.write := write;
      if write then
        miss.wdata := value;
      else
        undefine miss.wdata;
      endif;
      if cache.valid & cache.dirty then
        phase := Writeback;
        beat := 0;
      else
        phase := FillRequest;
      endif;
    endif;
  end;
endruleset;

-- MEM_IDLE SAMPLE
-- The slice registers mem_idle, so the flag is set one step after it is
-- seen and never feeds mem_req_valid combinationally.
rule "see mem_idle"
  !in_reset & !idle_seen & MemIdle()
==>
begin
  idle_seen := true;
end;

-- MEMORY REQUEST CHANNEL
rule "accept writeback beat"
  !in_reset & phase = Writeback
==>
begin
  Event();

  if beat = 0 then
    burst.open := true;
    burst.addr := cache.tag;
    burst.next := 1;
    burst.data := cache.data;
  else
    assert burst.open & burst.addr = cache.tag & burst.next = beat
      & burst.data = cache.data "write beat out of order";
    if beat = BEATS-1 then
      line[burst.addr] := burst.data;
      Abandon();
    else
      burst.next := burst.next + 1;
    endif;
  endif;

  if beat = BEATS-1 then
    undefine beat;
    phase := FillRequest;
  else
    beat := beat + 1;
  endif;
end;

-- No fill read goes out after a reset until mem_idle has been seen high,
-- so every stale beat has drained before the slice's own read is accepted.
rule "accept fill read"
  !in_reset & phase = FillRequest & idle_seen & count < DEPTH
==>
begin
  Event();

  if burst.open then
    Abandon();
  endif;
  queue[count].addr := miss.addr;
  queue[count].data := line[miss.addr];
  queue[count].own := true;
  if count = 0 then
    sent := 0;
  endif;
  count := count + 1;

  phase := FillWait;
  beat := 0;
  fill_expect := line[miss.addr];
  fill_good := true;
end;

-- MEMORY RESPONSE CHANNEL
-- mem_resp_ready is low in reset and high otherwise. A beat that comes
-- while no own read is open is dropped.
rule "response beat"
  !in_reset & count > 0
==>
begin
  Event();
  cover "stale beat dropped while a miss waits" phase = FillRequest;

  if phase = FillWait then
    assert queue[0].addr = miss.addr & sent = beat "unexpected response beat";
    assert queue[0].own "response out of order";
    if queue[0].data != fill_expect | sent != beat then
      fill_good := false;
    endif;
    fill_data := queue[0].data;
    if beat = BEATS-1 then
      assert fill_good "fill data differs from memory";
      cache.valid := true;
      cache.tag := miss.addr;
      cache.dirty := miss.write;
      if miss.write then
        cache.data := miss.wdata;
      else
        cache.data := fill_data;
      endif;
      undefine miss;
      ClearFill();
      phase := Idle;
    else
      beat := beat + 1;
    endif;
  endif;

  if sent = BEATS-1 then
    for i: 0..DEPTH-2 do
      if i + 1 < count then
        queue[i] := queue[i + 1];
      endif;
    endfor;
    undefine queue[count - 1];
    count := count - 1;
    if count = 0 then
      undefine sent;
    else
      sent := 0;
    endif;
  else
    sent := sent + 1;
  endif;
end;

-- SLICE RESET
-- Reset clears every bit of the slice and its tags, but neither the memory
-- nor the beats that the memory still owes.
rule "reset asserted"
  armed & !in_reset
==>
begin
  cover "two resets in a row" just_reset;
  cover "reset during the drain" !idle_seen & count > 0;
  cover "reset idle with a dirty line" phase = Idle & cache.valid & cache.dirty;
  cover "reset before writeback beat 0" phase = Writeback & beat = 0;
  cover "reset between writeback beats" phase = Writeback & beat > 0;
  cover "reset with fill read offered" phase = FillRequest & idle_seen;
  cover "reset between fill read and response" phase = FillWait & beat = 0;
  cover "reset between fill beats" phase = FillWait & beat > 0;

  if just_reset then
    reset_point := Twice;
  elsif !idle_seen & count > 0 then
    reset_point := Drain;
  elsif phase = Idle & cache.valid & cache.dirty then
    reset_point := IdleDirty;
  elsif phase = Writeback & beat = 0 then
    reset_point := WritebackStart;
  elsif phase = Writeback then
    reset_point := WritebackBeats;
  elsif phase = FillRequest then
    reset_point := FillOffered;
  elsif phase = FillWait & beat = 0 then
    reset_point := FillOwed;
  elsif phase = FillWait then
    reset_point := FillBeats;
  else
    reset_point := Other;
  endif;

  in_reset := true;
  idle_seen := false;
  phase := Idle;
  cache.valid := false;
  undefine cache.tag;
  undefine cache.dirty;
  undefine cache.data;
  undefine miss;
  ClearFill();
  for i: 0..DEPTH-1 do
    if i < count then
      queue[i].own := false;
    endif;
  endfor;
  just_reset := false;
end;

rule "reset released"
  in_reset
==>
begin
  in_reset := false;
  just_reset := true;
end;

-- Stopping resets for good lets the liveness check below ask for progress
-- without a reset, from every state that resets can reach.
rule "no more resets"
  armed & !in_reset
==>
begin
  armed := false;
  Event();
end;

-- PROPERTIES
invariant "memory owes at most one read"
  count <= 1;

invariant "open read is the only one owed"
  phase = FillWait -> (count = 1 & queue[0].own);

invariant "mem_idle high whenever the slice has seen it and has no read open"
  (idle_seen & phase != FillWait) -> MemIdle();

liveness "drains to idle"
  !armed & !in_reset & phase = Idle & count = 0;
