-- The bank's read-modify-write pipeline, one rule firing per core cycle

const
  PORTS: 3;
  WORDS: 2;
  SLOTS: 2;
  BUDGET: 5;        -- partials sent in one run
  MAX_WAIT: 6;      -- cycles a partial may stay in its holding register

  -- 0 is the design; 1 forwards only up to distance 2 and reads at 3;
  -- 2 forwards only the partial's own cell at distance 1
  MUTANT: 0;

type
  port_t: 0..PORTS-1;
  word_t: 0..WORDS-1;
  slot_t: 0..SLOTS-1;
  count_t: 0..BUDGET;
  wait_t: 0..MAX_WAIT;
  dist_t: 0..3;     -- forwarding distance, 0 for a read of the SRAM
  choice_t: 0..WORDS*SLOTS;   -- 0 sends nothing, else word and slot
  data_t: array [slot_t] of count_t;

  holding_t: record
    full: boolean;
    word: word_t;
    slot: slot_t;
    age: wait_t;
  end;

  stage_t: record
    full: boolean;
    word: word_t;
    slot: slot_t;
    dist: dist_t;
    same_slot: boolean;   -- at distance 1, the predecessor's slot
    base: data_t;         -- forwarded word, after the slot-select stage
    cell: count_t;        -- its cell for this slot
  end;

  write_t: record
    full: boolean;
    word: word_t;
    slot: slot_t;
    data: data_t;
  end;

var
  holding: array [port_t] of holding_t;
  pointer: port_t;                 -- round robin, first port to look at
  grant: stage_t;                  -- drives the read
  select: stage_t;                 -- read data arrives; slot-select stage
  adder: stage_t;                  -- add stage
  write: write_t;                  -- drives the write
  delayed: write_t;                -- write register one cycle later
  macro_out: data_t;               -- the macro's read data
  macro_out_ok: boolean;
  read_data: data_t;               -- wrapper's capture register
  sram: array [word_t] of data_t;
  sent: array [word_t] of data_t;  -- partials sent to each cell
  granted: array [word_t] of data_t;
  budget: count_t;

procedure empty_stage(var x: stage_t);
begin
  x.full := false;
  undefine x.word;
  undefine x.slot;
  undefine x.dist;
  undefine x.same_slot;
  undefine x.base;
  undefine x.cell;
end;

procedure empty_write(var x: write_t);
begin
  x.full := false;
  undefine x.word;
  undefine x.slot;
  undefine x.data;
end;

procedure empty_holding(var x: holding_t);
begin
  x.full := false;
  undefine x.word;
  undefine x.slot;
  undefine x.age;
end;

function distance(w: word_t): dist_t;
begin
  if grant.full & grant.word = w then
    return 1;
  elsif select.full & select.word = w then
    return 2;
  elsif MUTANT != 1 & adder.full & adder.word = w then
    return 3;
  else
    return 0;
  end;
end;

-- A read at g+1 collides with the write of the grant made at g-3. While
-- that write is due, only a partial whose word is two or three grants back
-- may go, since the arbiter knows those matches a cycle ahead.
function eligible(p: port_t): boolean;
var d: dist_t;
begin
  if !holding[p].full then
    return false;
  end;
  d := distance(holding[p].word);
  return d = 2 | d = 3 | !adder.full | MUTANT = 1;
end;

function winner(): 0..PORTS;
var p: port_t;
begin
  for i: 0..PORTS-1 do
    p := (pointer + i) % PORTS;
    if eligible(p) then
      return p;
    end;
  end;
  return PORTS;
end;

-- the word the add stage merges into
function adder_base(): data_t;
begin
  if adder.dist = 1 then
    return write.data;
  elsif adder.dist = 0 then
    return read_data;
  else
    return adder.base;
  end;
end;

-- a cell written to the SRAM must hold every partial granted to it before
function expected(w: word_t; s: slot_t): count_t;
var n: count_t;
begin
  n := granted[w][s];
  if grant.full & grant.word = w & grant.slot = s then n := n - 1; end;
  if select.full & select.word = w & select.slot = s then n := n - 1; end;
  if adder.full & adder.word = w & adder.slot = s then n := n - 1; end;
  return n;
end;

function drained(): boolean;
begin
  return !grant.full & !select.full & !adder.full & !write.full &
    forall p: port_t do !holding[p].full end;
end;

startstate "reset"
begin
  for p: port_t do
    empty_holding(holding[p]);
  end;
  pointer := 0;
  empty_stage(grant);
  empty_stage(select);
  empty_stage(adder);
  empty_write(write);
  empty_write(delayed);
  undefine macro_out;
  macro_out_ok := false;
  undefine read_data;
  for w: word_t do
    for s: slot_t do
      sram[w][s] := 0;
      sent[w][s] := 0;
      granted[w][s] := 0;
    end;
  end;
  budget := BUDGET;
end;

ruleset c0: choice_t; c1: choice_t; c2: choice_t do
  rule "cycle"
    -- a port sends only into a holding register that is free at the edge
    (c0 = 0 | !holding[0].full | winner() = 0) &
    (c1 = 0 | !holding[1].full | winner() = 1) &
    (c2 = 0 | !holding[2].full | winner() = 2) &
    (c0 != 0 ? 1 : 0) + (c1 != 0 ? 1 : 0) + (c2 != 0 ? 1 : 0) <= budget
  ==>
  var
    win: 0..PORTS;
    base: data_t;
    operand: count_t;
    source: data_t;
    next_grant: stage_t;
    next_select: stage_t;
    next_adder: stage_t;
    next_write: write_t;
    next_macro_out: data_t;
    next_macro_out_ok: boolean;
    choice: choice_t;
  begin
    -- SRAM PORT
    assert !(grant.full & grant.dist = 0 & write.full) "SRAM port used twice in one cycle";
    undefine next_macro_out;
    next_macro_out_ok := false;
    if write.full then
      for s: slot_t do
        assert write.data[s] = expected(write.word, s) "write misses a granted partial or repeats one";
      end;
      sram[write.word] := write.data;
    elsif grant.full & grant.dist = 0 then
      next_macro_out := sram[grant.word];
      next_macro_out_ok := true;
    end;

    -- ADD STAGE
    empty_write(next_write);
    if adder.full then
      base := adder_base();
      if adder.dist = 1 & adder.same_slot then
        operand := write.data[write.slot];
      elsif adder.dist = 0 then
        operand := read_data[adder.slot];
      else
        operand := adder.cell;
      end;
      if MUTANT = 2 & adder.dist = 1 & !adder.same_slot then
        base := read_data;
      end;
      assert operand < BUDGET "cell above the partials sent";
      next_write.full := true;
      next_write.word := adder.word;
      next_write.slot := adder.slot;
      next_write.data := base;
      next_write.data[adder.slot] := operand + 1;
    end;

    -- SLOT-SELECT STAGE
    next_adder := select;
    if select.full & select.dist != 0 then
      if select.dist = 1 then
        source := adder_base();
      elsif select.dist = 2 then
        source := write.data;
      else
        source := delayed.data;
      end;
      next_adder.base := source;
      next_adder.cell := source[select.slot];
    end;

    -- GRANT
    win := winner();
    empty_stage(next_grant);
    if win != PORTS then
      next_grant.full := true;
      next_grant.word := holding[win].word;
      next_grant.slot := holding[win].slot;
      next_grant.dist := distance(holding[win].word);
      next_grant.same_slot := grant.full & next_grant.dist = 1 & grant.slot = holding[win].slot;
      if next_grant.dist != 1 then
        undefine next_grant.same_slot;
      end;
      granted[holding[win].word][holding[win].slot] := granted[holding[win].word][holding[win].slot] + 1;
      empty_holding(holding[win]);
      pointer := (win + 1) % PORTS;
    end;

    -- HOLDING REGISTERS
    for p: port_t do
      if holding[p].full then
        assert holding[p].age < MAX_WAIT "partial waits too long in its holding register";
        holding[p].age := holding[p].age + 1;
      end;
      choice := (p = 0 ? c0 : (p = 1 ? c1 : c2));
      if choice != 0 then
        holding[p].full := true;
        holding[p].word := (choice - 1) / SLOTS;
        holding[p].slot := (choice - 1) % SLOTS;
        holding[p].age := 0;
        sent[holding[p].word][holding[p].slot] := sent[holding[p].word][holding[p].slot] + 1;
        budget := budget - 1;
      end;
    end;

    -- REGISTER UPDATE
    if macro_out_ok then
      read_data := macro_out;
    end;
    macro_out := next_macro_out;
    macro_out_ok := next_macro_out_ok;
    delayed := write;
    write := next_write;
    adder := next_adder;
    if !adder.full | adder.dist = 0 then
      undefine adder.base;
      undefine adder.cell;
    end;
    select := grant;
    grant := next_grant;
  end;
end;

-- PROPERTIES

invariant "no lost update once drained"
  drained() -> forall w: word_t do forall s: slot_t do sram[w][s] = sent[w][s] end end;

liveness "pipeline drains" drained();

-- four grants in four cycles, the fourth for the first one's word
cover "distance 3 behind two other grants"
  select.full & select.dist = 3 & adder.full & write.full;
-- chirp 4 granted right after chirp 5 of the same word
cover "distance 1 into the slot below"
  adder.full & adder.dist = 1 & adder.slot = 0 & write.full & write.slot = 1;
cover "distance 1 into another slot of the same word"
  adder.full & adder.dist = 1 & !adder.same_slot;
cover "distance 1 into the same cell" adder.full & adder.dist = 1 & adder.same_slot;
cover "distance 2" adder.full & adder.dist = 2;
cover "read blocked by a write"
  exists p: port_t do holding[p].full & distance(holding[p].word) = 0 end & adder.full & winner() = PORTS;
