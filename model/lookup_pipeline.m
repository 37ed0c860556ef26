-- ============================================================================
-- lookup_pipeline.m : TDIC lookup and arbiter pipeline, cycle level
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Constants
-- ----------------------------------------------------------------------------

const
  FAULT   : 0;          -- 0 correct, 1 tag forwarding, 2 split pair lookup
  REDUCE  : true;       -- symmetry reduction (off for readable traces)
  PERIOD  : 6;
  EPOCH   : (FAULT = 1) ? 2 * PERIOD : PERIOD;
  QDEPTH  : 2;
  SKIPMAX : 1;
  DELAY0  : 0;
  DELAY1  : (FAULT = 1) ? PERIOD : 1;
  LEN0    : DELAY0 + 3;
  LEN1    : DELAY1 + 3;
  WORDS   : LEN0 + LEN1;
  ROWS    : 4;          -- words per bank
  ERASED  : EPOCH;
  CLEARED : 2 * EPOCH;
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

  write_t : record
    valid : boolean;
    addr  : addr_t;
    data  : word_t;
  end;

  -- read metadata, want and first only for the checker
  read_t : record
    valid : boolean;
    cls   : class_t;
    addr  : addr_t;
    tag   : sym_t;
    want  : sym_t;
    first : boolean;
    fwd   : array [branch_t] of boolean;
    fdata : array [branch_t] of word_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- sources and E0 input buffers
  src : array [branch_t] of beat_t;
  ib  : array [branch_t] of record
    n    : 0..2;
    beat : array [0..1] of beat_t;
  end;

  -- E1 lookup tables and output registers
  tag : array [branch_t] of array [class_t] of sym_t;
  wp  : array [branch_t] of array [class_t] of slot_t;
  rp  : array [class_t] of slot_t;
  wr1 : array [branch_t] of write_t;
  rd1 : read_t;

  -- E2 arbiter: queues, SRAM input registers, read metadata
  queue : array [branch_t] of record
    n : 0..QDEPTH;
    e : array [0..QDEPTH-1] of write_t;
  end;
  wr2 : array [branch_t] of write_t;
  rd2 : read_t;

  -- E3 SRAM
  mem : array [branch_t] of array [addr_t] of word_t;

  -- checker
  expect : array [class_t] of sym_t;
  reads  : array [class_t] of 0..DELAY1;
  unread : array [branch_t] of array [addr_t] of boolean;

-- ----------------------------------------------------------------------------
-- Functions
-- ----------------------------------------------------------------------------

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

function bank_of(a : addr_t) : 0..WORDS;
begin
  return a / ROWS;
end;

function lead(c : class_t) : diff_t;
begin
  return dtag(tag[0][c], tag[1][c]);
end;

function low_tag(c : class_t) : sym_t;
begin
  return (lead(c) >= 0) ? tag[1][c] : tag[0][c];
end;

procedure clear_read(var r : read_t);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_write(var w : write_t);
begin
  undefine w;
  w.valid := false;
end;

-- ----------------------------------------------------------------------------
-- Symmetry reduction
-- ----------------------------------------------------------------------------

-- rotate every symbol so that source 0 sits at symbol 0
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

-- Words that no read can reach any more are set to DEAD, in the banks and in
-- the writes still on their way. A read that reaches one fails its check.
procedure bury();
begin
  for b : branch_t do
    for a : addr_t do
      if !unread[b][a] & !(rd1.valid & rd1.addr = a) & !(rd2.valid & rd2.addr = a) then
        mem[b][a] := DEAD;
        if FAULT != 1 then
          if wr1[b].valid & wr1[b].addr = a then
            wr1[b].data := DEAD;
          end;
          if wr2[b].valid & wr2[b].addr = a then
            wr2[b].data := DEAD;
          end;
          for k := 0 to QDEPTH - 1 do
            if k < queue[b].n then
              if queue[b].e[k].addr = a then
                queue[b].e[k].data := DEAD;
              end;
            end;
          end;
        end;
      end;
    end;
  end;
end;

procedure rot_read(var x : read_t; r : sym_t);
begin
  if x.valid then
    x.tag := rot(x.tag, r);
    x.want := rot(x.want, r);
    for b : branch_t do
      if x.fwd[b] then
        x.fdata[b] := rot_word(x.fdata[b], r);
      end;
    end;
  end;
end;

procedure normalize();
var r : sym_t;
begin
  r := src[0].sym;
  if !REDUCE | r = 0 then
    return;
  end;

  for b : branch_t do
    src[b].sym := rot(src[b].sym, r);
    for k := 0 to 1 do
      if k < ib[b].n then
        ib[b].beat[k].sym := rot(ib[b].beat[k].sym, r);
      end;
    end;
    for c : class_t do
      tag[b][c] := rot(tag[b][c], r);
    end;
    if wr1[b].valid then
      wr1[b].data := rot_word(wr1[b].data, r);
    end;
    if wr2[b].valid then
      wr2[b].data := rot_word(wr2[b].data, r);
    end;
    for k := 0 to QDEPTH - 1 do
      if k < queue[b].n then
        queue[b].e[k].data := rot_word(queue[b].e[k].data, r);
      end;
    end;
    for a : addr_t do
      mem[b][a] := rot_word(mem[b][a], r);
    end;
  end;
  for c : class_t do
    expect[c] := rot(expect[c], r);
  end;
  rot_read(rd1, r);
  rot_read(rd2, r);
end;

-- ----------------------------------------------------------------------------
-- Start: tables just initialised with start symbol 0
-- ----------------------------------------------------------------------------

startstate "tables initialised"
  for b : branch_t do
    src[b].sym := 0;
    src[b].cls := 0;
    ib[b].n := 0;
    undefine ib[b].beat;
    for c : class_t do
      tag[b][c] := EPOCH - 1;
      wp[b][c] := 0;
    end;
    clear_write(wr1[b]);
    clear_write(wr2[b]);
    queue[b].n := 0;
    undefine queue[b].e;
    for a : addr_t do
      mem[b][a] := CLEARED;
      unread[b][a] := false;
    end;
  end;
  for c : class_t do
    rp[c] := 3 % ringlen(c);
    expect[c] := 0;
    reads[c] := 0;
    for k := 0 to DELAY1 - 1 do
      if k < delay(c) then
        unread[0][base(c) + (rp[c] + k) % ringlen(c)] := true;
        unread[1][base(c) + (rp[c] + k) % ringlen(c)] := true;
      end;
    end;
  end;
  clear_read(rd1);
  clear_read(rd2);
end;

-- ----------------------------------------------------------------------------
-- One core clock cycle
-- ----------------------------------------------------------------------------

-- v: the branch presents a beat, skip: symbols dropped after this beat
ruleset v0 : boolean; v1 : boolean; skip0 : 0..SKIPMAX; skip1 : 0..SKIPMAX do
-- A full buffer takes no beat, so v is fixed low there to save duplicate steps.
rule "cycle"
  (!v0 | ib[0].n < 2) & (!v1 | ib[1].n < 2) &
  (skip0 = 0 | (v0 & src[0].cls = 1)) &
  (skip1 = 0 | (v1 & src[1].cls = 1))
==>
var word  : word_t;
    rbank : 0..WORDS;
    wlive : boolean;
    qhead : boolean;
    cand  : array [branch_t] of boolean;
    cls   : array [branch_t] of class_t;
    ntag  : array [branch_t] of sym_t;
    isreal : array [branch_t] of boolean;
    wr    : array [branch_t] of boolean;
    rd    : array [branch_t] of boolean;
    pop   : array [branch_t] of boolean;
    accept : array [branch_t] of boolean;
    qready : array [branch_t] of boolean;
    delta : 0..PERIOD-1;
    low0  : array [class_t] of sym_t;
    nread : array [class_t] of 0..2;
    waddr : addr_t;
    rc    : class_t;
    target : sym_t;
begin
  accept[0] := v0 & ib[0].n < 2;
  accept[1] := v1 & ib[1].n < 2;

  -- E3 and E4: SRAM access, then capture of the bank word or the forwarded
  -- word. The capture register has no logic in front of it, so the word is
  -- checked as it leaves the SRAM and E4 is not kept in the state.
  for b : branch_t do
    if rd2.valid then
      if rd2.fwd[b] then
        word := rd2.fdata[b];
      else
        word := mem[b][rd2.addr];
      end;
      if rd2.first then
        assert word = CLEARED "read before the first write must see the cleared bank";
      else
        assert word = rd2.want | word = ERASED + rd2.want "read returns the word of the wrong symbol";
      end;
    end;
    if wr2[b].valid then
      assert !rd2.valid | bank_of(rd2.addr) != bank_of(wr2[b].addr) "two accesses at one bank";
      mem[b][wr2[b].addr] := wr2[b].data;
    end;
  end;

  -- E2: read first, forwarding, then queue heads and arriving writes
  rd2 := rd1;
  if rd1.valid then
    rbank := bank_of(rd1.addr);
    target := (rd1.tag - delay(rd1.cls) + EPOCH) % EPOCH;
    for b : branch_t do
      rd2.fwd[b] := false;
      undefine rd2.fdata[b];
      for k := 0 to QDEPTH - 1 do
        if k < queue[b].n then
          if FAULT = 1 then
            if addr_class(queue[b].e[k].addr) = rd1.cls &
               utag(queue[b].e[k].data % EPOCH, target) = 0 then
              rd2.fwd[b] := true;
              rd2.fdata[b] := queue[b].e[k].data;
            end;
          elsif queue[b].e[k].addr = rd1.addr then
            rd2.fwd[b] := true;
            rd2.fdata[b] := queue[b].e[k].data;
          end;
        end;
      end;
      if wr1[b].valid then
        if FAULT = 1 then
          if addr_class(wr1[b].addr) = rd1.cls & utag(wr1[b].data % EPOCH, target) = 0 then
            rd2.fwd[b] := true;
            rd2.fdata[b] := wr1[b].data;
          end;
        elsif wr1[b].addr = rd1.addr then
          rd2.fwd[b] := true;
          rd2.fdata[b] := wr1[b].data;
        end;
      end;
    end;
  else
    rbank := WORDS;
  end;

  for b : branch_t do
    clear_write(wr2[b]);
    qhead := false;
    if queue[b].n > 0 then
      if bank_of(queue[b].e[0].addr) != rbank then
        wr2[b] := queue[b].e[0];
        qhead := true;
        for k := 0 to QDEPTH - 2 do
          queue[b].e[k] := queue[b].e[k + 1];
        end;
        undefine queue[b].e[QDEPTH - 1];
        queue[b].n := queue[b].n - 1;
      end;
    end;
    if wr1[b].valid then
      if !qhead & queue[b].n = 0 & bank_of(wr1[b].addr) != rbank then
        wr2[b] := wr1[b];
      else
        assert queue[b].n < QDEPTH "write queue overflow";
        queue[b].e[queue[b].n] := wr1[b];
        queue[b].n := queue[b].n + 1;
      end;
    end;
    qready[b] := queue[b].n < QDEPTH;
  end;

  -- E1: lookup, candidates from the input buffer heads
  for b : branch_t do
    cand[b] := false;
    wr[b] := false;
    rd[b] := false;
    pop[b] := false;
    if ib[b].n > 0 then
      cls[b] := ib[b].beat[0].cls;
      delta := utag(ib[b].beat[0].sym, tag[b][cls[b]]);
      if delta = 1 then
        isreal[b] := true;
        ntag[b] := ib[b].beat[0].sym;
      elsif delta = 2 | delta = 3 then
        isreal[b] := false;
        ntag[b] := (tag[b][cls[b]] + 1) % EPOCH;
      else
        error "beat with an unexpected tag";
      end;
      cand[b] := true;
    end;
  end;

  for c : class_t do
    low0[c] := low_tag(c);
    nread[c] := 0;
  end;

  -- E1: write and read decisions
  if cand[0] & cand[1] & cls[0] = cls[1] & qready[0] & qready[1] then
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
    if cand[0] & qready[0] then
      wr[0] := lead(cls[0]) + 1 <= 2;
      rd[0] := wr[0] & lead(cls[0]) < 0;
    end;
    if cand[1] & qready[1] then
      wr[1] := lead(cls[1]) - 1 >= -2;
      rd[1] := wr[1] & lead(cls[1]) > 0;
    end;
    if rd[0] & rd[1] then
      wr[1] := false;
      rd[1] := false;
    end;
  end;

  -- E1: table update and output registers
  for b : branch_t do
    clear_write(wr1[b]);
    if wr[b] then
      waddr := base(cls[b]) + wp[b][cls[b]];
      assert !unread[b][waddr] "ring slot overwritten before it was read";
      unread[b][waddr] := true;
      wr1[b].valid := true;
      wr1[b].addr := waddr;
      wr1[b].data := isreal[b] ? ntag[b] : ERASED + ntag[b];
      tag[b][cls[b]] := ntag[b];
      wp[b][cls[b]] := (wp[b][cls[b]] + 1) % ringlen(cls[b]);
      pop[b] := isreal[b];
    end;
  end;

  clear_read(rd1);
  for b : branch_t do
    if rd[b] then
      rc := cls[b];
      rd1.valid := true;
      rd1.cls := rc;
      rd1.addr := base(rc) + rp[rc];
      rd1.tag := low_tag(rc);
      assert utag(rd1.tag, expect[rc]) = 0 "read carries the wrong symbol tag";
      rd1.want := (expect[rc] - delay(rc) + EPOCH) % EPOCH;
      rd1.first := reads[rc] < delay(rc);
      for k : branch_t do
        rd1.fwd[k] := false;
        unread[k][rd1.addr] := false;
      end;
      rp[rc] := (rp[rc] + 1) % ringlen(rc);
      expect[rc] := (expect[rc] + 1) % EPOCH;
      if reads[rc] < delay(rc) then
        reads[rc] := reads[rc] + 1;
      end;
      nread[rc] := nread[rc] + 1;
    end;
  end;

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

  -- E0: input buffers, ready is high while a slot is free
  for b : branch_t do
    if pop[b] then
      if ib[b].n = 2 then
        ib[b].beat[0] := ib[b].beat[1];
      end;
      undefine ib[b].beat[ib[b].n - 1];
      ib[b].n := ib[b].n - 1;
    end;
  end;
  for b : branch_t do
    if accept[b] then
      ib[b].beat[ib[b].n] := src[b];
      ib[b].n := ib[b].n + 1;
      if src[b].cls = 0 then
        src[b].cls := 1;
      else
        src[b].cls := 0;
        src[b].sym := (src[b].sym + 1 + ((b = 0) ? skip0 : skip1)) % EPOCH;
      end;
    end;
  end;

  if REDUCE then
    bury();
  end;
  normalize();
end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "lead stays within two symbols"
  forall c : class_t do lead(c) >= -2 & lead(c) <= 2 end;

invariant "one access per bank and cycle"
  forall b : branch_t do
    !(wr2[b].valid & rd2.valid & bank_of(wr2[b].addr) = bank_of(rd2.addr))
  end;

-- a buffered beat leaves only through the lookup, so both branches proceed
liveness "both branches proceed"
  ib[0].n = 0 & ib[1].n = 0;
