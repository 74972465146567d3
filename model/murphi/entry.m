-- ============================================================================
-- entry.m  Message model of the operations on one entry
-- ============================================================================

-- ============================================================================
-- Sizes
-- ============================================================================

const
  KEYS      : 2;
  AGE_MAX   : 2;
  COUNT_MAX : 3;
  DEPTH     : 3;
  BUDGET    : 4;

-- ============================================================================
-- Types
-- ============================================================================

type
  Key     : 0..KEYS;
  Age     : 0..AGE_MAX;
  Count   : 0..COUNT_MAX;
  Slot    : 0..DEPTH-1;
  Fill    : 0..DEPTH;
  Kind    : enum { COUNT, LEARN, PEEK, AGING, IREAD, IWRITE };
  Result  : enum { MISS, HIT, INSERT_EMPTY, INSERT_AGED, FAIL, DONE };

  -- Each operation is a small process that trades messages with the bank,
  -- the admission stage and the response port.
  Phase   : enum { READING, SAMPLED, SLOT_WAIT, WRITING, RESPONDING, FORWARDING };
  Inbound : enum { NO_MESSAGE, DATA, KEY_SLOT, WRITTEN, TAKEN };
  Outbound: enum { NOTHING, READ, SLOT_REQUEST, WRITE, RESPONSE };

  Word : record
    valid : boolean;
    key   : Key;
    age   : Age;
    count : Count;
  end;

  -- Fields from kind to next hold the sequential result, set at admission.
  Operation : record
    kind        : Kind;
    key         : Key;
    result      : Result;
    writes_key  : boolean;
    writes_word : boolean;
    next        : Word;
    phase       : Phase;
    inbound     : Inbound;
    outbound    : Outbound;
    data        : Word;
    needs       : array [Slot] of boolean;
    resolved    : boolean;
    written     : boolean;
    respond     : boolean;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  entry     : Word;
  reference : Word;
  board     : array [Slot] of Operation;
  fill      : Fill;
  budget    : 0..BUDGET;

-- ============================================================================
-- Functions
-- ============================================================================

function increment(c : Count) : Count;
begin
  if c = COUNT_MAX then return c; else return c + 1; endif;
end;

function older(a : Age) : Age;
begin
  if a = AGE_MAX then return a; else return a + 1; endif;
end;

function is_request(k : Kind) : boolean;
begin
  return k = COUNT | k = LEARN | k = PEEK;
end;

function cleared() : Word;
var w : Word;
begin
  w.valid := false;
  w.key := 0;
  w.age := 0;
  w.count := 0;
  return w;
end;

-- older operations done
function older_read(s : Slot) : boolean;
begin
  return forall t : Slot do t < s -> board[t].outbound != READ endforall;
end;

function older_resolved(s : Slot) : boolean;
begin
  return forall t : Slot do t < s -> board[t].resolved endforall;
end;

function older_written(s : Slot) : boolean;
begin
  return forall t : Slot do t < s -> board[t].written endforall;
end;

function needed(s : Slot) : boolean;
begin
  return exists t : Slot do
    t > s & t < fill & !board[t].resolved & !isundefined(board[t].needs[s]) & board[t].needs[s]
  endexists;
end;

-- ============================================================================
-- Admission with the sequential reference
-- ============================================================================

-- There is a single way, so a LEARN that finds the entry live and young
-- fails here. The way choice is checked in pipeline.m.
procedure admit(kind : Kind; key : Key; payload : Word);
var o : Operation;
begin
  undefine o;
  o.kind := kind;
  o.phase := READING;
  o.inbound := NO_MESSAGE;
  o.outbound := READ;
  o.resolved := false;
  o.written := false;
  o.respond := is_request(kind);
  o.writes_key := false;
  o.writes_word := false;
  o.result := DONE;

  switch kind
  case COUNT, LEARN, PEEK:
    o.key := key;
    if reference.valid & reference.key = key then
      o.result := HIT;
      o.next := reference;
      if kind != PEEK then
        o.writes_word := true;
        o.next.age := 0;
        o.next.count := increment(reference.count);
      endif;
    elsif kind = LEARN & (!reference.valid | reference.age = AGE_MAX) then
      if reference.valid then o.result := INSERT_AGED; else o.result := INSERT_EMPTY; endif;
      o.writes_key := true;
      o.writes_word := true;
      o.next.valid := true;
      o.next.key := key;
      o.next.age := 0;
      o.next.count := 1;
    elsif kind = LEARN then
      o.result := FAIL;
    else
      o.result := MISS;
    endif;
  case AGING:
    if reference.valid then
      o.writes_word := true;
      o.next := reference;
      o.next.age := older(reference.age);
    else
      o.result := MISS;
    endif;
  case IREAD:
    o.next := reference;
  case IWRITE:
    o.writes_key := true;
    o.writes_word := true;
    o.next := payload;
  endswitch;

  if o.writes_key | o.writes_word then
    reference := o.next;
  endif;
  board[fill] := o;
  fill := fill + 1;
  budget := budget - 1;
end;

-- ============================================================================
-- Resolution, the abstract P4 and P5
-- ============================================================================

-- Each field comes from the youngest older operation that writes it and
-- whose bank write was still pending when this operation sampled the bank.
-- Slots run oldest first, so the last match wins.
procedure resolve(s : Slot);
var
  o     : Operation;
  view  : Word;
  word  : Word;
begin
  o := board[s];
  view := o.data;
  word := o.data;

  for t : Slot do
    if t < s then
      if o.needs[t] & board[t].writes_key then
        view.valid := board[t].next.valid;
        view.key := board[t].next.key;
      endif;
      if o.needs[t] & board[t].writes_word then
        word.age := board[t].next.age;
        word.count := board[t].next.count;
      endif;
    endif;
  endfor;

  view.age := word.age;
  view.count := word.count;

  switch o.kind
  case COUNT, LEARN, PEEK:
    if view.valid & view.key = o.key then
      assert o.result = HIT "lookup hit where the sequential result differs";
      if o.kind = PEEK then
        assert view.count = o.next.count "PEEK returned a stale counter word";
      else
        assert increment(view.count) = o.next.count "hit lost an older update";
      endif;
    elsif o.kind = LEARN & !view.valid then
      assert o.result = INSERT_EMPTY "learn into an empty entry where the sequential result differs";
    elsif o.kind = LEARN & view.age = AGE_MAX then
      assert o.result = INSERT_AGED "learn over an aged entry where the sequential result differs";
    elsif o.kind = LEARN then
      assert o.result = FAIL "failed learn where the sequential result differs";
    else
      assert o.result = MISS "miss where the sequential result differs";
    endif;
  case AGING:
    assert view.valid = o.writes_word "aging step saw the wrong valid bit";
    if view.valid then
      assert older(view.age) = o.next.age "aging step saw the wrong age";
      assert view.count = o.next.count "aging step would write back a stale counter word";
    endif;
  case IREAD:
    assert view = o.next "indirect read differs from the sequential result";
  case IWRITE:
  endswitch;

  o.resolved := true;
  undefine o.needs;
  undefine o.data;
  if o.writes_key then
    o.phase := SLOT_WAIT;
    o.outbound := SLOT_REQUEST;
  else
    o.phase := WRITING;
    o.outbound := WRITE;
  endif;
  board[s] := o;
end;

-- ============================================================================
-- Message handling
-- ============================================================================

procedure receive(s : Slot);
var o : Operation;
begin
  o := board[s];
  switch o.inbound
  case DATA:
    if o.phase != READING then error "bank data for an operation that is not reading"; endif;
    o.phase := SAMPLED;
  case KEY_SLOT:
    if o.phase != SLOT_WAIT then error "key bank slot for an operation that asked for none"; endif;
    o.phase := WRITING;
    o.outbound := WRITE;
  case WRITTEN:
    if o.phase != WRITING then error "write acknowledge for an operation that is not writing"; endif;
    if o.respond then
      o.phase := RESPONDING;
    else
      o.phase := FORWARDING;
    endif;
  case TAKEN:
    if o.phase != RESPONDING then error "response taken from an operation that has none"; endif;
    o.respond := false;
    o.phase := FORWARDING;
  else
    error "no message to receive";
  endswitch;
  o.inbound := NO_MESSAGE;
  board[s] := o;
end;

procedure release(s : Slot);
begin
  for t : Slot do
    if t >= s & t < fill - 1 then
      board[t] := board[t + 1];
      for u : Slot do
        if u >= s & u < DEPTH - 1 then
          if !isundefined(board[t].needs[u + 1]) then
            board[t].needs[u] := board[t].needs[u + 1];
          else
            undefine board[t].needs[u];
          endif;
        endif;
      endfor;
      undefine board[t].needs[DEPTH - 1];
    endif;
  endfor;
  undefine board[fill - 1];
  fill := fill - 1;
end;

-- ============================================================================
-- Start state
-- ============================================================================

ruleset key : 0..KEYS; age : Age do
  startstate "entry"
  begin
    entry := cleared();
    if key != 0 then
      entry.valid := true;
      entry.key := key;
      entry.age := age;
      entry.count := 1;
    endif;
    reference := entry;
    undefine board;
    fill := 0;
    budget := BUDGET;
  end;
endruleset;

-- ============================================================================
-- Rules
-- ============================================================================

ruleset kind : Kind; key : 0..KEYS do
  rule "admit"
    budget > 0 & fill < DEPTH &
    (is_request(kind) -> key != 0) &
    (kind = AGING | kind = IREAD -> key = 0)
  ==>
  var payload : Word;
  begin
    payload := cleared();
    if kind = IWRITE & key != 0 then
      payload.valid := true;
      payload.key := key;
      payload.age := AGE_MAX;
    endif;
    admit(kind, key, payload);
  endrule;
endruleset;

rule "rest"
  fill = 0 & budget = 0
==>
begin
endrule;

ruleset s : Slot do

  -- bank read port, in admission order
  rule "bank read"
    s < fill & board[s].outbound = READ & older_read(s)
  ==>
  begin
    board[s].outbound := NOTHING;
    board[s].inbound := DATA;
    board[s].data := entry;
    for t : Slot do
      if t < s then
        board[s].needs[t] := !board[t].written;
      else
        undefine board[s].needs[t];
      endif;
    endfor;
  endrule;

  rule "deliver"
    s < fill & board[s].inbound != NO_MESSAGE
  ==>
  begin
    receive(s);
  endrule;

  rule "resolve"
    s < fill & board[s].phase = SAMPLED & board[s].inbound = NO_MESSAGE & older_resolved(s)
  ==>
  begin
    resolve(s);
  endrule;

  -- the stall slot in which the key bank is written
  rule "grant key slot"
    s < fill & board[s].outbound = SLOT_REQUEST
  ==>
  begin
    board[s].outbound := NOTHING;
    board[s].inbound := KEY_SLOT;
  endrule;

  -- bank write port, in admission order
  rule "bank write"
    s < fill & board[s].outbound = WRITE & older_written(s)
  ==>
  begin
    if board[s].writes_key then
      entry.valid := board[s].next.valid;
      entry.key := board[s].next.key;
    endif;
    if board[s].writes_word then
      entry.age := board[s].next.age;
      entry.count := board[s].next.count;
    endif;
    board[s].written := true;
    board[s].inbound := WRITTEN;
    if board[s].respond then
      board[s].outbound := RESPONSE;
    else
      board[s].outbound := NOTHING;
    endif;
  endrule;

  -- response port, head of its queue
  rule "take response"
    s < fill & board[s].outbound = RESPONSE & board[s].inbound = NO_MESSAGE &
    forall t : Slot do t < s -> board[t].outbound != RESPONSE endforall
  ==>
  begin
    if exists t : Slot do t < s & board[t].respond & board[t].inbound != TAKEN endexists then
      error "response taken ahead of an older one";
    endif;
    board[s].outbound := NOTHING;
    board[s].inbound := TAKEN;
  endrule;

  rule "stop forwarding"
    s < fill & board[s].phase = FORWARDING & board[s].inbound = NO_MESSAGE & !needed(s)
  ==>
  begin
    release(s);
  endrule;

endruleset;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "drained entry equals the sequential entry"
  fill > 0 | entry = reference;

liveness "every admitted operation completes"
  fill = 0;

-- ============================================================================
-- Coverage
-- ============================================================================

function pending_writers(n : Fill) : boolean;
begin
  return exists s : Slot do
    s < fill & board[s].phase = SAMPLED &
    (forall t : Slot do t < s -> board[t].resolved endforall) &
    (n = 1 -> exists t : Slot do t < s & board[s].needs[t] & board[t].writes_word endexists) &
    (n = 2 -> exists t : Slot do exists u : Slot do
                t < u & u < s & board[s].needs[t] & board[s].needs[u] &
                board[t].writes_word & board[u].writes_word
              endexists endexists)
  endexists;
end;

cover "resolve behind an older pending write"
  pending_writers(1);

cover "resolve behind two older pending writes"
  pending_writers(2);

cover "learn over an aged flow"
  exists s : Slot do s < fill & board[s].result = INSERT_AGED endexists;

cover "failed learn"
  exists s : Slot do s < fill & board[s].result = FAIL endexists;
