const
  SLOTS : 2;
  TAGS : 4;                  -- head tags modulo TAGS
  WRITE_BEATS : 2;           -- write beats a head needs (all devices)
  GROUPS : 2;                -- reads a head needs
  DEPTH : 2;                 -- read pipeline, issue to egress FIFO
  FIFO : 2;
  SCALAR_CYCLES : 2;         -- start to done
  IDLE_LIMIT : 1;            -- idle cycles allowed in a row once reads started
  SUSTAINED : 0;             -- 1: writes always offered, out_ready always high
  FREE_EARLY : 0;            -- 1: slot freed at the read before its last
  CREDIT_SLACK : 0;          -- 1: read issues with one credit missing

type
  tag_t : 0..TAGS-1;
  slot_t : 0..SLOTS-1;
  set_t : 0..1;
  group_t : 0..GROUPS-1;
  stage_t : 0..DEPTH-1;
  entry_t : 0..FIFO-1;
  grant_t : enum { NOTHING, WRITE, READ };
  beat_t : record
    valid : boolean;
    tag : tag_t;
    group : group_t;
  end;

var
  -- SCOREBOARD
  retire_tag : tag_t;
  slot_tag : array [slot_t] of tag_t;            -- undefined while free
  slot_written : array [slot_t] of 0..WRITE_BEATS;

  -- BANK CONTENTS
  bank_tag : array [slot_t] of tag_t;            -- undefined once read out
  bank_beats : array [slot_t] of 0..WRITE_BEATS;
  bank_unread : array [slot_t] of 0..GROUPS;

  -- INGRESS
  write_tag : tag_t;
  write_beat : 0..WRITE_BEATS-1;

  -- READ SIDE AND SCALAR
  read_tag : tag_t;
  read_group : group_t;
  scalar_busy : boolean;
  scalar_tag : tag_t;
  scalar_timer : 0..SCALAR_CYCLES;
  params_valid : array [set_t] of boolean;
  params_tag : array [set_t] of tag_t;

  -- PIPELINE AND EGRESS
  pipe : array [stage_t] of beat_t;
  fifo : array [entry_t] of beat_t;
  fifo_count : 0..FIFO;
  out_tag : tag_t;
  out_group : group_t;
  last_grant : grant_t;
  warm : boolean;
  idle_run : 0..IDLE_LIMIT;
  head_cycles : 0..WRITE_BEATS+GROUPS+1;         -- counted in sustained runs only

-- FUNCTIONS
function distance (tag : tag_t) : 0..TAGS-1;
begin
  return (tag + TAGS - retire_tag) % TAGS;
end;

function in_flight () : 0..DEPTH;
var count : 0..DEPTH;
begin
  count := 0;
  for i : stage_t do
    if pipe[i].valid then count := count + 1; end;
  end;
  return count;
end;

function credits () : -DEPTH..FIFO;
begin
  return FIFO - fifo_count - in_flight();
end;

function slot_complete (tag : tag_t) : boolean;
begin
  return !isundefined(slot_tag[tag % SLOTS]) & slot_tag[tag % SLOTS] = tag
         & slot_written[tag % SLOTS] = WRITE_BEATS;
end;

function params_ready (tag : tag_t) : boolean;
begin
  return params_valid[tag % 2] & params_tag[tag % 2] = tag;
end;

function sequence (beat : beat_t) : 0..TAGS*GROUPS-1;
begin
  return beat.tag * GROUPS + beat.group;
end;

procedure clear_beat (var beat : beat_t);
begin
  beat.valid := false;
  undefine beat.tag;
  undefine beat.group;
end;

startstate "reset"
  retire_tag := 0;
  for s : slot_t do
    undefine slot_tag[s];
    slot_written[s] := 0;
    undefine bank_tag[s];
    bank_beats[s] := 0;
    bank_unread[s] := 0;
  end;
  write_tag := 0;
  write_beat := 0;
  read_tag := 0;
  read_group := 0;
  scalar_busy := false;
  scalar_tag := 0;
  scalar_timer := 0;
  for p : set_t do
    params_valid[p] := false;
    undefine params_tag[p];
  end;
  for i : stage_t do clear_beat(pipe[i]); end;
  for e : entry_t do clear_beat(fifo[e]); end;
  fifo_count := 0;
  out_tag := 0;
  out_group := 0;
  last_grant := NOTHING;
  warm := false;
  idle_run := 0;
  head_cycles := 0;
end;

ruleset offer : boolean; out_ready : boolean do
rule "clock"
  SUSTAINED = 0 | (offer & out_ready)
==>
var write_wants : boolean;
var read_wants : boolean;
var grant : grant_t;
var scalar_start : boolean;
var s : slot_t;
var head : beat_t;
var leaving : beat_t;
var read_beat : beat_t;
var free_now : boolean;
begin
  -- REQUESTS
  write_wants := offer & distance(write_tag) < SLOTS;
  read_wants := slot_complete(read_tag) & params_ready(read_tag)
                & credits() >= 1 - CREDIT_SLACK;
  scalar_start := !scalar_busy & slot_complete(scalar_tag) & !params_valid[scalar_tag % 2];
  leaving := pipe[DEPTH-1];

  -- BANK PORT
  if write_wants & read_wants then
    if last_grant = WRITE then grant := READ; else grant := WRITE; end;
  elsif write_wants then
    grant := WRITE;
  elsif read_wants then
    grant := READ;
  else
    grant := NOTHING;
  end;
  if grant != NOTHING then last_grant := grant; end;

  -- EGRESS
  if out_ready & fifo_count > 0 then
    head := fifo[0];
    assert head.tag = out_tag & head.group = out_group "egress beat out of order";
    for e : entry_t do
      if e < FIFO - 1 then fifo[e] := fifo[e + 1]; end;
    end;
    clear_beat(fifo[FIFO - 1]);
    fifo_count := fifo_count - 1;
    if SUSTAINED = 1 & out_group = 0 then
      assert out_tag = 0 | head_cycles <= WRITE_BEATS + GROUPS "head interval too long";
      head_cycles := 0;
    end;
    if out_group = GROUPS - 1 then
      out_group := 0;
      out_tag := (out_tag + 1) % TAGS;
    else
      out_group := out_group + 1;
    end;
  end;

  -- PIPELINE EXIT
  if leaving.valid then
    assert fifo_count < FIFO "egress FIFO overflow";
    fifo[fifo_count] := leaving;
    fifo_count := fifo_count + 1;
    if leaving.group = GROUPS - 1 then
      params_valid[leaving.tag % 2] := false;
      undefine params_tag[leaving.tag % 2];
    end;
  end;

  -- PIPELINE SHIFT
  for i : stage_t do
    if i < DEPTH - 1 then pipe[DEPTH - 1 - i] := pipe[DEPTH - 2 - i]; end;
  end;
  clear_beat(pipe[0]);

  -- WRITE BEAT
  if grant = WRITE then
    s := write_tag % SLOTS;
    assert isundefined(slot_tag[s]) | slot_tag[s] = write_tag "write to a slot of another head";
    if isundefined(bank_tag[s]) | bank_tag[s] != write_tag then
      assert bank_unread[s] = 0 "unread data overwritten";
      bank_tag[s] := write_tag;
      bank_beats[s] := 0;
      bank_unread[s] := GROUPS;
    end;
    bank_beats[s] := bank_beats[s] + 1;
    slot_tag[s] := write_tag;
    slot_written[s] := slot_written[s] + 1;
    if write_beat = WRITE_BEATS - 1 then
      write_beat := 0;
      write_tag := (write_tag + 1) % TAGS;
    else
      write_beat := write_beat + 1;
    end;
  end;

  -- READ
  if grant = READ then
    s := read_tag % SLOTS;
    assert !isundefined(bank_tag[s]) & bank_tag[s] = read_tag
           & bank_beats[s] = WRITE_BEATS "read of incomplete data";
    bank_unread[s] := bank_unread[s] - 1;
    if bank_unread[s] = 0 then undefine bank_tag[s]; bank_beats[s] := 0; end;

    read_beat.valid := true;
    read_beat.tag := read_tag;
    read_beat.group := read_group;
    pipe[0] := read_beat;

    -- slot free and retire in the cycle of the last read
    if FREE_EARLY = 1 then free_now := read_group = GROUPS - 2;
    else free_now := read_group = GROUPS - 1; end;
    if free_now then
      undefine slot_tag[s];
      slot_written[s] := 0;
      retire_tag := (retire_tag + 1) % TAGS;
    end;
    if read_group = GROUPS - 1 then
      read_group := 0;
      read_tag := (read_tag + 1) % TAGS;
    else
      read_group := read_group + 1;
    end;
    warm := true;
  end;

  -- SCALAR
  if scalar_busy then
    if scalar_timer = 1 then
      scalar_busy := false;
      scalar_timer := 0;
      params_valid[scalar_tag % 2] := true;
      params_tag[scalar_tag % 2] := scalar_tag;
      scalar_tag := (scalar_tag + 1) % TAGS;
    else
      scalar_timer := scalar_timer - 1;
    end;
  elsif scalar_start then
    scalar_busy := true;
    scalar_timer := SCALAR_CYCLES;
  end;

  -- IDLE CYCLES
  if SUSTAINED = 1 & head_cycles <= WRITE_BEATS + GROUPS then
    head_cycles := head_cycles + 1;
  end;
  if grant = NOTHING & warm then
    assert SUSTAINED = 0 | idle_run < IDLE_LIMIT "idle run too long";
    if idle_run < IDLE_LIMIT then idle_run := idle_run + 1; end;
  else
    idle_run := 0;
  end;
end;
end;

-- PROPERTIES
invariant "credits never negative"
  credits() >= 0;

invariant "reads in order"
  forall i : stage_t do forall j : stage_t do
    pipe[i].valid & pipe[j].valid & i < j ->
      (sequence(pipe[i]) + TAGS * GROUPS - sequence(pipe[j])) % (TAGS * GROUPS) >= 1
      & (sequence(pipe[i]) + TAGS * GROUPS - sequence(pipe[j])) % (TAGS * GROUPS) <= j - i
  end end;

invariant "scoreboard slot matches the window"
  forall s : slot_t do
    !isundefined(slot_tag[s]) -> slot_tag[s] % SLOTS = s & distance(slot_tag[s]) < SLOTS
  end;

liveness "head 0 leaves"
  out_tag = 0 & out_group = 0;

liveness "head 1 leaves"
  out_tag = 1 & out_group = 0;

cover "egress FIFO full"
  SUSTAINED = 1 | fifo_count = FIFO;

cover "read waits for credits"
  SUSTAINED = 1 | (slot_complete(read_tag) & params_ready(read_tag) & credits() = 0);

cover "both slots complete"
  SUSTAINED = 1 | (slot_complete(0) & slot_complete(1));
