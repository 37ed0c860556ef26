.. ============================================================================
.. protocol_model.rst : model checks of the TDIC pairing protocol
.. ============================================================================

=====================================
TDIC Pairing Protocol Model Checks
=====================================

1. Design
=========

The pointer and pairing rules of the lookup stage, together with the write
queues and forwarding of the arbiter, are checked exhaustively with the Murphi
model checker Rumur before the RTL is written. Two models are kept in
``model/``. ``make model`` builds and runs both, together with the faulty
variants of section 5, and fails unless the models pass and every variant
fails on the property it was built to break.

1.1 Message-level model
-----------------------

``pairing_protocol.m`` treats every unit as an independent agent, so the
sources, the lookup cycle, the bank writes and the hold timer fire in any
order. It contains:

* two sources that emit beats class by class and may drop one or two whole
  symbols at a symbol boundary,
* the two-entry input buffers,
* start alignment on the first symbol boundary, the choice of the later start
  symbol and the discard of older beats,
* the pointer table (``tag``, ``wp``, ``rp``) with the pairing, lead limit,
  one-read-per-cycle rule and erased fill,
* the per-branch write queues, the banks and forwarding by word address,
* the hold time as a timeout that may fire whenever the other branch is
  stalled by the lead limit or waits at start, and
* the lost branch, the drain of outstanding reads and lost mode.

1.2 Cycle-level model
---------------------

``lookup_pipeline.m`` advances the whole pipeline by one core cycle per step.
The step takes a nondeterministic valid bit and symbol skip for each branch
and updates, from the last stage back:

* E3 and E4, the SRAM access and the capture of the bank word or of the
  forwarded word, where the data is checked (the capture register has no
  logic in front of it, so it is not kept in the state),
* E2, the arbiter, with the read first, forwarding from the arriving write and
  the branch's own queue, queue-head writes to free banks and arriving writes
  straight to a free bank when the queue is empty,
* E1, the lookup with the table update, same-class pairs, the lead stall, the
  queue-full stall and the one-read rule, and
* E0, the input buffers, ready while an entry is free.

The model starts with the tables initialised (start symbol 0). Start
alignment and loss are covered by the message-level model only.

2. Sizes
========

Both models run at the smallest size at which requests collide. The sizes are
listed in the following table.

============================  ==================  ==================
Item                          Message level       Cycle level
============================  ==================  ==================
Branches                      2                   2
Classes (delay, ring length)  D = 0, L = 3        D = 0, L = 3
                              D = 1, L = 4        D = 1, L = 4
Tag period                    6                   6
Input buffer entries          2                   2
Write queue entries           2                   2
Words per bank                not modelled        4 (two banks per branch)
Symbols dropped in a row      0 to 2              0 or 1
============================  ==================  ==================

A tag period of 6 reads a difference as signed in [-3, +2]. Every difference
that the lookup evaluates lies in that window. The lead is held in [-2, +2],
the write delta is 1 to 3, the two start symbols differ by at most one and
the drain compares against 1 and 2. Each comparison therefore gives the same
result as with the period of 204, and a period of 6 suffices. Data words carry
their symbol number modulo 6, which identifies a word uniquely because a ring
holds at most four symbols. An erased fill word is stored as 6 plus its symbol,
and the cleared bank as a third value. The tag forwarding variant uses a data
period of 12, so that a word six symbols old is told apart.

The write queue has two entries instead of four. Four entries were not tried,
because the message-level model already needs about three minutes with two.
A deeper queue only holds more pending writes for the forwarding compare,
which the two entries and the arriving write already exercise.

Two reductions keep the state count down. Every symbol field is rotated after
each step so that the first live source sits at symbol 0, which is exact
because the rules depend on differences only. Words that no read can reach
any more are set to a dead value, and a read that reaches one fails its check.
The rotation is switched off in the faulty variants to keep the
counterexamples in real symbol numbers. The cycle-level variants also keep
every dead word, and the message-level tag forwarding variant keeps those in
the queues, because its compare looks at their data.

3. Properties
=============

The following properties are checked. Rumur's default deadlock check (no
transition that changes the state) stays enabled in every run.

==============================================  ===========================================
Property                                        Check
==============================================  ===========================================
Read returns both words of the right symbol     assertion at the read (message level) or
                                                at E3/E4 (cycle level), symbol t - D, its
                                                erased fill, or the cleared bank for the
                                                first D reads of a class
Read carries the right symbol tag               assertion, tags of a class are consecutive
                                                from the start symbol
No ring slot overwritten before it is read      assertion at every write
Exactly one read per completed pair             assertion, a read iff min(tag0, tag1) of
                                                the class advanced
Same-edge pair makes exactly one read           assertion
Lead within two symbols                         invariant
Every live symbol read once after a loss        invariant in lost mode, the next read tag
                                                of each class follows the live branch's
                                                last written tag
One access per bank and cycle                   invariant (cycle level)
Either branch can always proceed                liveness, from every state a state with
                                                both input buffers empty (a lost
                                                branch's excepted) is reachable
No deadlock                                     Rumur deadlock check
==============================================  ===========================================

4. Results
==========

Both models pass every property. The runs used four threads and are listed in
the following table.

==================  =============  ===========
Model               States         Run time
==================  =============  ===========
pairing_protocol    6,120,074      165 s
lookup_pipeline     1,219,653      162 s
==================  =============  ===========

Other jobs ran on the machine during these runs (load average 7 to 13 on 15
cores). Most of each run time (about 70 %) is spent on the liveness
property, which Rumur proves after the state space is complete. Each faulty variant fails within a second, and ``make model`` takes
about six minutes in all.

Each property was seen to fail once on a bad input. The faulty variants of
section 5 break the cleared-bank, pairing and lost-mode checks. Further
mutations, run by hand and not kept in the build, broke the rest. They are
listed in the following table.

================================================  ======================================
Mutation                                          Result
================================================  ======================================
Lead limit raised to 3 (tag period 8)             lead invariant fails, and with the
                                                  invariant removed the slot-overwrite
                                                  assertion fails
Branch 1 never writes alone                       deadlock, and with the deadlock check
                                                  off the liveness property fails
Arriving write sent to the bank being read        one-access-per-bank invariant fails
Forwarding switched off                           wrong-symbol check fails
Read tagged with the writing branch's own tag     tag check fails
Branch 0 reads alone at lead 0                    tag check fails, and without it the
                                                  wrong-symbol check fails
Split pair lookup without the pair assertion      same-edge assertion fails
Ring length D + 2 with rp = 3 mod L               cleared-bank check fails
================================================  ======================================

The assertion that no read is made without a completed pair was not seen to
fail on its own, because the tag and data checks of the extra read fire first.

The first mutation also shows that the ring slack is exact. A lead limit of 2
needs L = D + 3, because otherwise the pair that completes symbol t and the
leading branch's write of t + 2 reach the same slot in one cycle.

5. Faulty variants
==================

Each variant is selected by the constant ``FAULT`` and must fail. The replay
sequences at full size are kept in ``tests/cases/protocol_counterexamples.txt``.

5.1 Forwarding by symbol tag
----------------------------

The read compares the symbol tag t - D with the pending writes instead of the
word address. This is wrong when D(c) is a multiple of the tag period, so the
variant sets D = 6 for the second class. In the real design the only such
class is class 44 in single branch mode with I = 4 (D = 204). The
message-level trace is:

#. Both branches start at symbol 1 and pair class 0 of symbol 1.
#. Both write class 1 of symbol 1 on one edge, completing the pair.
#. The read of class 1 tagged 1 wants symbol -5, which is the cleared bank.
   The arriving write of symbol 1 has the same tag and is forwarded.

The cycle-level trace is the same with branch 1 writing class 1 of symbol 0 one
cycle earlier and branch 0 completing the pair.

5.2 Same-edge lookups done separately
-------------------------------------

Each branch decides its read from its own write alone. A same-class pair at
lead 0 then makes no read, because neither write alone advances the minimum.
The cycle-level trace is two cycles long. Both branches present class 0 of
symbol 0, both are written on the next edge, and no read is made.

5.3 Loss without the drain
--------------------------

The lookup enters lost mode at once, so the read at the next live write reads
only that write's own symbol. The message-level trace is:

#. Branch 0 starts at symbol 1. Branch 1 starts at symbol 0 and discards it.
#. Branch 0 writes symbol 1 of both classes and then an erased fill for the
   dropped symbol 2 of class 0, reaching lead 2 in class 0.
#. Branch 0 stalls on symbol 3. The hold time expires and branch 1 is lost.
#. Symbols 1 and 2 of class 0 and symbol 1 of class 1 were written but are
   never read.

6. Decisions
============

The pointer and pairing rules leave the following points open. The models
use the choices below, and the specification and the RTL should adopt them.

#. The lead check of one branch depends on the other branch's write. A
   same-class pair with both queues ready is always written, because the lead
   does not change. In every other case each branch is checked with the other
   branch's write taken as 0.
#. The queue-full stall is decided before the lead check. A same-class pair in
   which one queue is full becomes a single write of the other branch.
#. When branch 1 waits because both branches would read, its write waits too,
   so the beat stays in its buffer.
#. The first erased fill word is written in the cycle in which the beat
   reaches the lookup. The beat is held until its fill words are written, and
   the number of fill words follows from the delta, so no counter is needed.
#. A loss before the start skips the drain. The tables are then initialised
   with the live branch's start symbol.
#. Hand runs of the message-level model with an added invariant found no
   state in which both branches are stalled by the lead limit, with the class
   order kept and with the class order of branch 1 reversed (970,580 states).
   The hold timers then cannot both expire in one cycle, and the tie rule for
   branch 1 was not exercised.
#. The arbiter's queue ready is the queue count after the current cycle's
   arbitration being below the depth. One write per branch can then always be
   taken in the next cycle.
#. A write placed in the SRAM input registers reaches the bank one edge before
   any read that arrives at the arbiter in the following cycle, so forwarding
   needs only the arriving write and the queue.
#. Forwarding must include the write arriving in the same cycle, which is the
   youngest match. With D = 0 the pair's own words are always forwarded from
   it.

7. Limitations
==============

The models leave out the following, which must be covered by simulation:

* beats with a wrong tag (delta 0 or at least 4, tag above 203, class above
  95), which a source never produces and the lookup treats as an error,
* single branch mode, whose read rule is that of lost mode without the drain,
* the read spacing for fewer than four lanes,
* disable, flush, bank clear and core reset,
* a symbol dropped at the first boundary seen after enable, and partial
  symbols (a class dropped from one symbol only),
* branches whose first beats are more than one symbol apart,
* the input port registers and the half rate clock (ready is high whenever a
  buffer entry is free),
* the lost branch's data after the loss, which is weighted 0,
* more than two classes and queues of four entries.

The cycle-level model also leaves out start alignment, the hold time and the
drain, and drops at most one symbol in a row.
