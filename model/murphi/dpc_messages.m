-- ============================================================================
-- dpc_messages.m  Message-level model of one DPC slice
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  REQUESTS      : 4;    -- egress NP requests of the fabric's requester
  KEYS          : 3;    -- request 4 reuses the key of request 1
  ENTRIES       : 2;    -- tracker entries, ways and CAM together
  EGRESS_DEPTH  : 5;    -- every NP request and the doorbell
  INGRESS_DEPTH : 2;
  BYTES         : 2;    -- byte count of every request, in units
  TRIGGERS      : 2;    -- triggers of all kinds in one run
  REUSED        : 4;
  LOSABLE       : 1;

type
  ReqId     : 1 .. REQUESTS;
  ReqSlot   : 0 .. REQUESTS;        -- 0 is the doorbell or empty
  Key       : 0 .. KEYS - 1;
  EntryId   : 0 .. ENTRIES - 1;
  Count     : 0 .. BYTES;
  Epoch     : 0 .. TRIGGERS;
  SliceState: enum { LINKDOWN, RUN, FLUSH, CONTAINED };
  FlushStep : enum { DRAIN, WALK, DONE };

  Descriptor: record
    valid   : boolean;
    doorbell: boolean;
    request : ReqSlot;
  end;

  Completion: record
    valid   : boolean;
    key     : Key;
    count   : Count;               -- byte count field, bytes remaining
    last    : boolean;
    epoch   : Epoch;
    synth   : boolean;
  end;

  Entry: record
    valid    : boolean;
    key      : Key;
    remaining: Count;
  end;

  Requester: record
    issued   : boolean;
    received : Count;
    ended    : boolean;            -- terminating completion received
    timedout : boolean;
  end;

  Device: record
    holds    : boolean;
    remaining: Count;
    lost     : boolean;
  end;

var
  state     : SliceState;
  step      : FlushStep;
  walk      : 0 .. ENTRIES;
  status    : boolean;
  link_up   : boolean;
  triggers  : 0 .. TRIGGERS;
  epoch     : Epoch;

  egress    : array [0 .. EGRESS_DEPTH - 1] of Descriptor;
  port_eg   : Descriptor;          -- portP_eg_ output stage
  doorbell_sent : boolean;

  device_out: Completion;          -- portP_in_ valid from the device
  link_in   : Completion;          -- portP_in_ input stage
  ingress   : array [0 .. INGRESS_DEPTH - 1] of Completion;
  fabric_in : Completion;          -- fabricP_in_ output stage
  fabric_cpl: Completion;          -- fabricP_cpl_ output stage

  tracker   : array [EntryId] of Entry;
  requester : array [ReqId] of Requester;
  device    : array [ReqId] of Device;

-- ----------------------------------------------------------------------------
-- Functions and procedures
-- ----------------------------------------------------------------------------

function KeyOf(r: ReqId): Key;
begin
  if r = REUSED then
    return 0;
  endif;
  return r - 1;
end;

-- Newest issued request that carries a key; 0 when none
function CurrentOf(k: Key): ReqSlot;
var current: ReqSlot;
begin
  current := 0;
  for r: ReqId do
    if requester[r].issued & KeyOf(r) = k then
      current := r;
    endif;
  endfor;
  return current;
end;

function Open(r: ReqId): boolean;
begin
  return requester[r].issued & !requester[r].ended & !requester[r].timedout;
end;

procedure ClearCompletion(var c: Completion);
begin
  undefine c;
  c.valid := false;
end;

procedure ClearDescriptor(var d: Descriptor);
begin
  undefine d;
  d.valid := false;
end;

procedure ClearEntry(var e: Entry);
begin
  undefine e;
  e.valid := false;
end;

function EgressCount(): 0 .. EGRESS_DEPTH;
var n: 0 .. EGRESS_DEPTH;
begin
  n := 0;
  for i: 0 .. EGRESS_DEPTH - 1 do
    if egress[i].valid then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

procedure EgressRemove(index: 0 .. EGRESS_DEPTH - 1);
begin
  for i: 0 .. EGRESS_DEPTH - 2 do
    if i >= index then
      egress[i] := egress[i + 1];
    endif;
  endfor;
  ClearDescriptor(egress[EGRESS_DEPTH - 1]);
end;

procedure EgressPush(d: Descriptor);
var placed: boolean;
begin
  placed := false;
  for i: 0 .. EGRESS_DEPTH - 1 do
    if !placed & !egress[i].valid then
      egress[i] := d;
      placed := true;
    endif;
  endfor;
  assert placed "egress queue overflow";
end;

procedure IngressPop();
begin
  for i: 0 .. INGRESS_DEPTH - 2 do
    ingress[i] := ingress[i + 1];
  endfor;
  ClearCompletion(ingress[INGRESS_DEPTH - 1]);
end;

function IngressEmpty(): boolean;
begin
  return !link_in.valid & !ingress[0].valid;
end;

-- Header of a request answered from its own descriptor
procedure Answer(r: ReqId);
begin
  assert !fabric_cpl.valid "answer while the completion stage is full";
  fabric_cpl.valid := true;
  fabric_cpl.key   := KeyOf(r);
  fabric_cpl.count := BYTES;
  fabric_cpl.last  := true;
  fabric_cpl.epoch := epoch;
  fabric_cpl.synth := true;
end;

-- ----------------------------------------------------------------------------
-- Triggers
-- ----------------------------------------------------------------------------

-- The port takes its link to Disabled on every trigger, so the device loses
-- every request it holds and its own output stage.
procedure LinkFalls();
begin
  link_up := false;
  for r: ReqId do
    if device[r].holds then
      device[r].holds := false;
      undefine device[r].remaining;
    endif;
  endfor;
  ClearCompletion(device_out);
end;

procedure Trigger();
begin
  triggers := triggers + 1;
  status   := true;
  epoch    := epoch + 1;
  state    := FLUSH;
  step     := DRAIN;
  walk     := 0;

  -- Freeze: a selected descriptor is cancelled, its entry stays for the walk
  ClearDescriptor(port_eg);
  LinkFalls();
end;

-- ----------------------------------------------------------------------------
-- Fabric requester
-- ----------------------------------------------------------------------------

function EgressAccepts(): boolean;
begin
  switch state
  case RUN:       return EgressCount() < EGRESS_DEPTH;
  case FLUSH:     return false;
  case CONTAINED: return !fabric_cpl.valid;
  case LINKDOWN:  return !fabric_cpl.valid;
  endswitch;
end;

procedure EgressOffer(d: Descriptor);
begin
  switch state
  case RUN:
    EgressPush(d);
  case CONTAINED, LINKDOWN:
    if !d.doorbell then
      Answer(d.request);
    endif;
  else
    error "fabric egress descriptor in a state that holds ready low";
  endswitch;
end;

-- A timed-out tag is reused only once no completion for it waits in the
-- block's output stages, because a late answer and an answer to the reuse
-- cannot be told apart.
function ReuseAllowed(): boolean;
begin
  return requester[LOSABLE].issued & !Open(LOSABLE)
       & !(fabric_in.valid & fabric_in.key = KeyOf(LOSABLE))
       & !(fabric_cpl.valid & fabric_cpl.key = KeyOf(LOSABLE));
end;

ruleset r: ReqId do
  rule "fabric issues an NP request"
    !requester[r].issued & (r != REUSED | ReuseAllowed()) & EgressAccepts()
  ==>
  var d: Descriptor;
  begin
    requester[r].issued   := true;
    requester[r].received := 0;
    d.valid    := true;
    d.doorbell := false;
    d.request  := r;
    EgressOffer(d);
  end;
end;

rule "fabric issues the doorbell"
  !doorbell_sent & EgressAccepts()
==>
var d: Descriptor;
begin
  doorbell_sent := true;
  d.valid    := true;
  d.doorbell := true;
  d.request  := 0;
  EgressOffer(d);
end;

-- The requester's completion timeout covers a request the device dropped.
rule "requester times out a lost request"
  Open(LOSABLE) & device[LOSABLE].lost
==>
begin
  requester[LOSABLE].timedout := true;
end;

procedure Receive(c: Completion);
var r: ReqSlot;
begin
  r := CurrentOf(c.key);
  if r = 0 then
    error "completion for a key that was never requested";
  endif;
  if requester[r].timedout then
    return;
  endif;
  if requester[r].ended then
    error "completion delivered after the request was terminated";
  endif;
  if c.count != BYTES - requester[r].received then
    error "completion byte count disagrees with the bytes still owed";
  endif;
  if c.synth | c.last then
    requester[r].ended := true;
  else
    requester[r].received := requester[r].received + 1;
  endif;
end;

rule "fabric accepts on fabricP_in_"
  fabric_in.valid
==>
begin
  Receive(fabric_in);
  ClearCompletion(fabric_in);
end;

-- A header waits while a completion of its request that passed the tracker
-- is still in the fabricP_in_ stage.
rule "fabric accepts on fabricP_cpl_"
  fabric_cpl.valid & !(fabric_in.valid & fabric_in.key = fabric_cpl.key)
==>
begin
  Receive(fabric_cpl);
  ClearCompletion(fabric_cpl);
end;

-- ----------------------------------------------------------------------------
-- Egress arbiter
-- ----------------------------------------------------------------------------

-- An older entry with the key of a new request is cleared without a
-- completion, whether the new request is sent or answered at once.
procedure ClearKey(k: Key);
begin
  for e: EntryId do
    if tracker[e].valid & tracker[e].key = k then
      ClearEntry(tracker[e]);
    endif;
  endfor;
end;

function Allocate(k: Key): boolean;
var placed: boolean;
begin
  ClearKey(k);

  placed := false;
  for e: EntryId do
    if !placed & !tracker[e].valid then
      tracker[e].valid     := true;
      tracker[e].key       := k;
      tracker[e].remaining := BYTES;
      placed := true;
    endif;
  endfor;
  return placed;
end;

function TrackerFull(k: Key): boolean;
begin
  return forall e: EntryId do tracker[e].valid & tracker[e].key != k end;
end;

-- Head of the P list, or of the NP list when no older posted request waits
ruleset i: 0 .. EGRESS_DEPTH - 1 do
  rule "arbiter selects a head for the port"
    state = RUN & !port_eg.valid & egress[i].valid
    & (egress[i].doorbell
       | (!(exists j: 0 .. EGRESS_DEPTH - 1 do j < i & egress[j].valid end)
          & !TrackerFull(KeyOf(egress[i].request))))
  ==>
  var ok: boolean;
  begin
    if !egress[i].doorbell then
      ok := Allocate(KeyOf(egress[i].request));
      assert ok "allocation failed after the free check";
    endif;
    port_eg := egress[i];
    EgressRemove(i);
  end;
end;

-- ----------------------------------------------------------------------------
-- Port and device
-- ----------------------------------------------------------------------------

rule "port accepts on portP_eg_"
  port_eg.valid
==>
var r: ReqSlot;
begin
  if state != RUN then
    error "portP_eg_ valid outside RUN";
  endif;
  if !port_eg.doorbell then
    r := port_eg.request;
    if !Open(r) then
      error "request reached the device after its requester was answered";
    endif;
    device[r].holds     := true;
    device[r].remaining := BYTES;
  endif;
  ClearDescriptor(port_eg);
end;

-- The device returns read data only after the doorbell has arrived, or
-- after the slice discarded it.
function DoorbellDone(): boolean;
begin
  return doorbell_sent & !(port_eg.valid & port_eg.doorbell)
       & !(exists i: 0 .. EGRESS_DEPTH - 1 do egress[i].valid & egress[i].doorbell end);
end;

ruleset r: ReqId do
  rule "device sends a completion"
    device[r].holds & DoorbellDone() & !device_out.valid & link_up
  ==>
  begin
    device_out.valid := true;
    device_out.key   := KeyOf(r);
    device_out.count := device[r].remaining;
    device_out.synth := false;
    undefine device_out.epoch;
    if device[r].remaining = 1 then
      device_out.last := true;
    else
      device_out.last := false;
    endif;
    device[r].remaining := device[r].remaining - 1;
    if device[r].remaining = 0 then
      device[r].holds := false;
      undefine device[r].remaining;
    endif;
  end;

  rule "device sends the whole completion"
    device[r].holds & DoorbellDone() & !device_out.valid & link_up
    & device[r].remaining = BYTES
  ==>
  begin
    device_out.valid := true;
    device_out.key   := KeyOf(r);
    device_out.count := BYTES;
    device_out.last  := true;
    device_out.synth := false;
    undefine device_out.epoch;
    device[r].holds := false;
    undefine device[r].remaining;
  end;
end;

rule "device drops a request"
  device[LOSABLE].holds & device[LOSABLE].remaining = BYTES & state = RUN
==>
begin
  device[LOSABLE].holds := false;
  device[LOSABLE].lost  := true;
  undefine device[LOSABLE].remaining;
end;

-- ----------------------------------------------------------------------------
-- Ingress path
-- ----------------------------------------------------------------------------

rule "block accepts on portP_in_"
  device_out.valid & state != FLUSH & (state != RUN | !link_in.valid)
==>
begin
  switch state
  case RUN:
    link_in := device_out;
    link_in.epoch := epoch;
  case CONTAINED, LINKDOWN:
    -- accepted and discarded
  else
    error "portP_in_ transfer while ready is held low";
  endswitch;
  ClearCompletion(device_out);
end;

rule "link stage enters the ingress queue"
  link_in.valid & !ingress[INGRESS_DEPTH - 1].valid
==>
var placed: boolean;
begin
  placed := false;
  for i: 0 .. INGRESS_DEPTH - 1 do
    if !placed & !ingress[i].valid then
      ingress[i] := link_in;
      placed := true;
    endif;
  endfor;
  ClearCompletion(link_in);
end;

-- Lookup at dequeue: a hit updates or retires the entry, a miss is dropped
rule "ingress head looks up the tracker"
  ingress[0].valid & !fabric_in.valid
==>
var hit: boolean;
begin
  hit := false;
  for e: EntryId do
    if tracker[e].valid & tracker[e].key = ingress[0].key then
      if hit then
        error "two valid entries hold one key";
      endif;
      hit := true;
      if tracker[e].remaining != ingress[0].count then
        error "completion disagrees with its entry's remaining byte count";
      endif;
      if ingress[0].last then
        ClearEntry(tracker[e]);
      else
        tracker[e].remaining := tracker[e].remaining - 1;
      endif;
    endif;
  endfor;
  if hit then
    fabric_in := ingress[0];
  endif;
  IngressPop();
end;

-- ----------------------------------------------------------------------------
-- Flush engine
-- ----------------------------------------------------------------------------

ruleset i: 0 .. EGRESS_DEPTH - 1 do
  rule "flush drains an egress head"
    state = FLUSH & step = DRAIN & egress[i].valid
    & (egress[i].doorbell
       | (!(exists j: 0 .. EGRESS_DEPTH - 1 do j < i & egress[j].valid end)
          & !fabric_cpl.valid))
  ==>
  begin
    if !egress[i].doorbell then
      ClearKey(KeyOf(egress[i].request));
      Answer(egress[i].request);
    endif;
    EgressRemove(i);
  end;
end;

rule "flush starts the walk"
  state = FLUSH & step = DRAIN & EgressCount() = 0
==>
begin
  step := WALK;
end;

rule "walk visits an entry"
  state = FLUSH & step = WALK & !fabric_cpl.valid
==>
begin
  if tracker[walk].valid then
    fabric_cpl.valid := true;
    fabric_cpl.key   := tracker[walk].key;
    fabric_cpl.count := tracker[walk].remaining;
    fabric_cpl.last  := true;
    fabric_cpl.epoch := epoch;
    fabric_cpl.synth := true;
    ClearEntry(tracker[walk]);
  endif;
  if walk = ENTRIES - 1 then
    step  := DONE;
    state := CONTAINED;
    undefine walk;
    undefine step;
  else
    walk := walk + 1;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Link, triggers and release
-- ----------------------------------------------------------------------------

rule "link falls"
  link_up & state = RUN & triggers < TRIGGERS
==>
begin
  Trigger();
end;

rule "software or error trigger"
  (state = RUN | state = LINKDOWN) & triggers < TRIGGERS
==>
begin
  Trigger();
end;

-- The port holds its link in Disabled while Trigger Status is set.
rule "link comes up"
  !link_up & !status
==>
begin
  link_up := true;
  if state = LINKDOWN then
    state := RUN;
  else
    error "link up seen outside LINKDOWN";
  endif;
end;

rule "software clears Trigger Status"
  state = CONTAINED & IngressEmpty()
==>
begin
  status := false;
  if link_up then
    state := RUN;
  else
    state := LINKDOWN;
  endif;
end;

-- ----------------------------------------------------------------------------
-- End of a run
-- ----------------------------------------------------------------------------

function Finished(): boolean;
begin
  return (forall r: ReqId do requester[r].issued & !Open(r) end)
       & doorbell_sent & EgressCount() = 0 & !port_eg.valid
       & !device_out.valid & IngressEmpty() & !fabric_in.valid
       & !fabric_cpl.valid & state != FLUSH;
end;

rule "run finished"
  Finished()
==>
begin
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  state    := LINKDOWN;
  undefine step;
  undefine walk;
  status   := false;
  link_up  := false;
  triggers := 0;
  epoch    := 0;
  for i: 0 .. EGRESS_DEPTH - 1 do
    ClearDescriptor(egress[i]);
  endfor;
  ClearDescriptor(port_eg);
  doorbell_sent := false;
  ClearCompletion(device_out);
  ClearCompletion(link_in);
  for i: 0 .. INGRESS_DEPTH - 1 do
    ClearCompletion(ingress[i]);
  endfor;
  ClearCompletion(fabric_in);
  ClearCompletion(fabric_cpl);
  for e: EntryId do
    ClearEntry(tracker[e]);
  endfor;
  for r: ReqId do
    requester[r].issued   := false;
    requester[r].received := 0;
    requester[r].ended    := false;
    requester[r].timedout := false;
    device[r].holds := false;
    device[r].lost  := false;
    undefine device[r].remaining;
  endfor;
end;

-- ----------------------------------------------------------------------------
-- Invariants
-- ----------------------------------------------------------------------------

invariant "one entry per key"
  forall e: EntryId do forall f: EntryId do
    (e != f & tracker[e].valid & tracker[f].valid) -> tracker[e].key != tracker[f].key
  end end;

invariant "an open request is tracked, queued, answered or owed by the device"
  forall r: ReqId do
    (Open(r) & !device[r].lost & state != CONTAINED & state != LINKDOWN) ->
    (device[r].holds
     | (exists e: EntryId do tracker[e].valid & tracker[e].key = KeyOf(r) end)
     | (exists i: 0 .. EGRESS_DEPTH - 1 do egress[i].valid & egress[i].request = r end)
     | (port_eg.valid & port_eg.request = r)
     | (fabric_cpl.valid & fabric_cpl.key = KeyOf(r))
     | (fabric_in.valid & fabric_in.key = KeyOf(r) & fabric_in.last))
  end;

invariant "nothing from before the trigger stays on the ingress side after release"
  (state = RUN | state = LINKDOWN) ->
  ((link_in.valid -> link_in.epoch = epoch)
   & forall i: 0 .. INGRESS_DEPTH - 1 do ingress[i].valid -> ingress[i].epoch = epoch end);

invariant "no tracked request outside RUN after the walk"
  (state = CONTAINED | state = LINKDOWN) ->
  forall e: EntryId do !tracker[e].valid end;

invariant "port link frozen outside RUN"
  state != RUN -> !port_eg.valid;
