-- ============================================================================
-- dpc_tracker_pipeline.m  Cycle-level model of the tracker pipeline
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

-- One set of two ways and one CAM entry, three requests, where request 3
-- reuses the key of request 1 after the device lost request 1.
const
  UNITS    : 3;     -- way 0, way 1, CAM entry 0
  REQUESTS : 3;
  BYTES    : 2;
  LANDED   : 3;     -- landed-update buffer depth
  WBUF     : 2;     -- allocation write buffer depth
  REUSED   : 3;
  LOSABLE  : 1;

type
  Unit    : 0 .. UNITS - 1;
  UnitOpt : 0 .. UNITS;             -- UNITS means none
  ReqId   : 1 .. REQUESTS;
  ReqOpt  : 0 .. REQUESTS;
  Key     : 0 .. 1;
  Rem     : 1 .. BYTES;
  Addr    : 0 .. BYTES - 1;
  Owed    : 0 .. BYTES;
  OpKind  : enum { NONE, LOOKUP, WALK, PURGE };
  Phase   : enum { IDLE, PICKED, SENT, DONE, TIMEDOUT };

  Word: record
    key : Key;
    rem : Rem;                      -- remaining byte count
    addr: Addr;                     -- lower address
  end;

  Op: record
    kind : OpKind;
    key  : Key;
    unit : UnitOpt;                 -- walk target, or entry a purge keeps
    last : boolean;
    count: Rem;
    addr : Addr;
    snap : array [Unit] of Word;    -- RAM words sampled at the end of issue
  end;

  WriteBack: record
    kind  : OpKind;
    unit  : UnitOpt;                -- entry written or retired
    retire: boolean;
    word  : Word;
    keep  : UnitOpt;                -- a purge's own entry
    key   : Key;
  end;

  Update: record
    valid: boolean;
    word : Word;
  end;

  Pending: record
    valid: boolean;
    unit : Unit;
    word : Word;
  end;

  Request: record
    phase : Phase;
    unit  : UnitOpt;
    owed  : Owed;                   -- bytes the requester still waits for
    device: Owed;                   -- bytes the device has still to send
  end;

var
  ram      : array [Unit] of Word;
  valid    : array [Unit] of boolean;
  read     : Op;
  correct  : Op;
  compare  : Op;
  writeback: WriteBack;
  landed   : array [0 .. LANDED - 1] of array [Unit] of Update;
  wbuf     : array [0 .. WBUF - 1] of Pending;
  purge    : ReqOpt;                -- picked request waiting for its purge
  triggered: boolean;
  walk     : 0 .. UNITS;
  request  : array [ReqId] of Request;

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

function CurrentOf(k: Key): ReqId;
begin
  if k = 0 & request[REUSED].phase != IDLE then
    return REUSED;
  endif;
  if k = 0 then
    return LOSABLE;
  endif;
  return 2;
end;

procedure ClearOp(var o: Op);
begin
  undefine o;
  o.kind := NONE;
end;

function PurgeInFlight(): boolean;
begin
  return read.kind = PURGE | correct.kind = PURGE | compare.kind = PURGE
       | writeback.kind = PURGE;
end;

function WalkInFlight(): boolean;
begin
  return read.kind = WALK | correct.kind = WALK | compare.kind = WALK
       | writeback.kind = WALK;
end;

function Buffered(u: Unit): boolean;
begin
  return exists i: 0 .. WBUF - 1 do wbuf[i].valid & wbuf[i].unit = u end;
end;

-- Requester side of the fabric
procedure Deliver(k: Key; count: Rem; addr: Addr; last: boolean);
var r: ReqId;
begin
  r := CurrentOf(k);
  switch request[r].phase
  case TIMEDOUT:
    return;
  case DONE:
    error "completion delivered after the request was terminated";
  case IDLE:
    error "completion for a request that was never made";
  else
    if count != request[r].owed then
      error "byte count disagrees with the bytes still owed";
    endif;
    if addr != BYTES - request[r].owed then
      error "lower address disagrees with the bytes already delivered";
    endif;
    if last then
      request[r].phase := DONE;
      request[r].owed  := 0;
    else
      request[r].owed := request[r].owed - 1;
    endif;
  endswitch;
end;

-- ----------------------------------------------------------------------------
-- One core clock cycle
-- ----------------------------------------------------------------------------

procedure Cycle(issue: OpKind; r: ReqOpt; whole: boolean; pick: ReqOpt);
var
  current : WriteBack;
  next    : WriteBack;
  live    : array [Unit] of boolean;
  word    : array [Unit] of Word;
  hits    : 0 .. UNITS;
  hit     : UnitOpt;
  entering: Op;
  landing : array [Unit] of Update;
  busy    : array [Unit] of boolean;
  placed  : boolean;
  free    : UnitOpt;
begin
  current := writeback;
  undefine next;
  next.kind := NONE;

  -- Compare and merge, forwarding from write-back, write buffer, landed
  if compare.kind != NONE then
    for u: Unit do
      live[u] := valid[u] & !(current.kind != NONE & current.unit = u & current.retire);
      word[u] := compare.snap[u];
      for i := LANDED - 1 to 0 by -1 do
        if landed[i][u].valid then
          word[u] := landed[i][u].word;
        endif;
      endfor;
      for i: 0 .. WBUF - 1 do
        if wbuf[i].valid & wbuf[i].unit = u then
          word[u] := wbuf[i].word;
        endif;
      endfor;
      if current.kind != NONE & current.unit = u & !current.retire then
        word[u] := current.word;
      endif;
    endfor;

    next.kind := compare.kind;
    next.unit := UNITS;
    next.retire := false;
    next.keep := UNITS;
    if compare.kind != WALK then
      next.key := compare.key;
    endif;

    switch compare.kind
    case LOOKUP:
      hits := 0;
      hit  := UNITS;
      for u: Unit do
        if live[u] then
          if word[u].key = compare.key then
            hits := hits + 1;
            hit  := u;
          endif;
        endif;
      endfor;
      if hits > 1 then
        error "two valid entries hold the key of a completion";
      endif;
      if hit != UNITS then
        if word[hit].rem != compare.count | word[hit].addr != compare.addr then
          error "completion disagrees with its entry";
        endif;
        next.unit := hit;
        if compare.last then
          next.retire := true;
        else
          next.word.key  := word[hit].key;
          next.word.rem  := word[hit].rem - 1;
          next.word.addr := word[hit].addr + 1;
        endif;
        Deliver(compare.key, compare.count, compare.addr, compare.last);
      endif;

    case WALK:
      if live[compare.unit] then
        hits := 0;
        for u: Unit do
          if live[u] & u != compare.unit then
            if word[u].key = word[compare.unit].key then
              hits := hits + 1;
            endif;
          endif;
        endfor;
        if hits > 0 then
          error "the walk found two valid entries with one key";
        endif;
        next.unit   := compare.unit;
        next.retire := true;
        Deliver(word[compare.unit].key, word[compare.unit].rem,
                word[compare.unit].addr, true);
      endif;

    case PURGE:
      next.keep := compare.unit;
      for u: Unit do
        if live[u] & u != compare.unit then
          if word[u].key = compare.key then
            if next.unit != UNITS then
              error "purge found two older entries with one key";
            endif;
            next.unit   := u;
            next.retire := true;
          endif;
        endif;
      endfor;
    endswitch;
  endif;

  -- Issue samples the RAM before this edge's writes land
  undefine entering;
  entering.kind := issue;
  switch issue
  case NONE:
    ClearOp(entering);
  case LOOKUP:
    entering.key  := KeyOf(r);
    entering.unit := UNITS;
    entering.count := request[r].device;
    entering.addr := BYTES - request[r].device;
    entering.last := whole | request[r].device = 1;
    if entering.last then
      request[r].device := 0;
    else
      request[r].device := request[r].device - 1;
    endif;
    entering.snap := ram;
  case WALK:
    entering.unit := walk;
    walk := walk + 1;
    entering.snap := ram;
  case PURGE:
    entering.key  := KeyOf(purge);
    entering.unit := request[purge].unit;
    purge := 0;
    entering.snap := ram;
  endswitch;

  compare   := correct;
  correct   := read;
  read      := entering;
  writeback := next;

  -- Write ports: write-back first, then the write buffer in age order
  for u: Unit do
    undefine landing[u];
    landing[u].valid := false;
    busy[u] := false;
  endfor;
  if current.kind != NONE & current.unit != UNITS then
    if current.retire then
      valid[current.unit] := false;
    else
      ram[current.unit] := current.word;
      landing[current.unit].valid := true;
      landing[current.unit].word  := current.word;
      busy[current.unit] := true;
    endif;
  endif;
  for i: 0 .. WBUF - 1 do
    if wbuf[i].valid then
      if !busy[wbuf[i].unit] then
        ram[wbuf[i].unit] := wbuf[i].word;
        landing[wbuf[i].unit].valid := true;
        landing[wbuf[i].unit].word  := wbuf[i].word;
        busy[wbuf[i].unit] := true;
        undefine wbuf[i];
        wbuf[i].valid := false;
      endif;
    endif;
  endfor;
  if !wbuf[0].valid & wbuf[1].valid then
    wbuf[0] := wbuf[1];
    undefine wbuf[1];
    wbuf[1].valid := false;
  endif;

  for i := LANDED - 1 to 1 by -1 do
    landed[i] := landed[i - 1];
  endfor;
  landed[0] := landing;

  -- A purge's write-back lets its request leave for the port
  if current.kind = PURGE then
    if request[CurrentOf(current.key)].phase = PICKED & !triggered then
      request[CurrentOf(current.key)].phase := SENT;
    endif;
  endif;

  -- Allocation reserves by the valid bits and takes no issue slot
  if pick != 0 then
    free := UNITS;
    for u: Unit do
      if free = UNITS & !valid[u] then
        free := u;
      endif;
    endfor;
    assert free != UNITS "no free entry for an allocation";
    valid[free] := true;
    placed := false;
    for i: 0 .. WBUF - 1 do
      if !placed & !wbuf[i].valid then
        wbuf[i].valid     := true;
        wbuf[i].unit      := free;
        wbuf[i].word.key  := KeyOf(pick);
        wbuf[i].word.rem  := BYTES;
        wbuf[i].word.addr := 0;
        placed := true;
      endif;
    endfor;
    assert placed "allocation write buffer overflow";
    request[pick].phase := PICKED;
    request[pick].unit  := free;
    request[pick].owed  := BYTES;
    purge := pick;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Rules
-- ----------------------------------------------------------------------------

function CanLookup(r: ReqOpt): boolean;
begin
  return r != 0 & request[r].device > 0 & request[r].phase = SENT
       & !Buffered(request[r].unit);
end;

-- A completion for a request is possible only after its allocation write
-- has landed, because the round trip through the port is longer than the
-- write buffer's drain.
function CanPick(p: ReqOpt): boolean;
begin
  return p != 0 & !triggered & request[p].phase = IDLE & purge = 0
       & !PurgeInFlight() & !wbuf[WBUF - 1].valid
       & (p != REUSED | request[LOSABLE].phase = DONE
          | request[LOSABLE].phase = TIMEDOUT)
       & exists u: Unit do !valid[u] end;
end;

ruleset issue: OpKind; r: ReqOpt; whole: boolean; pick: ReqOpt do
  rule "clock"
    (issue = NONE & r = 0 & !whole
     | issue = LOOKUP & CanLookup(r) & (whole -> request[r].device = BYTES)
     | issue = WALK & r = 0 & !whole & triggered & walk < UNITS & purge = 0
       & !PurgeInFlight()
     | issue = PURGE & r = 0 & !whole & purge != 0)
    & (pick = 0 | CanPick(pick))
  ==>
  begin
    Cycle(issue, r, whole, pick);
  end;
end;

rule "device drops a request"
  request[LOSABLE].phase = SENT & request[LOSABLE].device = BYTES
==>
begin
  request[LOSABLE].phase  := TIMEDOUT;
  request[LOSABLE].device := 0;
end;

-- Requests not yet picked are answered from their descriptors at the drain.
rule "trigger"
  !triggered
==>
begin
  triggered := true;
end;

function Quiet(): boolean;
begin
  return read.kind = NONE & correct.kind = NONE & compare.kind = NONE
       & writeback.kind = NONE & !wbuf[0].valid & purge = 0
       & forall r: ReqId do request[r].device = 0 | request[r].phase != SENT end;
end;

rule "walk finished"
  triggered & walk = UNITS & Quiet()
==>
begin
  for r: ReqId do
    if request[r].phase = PICKED | request[r].phase = SENT then
      error "request left without a terminating completion";
    endif;
  endfor;
  for u: Unit do
    if valid[u] then
      error "entry still valid after the walk";
    endif;
  endfor;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  undefine ram;
  for u: Unit do
    valid[u] := false;
  endfor;
  ClearOp(read);
  ClearOp(correct);
  ClearOp(compare);
  undefine writeback;
  writeback.kind := NONE;
  for i: 0 .. LANDED - 1 do
    for u: Unit do
      undefine landed[i][u];
      landed[i][u].valid := false;
    endfor;
  endfor;
  for i: 0 .. WBUF - 1 do
    undefine wbuf[i];
    wbuf[i].valid := false;
  endfor;
  purge     := 0;
  triggered := false;
  walk      := 0;
  for r: ReqId do
    request[r].phase  := IDLE;
    request[r].unit   := UNITS;
    request[r].owed   := BYTES;
    request[r].device := BYTES;
  endfor;
end;

-- ----------------------------------------------------------------------------
-- Invariants
-- ----------------------------------------------------------------------------

-- Key of the newest committed word of an entry: write buffer, else RAM
function StoredKey(u: Unit): Key;
begin
  for i: 0 .. WBUF - 1 do
    if wbuf[i].valid & wbuf[i].unit = u then
      return wbuf[i].word.key;
    endif;
  endfor;
  return ram[u].key;
end;

invariant "one entry per key, a picked request's own entry excepted"
  forall u: Unit do forall v: Unit do
    (u < v & valid[u] & valid[v]
     & !(exists r: ReqId do request[r].phase = PICKED & (request[r].unit = u | request[r].unit = v) end))
    -> StoredKey(u) != StoredKey(v)
  end end;
