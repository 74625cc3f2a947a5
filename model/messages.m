-- Tracker, requester and responder with its duplicate-atomic cache, at message level

const
  OPERATIONS: 3;
  MAX_RETRY: 1;
  RESPONDER_SLOTS: 2;

  -- planted faults, each set by one fault target
  EVICT_YOUNG_WAYS: false;
  RESPONDER_HOLDS_REPLIES: false;
  SKIP_DUE_RECHECK: false;
  EARLY_KEY_REUSE: false;

type
  Operation: 0..OPERATIONS-1;
  Key: enum { KEY_A, KEY_B };
  Phase: enum { UNISSUED, OUTSTANDING, COMPLETE };
  Count: 0..2;
  Age: 0..2;
  Place: enum { HOME, OVERFLOW };
  Retries: 0..MAX_RETRY;
  Status: enum { ACKNOWLEDGED, RNR_NAK, TIMED_OUT };
  Way: 0..1;
  Slot: scalarset(RESPONDER_SLOTS);

  OperationState: record
    phase: Phase;
    executions: Count;
    requests: Count;
    acknowledgements: Count;
    naks: Count;
    window_crossed: boolean;
  end;

  Entry: record
    valid: boolean;
    owner: Operation;
    retries: Retries;
    due: boolean;
  end;

  TimeoutAction: record
    full: boolean;
    place: Place;
    owner: Operation;
  end;

  SlotState: enum { FREE, TO_CHECK, CHECKING, EXECUTING, TO_RECORD, TO_RELEASE };
  ResponderSlot: record
    state: SlotState;
    psn: Operation;
    way: Way;
  end;

  BeatKind: enum { CHECK_BEAT, RECORD_BEAT, RELEASE_BEAT };
  Beat: record
    full: boolean;
    kind: BeatKind;
    psn: Operation;
    way: Way;
  end;

  Code: enum { EXECUTE, DONE, IN_PROGRESS, BUSY, RECORDED, REJECTED, RELEASED };
  Reply: record
    full: boolean;
    code: Code;
    way: Way;
    result: Operation;
    psn: Operation;
  end;

  Pending: record
    kind: BeatKind;
    slot: Slot;
    psn: Operation;
  end;

  WayState: enum { INVALID, RESERVED, RECORDED_WAY };
  CacheWay: record
    state: WayState;
    psn: Operation;
    result: Operation;
    age: Age;
  end;

var
  operation: array [Operation] of OperationState;
  table: array [Place] of Entry;
  scanner: TimeoutAction;
  action: TimeoutAction;
  responder: array [Slot] of ResponderSlot;
  check_request: Beat;
  check_reply: Reply;
  pending: array [0..1] of Pending;
  pending_count: 0..2;
  way: array [Way] of CacheWay;
  lru: Way;

-- operations 0 and 2 use one key, so operation 2 reuses it
function KeyOf(o: Operation): Key;
begin
  if o = 1 then return KEY_B; else return KEY_A; endif;
end;

function Other(w: Way): Way;
begin
  if w = 0 then return 1; else return 0; endif;
end;

-- requests of an operation that can still reach the cache
function CanStillCheck(o: Operation): boolean;
begin
  if operation[o].phase = OUTSTANDING | operation[o].requests > 0 then
    return true;
  endif;
  if check_request.full & check_request.kind = CHECK_BEAT & check_request.psn = o then
    return true;
  endif;
  return exists s: Slot do
    responder[s].state = TO_CHECK & responder[s].psn = o
  end;
end;

-- anything of an operation still in the network or at the responder
function InFlight(o: Operation): boolean;
begin
  return CanStillCheck(o)
       | operation[o].acknowledgements > 0
       | operation[o].naks > 0
       | exists s: Slot do
           responder[s].state != FREE & responder[s].psn = o
         end;
end;

function Old(w: Way): boolean;
begin
  return way[w].age >= 2;
end;

function Evictable(w: Way): boolean;
begin
  return way[w].state = RECORDED_WAY & (EVICT_YOUNG_WAYS | Old(w));
end;

function AllDone(): boolean;
begin
  return (forall o: Operation do
            operation[o].phase = COMPLETE & !InFlight(o)
          end)
       & !table[HOME].valid & !table[OVERFLOW].valid
       & !scanner.full & !action.full
       & !check_request.full & !check_reply.full & pending_count = 0
       & forall w: Way do way[w].state != RESERVED end;
end;

procedure CloseWindows();
begin
  for o: Operation do
    if !CanStillCheck(o) then
      undefine operation[o].window_crossed;
    endif;
  endfor;
end;

procedure ClearEntry(p: Place);
begin
  table[p].valid := false;
  undefine table[p].owner;
  undefine table[p].retries;
  undefine table[p].due;
end;

-- completion port, checked by the requester
procedure Complete(owner: Operation; status: Status; result: Operation);
begin
  assert operation[owner].phase = OUTSTANDING "completion for an operation that is not outstanding";
  if status = ACKNOWLEDGED then
    assert result = owner "completion carries another operation's result";
  endif;
  operation[owner].phase := COMPLETE;
end;

procedure SendBeat(kind: BeatKind; psn: Operation; w: Way; s: Slot);
begin
  check_request.full := true;
  check_request.kind := kind;
  check_request.psn := psn;
  if kind = CHECK_BEAT then
    undefine check_request.way;
  else
    check_request.way := w;
  endif;
  pending[pending_count].kind := kind;
  pending[pending_count].slot := s;
  pending[pending_count].psn := psn;
  pending_count := pending_count + 1;
end;

procedure SetReply(code: Code; w: Way; psn: Operation);
begin
  check_reply.full := true;
  check_reply.code := code;
  check_reply.psn := psn;
  if code = BUSY | code = REJECTED then
    undefine check_reply.way;
  else
    check_reply.way := w;
  endif;
  if code = DONE then
    check_reply.result := way[w].result;
  else
    undefine check_reply.result;
  endif;
end;

procedure Reserve(w: Way; psn: Operation);
begin
  way[w].state := RESERVED;
  way[w].psn := psn;
  undefine way[w].result;
  undefine way[w].age;
  lru := Other(w);
  SetReply(EXECUTE, w, psn);
end;

procedure FreeSlot(s: Slot);
begin
  responder[s].state := FREE;
  undefine responder[s].psn;
  undefine responder[s].way;
end;

startstate
begin
  for o: Operation do
    operation[o].phase := UNISSUED;
    operation[o].executions := 0;
    operation[o].requests := 0;
    operation[o].acknowledgements := 0;
    operation[o].naks := 0;
    undefine operation[o].window_crossed;
  endfor;
  for p: Place do
    ClearEntry(p);
  endfor;
  undefine scanner;
  scanner.full := false;
  undefine action;
  action.full := false;
  for s: Slot do
    FreeSlot(s);
  endfor;
  undefine check_request;
  check_request.full := false;
  undefine check_reply;
  check_reply.full := false;
  undefine pending;
  pending_count := 0;
  for w: Way do
    undefine way[w];
    way[w].state := INVALID;
  endfor;
  lru := 0;
end;

-- requester and tracker insert, with one home entry and one overflow slot shared by both keys

ruleset o: Operation do
  rule "request"
    operation[o].phase = UNISSUED
    & (o != 2 | (operation[0].phase = COMPLETE & (EARLY_KEY_REUSE | !InFlight(0))))
    & (!table[HOME].valid | !table[OVERFLOW].valid)
  ==>
  var p: Place;
  begin
    if !table[HOME].valid then p := HOME; else p := OVERFLOW; endif;
    table[p].valid := true;
    table[p].owner := o;
    table[p].retries := 0;
    table[p].due := false;
    operation[o].phase := OUTSTANDING;
    operation[o].requests := 1;
    operation[o].window_crossed := false;
  end;
end;

-- tracker: timeouts

ruleset p: Place do
  rule "timeout elapses"
    table[p].valid & !table[p].due
  ==>
  begin
    table[p].due := true;
  end;

  rule "scanner reads a due entry"
    table[p].valid & table[p].due & !scanner.full
  ==>
  begin
    scanner.full := true;
    scanner.place := p;
    scanner.owner := table[p].owner;
  end;
end;

rule "scanner posts its action"
  scanner.full & !action.full
==>
begin
  action := scanner;
  undefine scanner;
  scanner.full := false;
end;

-- the match engine acts only on an entry that still holds the action's key, context and due state
rule "match engine takes a timeout action"
  action.full
==>
var p: Place;
    current: boolean;
begin
  p := action.place;
  current := table[p].valid
           & table[p].owner = action.owner
           & (SKIP_DUE_RECHECK | table[p].due);
  if current then
    assert table[p].due "retry or timed-out retire before the entry's timeout";
    if table[p].retries < MAX_RETRY then
      assert operation[table[p].owner].phase = OUTSTANDING "retry for an operation that is not outstanding";
      table[p].retries := table[p].retries + 1;
      operation[table[p].owner].requests := operation[table[p].owner].requests + 1;
      table[p].due := false;
    else
      Complete(table[p].owner, TIMED_OUT, table[p].owner);
      ClearEntry(p);
    endif;
  endif;
  undefine action;
  action.full := false;
  CloseWindows();
end;

-- tracker: responses walk the chain from home

ruleset o: Operation; nak: boolean do
  rule "match engine takes a response"
    (nak & operation[o].naks > 0) | (!nak & operation[o].acknowledgements > 0)
  ==>
  var p: Place;
      found: boolean;
  begin
    if nak then
      operation[o].naks := operation[o].naks - 1;
    else
      operation[o].acknowledgements := operation[o].acknowledgements - 1;
    endif;
    found := false;
    if table[HOME].valid & KeyOf(table[HOME].owner) = KeyOf(o) then
      p := HOME;
      found := true;
    elsif table[OVERFLOW].valid & KeyOf(table[OVERFLOW].owner) = KeyOf(o) then
      p := OVERFLOW;
      found := true;
    endif;
    if found then
      if nak then
        Complete(table[p].owner, RNR_NAK, o);
      else
        Complete(table[p].owner, ACKNOWLEDGED, o);
      endif;
      ClearEntry(p);
    endif;
    CloseWindows();
  end;
end;

-- responder

ruleset o: Operation; s: Slot do
  rule "responder takes a request"
    operation[o].requests > 0 & responder[s].state = FREE
  ==>
  begin
    operation[o].requests := operation[o].requests - 1;
    responder[s].state := TO_CHECK;
    responder[s].psn := o;
  end;
end;

-- room for the reply is reserved before a beat is sent
ruleset s: Slot do
  rule "responder sends a check"
    responder[s].state = TO_CHECK & !check_request.full & pending_count < 2
  ==>
  begin
    SendBeat(CHECK_BEAT, responder[s].psn, 0, s);
    responder[s].state := CHECKING;
  end;

  rule "responder executes the atomic"
    responder[s].state = EXECUTING
  ==>
  begin
    alias o: responder[s].psn do
      assert operation[o].executions = 0 "atomic executed twice";
      operation[o].executions := operation[o].executions + 1;
      operation[o].acknowledgements := operation[o].acknowledgements + 1;
    endalias;
    responder[s].state := TO_RECORD;
  end;

  rule "responder abandons the atomic"
    responder[s].state = EXECUTING
  ==>
  begin
    responder[s].state := TO_RELEASE;
  end;

  rule "responder sends a record or release"
    (responder[s].state = TO_RECORD | responder[s].state = TO_RELEASE)
    & !check_request.full & pending_count < 2
  ==>
  begin
    if responder[s].state = TO_RECORD then
      SendBeat(RECORD_BEAT, responder[s].psn, responder[s].way, s);
    else
      SendBeat(RELEASE_BEAT, responder[s].psn, responder[s].way, s);
    endif;
    FreeSlot(s);
  end;
end;

rule "responder takes a reply"
  check_reply.full
  & (!RESPONDER_HOLDS_REPLIES
     | !exists s: Slot do
          responder[s].state = TO_RECORD | responder[s].state = TO_RELEASE
        end)
==>
var s: Slot;
    o: Operation;
begin
  assert pending_count > 0 "reply without a beat";
  s := pending[0].slot;
  o := pending[0].psn;
  assert check_reply.psn = o "reply for another beat";
  switch pending[0].kind
  case CHECK_BEAT:
    assert responder[s].state = CHECKING & responder[s].psn = o "check reply to a slot that is not checking";
    switch check_reply.code
    case EXECUTE:
      responder[s].state := EXECUTING;
      responder[s].way := check_reply.way;
    case DONE:
      assert check_reply.result = o "cache answered with another atomic's result";
      operation[o].acknowledgements := operation[o].acknowledgements + 1;
      FreeSlot(s);
    case IN_PROGRESS:
      FreeSlot(s);
    case BUSY:
      operation[o].naks := operation[o].naks + 1;
      FreeSlot(s);
    else
      error "unexpected reply to a check";
    endswitch;
  case RECORD_BEAT:
    assert check_reply.code = RECORDED "record not accepted";
  case RELEASE_BEAT:
    assert check_reply.code = RELEASED "release not accepted";
  endswitch;
  pending[0] := pending[1];
  undefine pending[1];
  pending_count := pending_count - 1;
  undefine check_reply;
  check_reply.full := false;
end;

-- duplicate-atomic cache, one set of two ways

rule "cache takes a beat"
  check_request.full & !check_reply.full
==>
var hit: boolean;
    h: Way;
    o: Operation;
begin
  o := check_request.psn;
  switch check_request.kind
  case CHECK_BEAT:
    hit := false;
    for w: Way do
      if way[w].state != INVALID & way[w].psn = o then
        hit := true;
        h := w;
      endif;
    endfor;
    if hit then
      if way[h].state = RECORDED_WAY then
        SetReply(DONE, h, o);
      else
        SetReply(IN_PROGRESS, h, o);
      endif;
      lru := Other(h);
    elsif way[0].state = INVALID then
      Reserve(0, o);
    elsif way[1].state = INVALID then
      Reserve(1, o);
    elsif Evictable(lru) then
      Reserve(lru, o);
    elsif Evictable(Other(lru)) then
      Reserve(Other(lru), o);
    else
      SetReply(BUSY, 0, o);
    endif;
  case RECORD_BEAT:
    h := check_request.way;
    if way[h].state = RESERVED & way[h].psn = o then
      way[h].state := RECORDED_WAY;
      way[h].result := o;
      way[h].age := 0;
      SetReply(RECORDED, h, o);
    else
      SetReply(REJECTED, 0, o);
    endif;
  case RELEASE_BEAT:
    h := check_request.way;
    if way[h].state = RESERVED & way[h].psn = o then
      undefine way[h];
      way[h].state := INVALID;
      SetReply(RELEASED, h, o);
    else
      SetReply(REJECTED, 0, o);
    endif;
  endswitch;
  undefine check_request;
  check_request.full := false;
  CloseWindows();
end;

-- Ages count the epochs since the record and stop at 2, which is old. The epoch may pass
-- only while no open retry window has seen an epoch pass already. This stands for the
-- setting rule for the epoch length: at least the longest time in which an atomic can be
-- retried, from its first transmission to the last check of any of its retries.
rule "epoch passes"
  !AllDone()
  & (exists o: Operation do
       !isundefined(operation[o].window_crossed)
     end
     | exists w: Way do
         way[w].state = RECORDED_WAY & way[w].age < 2
       end)
  & forall o: Operation do
      isundefined(operation[o].window_crossed) | !operation[o].window_crossed
    end
==>
begin
  for o: Operation do
    if !isundefined(operation[o].window_crossed) then
      operation[o].window_crossed := true;
    endif;
  endfor;
  for w: Way do
    if way[w].state = RECORDED_WAY & way[w].age < 2 then
      way[w].age := way[w].age + 1;
    endif;
  endfor;
end;

rule "all operations complete"
  AllDone()
==>
begin
end;

-- properties

invariant "a key in both ways of a set"
  !(way[0].state != INVALID & way[1].state != INVALID & way[0].psn = way[1].psn);
