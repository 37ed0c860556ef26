-- ============================================================================
-- pairing_protocol.m : TDIC pointer and pairing protocol, message level
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Constants
-- ----------------------------------------------------------------------------

const
  FAULT   : 0;          -- 0 correct, 1 tag forwarding, 2 split pair lookup, 3 loss without drain
  REDUCE  : true;       -- symmetry reduction (off for readable traces)
  PERIOD  : 6;          -- symbol tag period
  EPOCH   : (FAULT = 1) ? 2 * PERIOD : PERIOD;
  QDEPTH  : 2;          -- write queue entries per branch
  DELAY0  : 0;
  DELAY1  : (FAULT = 1) ? PERIOD : 1;
  LEN0    : DELAY0 + 3;
  LEN1    : DELAY1 + 3;
  WORDS   : LEN0 + LEN1;
  ERASED  : EPOCH;      -- erased fill of symbol s is stored as ERASED + s
  CLEARED : 2 * EPOCH;  -- bank clear value
  DEAD    : CLEARED + 1;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  branch_t : 0..1;
  class_t  : 0..1;
  sym_t    : 0..EPOCH-1;
  word_t   : 0..DEAD;
  addr_t   : 0..WORDS-1;
  slot_t   : 0..LEN1-1;
  diff_t   : -PERIOD..PERIOD;

  beat_t : record
    sym : sym_t;
    cls : class_t;
  end;

  entry_t : record
    addr : addr_t;
    data : word_t;
  end;

  phase_t : enum { ALIGN, RUN, DRAIN, LONE };

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- sources
  src : array [branch_t] of record
    sym   : sym_t;
    cls   : class_t;
    began : boolean;
  end;

  -- input buffers
  inbuf : array [branch_t] of record
    n    : 0..2;
    beat : array [0..1] of beat_t;
  end;

  -- lookup
  phase   : phase_t;
  seen    : array [branch_t] of boolean;
  first   : array [branch_t] of sym_t;
  held    : array [branch_t] of boolean;
  aligned : array [branch_t] of boolean;
  start   : sym_t;
  tag     : array [branch_t] of array [class_t] of sym_t;
  wp      : array [branch_t] of array [class_t] of slot_t;
  rp      : array [class_t] of slot_t;
  lost    : array [branch_t] of boolean;
  pass    : 1..2;
  dcls    : class_t;

  -- write queues and banks
  queue : array [branch_t] of record
    n : 0..QDEPTH;
    e : array [0..QDEPTH-1] of entry_t;
  end;
  bank : array [branch_t] of array [addr_t] of word_t;

  -- checker
  expect : array [class_t] of sym_t;
  reads  : array [class_t] of 0..DELAY1;
  unread : array [branch_t] of array [addr_t] of boolean;

-- ----------------------------------------------------------------------------
-- Functions
-- ----------------------------------------------------------------------------

-- signed tag difference, hardware view (modulo the tag period)
function dtag(a : sym_t; b : sym_t) : diff_t;
var r : diff_t;
begin
  r := (a - b + EPOCH) % PERIOD;
  if r >= PERIOD / 2 then
    r := r - PERIOD;
  end;
  return r;
end;

function utag(a : sym_t; b : sym_t) : 0..PERIOD-1;
begin
  return (a - b + EPOCH) % PERIOD;
end;

function delay(c : class_t) : 0..DELAY1;
begin
  return (c = 0) ? DELAY0 : DELAY1;
end;

function ringlen(c : class_t) : 0..LEN1;
begin
  return (c = 0) ? LEN0 : LEN1;
end;

function base(c : class_t) : addr_t;
begin
  return (c = 0) ? 0 : LEN0;
end;

function addr_class(a : addr_t) : class_t;
begin
  return (a < LEN0) ? 0 : 1;
end;

function word_sym(w : word_t) : sym_t;
begin
  return w % EPOCH;
end;

function lead(c : class_t) : diff_t;
begin
  return dtag(tag[0][c], tag[1][c]);
end;

function low_tag(c : class_t) : sym_t;
begin
  return (lead(c) >= 0) ? tag[1][c] : tag[0][c];
end;

function other(b : branch_t) : branch_t;
begin
  return 1 - b;
end;

procedure pop(b : branch_t);
begin
  assert inbuf[b].n > 0 "pop from empty input buffer";
  if inbuf[b].n = 2 then
    inbuf[b].beat[0] := inbuf[b].beat[1];
  end;
  undefine inbuf[b].beat[inbuf[b].n - 1];
  inbuf[b].n := inbuf[b].n - 1;
end;

-- branch b has its next write refused by the lead limit
function lead_stalled(b : branch_t) : boolean;
var c : class_t;
begin
  if phase != RUN | lost[b] | inbuf[b].n = 0 then
    return false;
  end;
  if !aligned[b] & dtag(inbuf[b].beat[0].sym, start) < 0 then
    return false;
  end;
  c := inbuf[b].beat[0].cls;
  if b = 0 then
    return lead(c) + 1 > 2;
  else
    return lead(c) - 1 < -2;
  end;
end;

-- rotate every symbol so the first live source sits at symbol 0
-- Every rule depends on tag differences only, so this is an exact symmetry
-- reduction that removes the rotated copies of each state.
function rot(x : sym_t; r : sym_t) : sym_t;
begin
  return (x - r + EPOCH) % EPOCH;
end;

function rot_word(w : word_t; r : sym_t) : word_t;
begin
  if w < EPOCH then
    return rot(w, r);
  elsif w < CLEARED then
    return ERASED + rot(w - ERASED, r);
  end;
  return w;
end;

procedure normalize();
var r : sym_t;
begin
  r := lost[0] ? src[1].sym : src[0].sym;
  if !REDUCE | r = 0 then
    return;
  end;

  for b : branch_t do
    if !isundefined(src[b].sym) then
      src[b].sym := rot(src[b].sym, r);
    end;
    for k := 0 to 1 do
      if k < inbuf[b].n then
        inbuf[b].beat[k].sym := rot(inbuf[b].beat[k].sym, r);
      end;
    end;
    if !isundefined(first[b]) then
      first[b] := rot(first[b], r);
    end;
    for k := 0 to QDEPTH - 1 do
      if k < queue[b].n then
        queue[b].e[k].data := rot_word(queue[b].e[k].data, r);
      end;
    end;
    for a : addr_t do
      bank[b][a] := rot_word(bank[b][a], r);
    end;
  end;

  if !isundefined(start) then
    start := rot(start, r);
    for c : class_t do
      tag[0][c] := rot(tag[0][c], r);
      tag[1][c] := rot(tag[1][c], r);
      expect[c] := rot(expect[c], r);
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Read and checks
-- ----------------------------------------------------------------------------

-- word of branch b at address a: youngest pending write first, then the bank
function fetch(b : branch_t; a : addr_t; target : sym_t;
               wvalid : boolean; waddr : addr_t; wdata : word_t) : word_t;
begin
  if FAULT = 1 then
    if wvalid & addr_class(waddr) = addr_class(a) & utag(word_sym(wdata), target) = 0 then
      return wdata;
    end;
    for k := QDEPTH - 1 to 0 by -1 do
      if k < queue[b].n then
        if addr_class(queue[b].e[k].addr) = addr_class(a) &
           utag(word_sym(queue[b].e[k].data), target) = 0 then
          return queue[b].e[k].data;
        end;
      end;
    end;
    return bank[b][a];
  end;

  if wvalid & waddr = a then
    return wdata;
  end;
  for k := QDEPTH - 1 to 0 by -1 do
    if k < queue[b].n then
      if queue[b].e[k].addr = a then
        return queue[b].e[k].data;
      end;
    end;
  end;
  return bank[b][a];
end;

-- one read at rp(c), with the writes of this step arriving at the arbiter
procedure make_read(c : class_t; rtag : sym_t;
                     w0 : boolean; a0 : addr_t; d0 : word_t;
                     w1 : boolean; a1 : addr_t; d1 : word_t);
var a : addr_t;
    want : sym_t;
    got : word_t;
begin
  a := base(c) + rp[c];
  assert utag(rtag, expect[c]) = 0 "read carries the wrong symbol tag";
  want := (expect[c] - delay(c) + EPOCH) % EPOCH;

  for b : branch_t do
    if !lost[b] then
      if b = 0 then
        got := fetch(0, a, (rtag - delay(c) + EPOCH) % EPOCH, w0, a0, d0);
      else
        got := fetch(1, a, (rtag - delay(c) + EPOCH) % EPOCH, w1, a1, d1);
      end;
      if reads[c] < delay(c) then
        assert got = CLEARED "read before the first write must see the cleared bank";
      else
        assert got = want | got = ERASED + want "read returns the word of the wrong symbol";
      end;
    end;
    unread[b][a] := false;
    bank[b][a] := DEAD;
    if FAULT != 1 then
      for k := 0 to QDEPTH - 1 do
        if k < queue[b].n then
          if queue[b].e[k].addr = a then
            queue[b].e[k].data := DEAD;
          end;
        end;
      end;
    end;
  end;

  rp[c] := (rp[c] + 1) % ringlen(c);
  expect[c] := (expect[c] + 1) % EPOCH;
  if reads[c] < delay(c) then
    reads[c] := reads[c] + 1;
  end;
end;

procedure push_write(b : branch_t; a : addr_t; d : word_t);
begin
  assert queue[b].n < QDEPTH "write queue overflow";
  queue[b].e[queue[b].n].addr := a;
  queue[b].e[queue[b].n].data := (unread[b][a] | FAULT = 1) ? d : DEAD;
  queue[b].n := queue[b].n + 1;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

ruleset s1 : 0..2; c0 : class_t; c1 : class_t do
startstate "enable"
  for b : branch_t do
    src[b].cls := (b = 0) ? c0 : c1;
    src[b].began := false;
    inbuf[b].n := 0;
    undefine inbuf[b].beat;
    seen[b] := false;
    undefine first[b];
    held[b] := false;
    aligned[b] := false;
    lost[b] := false;
    queue[b].n := 0;
    undefine queue[b].e;
    for a : addr_t do
      bank[b][a] := CLEARED;
      unread[b][a] := false;
    end;
  end;
  src[0].sym := 0;
  src[1].sym := (s1 + EPOCH - 1) % EPOCH;
  phase := ALIGN;
  undefine start;
  undefine tag;
  undefine wp;
  undefine rp;
  undefine pass;
  undefine dcls;
  undefine expect;
  undefine reads;
end;
end;

-- ----------------------------------------------------------------------------
-- Sources
-- ----------------------------------------------------------------------------

-- skip > 0 drops whole symbols (at most two in a row, so delta stays below 4)
ruleset b : branch_t; skip : 0..2 do
rule "beat"
  !lost[b] & inbuf[b].n < 2 & (skip = 0 | (src[b].cls = 1 & src[b].began))
==>
begin
  inbuf[b].beat[inbuf[b].n].sym := src[b].sym;
  inbuf[b].beat[inbuf[b].n].cls := src[b].cls;
  inbuf[b].n := inbuf[b].n + 1;
  if src[b].cls = 0 then
    src[b].cls := 1;
  else
    src[b].cls := 0;
    src[b].sym := (src[b].sym + 1 + skip) % EPOCH;
    src[b].began := true;
  end;

  normalize();
end;
end;

-- ----------------------------------------------------------------------------
-- Bank writes
-- ----------------------------------------------------------------------------

ruleset b : branch_t do
rule "queue head writes its bank"
  queue[b].n > 0
==>
begin
  if unread[b][queue[b].e[0].addr] then
    bank[b][queue[b].e[0].addr] := queue[b].e[0].data;
  else
    bank[b][queue[b].e[0].addr] := DEAD;
  end;
  for k := 0 to QDEPTH - 2 do
    queue[b].e[k] := queue[b].e[k + 1];
  end;
  undefine queue[b].e[QDEPTH - 1];
  queue[b].n := queue[b].n - 1;

  normalize();
end;
end;

-- ----------------------------------------------------------------------------
-- Hold time
-- ----------------------------------------------------------------------------

-- may fire at any moment while the other branch waits for o
ruleset o : branch_t do
rule "hold time expires"
  !lost[0] & !lost[1] &
  ((phase = ALIGN & held[other(o)] & !held[o]) | lead_stalled(other(o)))
==>
begin
  lost[o] := true;
  inbuf[o].n := 0;
  undefine inbuf[o].beat;
  undefine src[o];
  seen[o] := false;
  undefine first[o];
  held[o] := false;
  aligned[o] := false;
  if phase = RUN then
    if FAULT = 3 then
      phase := LONE;
    else
      phase := DRAIN;
      pass := 1;
      dcls := 0;
    end;
  end;

  normalize();
end;
end;

-- ----------------------------------------------------------------------------
-- Lookup: start alignment
-- ----------------------------------------------------------------------------

rule "lookup discards to the first symbol boundary"
  phase = ALIGN & !((held[0] | lost[0]) & (held[1] | lost[1]))
==>
begin
  for b : branch_t do
    if !lost[b] & !held[b] & inbuf[b].n > 0 then
      if !seen[b] then
        seen[b] := true;
        first[b] := inbuf[b].beat[0].sym;
        pop(b);
      elsif utag(inbuf[b].beat[0].sym, first[b]) != 0 then
        held[b] := true;
      else
        pop(b);
      end;
    end;
  end;

  normalize();
end;

rule "lookup starts"
  phase = ALIGN & (held[0] | lost[0]) & (held[1] | lost[1])
==>
var s0 : sym_t;
    s1 : sym_t;
begin
  if lost[0] then
    start := inbuf[1].beat[0].sym;
  elsif lost[1] then
    start := inbuf[0].beat[0].sym;
  else
    s0 := inbuf[0].beat[0].sym;
    s1 := inbuf[1].beat[0].sym;
    start := (dtag(s0, s1) >= 0) ? s0 : s1;
  end;

  for b : branch_t do
    for c : class_t do
      tag[b][c] := (start + EPOCH - 1) % EPOCH;
      wp[b][c] := 0;
    end;
    seen[b] := false;
    undefine first[b];
    held[b] := false;
    aligned[b] := false;
  end;
  for c : class_t do
    rp[c] := 3 % ringlen(c);
    expect[c] := start;
    reads[c] := 0;
  end;
  phase := (lost[0] | lost[1]) ? LONE : RUN;

  normalize();
end;

-- ----------------------------------------------------------------------------
-- Lookup: pairing
-- ----------------------------------------------------------------------------

rule "lookup cycle"
  phase = RUN | phase = LONE
==>
var cand  : array [branch_t] of boolean;
    cls   : array [branch_t] of class_t;
    ntag  : array [branch_t] of sym_t;
    isreal  : array [branch_t] of boolean;
    wr    : array [branch_t] of boolean;
    rd    : array [branch_t] of boolean;
    waddr : array [branch_t] of addr_t;
    wdata : array [branch_t] of word_t;
    delta : 0..PERIOD-1;
    low0  : array [class_t] of sym_t;
    nread : array [class_t] of 0..2;
    live  : branch_t;
    rtag  : sym_t;
begin

  -- candidate writes
  for b : branch_t do
    cand[b] := false;
    wr[b] := false;
    rd[b] := false;
    if !lost[b] & inbuf[b].n > 0 then
      if !aligned[b] & dtag(inbuf[b].beat[0].sym, start) < 0 then
        pop(b);
      else
        aligned[b] := true;
        cls[b] := inbuf[b].beat[0].cls;
        delta := utag(inbuf[b].beat[0].sym, tag[b][cls[b]]);
        if delta = 1 then
          isreal[b] := true;
          ntag[b] := inbuf[b].beat[0].sym;
        elsif delta = 2 | delta = 3 then
          isreal[b] := false;
          ntag[b] := (tag[b][cls[b]] + 1) % EPOCH;
        else
          error "beat with an unexpected tag";
        end;
        cand[b] := true;
      end;
    end;
  end;

  for c : class_t do
    if phase = RUN then
      low0[c] := low_tag(c);
    end;
    nread[c] := 0;
  end;

  -- write and read decisions
  if phase = LONE then
    live := lost[0] ? 1 : 0;
    if cand[live] & queue[live].n < QDEPTH then
      wr[live] := true;
      rd[live] := true;
    end;
  elsif cand[0] & cand[1] & cls[0] = cls[1] &
        queue[0].n < QDEPTH & queue[1].n < QDEPTH then
    wr[0] := true;
    wr[1] := true;
    if FAULT = 2 then
      wr[0] := lead(cls[0]) + 1 <= 2;
      wr[1] := lead(cls[1]) - 1 >= -2;
      rd[0] := wr[0] & lead(cls[0]) < 0;
      rd[1] := wr[1] & lead(cls[1]) > 0;
    else
      rd[0] := true;
    end;
  else
    for b : branch_t do
      if cand[b] & queue[b].n < QDEPTH then
        if b = 0 then
          wr[0] := lead(cls[0]) + 1 <= 2;
          rd[0] := wr[0] & lead(cls[0]) < 0;
        else
          wr[1] := lead(cls[1]) - 1 >= -2;
          rd[1] := wr[1] & lead(cls[1]) > 0;
        end;
      end;
    end;
    -- one read per cycle: branch 1 waits
    if rd[0] & rd[1] then
      wr[1] := false;
      rd[1] := false;
    end;
  end;

  -- addresses and data of the writes
  for b : branch_t do
    if wr[b] then
      waddr[b] := base(cls[b]) + wp[b][cls[b]];
      wdata[b] := isreal[b] ? ntag[b] : ERASED + ntag[b];
      assert !unread[b][waddr[b]] "ring slot overwritten before it was read";
      unread[b][waddr[b]] := true;
    else
      waddr[b] := 0;
      wdata[b] := 0;
    end;
  end;

  -- table update
  for b : branch_t do
    if wr[b] then
      tag[b][cls[b]] := ntag[b];
      wp[b][cls[b]] := (wp[b][cls[b]] + 1) % ringlen(cls[b]);
    end;
  end;

  -- reads, against the queues before the writes join them
  for b : branch_t do
    if rd[b] then
      rtag := (phase = LONE) ? ntag[b] : low_tag(cls[b]);
      make_read(cls[b], rtag, wr[0], waddr[0], wdata[0], wr[1], waddr[1], wdata[1]);
      nread[cls[b]] := nread[cls[b]] + 1;
    end;
  end;

  -- exactly one read whenever the pair count of a class advances
  if phase = RUN then
    for c : class_t do
      if utag(low_tag(c), low0[c]) = 1 then
        assert nread[c] = 1 "pair completed without exactly one read";
      else
        assert nread[c] = 0 "read made without a completed pair";
      end;
    end;
    if wr[0] & wr[1] & cls[0] = cls[1] then
      assert nread[cls[0]] = 1 "same-edge pair made other than one read";
    end;
  end;

  for b : branch_t do
    if wr[b] then
      push_write(b, waddr[b], wdata[b]);
      if isreal[b] then
        pop(b);
      end;
    end;
  end;

  normalize();
end;

-- ----------------------------------------------------------------------------
-- Lookup: drain after a loss
-- ----------------------------------------------------------------------------

rule "lookup drain"
  phase = DRAIN
==>
var live : branch_t;
    gone : branch_t;
begin
  live := lost[0] ? 1 : 0;
  gone := 1 - live;
  if dtag(tag[live][dcls], tag[gone][dcls]) >= pass then
    make_read(dcls, (tag[gone][dcls] + pass) % EPOCH, false, 0, 0, false, 0, 0);
  end;
  if dcls = 1 then
    if pass = 2 then
      phase := LONE;
      undefine pass;
      undefine dcls;
    else
      pass := 2;
      dcls := 0;
    end;
  else
    dcls := 1;
  end;

  normalize();
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "lead stays within two symbols"
  phase = RUN -> forall c : class_t do lead(c) >= -2 & lead(c) <= 2 end;

invariant "every written symbol of the live branch is read in lost mode"
  (phase = LONE & (lost[0] | lost[1])) ->
    forall c : class_t do
      utag(expect[c], tag[lost[0] ? 1 : 0][c]) = 1
    end;

invariant "one branch at most is lost"
  !(lost[0] & lost[1]);

-- a buffered beat leaves only through the lookup, so both branches proceed
liveness "both branches proceed"
  (inbuf[0].n = 0 | lost[0]) & (inbuf[1].n = 0 | lost[1]);
