-- Table pipeline of the tracker, cycle by cycle

const
  -- Keys 0 and 1 share home index 0, and key k > 1 has index k - 1. Requests use the first
  -- REQUEST_KEYS keys, and responses use them all.
  CONTEXTS: 3;
  KEYS: 3;
  REQUEST_KEYS: 2;
  HOME_ENTRIES: 2;
  OVERFLOW_SLOTS: 2;
  LOCATIONS: HOME_ENTRIES + OVERFLOW_SLOTS;
  WINDOW: 2;
  MAX_RETRY: 0;
  TIMEOUT: 1;
  PROGRESS_CYCLES: 16;

  -- A started insert can lose its bank twice in a row, the second time to a write of the
  -- match engine, but not three times.
  LOSS_LIMIT: 3;

  -- Release 1.1 bounded waits. The RTL ages at 16 counted cycles. At 2 a count can stand
  -- between fresh and aged, so a restart of a count that has begun is covered, and every
  -- further step would only add states. Without AGING no count moves and nothing ages.
  AGING: true;
  AGE_LIMIT: 2;

  -- bounds on the wait of an aged insert (aging to last write, an earlier response to its home
  -- index included) and of an aged scanner read
  AGED_INSERT_LIMIT: 10;
  AGED_SCAN_LIMIT: 2;

  -- planted faults, each set by one fault target
  NO_INSERT_INSERT_LOCK: false;
  NO_DUE_RECHECK: false;
  SINGLE_MATCH_LOCK: false;
  LOCK_BEFORE_RESERVE: false;
  NO_HOP_STALL: false;
  UNLOCKED_SINGLE_WRITE: false;
  ISSUE_BEFORE_WRITE: false;
  NO_HOME_YIELD: false;
  NO_HOP_YIELD: false;
  AGED_CHECKS_LINE: false;
  AGED_KEEPS_HOLD: false;
  NO_AGED_SCAN_YIELD: false;
  NO_AGED_URGENCY: false;
  AGED_PASSES_EARLIER: false;

type
  Context: scalarset(CONTEXTS);
  Key: 0..KEYS-1;
  Index: 0..HOME_ENTRIES-1;
  Slot: 0..OVERFLOW_SLOTS-1;
  Location: 0..LOCATIONS-1;
  Retries: 0..MAX_RETRY;
  Age: 0..TIMEOUT;
  Position: 0..WINDOW-1;
  Weight: 0..CONTEXTS * (3 + 2 * MAX_RETRY);

  -- Ages stand for issue times. Every copy of an issue time ages with the tick counter, and
  -- ages stop at TIMEOUT, since the sweep refreshes a due entry long before its age wraps.
  Word: record
    key: Key;
    context: Context;
    retries: Retries;
    age: Age;
    next_valid: boolean;
    next: Slot;
  end;

  -- a match operation in flight, with the word it read and the one before it in the chain
  Lookup: record
    busy: boolean;
    timeout: boolean;
    key: Key;
    context: Context;
    target: Location;
    at: Location;
    data: Word;
    previous: Location;
    previous_data: Word;
  end;

  Write: record
    busy: boolean;
    index: Index;
    at: Location;
    word: Word;
    expected: Word;
    retired: boolean;
    slot: Slot;
  end;

  InsertState: enum { EMPTY, WAITING, WRITE_HOME, WRITE_SLOT, WRITE_POINTER };
  Insert: record
    state: InsertState;
    key: Key;
    context: Context;
    reserved: boolean;
    slot: Slot;
    data: Word;
    urgent: boolean;
    losses: 0..LOSS_LIMIT;
    count: 0..AGE_LIMIT;
    aged: boolean;
    aged_cycles: 0..AGED_INSERT_LIMIT;
    behind: boolean;
  end;

  -- the aged insert's home index, which the issue stage holds back
  AgedIndex: record
    busy: boolean;
    index: Index;
  end;

  -- a scanner read of an overflow slot that lost its bank to a hop
  ScanRetry: record
    busy: boolean;
    slot: Slot;
  end;

  -- the scanner's read of a home entry, repeated until it gets the bank
  HomeRead: record
    busy: boolean;
    index: Index;
    count: 0..AGE_LIMIT;
    aged: boolean;
    aged_cycles: 0..AGED_SCAN_LIMIT;
  end;

  Action: record
    busy: boolean;
    key: Key;
    context: Context;
    target: Location;
  end;

  Response: record
    busy: boolean;
    key: Key;
  end;

  ContextState: enum { FREE, ACCEPTED, STORED };

  Machine: record
    home: array [Index] of Word;
    overflow: array [Slot] of Word;
    valid: array [Index] of boolean;
    chain: array [Index] of boolean;
    allocated: array [Slot] of boolean;
    window: array [Position] of Insert;
    response: Response;
    action: Action;
    arriving: Lookup;
    hopping: Lookup;
    hold: Lookup;
    write: Write;
    scan: ScanRetry;
    home_read: HomeRead;
    aged_index: AgedIndex;
    insert_turn: boolean;
    context: array [Context] of ContextState;
  end;

  RequestChoice: 0..REQUEST_KEYS-1;
  ResponseChoice: 0..KEYS;
  ScanChoice: 0..LOCATIONS;

var
  m: Machine;

function HomeOf(k: Key): Index;
begin
  if k <= 1 then return 0; else return k - 1; endif;
end;

function IsOverflow(l: Location): boolean;
begin
  return l >= HOME_ENTRIES;
end;

function SlotOf(l: Location): Slot;
begin
  return l - HOME_ENTRIES;
end;

function Live(var w: Word): boolean;
begin
  return !isundefined(w.key);
end;

function Due(var w: Word): boolean;
begin
  return w.age >= TIMEOUT;
end;

-- equal contents, where a dead field equals only a dead field
function SameWord(var a: Word; var b: Word): boolean;
begin
  if isundefined(a.key) != isundefined(b.key) then return false; endif;
  if !isundefined(a.key) then
    if a.key != b.key | a.context != b.context | a.retries != b.retries | a.age != b.age then
      return false;
    endif;
  endif;
  if isundefined(a.next_valid) != isundefined(b.next_valid) then return false; endif;
  if !isundefined(a.next_valid) then
    if a.next_valid != b.next_valid then return false; endif;
    if a.next_valid then
      if a.next != b.next then return false; endif;
    endif;
  endif;
  return true;
end;

procedure ClearLookup(var l: Lookup);
begin
  undefine l;
  l.busy := false;
end;

procedure ClearWrite(var w: Write);
begin
  undefine w;
  w.busy := false;
end;

procedure ClearInsert(var e: Insert);
begin
  undefine e;
  e.state := EMPTY;
end;

procedure ClearAction(var a: Action);
begin
  undefine a;
  a.busy := false;
end;

procedure ClearResponse(var r: Response);
begin
  undefine r;
  r.busy := false;
end;

procedure ClearScan(var r: ScanRetry);
begin
  undefine r;
  r.busy := false;
end;

procedure ClearHomeRead(var r: HomeRead);
begin
  undefine r;
  r.busy := false;
end;

procedure ClearAgedIndex(var a: AgedIndex);
begin
  undefine a;
  a.busy := false;
end;

procedure Grow(var w: Word);
begin
  if !isundefined(w.age) then
    w.age := TIMEOUT;
  endif;
end;

procedure GrowLookup(var l: Lookup);
begin
  if l.busy then
    Grow(l.data);
    Grow(l.previous_data);
  endif;
end;

procedure SetEntry(var w: Word; var e: Insert; next_valid: boolean; next: Slot);
begin
  w.key := e.key;
  w.context := e.context;
  w.retries := 0;
  w.age := 0;
  w.next_valid := next_valid;
  if next_valid then w.next := next; else undefine w.next; endif;
end;

-- home indexes held by match operations in flight
function MatchLocked(var s: Machine; i: Index): boolean;
begin
  if SINGLE_MATCH_LOCK then
    if s.arriving.busy then return HomeOf(s.arriving.key) = i; endif;
    if s.hold.busy then return HomeOf(s.hold.key) = i; endif;
    if s.hopping.busy then return HomeOf(s.hopping.key) = i; endif;
    if s.write.busy then return s.write.index = i; endif;
    return false;
  endif;
  return (s.arriving.busy & HomeOf(s.arriving.key) = i)
       | (s.hopping.busy & HomeOf(s.hopping.key) = i)
       | (s.hold.busy & HomeOf(s.hold.key) = i)
       | (s.write.busy & s.write.index = i);
end;

-- home indexes held by inserts between their home read and their last write
function InsertLocked(var s: Machine; i: Index; except: 0..WINDOW): boolean;
begin
  return exists p: Position do
    p != except
    & (s.window[p].state = WRITE_HOME | s.window[p].state = WRITE_SLOT
       | s.window[p].state = WRITE_POINTER)
    & HomeOf(s.window[p].key) = i
  end;
end;

-- A started insert makes its next access ahead of any new insert, even onto a bank that the
-- match engine takes, so it can lose the bank. The oldest one goes first.
function LockedChoice(var s: Machine): 0..WINDOW;
begin
  for p: Position do
    switch s.window[p].state
    case WRITE_HOME, WRITE_POINTER:
      return p;
    case WRITE_SLOT:
      if s.window[p].reserved then return p; endif;
    endswitch;
  endfor;
  return WINDOW;
end;

-- the home access of an insert that has lost a bank once goes ahead of the match engine's read
function HomeYield(var s: Machine): boolean;
var p: 0..WINDOW;
begin
  p := LockedChoice(s);
  if NO_HOME_YIELD | p = WINDOW then return false; endif;
  return s.window[p].urgent & s.window[p].state != WRITE_SLOT;
end;

-- the home of the response or timeout action next in line
function InLine(var s: Machine; i: Index): boolean;
begin
  return (s.response.busy & HomeOf(s.response.key) = i)
       | (s.action.busy & HomeOf(s.action.key) = i);
end;

-- home index held back at issue from the insert's aging to its last write
function Held(var s: Machine; i: Index): boolean;
begin
  return s.aged_index.busy & s.aged_index.index = i;
end;

-- The response in line was accepted no later than the aged insert's request.
function AgedBehind(var s: Machine): boolean;
begin
  return exists p: Position do
           s.window[p].state != EMPTY & s.window[p].aged & s.window[p].behind
         end;
end;

function NoFreeSlot(var s: Machine): boolean;
begin
  return forall f: Slot do s.allocated[f] end;
end;

-- The aged insert makes its first access when the insert engine is free, no match operation
-- in flight holds its index, no response accepted before it waits in line with that index,
-- and a busy home has its slot. It ignores a later response and the action in line, which it
-- holds back, and the bank prediction, since the access is urgent.
function AgedReady(var s: Machine): 0..WINDOW;
var i: Index;
begin
  if !s.aged_index.busy | LockedChoice(s) < WINDOW then return WINDOW; endif;
  for p: Position do
    alias e: s.window[p] do
      if e.state = WAITING & e.aged then
        i := HomeOf(e.key);
        if MatchLocked(s, i) | InsertLocked(s, i, p) then return WINDOW; endif;
        if AGED_CHECKS_LINE & InLine(s, i) then return WINDOW; endif;
        if e.behind & !AGED_PASSES_EARLIER & s.response.busy & HomeOf(s.response.key) = i then
          return WINDOW;
        endif;
        if s.valid[i] & NoFreeSlot(s) & !LOCK_BEFORE_RESERVE then return WINDOW; endif;
        return p;
      endif;
    endalias;
  endfor;
  return WINDOW;
end;

-- The issue stage takes a timeout action ahead of a response. Neither issues in the cycle
-- after a hop or a held-back hop, nor when the match engine writes a home bank or yields it
-- to an urgent insert or an aged scanner read, nor onto a locked or held home index.
function Issues(var s: Machine; from_action: boolean): boolean;
var i: Index;
begin
  if s.hopping.busy & !NO_HOP_STALL then return false; endif;
  if HomeYield(s) | (AgedReady(s) < WINDOW & !NO_AGED_URGENCY) then return false; endif;
  if s.home_read.busy & s.home_read.aged & !NO_AGED_SCAN_YIELD then return false; endif;
  if s.write.busy & !IsOverflow(s.write.at) & !ISSUE_BEFORE_WRITE then return false; endif;
  if s.action.busy then
    i := HomeOf(s.action.key);
    if !MatchLocked(s, i) & !InsertLocked(s, i, WINDOW) & !Held(s, i) then return from_action; endif;
  endif;
  if from_action | !s.response.busy then return false; endif;
  i := HomeOf(s.response.key);
  return !MatchLocked(s, i) & !InsertLocked(s, i, WINDOW)
         & !(Held(s, i) & (AGED_PASSES_EARLIER | !AgedBehind(s)));
end;

procedure Completion(var n: Machine; c: Context);
begin
  assert n.context[c] = STORED "completion for a request that is not outstanding";
  n.context[c] := FREE;
end;

-- The compare stage: retire or act on a hit, hop on a miss, or finish. A timeout action walks
-- from home to its slot and acts only if the slot still holds its key and context and is due.
-- A hop into a taken overflow bank waits, and the lookup is compared again next cycle.
procedure Compare(var s: Machine; var n: Machine; var c: Lookup; overflow_taken: boolean;
                  var hop: boolean; var hop_slot: Slot; var next_write: Write);
var act: boolean;
    done: boolean;
    i: Index;
begin
  act := false;
  done := false;
  if !IsOverflow(c.at) then
    i := c.at;
    if s.valid[i] then
      assert Live(c.data) "home entry valid but its copy is dead";
      if c.timeout then
        act := !IsOverflow(c.target) & c.data.key = c.key & c.data.context = c.context
             & (NO_DUE_RECHECK | Due(c.data));
      else
        act := c.data.key = c.key;
      endif;
    endif;
    if s.chain[i] then
      assert !isundefined(c.data.next_valid) "chain bit set and pointer dead";
      assert c.data.next_valid "chain bit set and pointer not";
    endif;
    if !act then
      if s.chain[i] & !(c.timeout & !IsOverflow(c.target)) then
        hop := true;
        hop_slot := c.data.next;
      else
        done := true;
      endif;
    endif;
  else
    assert Live(c.data) "walk reached a dead overflow word";
    if c.timeout then
      if c.at = c.target then
        act := c.data.key = c.key & c.data.context = c.context & (NO_DUE_RECHECK | Due(c.data));
        done := !act;
      endif;
    else
      act := c.data.key = c.key;
    endif;
    if !act & !done then
      if c.data.next_valid then
        hop := true;
        hop_slot := c.data.next;
      else
        done := true;
      endif;
    endif;
  endif;

  if act then
    if c.timeout & c.data.retries < MAX_RETRY then
      -- retry: write back the issue time and count
      assert Due(c.data) "retry before the entry's timeout";
      next_write.busy := true;
      next_write.index := HomeOf(c.key);
      next_write.at := c.at;
      next_write.word := c.data;
      next_write.word.age := 0;
      next_write.word.retries := c.data.retries + 1;
      next_write.expected := c.data;
      next_write.retired := false;
    else
      if c.timeout then
        assert Due(c.data) "timed-out retire before the entry's timeout";
      endif;
      Completion(n, c.data.context);
      if !IsOverflow(c.at) then
        n.valid[c.at] := false;
      else
        -- unlink: the predecessor takes the retired entry's successor
        next_write.busy := true;
        next_write.index := HomeOf(c.key);
        next_write.at := c.previous;
        next_write.word := c.previous_data;
        next_write.word.next_valid := c.data.next_valid;
        if c.data.next_valid then
          next_write.word.next := c.data.next;
        else
          undefine next_write.word.next;
        endif;
        next_write.expected := c.previous_data;
        next_write.retired := true;
        next_write.slot := SlotOf(c.at);
      endif;
    endif;
  endif;

  if hop then
    n.hopping := c;
    if overflow_taken then
      hop := false;
    else
      n.hopping.previous := c.at;
      n.hopping.previous_data := c.data;
      n.hopping.at := hop_slot + HOME_ENTRIES;
      n.hopping.data := s.overflow[hop_slot];
    endif;
  endif;
end;

-- a scanner read that finds a due entry posts its action if the action register is free
procedure Post(var s: Machine; var n: Machine; var w: Word; at: Location; from_action: boolean);
begin
  if Due(w) & (from_action | !s.action.busy) then
    n.action.busy := true;
    n.action.key := w.key;
    n.action.context := w.context;
    n.action.target := at;
  endif;
end;

-- last write of an insert, which ends an aged insert's hold
procedure Finish(var s: Machine; var n: Machine; p: Position);
begin
  if s.window[p].aged then
    ClearAgedIndex(n.aged_index);
  endif;
  ClearInsert(n.window[p]);
end;

-- take the lowest slot that is free and not taken earlier in this cycle
procedure Take(var s: Machine; var n: Machine; p: Position);
var taken: boolean;
begin
  taken := false;
  for f: Slot do
    if !taken & !s.allocated[f] & !n.allocated[f] then
      taken := true;
      n.allocated[f] := true;
      n.window[p].reserved := true;
      n.window[p].slot := f;
    endif;
  endfor;
end;

-- First access of an insert: a single write into a free home, a read of a free home with a
-- chain behind it, or a read of a busy home, which takes a free slot with it. Every access of
-- an aged insert is urgent.
procedure Start(var s: Machine; var n: Machine; p: Position; var started: boolean);
var i: Index;
begin
  alias e: s.window[p] do
    i := HomeOf(e.key);
    started := true;
    if !s.valid[i] & !s.chain[i] then
      assert !Live(s.home[i]) & isundefined(s.home[i].next_valid) "single write over a live word";
      SetEntry(n.home[i], e, false, 0);
      n.valid[i] := true;
      n.context[e.context] := STORED;
      Finish(s, n, p);
    elsif !s.valid[i] then
      n.window[p].state := WRITE_HOME;
      n.window[p].data := s.home[i];
    elsif !NoFreeSlot(s) | LOCK_BEFORE_RESERVE then
      n.window[p].state := WRITE_SLOT;
      n.window[p].data := s.home[i];
      Take(s, n, p);
    else
      started := false;
    endif;
    if started & n.window[p].state != EMPTY then
      undefine n.window[p].count;
      if e.aged then
        n.window[p].urgent := true;
      endif;
    endif;
  endalias;
end;

function ScanAged(var s: Machine): boolean;
begin
  if !s.home_read.busy then return false; endif;
  return s.home_read.aged;
end;

-- A waiting insert counts a cycle in which it waits for the match engine alone: no older
-- request has its home, and the match engine takes the home bank, holds its index in flight
-- or has it next in line.
function WaitsForMatch(var s: Machine; p: Position; bank_taken: boolean): boolean;
var i: Index;
begin
  i := HomeOf(s.window[p].key);
  if exists q: Position do
       q < p & s.window[q].state != EMPTY & HomeOf(s.window[q].key) = i
     end then
    return false;
  endif;
  return bank_taken | MatchLocked(s, i) | InLine(s, i);
end;

-- one clock cycle, with every register of n computed from s
procedure Cycle(var s: Machine; has_response: boolean; response_key: Key; tick: boolean;
                has_scan: boolean; scan_at: Location; phantom: boolean);
var n: Machine;
    issue: boolean;
    from_action: boolean;
    i: Index;
    write_home: boolean;
    write_overflow: boolean;
    write_granted: boolean;
    locked: 0..WINDOW;
    slot_access: boolean;
    urgent_overflow: boolean;
    hop: boolean;
    hop_slot: Slot;
    next_write: Write;
    home_taken: boolean;
    insert_home: boolean;
    granted: boolean;
    chosen: boolean;
    started: boolean;
    ready: 0..WINDOW;
    urgent_home: boolean;
    scan_first: boolean;
    aged_started: boolean;
    aged_scan: boolean;
    scan_limit: boolean;
begin
  n := s;

  -- match write stage, requested early
  write_home := s.write.busy & !IsOverflow(s.write.at);
  write_overflow := s.write.busy & IsOverflow(s.write.at);

  -- An urgent slot write or repeated scanner read holds back a hop into the overflow bank,
  -- so both are known before the compare stage
  locked := LockedChoice(s);
  slot_access := false;
  urgent_overflow := false;
  if locked < WINDOW then
    if s.window[locked].state = WRITE_SLOT & !phantom then
      slot_access := true;
      urgent_overflow := s.window[locked].urgent;
    endif;
  endif;
  if s.scan.busy & !write_overflow & !phantom & !slot_access then
    urgent_overflow := true;
  endif;
  if NO_HOP_YIELD then
    urgent_overflow := false;
  endif;

  -- compare stage: a hopping lookup first, then the hold register, then new read data
  hop := false;
  ClearWrite(next_write);
  ClearLookup(n.hopping);
  if s.hopping.busy then
    if s.arriving.busy then
      assert !s.hold.busy "hold register overrun";
      n.hold := s.arriving;
    endif;
    Compare(s, n, s.hopping, write_overflow | urgent_overflow, hop, hop_slot, next_write);
  elsif s.hold.busy then
    assert !s.arriving.busy "read data arrives while the hold register is full";
    ClearLookup(n.hold);
    Compare(s, n, s.hold, write_overflow | urgent_overflow, hop, hop_slot, next_write);
  elsif s.arriving.busy then
    Compare(s, n, s.arriving, write_overflow | urgent_overflow, hop, hop_slot, next_write);
  endif;

  -- issue a home read for the next lookup
  from_action := Issues(s, true);
  issue := from_action | Issues(s, false);
  ClearLookup(n.arriving);
  if from_action then
    i := HomeOf(s.action.key);
    n.arriving.busy := true;
    n.arriving.timeout := true;
    n.arriving.key := s.action.key;
    n.arriving.context := s.action.context;
    n.arriving.target := s.action.target;
    ClearAction(n.action);
  elsif issue then
    i := HomeOf(s.response.key);
    n.arriving.busy := true;
    n.arriving.timeout := false;
    n.arriving.key := s.response.key;
    ClearResponse(n.response);
    for p: Position do
      if n.window[p].state != EMPTY then
        n.window[p].behind := false;
      endif;
    endfor;
  endif;
  if issue then
    n.arriving.at := i;
    n.arriving.data := s.home[i];
  endif;
  home_taken := issue | write_home;

  -- match write stage: its writes always win the bank
  write_granted := (write_home & !(ISSUE_BEFORE_WRITE & issue)) | write_overflow;
  if write_granted then
    alias w: s.write do
      if IsOverflow(w.at) then
        assert SameWord(s.overflow[SlotOf(w.at)], w.expected) "stale write-back";
        n.overflow[SlotOf(w.at)] := w.word;
      else
        assert SameWord(s.home[w.at], w.expected) "stale write-back";
        n.home[w.at] := w.word;
        n.chain[w.at] := w.word.next_valid;
      endif;
      if w.retired then
        assert s.allocated[w.slot] "slot freed twice";
        n.allocated[w.slot] := false;
        undefine n.overflow[w.slot];
      endif;
    endalias;
    ClearWrite(n.write);
  endif;
  if next_write.busy then
    assert !s.write.busy | write_granted "match write stage overrun";
    n.write := next_write;
  endif;

  -- an insert that locked its home without a slot takes the first one to free
  if LOCK_BEFORE_RESERVE then
    for p: Position do
      if s.window[p].state = WRITE_SLOT then
        if !s.window[p].reserved then
          Take(s, n, p);
        endif;
      endif;
    endfor;
  endif;

  -- An aged scanner read goes ahead of the match engine's home read and of an insert that is
  -- not urgent. The match engine's write and an urgent insert still go first.
  urgent_home := AgedReady(s) < WINDOW;
  if locked < WINDOW then
    if s.window[locked].urgent & s.window[locked].state != WRITE_SLOT then
      urgent_home := true;
    endif;
  endif;
  scan_first := ScanAged(s) & !home_taken & !urgent_home;

  -- Insert engine, one bank access a cycle. The step of a started insert goes first, and an
  -- insert that has lost a bank once stays urgent until its last write. A phantom access
  -- takes the slot write's bank and leaves the insert engine to the other entries.
  chosen := false;
  insert_home := false;
  if locked < WINDOW then
    alias e: s.window[locked] do
      i := HomeOf(e.key);
      if e.state = WRITE_SLOT then
        chosen := slot_access;
        granted := slot_access & !write_overflow & !hop;
      else
        chosen := true;
        insert_home := true;
        granted := !home_taken & !scan_first;
      endif;
      if !granted then
        assert e.losses + 1 < LOSS_LIMIT "started insert starved of its bank";
        n.window[locked].urgent := true;
        n.window[locked].losses := e.losses + 1;
      else
        n.window[locked].losses := 0;
        switch e.state
        case WRITE_HOME:
          assert SameWord(s.home[i], e.data) "stale write-back";
          SetEntry(n.home[i], e, e.data.next_valid, e.data.next);
          n.valid[i] := true;
          n.context[e.context] := STORED;
          Finish(s, n, locked);
        case WRITE_SLOT:
          assert s.allocated[e.slot] "write to a free slot";
          assert !Live(s.overflow[e.slot]) "write over a live slot";
          SetEntry(n.overflow[e.slot], e, e.data.next_valid, e.data.next);
          n.window[locked].state := WRITE_POINTER;
        case WRITE_POINTER:
          assert SameWord(s.home[i], e.data) "stale write-back";
          n.home[i] := e.data;
          n.home[i].next_valid := true;
          n.home[i].next := e.slot;
          n.chain[i] := true;
          n.context[e.context] := STORED;
          Finish(s, n, locked);
        endswitch;
      endif;
    endalias;
  endif;

  -- First access. The aged insert goes first and loses only to the match engine's write.
  -- Otherwise the oldest waiting insert goes whose home bank is free and whose home is
  -- neither locked nor next in line at the issue stage.
  aged_started := false;
  ready := AgedReady(s);
  if ready < WINDOW then
    chosen := true;
    if !home_taken then
      Start(s, n, ready, started);
      insert_home := true;
      aged_started := true;
    endif;
  endif;
  for p: Position do
    alias e: s.window[p] do
      if !chosen & e.state = WAITING then
        i := HomeOf(e.key);
        if !e.aged & !home_taken & !scan_first
           & ((UNLOCKED_SINGLE_WRITE & !s.valid[i] & !s.chain[i])
              | (!MatchLocked(s, i) & (NO_INSERT_INSERT_LOCK | !InsertLocked(s, i, p))
                 & !InLine(s, i))) then
          Start(s, n, p, started);
          if started then
            chosen := true;
            insert_home := true;
          endif;
        endif;
      endif;
    endalias;
  endfor;

  -- Scanner. A read that lost its overflow bank to a hop is repeated first and holds the hop
  -- back. A home read waits for an idle bank cycle, or goes first once aged. The sweep waits
  -- for a free action register before it reads a home entry. A due entry is posted.
  aged_scan := false;
  if s.scan.busy then
    if !write_overflow & !phantom & !slot_access then
      assert !hop "scanner read lost to a hop twice";
      ClearScan(n.scan);
      if Live(s.overflow[s.scan.slot]) then
        Post(s, n, s.overflow[s.scan.slot], s.scan.slot + HOME_ENTRIES, from_action);
      endif;
    endif;
  elsif s.home_read.busy then
    alias r: s.home_read do
      if r.aged then
        granted := scan_first;
      else
        granted := !home_taken & !insert_home;
      endif;
      if granted then
        if s.valid[r.index] then
          Post(s, n, s.home[r.index], r.index, from_action);
        endif;
        if r.aged then
          aged_scan := true;
          n.insert_turn := true;
        endif;
        ClearHomeRead(n.home_read);
      elsif r.aged then
        if r.aged_cycles < AGED_SCAN_LIMIT then
          n.home_read.aged_cycles := r.aged_cycles + 1;
        endif;
      elsif AGING & r.count < AGE_LIMIT then
        n.home_read.count := r.count + 1;
      endif;
    endalias;
  elsif has_scan then
    if IsOverflow(scan_at) then
      if !write_overflow & !phantom & !slot_access & s.allocated[SlotOf(scan_at)] then
        if hop then
          n.scan.busy := true;
          n.scan.slot := SlotOf(scan_at);
        elsif Live(s.overflow[SlotOf(scan_at)]) then
          Post(s, n, s.overflow[SlotOf(scan_at)], scan_at, from_action);
        endif;
      endif;
    elsif !s.action.busy | from_action then
      if !home_taken & !insert_home then
        Post(s, n, s.home[scan_at], scan_at, from_action);
      else
        n.home_read.busy := true;
        n.home_read.index := scan_at;
        n.home_read.count := 1;
        n.home_read.aged := false;
      endif;
    endif;
  endif;

  -- Insert age counts. A busy home with no slot to be had holds the count at 0, and the aged
  -- insert drops its age and hold, so that it never holds back the responses that free slots.
  for p: Position do
    alias e: s.window[p] do
      if e.state = WAITING & n.window[p].state = WAITING then
        i := HomeOf(e.key);
        if e.aged then
          if s.valid[i] & NoFreeSlot(s) & !AGED_KEEPS_HOLD then
            n.window[p].aged := false;
            n.window[p].count := 0;
            undefine n.window[p].aged_cycles;
            ClearAgedIndex(n.aged_index);
          endif;
        elsif s.valid[i] & NoFreeSlot(s) then
          n.window[p].count := 0;
        elsif AGING & e.count < AGE_LIMIT & WaitsForMatch(s, p, home_taken) then
          n.window[p].count := e.count + 1;
        endif;
      endif;
    endalias;
  endfor;

  -- an aged access restarts every other count on its bank
  if aged_started | aged_scan then
    for p: Position do
      if n.window[p].state = WAITING then
        if !n.window[p].aged then
          n.window[p].count := 0;
        endif;
      endif;
    endfor;
    if n.home_read.busy then
      n.home_read.count := 0;
    endif;
    if aged_started then
      n.insert_turn := false;
    endif;
  endif;

  -- wait of the aged insert and of the aged scanner read
  for p: Position do
    if n.window[p].state != EMPTY then
      if n.window[p].aged & n.window[p].aged_cycles < AGED_INSERT_LIMIT then
        n.window[p].aged_cycles := n.window[p].aged_cycles + 1;
      endif;
    endif;
  endfor;

  -- Aging: one insert at a time, the oldest at its limit. On a tie with the scanner the one
  -- that did not go last goes first.
  ready := WINDOW;
  for p: Position do
    if ready = WINDOW & n.window[p].state = WAITING then
      if !n.window[p].aged & n.window[p].count = AGE_LIMIT then
        ready := p;
      endif;
    endif;
  endfor;
  scan_limit := false;
  if n.home_read.busy then
    scan_limit := !n.home_read.aged & n.home_read.count = AGE_LIMIT;
  endif;
  if ready < WINDOW & !n.aged_index.busy & !ScanAged(n) & !(scan_limit & !n.insert_turn) then
    n.window[ready].aged := true;
    undefine n.window[ready].count;
    n.window[ready].aged_cycles := 0;
    n.aged_index.busy := true;
    n.aged_index.index := HomeOf(n.window[ready].key);
  endif;
  if scan_limit & !n.aged_index.busy & !(ready < WINDOW & n.insert_turn) then
    n.home_read.aged := true;
    n.home_read.aged_cycles := 0;
  endif;

  -- response skid
  if has_response & !n.response.busy then
    n.response.busy := true;
    n.response.key := response_key;
  endif;

  -- window order: oldest first
  for p: Position do
    if p < WINDOW - 1 then
      if n.window[p].state = EMPTY & n.window[p + 1].state != EMPTY then
        n.window[p] := n.window[p + 1];
        ClearInsert(n.window[p + 1]);
      endif;
    endif;
  endfor;

  -- dead fields, which no engine may use
  for h: Index do
    if !n.valid[h] then
      undefine n.home[h].key;
      undefine n.home[h].context;
      undefine n.home[h].retries;
      undefine n.home[h].age;
      if !n.chain[h] then
        undefine n.home[h].next_valid;
        undefine n.home[h].next;
      endif;
    endif;
  endfor;

  if tick then
    for h: Index do Grow(n.home[h]); endfor;
    for f: Slot do Grow(n.overflow[f]); endfor;
    for p: Position do
      if n.window[p].state != EMPTY then Grow(n.window[p].data); endif;
    endfor;
    GrowLookup(n.arriving);
    GrowLookup(n.hopping);
    GrowLookup(n.hold);
    if n.write.busy then
      Grow(n.write.word);
      Grow(n.write.expected);
    endif;
  endif;

  s := n;
end;

procedure Accept(var s: Machine; k: Key; c: Context);
var placed: boolean;
begin
  placed := false;
  for p: Position do
    if !placed & s.window[p].state = EMPTY then
      placed := true;
      s.window[p].state := WAITING;
      s.window[p].key := k;
      s.window[p].context := c;
      s.window[p].reserved := false;
      s.window[p].urgent := false;
      s.window[p].losses := 0;
      s.window[p].count := 0;
      s.window[p].aged := false;
      s.window[p].behind := s.response.busy;
    endif;
  endfor;
  assert placed "window overrun";
  s.context[c] := ACCEPTED;
end;

function WindowRoom(var s: Machine): boolean;
begin
  return exists p: Position do s.window[p].state = EMPTY end;
end;

-- A scanner read matters only where it finds a due entry. A repeated read goes first.
function ScanUseful(var s: Machine; choice: ScanChoice): boolean;
begin
  if choice = LOCATIONS then return true; endif;
  if s.scan.busy | s.home_read.busy then return false; endif;
  if IsOverflow(choice) then
    return s.allocated[SlotOf(choice)] & Live(s.overflow[SlotOf(choice)]) & Due(s.overflow[SlotOf(choice)]);
  endif;
  return s.valid[choice] & Due(s.home[choice]);
end;

function Young(var w: Word): boolean;
begin
  return !isundefined(w.age) & w.age < TIMEOUT;
end;

-- a tick changes something only where an issue time is younger than the timeout
function TickUseful(var s: Machine): boolean;
begin
  return (exists h: Index do Young(s.home[h]) end)
       | (exists f: Slot do Young(s.overflow[f]) end)
       | (exists p: Position do s.window[p].state != EMPTY & Young(s.window[p].data) end)
       | (s.arriving.busy & Young(s.arriving.data))
       | (s.hopping.busy & (Young(s.hopping.data) | Young(s.hopping.previous_data)))
       | (s.hold.busy & Young(s.hold.data))
       | (s.write.busy & (Young(s.write.word) | Young(s.write.expected)));
end;

-- number of chains that reach a slot, or more than one for a loop
function LinkCount(var s: Machine; f: Slot): 0..HOME_ENTRIES + 1;
var count: 0..HOME_ENTRIES + 1;
    at: Slot;
    steps: 0..OVERFLOW_SLOTS + 1;
    more: boolean;
begin
  count := 0;
  for h: Index do
    if s.chain[h] then
      at := s.home[h].next;
      steps := 0;
      more := true;
      while more & steps <= OVERFLOW_SLOTS do
        if at = f & count <= HOME_ENTRIES then count := count + 1; endif;
        steps := steps + 1;
        more := Live(s.overflow[at]);
        if more then more := s.overflow[at].next_valid; endif;
        if more then at := s.overflow[at].next; endif;
      endwhile;
    endif;
  endfor;
  return count;
end;

function Idle(var s: Machine): boolean;
begin
  return (forall c: Context do s.context[c] = FREE end)
       & !s.response.busy & !s.action.busy & !s.arriving.busy & !s.hopping.busy
       & !s.hold.busy & !s.write.busy & !s.scan.busy & !s.home_read.busy
       & (forall h: Index do !s.valid[h] & !s.chain[h] end)
       & (forall f: Slot do !s.allocated[f] end);
end;

-- Work left: an accepted request counts more than a stored one, and a stored one counts its
-- retries to go. Without new requests every store, retry and completion lowers it.
function WorkLeft(var s: Machine): Weight;
var total: Weight;
begin
  total := 0;
  for c: Context do
    if s.context[c] = ACCEPTED then total := total + 2 + MAX_RETRY; endif;
    if s.context[c] = STORED then total := total + 1; endif;
  endfor;
  for h: Index do
    if s.valid[h] then total := total + MAX_RETRY - s.home[h].retries; endif;
  endfor;
  for f: Slot do
    if LinkCount(s, f) = 1 & !(s.write.busy & s.write.retired & s.write.slot = f) then
      total := total + MAX_RETRY - s.overflow[f].retries;
    endif;
  endfor;
  return total;
end;

-- With no new requests or responses, a tick every cycle and the scanner visiting every entry
-- in turn, some request must be stored, retried or completed within PROGRESS_CYCLES, or the
-- table must be empty. Every state is checked, so the table drains from every state.
function Progresses(): boolean;
var s: Machine;
    before: Weight;
    after: Weight;
    turn: Location;
    choice: Location;
    found: boolean;
begin
  s := m;
  if Idle(s) then return true; endif;
  before := WorkLeft(s);
  turn := 0;
  for cycle: 1..PROGRESS_CYCLES do
    found := false;
    for step: Location do
      if !found then
        choice := (turn + step) % LOCATIONS;
        found := ScanUseful(s, choice);
      endif;
    endfor;
    if found then turn := (choice + 1) % LOCATIONS; endif;
    Cycle(s, false, 0, true, found, choice, false);
    if Idle(s) then return true; endif;
    after := WorkLeft(s);
    assert after <= before "work grew without new requests";
    if after < before then return true; endif;
  endfor;
  return false;
end;

function ChainsSound(): boolean;
var at: Slot;
    steps: 0..OVERFLOW_SLOTS + 1;
    more: boolean;
    reservations: 0..WINDOW;
begin
  for h: Index do
    if m.chain[h] then
      if isundefined(m.home[h].next_valid) then return false; endif;
      if !m.home[h].next_valid then return false; endif;
      at := m.home[h].next;
      steps := 0;
      more := true;
      while more do
        if !m.allocated[at] | !Live(m.overflow[at]) then return false; endif;
        if HomeOf(m.overflow[at].key) != h then return false; endif;
        steps := steps + 1;
        more := m.overflow[at].next_valid;
        if more then
          if steps = OVERFLOW_SLOTS then return false; endif;
          at := m.overflow[at].next;
        endif;
      endwhile;
    elsif !isundefined(m.home[h].next_valid) then
      if m.home[h].next_valid then return false; endif;
    endif;
  endfor;
  for f: Slot do
    reservations := 0;
    for p: Position do
      if m.window[p].state != EMPTY & m.window[p].reserved then
        if m.window[p].slot = f then reservations := reservations + 1; endif;
      endif;
    endfor;
    if m.allocated[f] then
      if LinkCount(m, f) + reservations != 1 then return false; endif;
    else
      if LinkCount(m, f) + reservations != 0 then return false; endif;
    endif;
  endfor;
  return true;
end;

-- The aged index register names the one aged insert, and the scanner is never aged beside it.
function AgingSound(): boolean;
var aged: 0..WINDOW;
begin
  aged := 0;
  for p: Position do
    if m.window[p].state != EMPTY then
      if m.window[p].aged then
        aged := aged + 1;
        if !m.aged_index.busy then return false; endif;
        if m.aged_index.index != HomeOf(m.window[p].key) then return false; endif;
      endif;
    endif;
  endfor;
  if m.aged_index.busy & (aged != 1 | ScanAged(m)) then return false; endif;
  return true;
end;

-- every outstanding request held exactly once, where a response can find it
function ContextsSound(): boolean;
var table: array [Context] of 0..LOCATIONS;
    window: array [Context] of 0..WINDOW;
begin
  for c: Context do
    table[c] := 0;
    window[c] := 0;
  endfor;
  for h: Index do
    if m.valid[h] then
      if !Live(m.home[h]) then return false; endif;
      if HomeOf(m.home[h].key) != h then return false; endif;
      table[m.home[h].context] := table[m.home[h].context] + 1;
    endif;
  endfor;
  for f: Slot do
    if LinkCount(m, f) = 1 & !(m.write.busy & m.write.retired & m.write.slot = f) then
      table[m.overflow[f].context] := table[m.overflow[f].context] + 1;
    endif;
  endfor;
  for p: Position do
    if m.window[p].state != EMPTY then
      window[m.window[p].context] := window[m.window[p].context] + 1;
    endif;
  endfor;
  for c: Context do
    switch m.context[c]
    case FREE:
      if table[c] != 0 | window[c] != 0 then return false; endif;
    case ACCEPTED:
      if table[c] != 0 | window[c] != 1 then return false; endif;
    case STORED:
      if table[c] != 1 | window[c] != 0 then return false; endif;
    endswitch;
  endfor;
  return true;
end;

startstate
begin
  undefine m;
  for h: Index do
    m.valid[h] := false;
    m.chain[h] := false;
  endfor;
  for f: Slot do
    m.allocated[f] := false;
  endfor;
  for p: Position do
    ClearInsert(m.window[p]);
  endfor;
  ClearResponse(m.response);
  ClearAction(m.action);
  ClearLookup(m.arriving);
  ClearLookup(m.hopping);
  ClearLookup(m.hold);
  ClearWrite(m.write);
  ClearScan(m.scan);
  ClearHomeRead(m.home_read);
  ClearAgedIndex(m.aged_index);
  m.insert_turn := true;
  for c: Context do
    m.context[c] := FREE;
  endfor;
end;

-- The response skid takes a response when it is empty or issues this cycle.
function ResponseReady(var s: Machine): boolean;
begin
  return !s.response.busy | Issues(s, false);
end;

-- A phantom access stands for a hop or a match write from another chain into the same
-- overflow bank, which the smaller sizes cannot make. It takes the bank from a slot write that
-- has not lost before, and the insert engine serves another entry in that cycle.
function PhantomUseful(var s: Machine): boolean;
var p: 0..WINDOW;
begin
  p := LockedChoice(s);
  if p = WINDOW then return false; endif;
  return s.window[p].state = WRITE_SLOT & !s.window[p].urgent;
end;

-- inputs of a cycle: a request, a response (KEYS for none), a tick, a scanner visit and a
-- phantom overflow access
ruleset k: RequestChoice; c: Context; r: ResponseChoice; tick: boolean; scan: ScanChoice;
        phantom: boolean do
  rule "cycle with a request"
    m.context[c] = FREE & WindowRoom(m) & (r = KEYS | ResponseReady(m))
    & (!tick | TickUseful(m)) & ScanUseful(m, scan) & (!phantom | PhantomUseful(m))
  ==>
  begin
    Cycle(m, r < KEYS, r % KEYS, tick, scan < LOCATIONS, scan % LOCATIONS, phantom);
    Accept(m, k, c);
  end;
end;

ruleset r: ResponseChoice; tick: boolean; scan: ScanChoice; phantom: boolean do
  rule "cycle"
    (r = KEYS | ResponseReady(m)) & (!tick | TickUseful(m)) & ScanUseful(m, scan)
    & (!phantom | PhantomUseful(m))
  ==>
  begin
    Cycle(m, r < KEYS, r % KEYS, tick, scan < LOCATIONS, scan % LOCATIONS, phantom);
  end;
end;

invariant "chain loop, lost slot or slot in two places"
  ChainsSound();

invariant "request lost, duplicated or out of its chain"
  ContextsSound();

invariant "no progress without new traffic"
  Progresses();

invariant "aged insert not written within AGED_INSERT_LIMIT cycles"
  forall p: Position do
    m.window[p].state = EMPTY | !m.window[p].aged | m.window[p].aged_cycles < AGED_INSERT_LIMIT
  end;

invariant "aged scanner read not served within AGED_SCAN_LIMIT cycles"
  !ScanAged(m) | m.home_read.aged_cycles < AGED_SCAN_LIMIT;

invariant "aged index register out of step with the window"
  AgingSound();

-- A request accepted in the cycle of the response in line, or later, makes no access on that
-- response's home index before the response issues, so the response cannot find it.
invariant "request started ahead of an earlier response to its home"
  forall p: Position do
    m.window[p].state = EMPTY | m.window[p].state = WAITING | !m.window[p].behind
    | !m.response.busy | HomeOf(m.response.key) != HomeOf(m.window[p].key)
  end;

-- Each size that ages must reach these states, so that the checks above are not vacuous.
cover "aged insert holding back the response in line"
  !AGING | (m.aged_index.busy & m.response.busy & HomeOf(m.response.key) = m.aged_index.index);

cover "aged insert writing its slot"
  !AGING | exists p: Position do m.window[p].state = WRITE_SLOT & m.window[p].aged end;

cover "aged scanner read"
  !AGING | ScanAged(m);

cover "scanner read at its limit behind the aged insert"
  !AGING | (m.aged_index.busy & m.home_read.busy & !m.home_read.aged & m.home_read.count = AGE_LIMIT);

cover "insert at its limit behind the aged scanner read"
  !AGING | (ScanAged(m) & exists p: Position do
                            m.window[p].state = WAITING & !m.window[p].aged & m.window[p].count = AGE_LIMIT
                          end);
