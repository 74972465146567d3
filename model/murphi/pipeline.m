-- ============================================================================
-- pipeline.m  Cycle model of P1 to P6 and the scoreboard
-- ============================================================================

-- ============================================================================
-- Sizes
-- ============================================================================

const
  WAYS         : 2;
  INDEXES      : 2;
  KEYS         : 3;
  AGE_MAX      : 2;
  COUNT_MAX    : 3;
  DEPTH        : 4;
  LEARN_DEPTH  : 2;
  BUDGET       : 3;

  -- stage held on the cycle before the edge that does the step
  READ_STAGE   : 1;
  PICK_STAGE   : 2;
  MATCH_STAGE  : 3;
  UPDATE_STAGE : 4;
  WRITE_STAGE  : 5;
  RESPONSE     : 6;
  LAST_PICK    : 6;
  LAST_FORWARD : 7;
  RELEASED     : 8;

-- ============================================================================
-- Types
-- ============================================================================

type
  Way    : 0..WAYS-1;
  Index  : 0..INDEXES-1;
  Key    : 0..KEYS;
  Age    : 0..AGE_MAX;
  Count  : 0..COUNT_MAX;
  Stage  : 1..RELEASED;
  Ahead  : 0..RELEASED;
  Slot   : 0..DEPTH-1;
  Fill   : 0..DEPTH;
  Kind   : enum { COUNT, LEARN, PEEK, AGING, IREAD, IWRITE };
  Result : enum { MISS, HIT, INSERT_EMPTY, INSERT_AGED, FAIL, DONE };

  Word : record
    valid : boolean;
    key   : Key;
    age   : Age;
    count : Count;
  end;

  -- Fields from kind to next are the sequential result, filled in at
  -- admission. The pipeline recomputes them at P4 and P5 and must agree.
  Entry : record
    kind        : Kind;
    key         : Key;
    result      : Result;
    way         : Way;
    index       : Index;
    writes_key  : boolean;
    writes_word : boolean;
    next        : Word;
    stage       : Stage;
    respond     : boolean;
    read        : array [Way] of Word;
    pick_key    : array [Way] of Ahead;
    pick_word   : array [Way] of Ahead;
    count_ahead : boolean;
    count_in    : Count;
  end;

  Table : array [Way] of array [Index] of Word;

  Core : record
    bank       : Table;
    board      : array [Slot] of Entry;
    fill       : Fill;
    learn_fill : 0..LEARN_DEPTH;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  core      : Core;
  reference : Table;
  budget    : 0..BUDGET;

-- ============================================================================
-- Hash and arithmetic
-- ============================================================================

-- Key 1 maps to index 0 in both ways, key 2 meets it only in way 0 and
-- key 3 only in way 1. Key 0 is the cleared key and is never looked up.
function hash(w : Way; k : Key) : Index;
begin
  if w = 0 then
    if k = 3 then return 1; else return 0; endif;
  else
    if k = 2 then return 1; else return 0; endif;
  endif;
end;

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

-- ============================================================================
-- Sequential reference, run at admission
-- ============================================================================

procedure admit(kind : Kind; key : Key; way : Way; index : Index; payload : Word);
var
  e     : Entry;
  found : boolean;
  i     : Index;
begin
  undefine e;
  e.kind := kind;
  e.stage := 1;
  e.respond := is_request(kind);
  e.writes_key := false;
  e.writes_word := false;

  if is_request(kind) then
    e.key := key;
    e.result := MISS;
    found := false;
    for w : Way do
      i := hash(w, key);
      if !found & reference[w][i].valid & reference[w][i].key = key then
        found := true;
        e.way := w;
      endif;
    endfor;

    -- hit
    if found then
      e.result := HIT;
      e.index := hash(e.way, key);
      e.next := reference[e.way][e.index];
      if kind != PEEK then
        e.writes_word := true;
        e.next.age := 0;
        e.next.count := increment(e.next.count);
        reference[e.way][e.index] := e.next;
      endif;

    -- learn choice
    elsif kind = LEARN then
      for w : Way do
        if !found & !reference[w][hash(w, key)].valid then
          found := true;
          e.way := w;
          e.result := INSERT_EMPTY;
        endif;
      endfor;
      for w : Way do
        if !found & reference[w][hash(w, key)].age = AGE_MAX then
          found := true;
          e.way := w;
          e.result := INSERT_AGED;
        endif;
      endfor;
      if found then
        e.index := hash(e.way, key);
        e.writes_key := true;
        e.writes_word := true;
        e.next.valid := true;
        e.next.key := key;
        e.next.age := 0;
        e.next.count := 1;
        reference[e.way][e.index] := e.next;
      else
        e.result := FAIL;
      endif;
    endif;

  else
    e.result := DONE;
    e.way := way;
    e.index := index;
    switch kind
    case AGING:
      if reference[way][index].valid then
        e.writes_word := true;
        e.next := reference[way][index];
        e.next.age := older(e.next.age);
        reference[way][index] := e.next;
      else
        e.result := MISS;
      endif;
    case IREAD:
      e.next := reference[way][index];
    case IWRITE:
      e.writes_key := true;
      e.writes_word := true;
      e.next := payload;
      reference[way][index] := payload;
    endswitch;
  endif;

  core.board[core.fill] := e;
  core.fill := core.fill + 1;
  budget := budget - 1;
end;

-- ============================================================================
-- Admission limits
-- ============================================================================

function key_write_pending(c : Core) : boolean;
begin
  return exists s : Slot do
    s < c.fill & c.board[s].stage = UPDATE_STAGE & c.board[s].writes_key
  endexists;
end;

function learns_in_flight(c : Core) : 0..DEPTH;
var n : 0..DEPTH;
begin
  n := 0;
  for s : Slot do
    if s < c.fill then
      if c.board[s].kind = LEARN & c.board[s].stage <= WRITE_STAGE then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

function slot_free(c : Core; kind : Kind) : boolean;
begin
  if key_write_pending(c) then
    return false;
  endif;
  if is_request(kind) then
    if c.fill >= DEPTH - 1 then return false; endif;
  else
    if c.fill >= DEPTH then return false; endif;
  endif;
  if kind = LEARN then
    if c.learn_fill + learns_in_flight(c) >= LEARN_DEPTH then return false; endif;
  endif;
  return true;
end;

-- A consumer that is ready while nothing waits for it changes nothing, so
-- those edges are left out.
function response_waiting() : boolean;
var found : boolean;
begin
  found := false;
  for s : Slot do
    if s < core.fill & !found then
      if core.board[s].respond then
        found := true;
        if core.board[s].stage < RESPONSE then return false; endif;
      endif;
    endif;
  endfor;
  return found;
end;

function useful(take_response : boolean; take_learn : boolean) : boolean;
begin
  return (!take_learn | core.learn_fill > 0) & (!take_response | response_waiting());
end;

function all_ready(take_response : boolean; take_learn : boolean) : boolean;
begin
  return take_learn = (core.learn_fill > 0) & take_response = response_waiting();
end;

function may_admit(kind : Kind) : boolean;
begin
  return budget > 0 & slot_free(core, kind);
end;

-- ============================================================================
-- Clock edge
-- ============================================================================

function looks_at(e : Entry; w : Way) : boolean;
begin
  if is_request(e.kind) then
    return true;
  else
    return w = e.way & e.kind != IWRITE;
  endif;
end;

function index_of(e : Entry; w : Way) : Index;
begin
  if is_request(e.kind) then return hash(w, e.key); else return e.index; endif;
end;

-- Scoreboard entries are kept oldest first, and at most one is admitted per
-- edge, so the distance in stages between two entries names the older one.
procedure clock_edge(var c : Core; take_response : boolean; take_learn : boolean);
var
  at         : array [Ahead] of Fill;
  saved      : array [Slot] of Entry;
  updated    : array [Slot] of Entry;
  saved_bank : array [Way] of array [Index] of Word;
  count      : Fill;
  e          : Entry;
  o          : Entry;
  j          : Fill;
  i          : Index;
  best       : Ahead;
  hit        : boolean;
  chosen     : boolean;
  way        : Way;
  result     : Result;
  forwarded  : Count;
  view_key   : array [Way] of Word;
  view_word  : array [Way] of Word;
  from_ahead : array [Way] of boolean;
  responded  : boolean;
  pushes     : 0..1;
  kept       : Fill;
begin
  saved := c.board;
  updated := c.board;
  saved_bank := c.bank;
  count := c.fill;
  for s : Ahead do at[s] := DEPTH; endfor;
  for s : Slot do
    if s < count then
      if saved[s].stage <= LAST_FORWARD then at[saved[s].stage] := s; endif;
    endif;
  endfor;
  responded := false;
  pushes := 0;

  for s : Slot do
    if s < count then
      e := saved[s];

      -- P2: bank read
      if e.stage = READ_STAGE then
        for w : Way do
          if looks_at(e, w) then
            e.read[w] := saved_bank[w][index_of(e, w)];
          endif;
        endfor;
        for t : Slot do
          if t < count then
            if saved[t].stage = WRITE_STAGE & saved[t].writes_key & e.kind != IWRITE then
              error "key bank read on the edge of a key bank write";
            endif;
          endif;
        endfor;
      endif;

      -- P3: youngest older writer, two or more ahead
      -- A writer past LAST_PICK wrote the bank before this read, and it stops
      -- forwarding before P4, so it is left to the read data.
      if e.stage = PICK_STAGE then
        for w : Way do
          if looks_at(e, w) then
            i := index_of(e, w);
            best := 0;
            for t : Slot do
              if t < count then
                o := saved[t];
                if o.stage >= e.stage + 2 & o.stage <= LAST_PICK & o.writes_key then
                  if o.way = w & o.index = i then
                    if best = 0 | o.stage - e.stage < best then best := o.stage - e.stage; endif;
                  endif;
                endif;
              endif;
            endfor;
            e.pick_key[w] := best;
            best := 0;
            for t : Slot do
              if t < count then
                o := saved[t];
                if o.stage >= e.stage + 2 & o.stage <= LAST_PICK & o.writes_word then
                  if o.way = w & o.index = i then
                    if best = 0 | o.stage - e.stage < best then best := o.stage - e.stage; endif;
                  endif;
                endif;
              endif;
            endfor;
            e.pick_word[w] := best;
          endif;
        endfor;
      endif;

      -- P4: field select, hit way, learn choice
      if e.stage = MATCH_STAGE & e.kind != IWRITE then
        for w : Way do
          if looks_at(e, w) then
            i := index_of(e, w);
            j := at[e.stage + 1];
            from_ahead[w] := false;

            -- valid and key
            if j < DEPTH & saved[j].writes_key & saved[j].way = w & saved[j].index = i then
              view_key[w] := saved[j].next;
            elsif e.pick_key[w] != 0 then
              j := at[e.stage + e.pick_key[w]];
              if j = DEPTH then
                error "picked entry released before P4";
              endif;
              view_key[w] := saved[j].next;
            else
              view_key[w] := e.read[w];
            endif;

            -- age and counter word
            j := at[e.stage + 1];
            if j < DEPTH & saved[j].writes_word & saved[j].way = w & saved[j].index = i then
              view_word[w] := saved[j].next;
              from_ahead[w] := true;
            elsif e.pick_word[w] != 0 then
              j := at[e.stage + e.pick_word[w]];
              if j = DEPTH then
                error "picked entry released before P4";
              endif;
              view_word[w] := saved[j].next;
            else
              view_word[w] := e.read[w];
            endif;
          endif;
        endfor;

        if is_request(e.kind) then
          hit := false;
          result := MISS;
          for w : Way do
            if !hit & view_key[w].valid & view_key[w].key = e.key then
              hit := true;
              way := w;
              result := HIT;
            endif;
          endfor;
          if !hit & e.kind = LEARN then
            chosen := false;
            for w : Way do
              if !chosen & !view_key[w].valid then
                chosen := true;
                way := w;
                result := INSERT_EMPTY;
              endif;
            endfor;
            for w : Way do
              if !chosen & view_word[w].age = AGE_MAX then
                chosen := true;
                way := w;
                result := INSERT_AGED;
              endif;
            endfor;
            if !chosen then result := FAIL; endif;
          endif;
          assert result = e.result "lookup result differs from the sequential result";
          if result = HIT | result = INSERT_EMPTY | result = INSERT_AGED then
            assert way = e.way "hit or insert way differs from the sequential result";
          endif;
          if result = HIT then
            e.count_ahead := from_ahead[way];
            if !from_ahead[way] then e.count_in := view_word[way].count; endif;
          endif;
        else
          way := e.way;
          if e.kind = AGING then
            assert view_key[way].valid = e.writes_word "aging step saw the wrong valid bit";
            if e.writes_word then
              assert older(view_word[way].age) = e.next.age "aging step saw the wrong age";
              e.count_ahead := from_ahead[way];
              if !from_ahead[way] then e.count_in := view_word[way].count; endif;
            endif;
          else
            assert view_key[way].valid = e.next.valid "indirect read returned the wrong valid bit";
            assert view_key[way].key = e.next.key "indirect read returned the wrong key";
            assert view_word[way].age = e.next.age "indirect read returned the wrong age";
            e.count_ahead := from_ahead[way];
            if !from_ahead[way] then e.count_in := view_word[way].count; endif;
          endif;
        endif;
        undefine e.read;
        undefine e.pick_key;
        undefine e.pick_word;
      endif;

      -- P5: forwarded-value select and update
      if e.stage = UPDATE_STAGE & !isundefined(e.count_ahead) then
        if e.count_ahead then
          j := at[e.stage + 1];
          assert j < DEPTH "write-back register holds no operation";
          forwarded := saved[j].next.count;
        else
          forwarded := e.count_in;
        endif;
        if e.kind = COUNT | e.kind = LEARN then
          assert increment(forwarded) = e.next.count "updated counter word differs from the sequential result";
        else
          assert forwarded = e.next.count "forwarded counter word differs from the sequential result";
        endif;
        undefine e.count_ahead;
        undefine e.count_in;
      endif;

      -- P6: bank write and learn record
      if e.stage = WRITE_STAGE then
        if e.writes_key then
          c.bank[e.way][e.index].valid := e.next.valid;
          c.bank[e.way][e.index].key := e.next.key;
        endif;
        if e.writes_word then
          c.bank[e.way][e.index].age := e.next.age;
          c.bank[e.way][e.index].count := e.next.count;
        endif;
        if e.kind = LEARN & e.result != HIT then
          pushes := pushes + 1;
        endif;
      endif;

      -- response port, oldest first
      if take_response & !responded & e.respond then
        responded := true;
        if e.stage >= RESPONSE then
          e.respond := false;
        endif;
      endif;

      if e.stage < RELEASED then
        e.stage := e.stage + 1;
      endif;
      updated[s] := e;
    endif;
  endfor;

  -- learn queue
  if take_learn & c.learn_fill > 0 then
    c.learn_fill := c.learn_fill - 1;
  endif;
  assert c.learn_fill + pushes <= LEARN_DEPTH "learn queue overflow";
  c.learn_fill := c.learn_fill + pushes;

  -- release
  undefine c.board;
  kept := 0;
  for s : Slot do
    if s < count then
      if updated[s].stage < RELEASED | updated[s].respond then
        c.board[kept] := updated[s];
        kept := kept + 1;
      endif;
    endif;
  endfor;
  c.fill := kept;
end;

-- ============================================================================
-- Start states
-- ============================================================================

-- Eight start tables, each with one way or both ways of key 1 taken.
-- Index 0 holds key 1 in either way, or key 2 in way 0 and key 3 in way 1
-- (both blocking key 1), young or aged. Index 1 holds the second home of
-- keys 2 and 3.
procedure place(w : Way; i : Index; k : Key; a : Age);
begin
  core.bank[w][i].valid := true;
  core.bank[w][i].key := k;
  core.bank[w][i].age := a;
  core.bank[w][i].count := 1;
end;

ruleset table : 0..7 do
  startstate "table"
  begin
    for w : Way do
      for i : Index do
        core.bank[w][i] := cleared();
      endfor;
    endfor;
    switch table
    case 1:
      place(0, 0, 1, AGE_MAX - 1);
    case 2:
      place(0, 0, 2, AGE_MAX - 1);
      place(1, 0, 1, AGE_MAX - 1);
    case 3:
      place(0, 0, 2, AGE_MAX);
      place(1, 0, 3, AGE_MAX - 1);
    case 4:
      place(0, 0, 2, AGE_MAX - 1);
      place(1, 0, 3, AGE_MAX - 1);
    case 5:
      place(0, 0, 1, AGE_MAX - 1);
      place(1, 0, 1, AGE_MAX - 1);
    case 6:
      place(0, 1, 3, AGE_MAX - 1);
      place(1, 1, 2, AGE_MAX - 1);
    case 7:
      place(0, 0, 1, AGE_MAX);
      place(1, 0, 3, AGE_MAX);
    endswitch;
    reference := core.bank;
    undefine core.board;
    core.fill := 0;
    core.learn_fill := 0;
    budget := BUDGET;
  end;
endruleset;

-- Distance to an empty machine: it must shrink on every edge on which
-- nothing is admitted and every consumer that has work takes it.
function remaining(c : Core) : 0..255;
var n : 0..255;
begin
  n := c.learn_fill;
  for s : Slot do
    if s < c.fill then
      n := n + 1 + RELEASED - c.board[s].stage;
      if c.board[s].respond then n := n + 1; endif;
      if c.board[s].kind = LEARN & c.board[s].result != HIT & c.board[s].stage <= WRITE_STAGE then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

-- ============================================================================
-- Rules, one clock edge each
-- ============================================================================

ruleset kind : Kind; key : 1..KEYS; take_response : boolean; take_learn : boolean do
  rule "request"
    is_request(kind) & useful(take_response, take_learn) & may_admit(kind)
  ==>
  var payload : Word;
  begin
    payload := cleared();
    clock_edge(core, take_response, take_learn);
    admit(kind, key, 0, 0, payload);
  endrule;
endruleset;

ruleset way : Way; index : Index; take_response : boolean; take_learn : boolean do
  rule "aging step"
    useful(take_response, take_learn) & may_admit(AGING)
  ==>
  var payload : Word;
  begin
    payload := cleared();
    clock_edge(core, take_response, take_learn);
    admit(AGING, 0, way, index, payload);
  endrule;

  rule "indirect read"
    useful(take_response, take_learn) & may_admit(IREAD)
  ==>
  var payload : Word;
  begin
    payload := cleared();
    clock_edge(core, take_response, take_learn);
    admit(IREAD, 0, way, index, payload);
  endrule;
endruleset;

-- An indirect write either clears the entry or writes a key that hashes to
-- it, at age AGE_MAX and count 0.
ruleset way : Way; index : Index; key : Key; take_response : boolean; take_learn : boolean do
  rule "indirect write"
    (key = 0 | hash(way, key) = index) & useful(take_response, take_learn) & may_admit(IWRITE)
  ==>
  var payload : Word;
  begin
    payload := cleared();
    if key != 0 then
      payload.valid := true;
      payload.key := key;
      payload.age := AGE_MAX;
    endif;
    clock_edge(core, take_response, take_learn);
    admit(IWRITE, 0, way, index, payload);
  endrule;
endruleset;

rule "rest"
  core.fill = 0 & core.learn_fill = 0 & budget = 0
==>
begin
endrule;

ruleset take_response : boolean; take_learn : boolean do
  rule "idle"
    (core.fill > 0 | core.learn_fill > 0) & useful(take_response, take_learn)
  ==>
  var
    before : 0..255;
    ready  : boolean;
  begin
    before := remaining(core);
    ready := all_ready(take_response, take_learn);
    clock_edge(core, take_response, take_learn);
    if ready then
      assert remaining(core) < before "no progress with every consumer ready";
    endif;
  endrule;
endruleset;

-- ============================================================================
-- Properties
-- ============================================================================

function duplicate(t : Table; k : Key) : boolean;
begin
  return t[0][hash(0, k)].valid & t[0][hash(0, k)].key = k &
         t[1][hash(1, k)].valid & t[1][hash(1, k)].key = k;
end;

function requests_held() : Fill;
var n : Fill;
begin
  n := 0;
  for s : Slot do
    if s < core.fill then
      if is_request(core.board[s].kind) then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

invariant "drained table equals the sequential table"
  core.fill > 0 | core.bank = reference;

invariant "one valid copy of a key unless an indirect write made two"
  forall k : 1..KEYS do
    duplicate(core.bank, k) ->
    (duplicate(reference, k) |
     exists s : Slot do
       s < core.fill & core.board[s].writes_key & core.board[s].stage <= WRITE_STAGE
     endexists)
  endforall;

invariant "requests leave one entry for aging steps and indirect commands"
  requests_held() <= DEPTH - 1;

invariant "only requests wait for the response port"
  forall s : Slot do
    s < core.fill -> (core.board[s].respond -> is_request(core.board[s].kind))
  endforall;

-- ============================================================================
-- Coverage
-- ============================================================================

function picked(distance : Ahead; split : boolean) : boolean;
begin
  return exists s : Slot do
    s < core.fill & core.board[s].stage = MATCH_STAGE & core.board[s].kind != IWRITE &
    exists w : Way do
      !isundefined(core.board[s].pick_word[w]) &
      (split -> core.board[s].pick_key[w] != 0 & core.board[s].pick_key[w] != core.board[s].pick_word[w]) &
      (!split -> core.board[s].pick_word[w] = distance)
    endexists
  endexists;
end;

function outcome(r : Result) : boolean;
begin
  return exists s : Slot do
    s < core.fill & core.board[s].kind = LEARN & core.board[s].result = r
  endexists;
end;

cover "P3 pick at distance 4"
  picked(4, false);

cover "valid and key from one writer, counter word from another"
  picked(0, true);

cover "learn over an aged flow"
  outcome(INSERT_AGED);

cover "failed learn"
  outcome(FAIL);

cover "hit in way 0 on a key valid in both ways"
  exists s : Slot do
    s < core.fill & is_request(core.board[s].kind) & core.board[s].result = HIT &
    core.board[s].way = 0 & duplicate(reference, core.board[s].key)
  endexists;

cover "admission held for a key bank write"
  key_write_pending(core);

cover "LEARN held by the learn queue"
  core.learn_fill > 0 & core.learn_fill + learns_in_flight(core) >= LEARN_DEPTH;

cover "response held after forwarding ended"
  exists s : Slot do s < core.fill & core.board[s].stage = RELEASED & core.board[s].respond endexists;
