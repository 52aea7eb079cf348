const
  DEVICES : 2;
  SLOTS : 2;                 -- window size
  TAGS : 8;                  -- tag arithmetic modulo TAGS, half of it ahead
  BEATS : 2;
  HEADS : 4;                 -- heads in one stream
  COPIES : 2;                -- duplicate or late copies the link may send
  RESETS : 2;                -- core resets in one run
  FIRST_TAG : 6;             -- first stream wraps the tag
  STREAM_BREAKS_RULE : 0;    -- 1: the link ignores the upstream rule
  SYNC_RESET_VALUE : true;   -- enable synchronizer value during a core reset
  HOLD_ENABLE : 1;           -- 0: core enable follows the synchronizer after a reset
  WINDOW : SLOTS;            -- set to 2*SLOTS to accept packets ahead of the window

type
  tag_t : 0..TAGS-1;
  slot_t : 0..SLOTS-1;
  device_t : 0..DEVICES-1;
  beat_t : 0..BEATS-1;
  head_t : 0..HEADS-1;
  ingress_state_t : enum { BEAT0_DUE, WAITING, WRITING, DROPPING, DISCARDING };
  packet_t : record
    tag : tag_t;
    device : device_t;
    copy : boolean;
  end;

var
  -- LINK
  link_sent : array [head_t] of array [device_t] of boolean;
  link_copies : 0..COPIES;
  link_busy : boolean;            -- a started packet has beats left
  link_beat : beat_t;
  link_packet : packet_t;

  -- INGRESS
  ingress : ingress_state_t;
  ingress_packet : packet_t;
  ingress_beat : beat_t;

  -- SCOREBOARD AND BANKS
  retire_tag : tag_t;
  arrived : array [slot_t] of array [device_t] of boolean;
  bank : array [slot_t] of array [device_t] of array [beat_t] of tag_t;
  scalar : array [slot_t] of array [device_t] of tag_t;
  retired : 0..HEADS;
  egress_heads : 0..SLOTS;

  -- CONTROL AND CROSSINGS
  fab_enable : boolean;
  fab_base_tag : tag_t;
  fab_core_in_reset : boolean;
  fab_waiting : boolean;
  enable_meta : boolean;
  enable_sync : boolean;
  core_in_reset : boolean;
  core_enable : boolean;
  resets_left : 0..RESETS;

-- FUNCTIONS
function head_of (tag : tag_t) : 0..TAGS-1;
begin
  return (tag + TAGS - FIRST_TAG) % TAGS;
end;

function distance (tag : tag_t) : 0..TAGS-1;
begin
  return (tag + TAGS - retire_tag) % TAGS;
end;

function buffer_empty () : boolean;
begin
  for s : slot_t do
    for d : device_t do
      if arrived[s][d] then return false; end;
    end;
  end;
  return egress_heads = 0;
end;

function slot_complete (s : slot_t) : boolean;
begin
  for d : device_t do
    if !arrived[s][d] then return false; end;
  end;
  return true;
end;

function in_ready () : boolean;
begin
  switch ingress
  case BEAT0_DUE, DISCARDING: return core_enable;
  case WAITING: return false;
  else return true;
  end;
end;

-- every original of heads up to head - SLOTS already sent
function rule_allows (head : head_t) : boolean;
begin
  if STREAM_BREAKS_RULE = 1 then return true; end;
  for h : head_t do
    if h + SLOTS <= head then
      for d : device_t do
        if !link_sent[h][d] then return false; end;
      end;
    end;
  end;
  return true;
end;

-- ACCEPTANCE
procedure classify ();
var s : slot_t;
var p : packet_t;
begin
  p := ingress_packet;
  s := p.tag % SLOTS;
  if distance(p.tag) < WINDOW then
    if arrived[s][p.device] then
      assert p.copy "duplicate count for an original packet";
      ingress := DROPPING;
    else
      assert !p.copy "copy of a packet written twice";
      assert isundefined(scalar[s][p.device]) "max and sum overwritten";
      assert isundefined(bank[s][p.device][0]) "unread data overwritten";
      scalar[s][p.device] := p.tag;
      bank[s][p.device][0] := p.tag;
      ingress := WRITING;
    end;
  elsif distance(p.tag) < TAGS / 2 then
    ingress := WAITING;
    return;
  else
    assert p.copy & head_of(p.tag) < retired "range count for a packet not yet retired";
    ingress := DROPPING;
  end;

  if BEATS = 1 then
    if ingress = WRITING then arrived[s][p.device] := true; end;
    ingress := BEAT0_DUE;
    undefine ingress_packet;
  else
    ingress_beat := 1;
  end;
end;

procedure finish_packet ();
begin
  ingress := BEAT0_DUE;
  undefine ingress_packet;
  undefine ingress_beat;
end;

-- RESET
procedure clear_core ();
begin
  ingress := DISCARDING;
  undefine ingress_packet;
  undefine ingress_beat;
  retire_tag := 0;
  for s : slot_t do
    for d : device_t do
      arrived[s][d] := false;
      undefine scalar[s][d];
      for b : beat_t do undefine bank[s][d][b]; end;
    end;
  end;
  egress_heads := 0;
  enable_meta := SYNC_RESET_VALUE;
  enable_sync := SYNC_RESET_VALUE;
  core_in_reset := true;
  core_enable := false;
end;

ruleset budget : 0..RESETS do
startstate "power on"
  for h : head_t do
    for d : device_t do link_sent[h][d] := false; end;
  end;
  link_copies := COPIES;
  link_busy := false;
  undefine link_beat;
  undefine link_packet;
  retired := 0;
  fab_enable := false;
  fab_base_tag := 0;
  fab_core_in_reset := true;
  fab_waiting := false;
  resets_left := budget;
  clear_core();
  enable_meta := false;
  enable_sync := false;
end;
end;

-- LINK BEAT 0
ruleset head : head_t; device : device_t; copy : boolean do
rule "link sends beat 0"
  !link_busy & in_ready()
  & (copy -> link_sent[head][device] & link_copies > 0)
  & (!copy -> !link_sent[head][device] & rule_allows(head))
==>
var p : packet_t;
begin
  p.tag := (FIRST_TAG + head) % TAGS;
  p.device := device;
  p.copy := copy;
  if copy then
    link_copies := link_copies - 1;
  else
    link_sent[head][device] := true;
  end;
  if BEATS > 1 then
    link_busy := true;
    link_beat := 1;
    link_packet := p;
  end;

  switch ingress
  case BEAT0_DUE, DISCARDING:
    ingress_packet := p;
    classify();
  else
    error "beat 0 where no packet may start";
  end;
end;
end;

-- LINK LATER BEATS
rule "link sends a later beat"
  link_busy & in_ready()
==>
var s : slot_t;
var p : packet_t;
begin
  switch ingress
  case WRITING:
    p := ingress_packet;
    s := p.tag % SLOTS;
    assert p.tag = link_packet.tag & p.device = link_packet.device "beat of another packet";
    assert ingress_beat = link_beat "beat out of order";
    assert isundefined(bank[s][p.device][link_beat]) "unread data overwritten";
    bank[s][p.device][link_beat] := p.tag;
    if link_beat = BEATS - 1 then
      arrived[s][p.device] := true;
      finish_packet();
    else
      ingress_beat := ingress_beat + 1;
    end;
  case DROPPING:
    assert ingress_beat = link_beat "beat out of order";
    if link_beat = BEATS - 1 then finish_packet(); else ingress_beat := ingress_beat + 1; end;
  case DISCARDING:
  else
    error "later beat where beat 0 is due";
  end;

  if link_beat = BEATS - 1 then
    link_busy := false;
    undefine link_beat;
    undefine link_packet;
  else
    link_beat := link_beat + 1;
  end;
end;

-- WAITING AHEAD OF THE WINDOW
rule "waiting packet enters the window"
  ingress = WAITING & distance(ingress_packet.tag) < WINDOW
==>
begin
  classify();
end;

-- RETIRE AND FREE
rule "oldest slot merges"
  slot_complete(retire_tag % SLOTS) & egress_heads < SLOTS
==>
var s : slot_t;
begin
  s := retire_tag % SLOTS;
  assert head_of(retire_tag) = retired "head retired out of order";
  for d : device_t do
    assert !isundefined(scalar[s][d]) & scalar[s][d] = retire_tag "max and sum of another head";
    for b : beat_t do
      assert !isundefined(bank[s][d][b]) & bank[s][d][b] = retire_tag "data of another head";
    end;
  end;

  for d : device_t do
    arrived[s][d] := false;
    undefine scalar[s][d];
    for b : beat_t do undefine bank[s][d][b]; end;
  end;
  retire_tag := (retire_tag + 1) % TAGS;
  retired := retired + 1;
  egress_heads := egress_heads + 1;
end;

rule "head leaves the egress"
  egress_heads > 0
==>
begin
  egress_heads := egress_heads - 1;
end;

-- CORE RESET
rule "core reset"
  resets_left > 0 & core_enable
==>
begin
  resets_left := resets_left - 1;
  clear_core();
end;

-- CROSSINGS
rule "enable synchronizer"
  enable_meta != fab_enable | enable_sync != enable_meta
==>
begin
  enable_sync := enable_meta;
  enable_meta := fab_enable;
end;

rule "core sees the enable low"
  core_in_reset & !enable_sync
==>
begin
  core_in_reset := false;
end;

rule "core enable register"
  core_enable != (enable_sync & (HOLD_ENABLE = 0 | !core_in_reset))
==>
begin
  if !core_enable & buffer_empty() then
    retire_tag := fab_base_tag;
  end;
  core_enable := !core_enable;
end;

rule "fab sees core in reset"
  fab_core_in_reset != core_in_reset
==>
begin
  fab_core_in_reset := core_in_reset;
end;

rule "hardware clears the enable"
  fab_core_in_reset & fab_enable
==>
begin
  fab_enable := false;
end;

rule "status shows waiting"
  fab_waiting != (ingress = WAITING)
==>
begin
  fab_waiting := !fab_waiting;
end;

-- SOFTWARE
-- Software enables the block whenever it reads the enable low and the core out
-- of reset. The link replays from the oldest head that did not retire, and
-- software writes its tag to BASE_TAG before it sets the enable.
rule "software restarts the stream"
  !fab_core_in_reset & !fab_enable
==>
begin
  for h : head_t do
    if h >= retired then
      for d : device_t do link_sent[h][d] := false; end;
    end;
  end;
  fab_base_tag := (FIRST_TAG + retired) % TAGS;
  fab_enable := true;
end;

rule "stream finished"
  retired = HEADS & egress_heads = 0 & !link_busy & ingress != WAITING
==>
begin
end;

-- PROPERTIES
invariant "a slot holds one tag"
  forall s : slot_t do forall d : device_t do
    (!isundefined(scalar[s][d]) -> scalar[s][d] % SLOTS = s & distance(scalar[s][d]) < SLOTS)
    & forall b : beat_t do
        !isundefined(bank[s][d][b]) ->
          bank[s][d][b] % SLOTS = s & distance(bank[s][d][b]) < SLOTS
      end
    & (arrived[s][d] -> !isundefined(scalar[s][d]))
  end end;

invariant "slot data of one head"
  forall s : slot_t do forall d : device_t do forall e : device_t do
    !isundefined(scalar[s][d]) & !isundefined(scalar[s][e]) -> scalar[s][d] = scalar[s][e]
  end end end;

liveness "every head retires"
  retired = HEADS;

cover "packet waits ahead of the window"
  ingress = WAITING;

cover "slot reused"
  retired >= SLOTS & ingress = WRITING;

cover "reset with the synchronized enable high"
  core_in_reset & enable_sync & retired > 0;

cover "duplicate dropped"
  ingress = DROPPING & head_of(ingress_packet.tag) >= retired;

cover "late copy dropped"
  ingress = DROPPING & head_of(ingress_packet.tag) < retired;
