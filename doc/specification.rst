.. ============================================================================
.. specification.rst : TDIC block specification
.. ============================================================================

==============================================================
TDIC Time Deinterleaver and Diversity Combiner: Specification
==============================================================

1. Design
=========

TDIC receives the equalized cells of the ISDB-T partial-reception segment (layer A, Mode 2 or Mode 3)
from two antenna branches, removes the time interleaving of each branch in on-chip SRAM and combines
the two branches carrier by carrier, weighting each cell by its channel state information (CSI). A deep
fade on one branch is spread over many symbols by the deinterleaver and outvoted by the other branch.
The chip has one instance. The 12-segment layer is deinterleaved in external DRAM and does not pass
through this block.

The block is flat. Its top module and sign-off level are both named ``tdic``. It holds ten
RM_IHPSG13_1P_2048x64_c2_bm_bist single-port SRAMs, a core clock of 89.40 MHz (11.186 ns) and an
AHB-Lite register slave on the 50 MHz fabric clock.

The planned size was about 32,000 placed cells. The first synthesis at full size gave 49,857 cells
with four combiner lanes, most of them in the class table of the lookup (96 entries of 46 bits in
flip-flops, about 22,500 cells) and in the SRAM input registers and write queues of the arbiter
(about 7,600 cells). LANES is therefore set to 2, the value in its range that comes nearest the plan,
which gives 46,029 synthesized and 57,141 placed cells (sign-off run r05). The planned size is
corrected to these figures. Two lanes still deliver a Mode 3 beat every two cycles, because each beat
takes two cycles in the combiner and the inputs offer one beat per branch every two cycles.

The units and their pipeline positions are listed below. Edge E0 is the core clock edge at which the
later branch's beat of a pair is accepted at its port.

.. table:: Units

   =====================  =======  ==========================================================
   Unit                   Edge     Function
   =====================  =======  ==========================================================
   Input stage (x2)       E0       two-entry buffer per branch, registered ready
   Lookup                 E1       class pointer tables, pairing, lead, hold time, drain
   Arbiter                E2       word address to bank and row, write queues, forwarding,
                                   SRAM input registers, bank clear
   Bank (x10)             E3, E4   SRAM access, capture register at the macro's data pins
   Column select          E5       bank word of each branch, forwarded words merged
   Combiner (LANES)       E6, E7   weighted sum, normalization, combined CSI, output register
   Output stage           E7       output register and the CLK_FR ``out_valid`` register
   CSI monitor (x2)       E1+      mean CSI per symbol of each branch
   Register file          HCLK     AHB-Lite slave, configuration, status, interrupt
   Clock unit             --       CLK_HR gate, rate switch, scan muxes, root clock gates
   =====================  =======  ==========================================================

2. Cells and beats
==================

A cell is 16 bits. I occupies bits [15:10] and Q bits [9:4], both two's complement. CSI occupies
bits [3:0], unsigned, where 0 marks an erased cell. The erased cell is 16'h0000.

A beat is 64 bits and carries cell k in bits [16k+15:16k]. A Mode 3 beat holds four cells. A Mode 2
beat holds cells 0 and 1, the upper 32 bits are ignored at the input and are zero at the output.
Every symbol brings 96 beats per branch, one per delay class c (0 to 95), in the order that the
upstream frequency deinterleaver chooses. Both branches must present the classes of one symbol in the
same order.

A symbol tag is the symbol number within the OFDM frame, 0 to 203. Every tag difference is taken
modulo 204 and read as a signed value in [-102, +101]. This is written d(a, b) below. The tag wraps
from 203 to 0 at every frame, and a step from 203 to 0 is a step of one symbol.

3. Memory organization
======================

3.1 Rings
---------

Class c is delayed by D(c) = I x (95 - c) symbols, where I is the interleave length. Each branch keeps
one ring per class of L(c) = D(c) + 3 words, so that the leading branch can be two symbols ahead
without overwriting a word that is still to be read. Ring c starts at word address
B(c) = I x T(c) + 3c, with T(c) = 95c - c(c-1)/2 held as a constant table of 96 entries (T(95) = 4560).
I is a power of two, so B(c) takes a shift and two additions. A word of ring c at slot s (0 to L(c)-1)
has the address A = B(c) + s. A branch needs 4560 x I + 288 words.

3.2 Banks
---------

The ten banks hold 2,048 words each. Words are mapped contiguously, row = A mod 2048. The bank is
A / 2048 for a single branch. In diversity, branch b uses banks 5b to 5b+4, and its word goes to
bank 5b + A / 2048. Both branches use the same map, so the two words of one combine always sit at the
same row of the facing banks k and k+5.

The supported configurations are shown below.

.. table:: Configurations

   ===============================  ===================  ==========================================
   Configuration                    Words per branch     Banks
   ===============================  ===================  ==========================================
   Diversity, I = 0, 1, 2           288, 4,848, 9,408    banks 0 to 4 branch 0, banks 5 to 9 branch 1
   Single branch, I = 0, 1, 2, 4    up to 18,528         all ten, for the selected branch
   Diversity with I = 4             18,528               rejected (exceeds five banks)
   Any other I (3, 5 to 15)         --                   rejected
   ===============================  ===================  ==========================================

The configuration check runs in the core when the block is enabled. A rejected configuration sets
CFG_ERR and keeps the block disabled: both ready outputs stay low and no output is produced. Mode 2
with I = 8, the longest ISDB-T setting, is rejected because 36,768 words do not fit. Mode 2 with
I = 1 fits and is accepted.

3.3 Bank clear
--------------

At every enable with a valid configuration, and at every release of the core reset while the block is
enabled, the arbiter writes zero to every row of all ten banks in parallel. This takes 2,048 core
cycles, during which both ready outputs are low. A ring read before it has filled therefore returns
erased cells.

4. Pointers and pairing
=======================

4.1 Class table
---------------

The lookup stage holds one entry per class with the fields below.

.. table:: Class table entry

   =========  =====  ===========================================================
   Field      Bits   Meaning
   =========  =====  ===========================================================
   tag0       8      last symbol written by branch 0
   tag1       8      last symbol written by branch 1
   wp0        9      next write slot of branch 0
   wp1        9      next write slot of branch 1
   rp         9      next read slot, shared by both branches
   lead       3      d(tag0, tag1), kept beside the tags, -2 to +2
   =========  =====  ===========================================================

The lead of class c is d(tag0, tag1). It lies between -2 and +2 while both branches are live.

4.2 Start
---------

After the bank clear each branch discards beats until its tag changes from the tag of the first beat
it saw. The first beat with a new tag gives the branch's start symbol S_b and is held. In diversity
the lookup waits until both branches have a start symbol. The common start S is the later of the two
(S_0 if d(S_0, S_1) >= 0, else S_1). With a single branch, or when the other branch is marked lost
while waiting, S is the live branch's start symbol.

At the start every class entry is set to tag0 = tag1 = S - 1 (mod 204), wp0 = wp1 = 0 and
rp = 3 mod L(c). A branch then discards, without a flag, beats with d(t, S) < 0 until its first beat
with d(t, S) >= 0.

4.3 Writes
----------

For a beat of branch b with class c and tag t, the lookup computes delta = (t - tag_b(c)) mod 204.

.. table:: Beat classification

   ================  =================================================================================
   delta             Action
   ================  =================================================================================
   1                 the beat is written at slot wp_b(c), then wp_b(c) advances and tag_b(c) = t
   2 or 3            delta - 1 symbols are missing: one erased word per cycle is written for each
                     missing symbol, then the beat, and SKIP_b is set
   0, or 4 and more  the beat is discarded and TAG_ERR_b is set
   ================  =================================================================================

A beat with a tag above 203 or a class above 95 is discarded and sets TAG_ERR_b. An erased fill is a
write like any other and follows the lead and read rules below. Slots advance modulo L(c).

4.4 Lead limit and reads
------------------------

Let w0 and w1 be 1 when branch 0 or branch 1 writes class c in this cycle, and lead the lead before
the cycle. Both branches may write the same class in the same cycle, and the two writes are then
handled together.

* Branch 0 may write only if lead + 1 - w1 <= 2, and branch 1 only if lead - 1 + w0 >= -2. A branch
  that may not write is stalled, and its beat stays in its input buffer.
* A read is made when (w0 and w1), or (w0 and lead < 0), or (w1 and lead > 0). This is exactly the
  case in which min(tag0, tag1) advances. The read takes slot rp(c), rp(c) advances, and the read is
  tagged with the new min(tag0, tag1), the symbol whose pair has just completed.
* A pair of beats of one class and one symbol accepted on the same edge therefore makes exactly one
  read and leaves the lead unchanged.

The lookup makes at most one read per cycle. With LANES below 4, reads are at least two cycles apart.
When both branches write different classes and both would make a read, branch 0 goes first, and
branch 1 is stalled until the next read slot, which it takes ahead of branch 0. Counted from the
refused slot, branch 1 therefore waits one cycle, or two with LANES below 4, beside any cycles in
which its write queue is full. The turn belongs to the refused beat and ends when that beat is
written, by its own read or in a pair with branch 0's beat of its class, so the next meeting of two
reads again goes to branch 0 first.

With a single branch, or with the other branch lost, every write of the live branch makes a read
tagged with its own symbol, and there is no lead limit.

The word read for symbol n holds symbol n - D(c) of each branch, because the read slot trails the
write slot by D(c). The read pointer stays at rp = wp_lag + 3 mod L(c), where wp_lag is the lagging
branch's write slot.

4.5 Decisions settled by the protocol models
--------------------------------------------

The pairing rules were model-checked before the RTL was written, as described in *TDIC Pairing
Protocol Model Checks*. The models settled the following points, which the lookup follows.

* A branch whose write queue cannot take another write is stalled before the lead limit is
  evaluated. A same-class pair with one queue full becomes a single write of the other branch.
* When both branches would make a read in one cycle, branch 1's whole beat waits, its write
  included.
* The first erased fill of a skipped symbol is written in the cycle in which the beat reaches the
  lookup. The beat is held until its fills are done.
* A loss before the start skips the drain, and the tables start from the live branch's start symbol.
* Once both start beats are held, one cycle initializes the table before pairing begins.
* In Mode 2 the lookup writes zero into bits [63:32] of every word.
* The lead is stored as a 3-bit field per class beside the tags, so that the decision needs no tag
  subtraction.
* A lead limit of 2 needs exactly L(c) = D(c) + 3. With a limit of 3 the model finds a slot that is
  overwritten before it is read.

4.6 Hold time and lost branch
-----------------------------

A silence timer runs for branch o while the other branch has a beat stalled by the lead limit, or
holds its start symbol and waits for S_o, and o is not lost. Neither branch is marked lost while
neither holds a start symbol. The timer is cleared whenever the other branch is no longer waiting,
and in every cycle in which the lookup takes a beat of branch o: a write (an erased fill included), a
beat of the start search, or a beat before S. A beat discarded as a tag error (4.3) does not clear
it, so a branch that sends only tag errors is marked lost as a silent one is. When the timer reaches
HOLD x 64 core cycles, branch o is marked lost, LOST_o is set and the interrupt is raised. A beat of
branch o taken in that cycle keeps the branch. With the default HOLD of 1,760 the hold time is
112,640 cycles (1.26 ms, one Mode 3 symbol with a guard interval of 1/4). If both timers expire in
the same cycle, branch 1 is marked lost.

When a branch is marked lost, the lookup drains the pairs that the live branch has already written
before it takes the live branch's next beat. It makes two passes, p = 1 and then p = 2. In each pass
it visits classes 0 to 95 in order, one class per cycle, and issues a read at rp(c) tagged
tag_o(c) + p wherever d(tag_live(c), tag_o(c)) >= p. Every stored symbol then leaves once, oldest
first, under its own tag. After the drain the block runs in lost mode, in which every live write makes
a read.

The lost branch's words are combined with a weight of zero. Its beats are accepted and discarded at
one every two core cycles or faster, without a flag or a monitor result, so a source at one beat
every two cycles is never blocked. It rejoins at the next enable.
In single-branch mode the unused branch's ready output stays low.

Example: diversity, I = 1, class 85 (D = 10). Both branches have written symbol 99 and branch 1 stops.
Branch 0 writes 100 and 101, and its beat 102 stalls. When the hold time expires, the drain reads the
words of symbols 90 and 91 tagged 100 and 101, and beat 102 then reads the word of symbol 92 tagged 102.

4.7 Disable
-----------

When the enable is cleared, both ready outputs fall, the beats held in the input buffers are dropped,
and the beats already past the lookup complete and leave. STATUS.ACTIVE falls when the pipeline is
empty. The core keeps its own copy of the configuration until then. A disable ends a drain, and drain
reads already made leave.

A disable during the bank clear lets the clear run to its end. ACTIVE and CLEARING read 1 until then,
both ready outputs stay low, and the core returns to idle without taking a beat.

The core clears ACTIVE one core cycle after the pipeline has emptied. When beats are still in flight at
the disable, that is at the earliest the core edge after the one that ends the last ``out_valid``
cycle. With no beat in flight, ACTIVE falls on the second core edge after the one at which the core
sees the disable, because the input stages are flushed for one cycle beyond the fall of the input
enables. ACTIVE crosses to HCLK through a two-register synchronizer, so STATUS.ACTIVE reads 1 in every
data phase that begins before the second HCLK rising edge after that core edge.

5. Arbitration and forwarding
=============================

Each bank takes one access per cycle. The read of a cycle goes first. Each branch has a write queue of
four entries (word address and data). A queue head writes when its bank is not being read in that
cycle. A write from the lookup that finds its queue empty and its bank free goes straight to the bank.
The lookup stalls a branch whose queue cannot take another write.

Every read compares its physical word address (bank and row) with the write arriving at the arbiter in
the same cycle and with every entry of the same branch's queue. On a match it takes the pending word,
the youngest if more than one matches, and the bank result for that branch is ignored. This serves the
classes with D(c) = 0 (class 95 at any I, every class at I = 0), whose word can still be on its way to
the bank. A match is always the right word, because a slot is reused only L(c) >= 3 symbols later and
the leading branch is at most two symbols ahead.

The comparison is by address and never by symbol tag. A tag compare would match a word exactly one
tag period (204 symbols) old, for example class 44 with a single branch at I = 4, where D = 204, and
would return the new word in place of the delayed one.

With writes of at most one beat per branch every two cycles at full rate, each group of five banks
sees at most one read and one write per branch every two cycles, so the queues drain.

6. Pipeline, latency and throughput
===================================

The stages of a conflict-free pair are listed below.

.. table:: Pipeline

   ======  ===================================================================  =====================
   Edge    Stage                                                                Place
   ======  ===================================================================  =====================
   E0      beat in the branch input buffer                                      west edge
   E1      class lookup, read decision, table update, word address              west of center
   E2      bank and row, arbitration, forwarding, SRAM input registers          center
   E3      SRAM access                                                          macro
   E4      read word in the capture register at the macro's pins                each bank
   E5      column select, both branches aligned                                 center
   E6      combine stage 1: products, weight sum, reciprocal lookup             east of center
   E7      combine stage 2: normalize, round, CSI, output register              east edge
   ======  ===================================================================  =====================

``out_valid`` is high in the CLK_FR cycle that ends with the core edge after E7. The latency from E0
depends on LANES, as the table below gives. It is within the bound of 10 for every beat that is not
stalled at the lookup and not delayed by a bank conflict.

.. table:: Latency by LANES

   =========  ==============  ===================================================================
   LANES      Core cycles     Reason
   =========  ==============  ===================================================================
   4          8               one combiner cycle per beat, two spare cycles for one more register
                              on a long wire
   2 or 3     9 or 10         a second combiner cycle per beat, and 10 when the read waits one
                              cycle behind the read before it (section 4.4)
   =========  ==============  ===================================================================

Paced traffic settles in the phase in which each beat arrives on the edge of the previous read, so in
the delivered build (LANES = 2) every conflict-free pair of paced traffic leaves 10 core cycles after
E0, and 9 when its read is not held.

At full rate each branch offers one beat every two cycles on average, and the block delivers one
combined beat every two cycles. With LANES = 4 the combiner takes one Mode 3 beat per cycle, with 2 or 3 lanes
a beat takes two cycles. The block delivers at least LANES cells every two cycles.

7. Combine arithmetic
=====================

For the cells x0 of branch 0 and x1 of branch 1, with weights c0 and c1 equal to their CSI (zero for a
lost branch), s = c0 + c1.

* If s = 0 the output is the erased cell.
* Otherwise I = round(c0 x I0 + c1 x I1, s), Q alike, and CSI = min(15, s).
* round(n, s) is the nearest integer to n / s, with ties away from zero.
* With a single branch the cell passes unchanged.
* In Mode 2 output cells 2 and 3 are zero.

The lanes divide by a multiply. For n = c0 x I0 + c1 x I1 (``|n| <= 960``) and ``m = |n|``,
q = ((2m + s) x R(s)) >> 16 with R(s) = ceil(32768 / s) for s = 1 to 30, and the result is sign(n) x q.
This equals round(n, s) for every n and s that the lanes can produce, as the exhaustive unit tests of
the lane and of the reference model show. The weighted mean of two values in [-32, 31] lies in the same
range, so the result needs no saturation.

8. CSI monitor
==============

Each branch has a monitor of the mean CSI per symbol. It sums the CSI of the valid cells of every beat
written at the lookup (four per beat in Mode 3, two in Mode 2), erased fills excluded. When a beat
written at the lookup carries a new tag, the finished symbol's sum and cell count are latched and a
sequential divider forms mean = floor(16 x sum / count), an unsigned 4.4 value. The mean, its tag and
the count cross to HCLK and are read in MON0 and MON1. The divider is busy for 16 core cycles, and a
symbol that closes within 16 core cycles of the one before is not reported. A start of pairing drops
an unfinished symbol, so a new enable starts afresh.

9. Clocks
=========

9.1 Clock table
---------------

The clocks are shown below. SDC clock names begin with these names, and generated clocks add a suffix.

.. table:: Clocks

   ==========  ==========================  =============  ===========================================
   Clock       Source                      Period         Role
   ==========  ==========================  =============  ===========================================
   CLK_FR      port ``clk_fr``             11.186 ns      core at full rate, CLK_FR port registers
   CLK_HR      clock gate on CLK_FR        22.372 ns      core at half rate (high 5.593 ns)
   HCLK        port ``hclk``               20.0 ns        AHB slave and register file
   SCAN_CLK    port ``scan_clk``           40.0 ns        scan shift, every scan flop
   ==========  ==========================  =============  ===========================================

CLK_FR is sample-locked to the SoC clock generator (11 x 512/63 MHz). HCLK is asynchronous to it.

9.2 Clock structure
-------------------

CLK_HR is CLK_FR with every other pulse removed by a latch-based clock gate, whose enable is a toggle
register. Its high phase is the CLK_FR high phase. The core clock is built near the die center in
this order.

1. The CLK_HR gate.
2. A glitch-free switch. Each input has a clock gate enabled through two falling-edge registers of its
   own clock, and the two gated clocks are joined by an OR. The CLK_FR side enables when the rate
   request is full rate and the CLK_HR side has stopped, and the CLK_HR side the other way round.
3. A scan mux, on which ``scan_mode`` selects ``scan_clk``.
4. One buffer level and the root clock gates, one per unit (each input stage, lookup, arbiter, each
   bank with its capture registers, column select, combiner, output stage, each monitor), each with a
   test enable driven by ``scan_en``. From release 1.2 the lookup and the arbiter have a second root
   gate each with the same enable, which clocks the register gates of section 16.2.

No driver in this structure has more than eight loads. HCLK passes a scan mux of its own, and the
register file's clock is gated on register writes. The CLK_FR port registers take CLK_FR through a
scan mux of their own. The toggle register and the four switch registers are the only flops that are
not scan flops, because they make the clock that the chains use.

Every gate, mux and synchronizer is instantiated through a wrapper (``tdic_clk_gate``,
``tdic_clk_mux``, ``tdic_clk_or``, ``tdic_sync``, ``tdic_rst_sync``, ``tdic_sram``).

9.3 Rate switch
---------------

The rate request is CTRL.RATE_HALF, synchronized into the CLK_FR domain. Around a switch, consecutive
core edges are three to six CLK_FR cycles apart, or as few as two when RATE_HALF changes back before
the switch completes. Every core clock pulse is a whole CLK_FR high phase and every low
phase is at least one CLK_FR low phase, so no phase is shorter than 5.593 ns. The shortest phase has
93 ps of margin over the 5.5 ns target, so the clock-path cells are chosen for balanced rise and fall.

The neighbours run on CLK_FR. ``br0_ready``, ``br1_ready`` and ``out_valid`` leave the block from
CLK_FR registers, which are high only in a CLK_FR cycle that ends with a core rising edge and are low
while the switch runs. The clock unit predicts the next core edge one CLK_FR cycle ahead from the
switch registers and the toggle, and ``out_phase`` carries that prediction to the east edge. A beat is
transferred on a CLK_FR edge where both valid and ready are high, and that edge is always a core edge.
Beats in flight are frozen while the core clock stops and continue after it, so a switch loses no cell.

9.4 Insertion budget
--------------------

The budget at the slow corner is shown below. It is the same at both rates, because the CLK_HR gate is
a single cell.

.. table:: Clock insertion budget, slow corner

   ===========================================================  ========
   Stage                                                        Budget
   ===========================================================  ========
   ``clk_fr`` pin to the clock root, on TopMetal1               0.25 ns
   CLK_HR gate                                                  0.20 ns
   switch gate and OR                                           0.40 ns
   scan mux                                                     0.30 ns
   one buffer level and a root gate                             0.45 ns
   tree to the farthest sink (about 2.9 mm, Metal5, TopMetal1)  1.40 ns
   total, against 3.0 ns                                        3.00 ns
   ===========================================================  ========

This budget holds for the registers and SRAMs behind a root gate alone. From release 1.2 the
registers behind a register gate pass that gate after the tree, and their budget is given in section
16.4. Release 1.4 replaces both with the budget of section 19, which is measured on the sign-off
basis.

The skew target is 0.6 ns at every corner in both rate modes, measured from ``clk_fr`` to every
register clock pin and every SRAM clock pin.

10. Modes
=========

Each mode closes on the same layout at slow_1p08V_125C for setup and hold and at fast_1p32V_m40C for
hold. The SRAM's fast view is characterized at -55 C and is paired with the cells' -40 C view in that
corner.

.. table:: Sign-off modes

   ============  ============  =========================================================
   Mode          Core clock    Case analysis
   ============  ============  =========================================================
   func_fr       CLK_FR        scan_mode 0, scan_en 0, switch on full rate
   func_hr       CLK_HR        scan_mode 0, scan_en 0, switch on half rate
   scan_shift    SCAN_CLK      scan_mode 1, scan_en 1
   scan_capture  SCAN_CLK      scan_mode 1, scan_en 0
   ============  ============  =========================================================

In scan_mode every reset synchronizer is bypassed, so the reset comes straight from its port and
shifting never clears a domain. The SRAMs' A_MEN is held low while scan_mode is high.

In scan_capture the core, CLK_FR-port and HCLK scan muxes all pass SCAN_CLK, so the three functional
domains are one clock. Every path between them, each synchronizer's first stage and both reset ports
are timed for setup and hold at 40% port budgets of SCAN_CLK. The toggle and switch registers stay on
CLK_FR, which is not aligned with SCAN_CLK. Test generation must treat them as unknown sources, which
masks the captured bits of the ``out_phase`` register, the ``br0_ready``, ``br1_ready`` and
``out_valid`` port registers and the first stage of the rate status synchronizer.

11. Resets
==========

``core_rst_n`` and ``hresetn`` are asserted asynchronously and released through a two-stage
synchronizer in each domain they reset (``core_rst_n`` in the CLK_FR and core domains, ``hresetn`` in
HCLK).

.. table:: Reset behavior

   ==================  ===============================================================================
   Reset               Effect
   ==================  ===============================================================================
   core_rst_n alone    clears the datapath, pointers and queues, holds both ready outputs and
                       ``out_valid`` low and returns the switch to full rate. The registers keep their
                       values. If ENABLE is still set at the release, the core takes the held
                       configuration again, clears the banks and restarts pairing at the next symbol
                       boundary. If RATE_HALF is set, the switch then moves to half rate again.
   hresetn alone       returns the registers to their defaults, so ENABLE falls and the core
                       disables. The core drops stalled beats, finishes the beats in flight and holds
                       ready low. ``ahb_hreadyout`` is low until the HCLK domain leaves reset.
   both                every domain starts from its reset state.
   ==================  ===============================================================================

The minimum lengths are chosen so that every synchronizer and handshake that a reset must clear sees at
least two edges of its clock while the reset is low. ``core_rst_n`` must be low for at least four
CLK_FR cycles (44.7 ns), which covers two CLK_HR edges for the switch's CLK_HR registers.
``hresetn`` must be low for at least three HCLK cycles (60 ns). No port accepts a transfer while the
logic behind it is in reset, and the first transfer after the release completes normally. ``hresetn``
is the AHB-Lite bus reset, which resets the master too. It must not be asserted while a transfer to the
block is in progress unless the master is reset with it, because in release 1.1 it cuts an ERROR
response short (TDIC Interface, section 1.3.1).

When ENABLE is set at the release of ``core_rst_n``, with a valid configuration and RATE_HALF clear,
the core comes back on the fixed count of CLK_FR rising edges below. Edge 1 is the first edge at which
the reset synchronizers sample ``core_rst_n`` high.

.. table:: Edges after a core reset release

   ==============  ==========================================================
   Edge            Step
   ==============  ==========================================================
   1 and 2         core reset synchronizer
   3 and 4         enable synchronizer
   5               configuration copied
   6               configuration checked, bank clear started
   7 to 2,054      rows 0 to 2,047 issued to every bank, one row per edge
   2,055           bank clear ended
   2,056           pairing started, input stages enabled
   2,057           ready port registers loaded
   ==============  ==========================================================

Both ready outputs are therefore first high in the CLK_FR cycle that ends with edge 2,058, the first
edge at which a beat can be taken.

12. Floorplan
=============

The die is a rectangle of about 1.6:1, long side east-west. The ten SRAMs (784.48 by 626.7 um, pins
on one long edge) form two rows of five. Banks 0 to 4 line the south edge, mirrored so that their pins
face north. Banks 5 to 9 line the north edge with their pins facing south. Bank k faces bank k+5 across
the logic band, where every standard cell is placed. The north row leaves one channel near the center
for the AHB, clock and reset pins, and the south row one for the test pins.

The width comes from the macro row. Five macros take 3,922 um, and the three narrow gaps between
them, the pin channel and the core margin add about 250 um, so the die is 4,173 um wide. The height
then follows from 52% starting utilization with about 0.76 mm2 of synthesized cells, which gives a
core of 2,627 um and a die of 4,173 by 2,650 um, an aspect ratio of 1.57. The logic band between the
rows is about 1,370 um high. The floorplan script derives these figures from the synthesized cell area.

The band follows the data flow from west to east. The input stages sit at the west edge, the lookup
and arbiter west of center, the clock root and the register file below the north channel. The capture
registers of each bank line its pin edge, the column select is at the center, and the combiner lanes
east of center with the output register at the east edge. The farthest capture register is about
2.7 mm of wire from the column select, with a full cycle for the trip.

The grid uses Metal1 rails, Metal5 straps across the core and over the SRAMs (to reach their Metal4
supply pins) and TopMetal1 straps, which are the block's supply pins. Nothing is drawn on TopMetal2,
which belongs to the SoC grid. Signals route on Metal2 to Metal5, and clock trunks may use TopMetal1.

13. Margins
===========

13.1 SRAM read path
-------------------

The SRAM's clock to A_DOUT is 9.0 to 9.3 ns at the slow corner, about 9.6 ns with the 5% derate. The
period after setup uncertainty is 11.186 - 0.336 = 10.85 ns, which leaves about 1.2 ns for the capture
register's setup, local skew and wire. The capture registers therefore sit within a few microns of the
A_DOUT pins with no logic in front of them.

13.2 Port budgets
-----------------

A branch input arrives 4.5 ns after CLK_FR and a registered output must leave 5.6 ns before the next
edge. Ready is a register because a path from ``brX_class`` through the lookup to ``brX_ready`` would
have 11.186 - 4.5 - 5.6 - 0.336 = 0.75 ns, against about 2 ns of logic and wire. The two-entry input
buffer absorbs the beat that arrives in the cycle after the buffer fills.

13.3 Throughput
---------------

With one beat per branch every two cycles and LANES = 4, the block delivers 2,000 cells per 1,000 core
cycles of a sustained burst, against the target of 500 x LANES = 2,000. The bench measures the figure
from the first to the last output beat of a burst, which is 4N cells in 2N - 1 cycles for N beats, just
above the target.

14. Targets
===========

The targets and where each is measured are listed below.

.. table:: Targets

   ====================================================  ==========================  =============================================
   Target                                                Figure                      Measured by
   ====================================================  ==========================  =============================================
   setup and hold, four modes, slow and fast             no negative slack           sign-off command
   clock insertion delay and skew, both rates            3.0 ns, 0.6 ns              project script on the routed layout
   idle standard-cell power at full rate                 15% of full load or less    project script, two windows of the workload
   rate switch under traffic, RTL and netlist            no lost cell, no phase      testbench run and project script
                                                         under 5.5 ns
   outline and starting utilization                      about 1.6:1, 52%            floorplan check in CI
   layers                                                Metal1 to TopMetal1         sign-off command and a GDS check
   static IR drop                                        3% per rail                 sign-off command
   latency                                               10 core cycles              testbench assertion
   throughput                                            LANES cells per two cycles  testbench figures, sign-off goal
   ====================================================  ==========================  =============================================

15. Release 1.1
===============

Release 1.1 adds the AHB-Lite ERROR response to the register slave. The behaviour at the ports is given
in the TDIC Interface, section 1.3.1, and the ID register reads 0x7D1C0101. Nothing else changes: the
core, the crossings, the SRAMs and the clock structure are those of release 1.0.

The change is built as an ECO on the signed-off 1.0 routed database, so that 1.0 stays as it was built
and the new cells are the only difference. The RTL change is kept as a patch against 1.0, and the
patched RTL is synthesized with the 1.0 settings as the reference for equivalence. Release 1.2 folds
the 1.1 change into the RTL, and release 1.1 is rebuilt from its tag.

15.1 Response logic
-------------------

An access is refused when its offset is 0x020 or above, or when it writes ID, STATUS, MON0 or MON1.
The slave's registers then work as shown below. Both response registers are HCLK scan flops on a clock
that passes no clock gate, because the register file's gated clock runs only after a register write.

.. table:: Response registers

   ===========  ================================================  ==========================================
   Register     Next state at an HCLK edge                        Drives
   ===========  ================================================  ==========================================
   ready_q      0 when a refused access is sampled, else 1        ``ahb_hreadyout``, low in the first ERROR
                                                                  cycle and in the first cycle after reset
   resp_q       1 when a refused access is sampled or in the      ``ahb_hresp``, high in both ERROR cycles
                first ERROR cycle, else 0
   word_q[3]    at a sampled transfer, 1 if it is refused, else   the read data mux, which then selects no
                address bit 5; held otherwise                     register, so the read data is zero
   ===========  ================================================  ==========================================

A refused access never sets the register file's write enable or the IRQ_STATUS clear, because those
decode only the writable offsets. Its write is therefore ignored without a change to the write path.
``ahb_hresp`` is a register output, timed to the 9.0 ns output budget against HCLK like the other AHB
outputs.

15.2 Scan
---------

resp_q is stitched into the HCLK scan chain (``scan_in[7]`` to ``scan_out[7]``), which grows by one
flop. The other chains are unchanged.

16. Release 1.2
===============

Release 1.2 recovers standard-cell power. In release 1.1 the largest consumers of the load window were
the lookup, the clock tree and the arbiter, and three quarters of the sequential power lay in the lookup
and the arbiter (run r26). Most of their flops hold their value through a multiplexer and are clocked
on every edge of their unit's clock. Release 1.2 replaces these hold multiplexers with clock gates, so
that a register is clocked only in the cycles in which it may load. The values that the registers take
are those of release 1.1, and the block is laid out again in release 1.1's outline and pins.

16.1 Pointer table
------------------

The pointer table holds 96 entries of 46 flops (tag0 8, wp0 9, tag1 8, wp1 9, rp 9, lead 3), 4,416
flops in all. In release 1.1 every entry was clocked on every edge of the lookup's clock and held its
value through a multiplexer. The select of that multiplexer was the index decode of either port, or
the table initialisation. In release 1.2 the select opens clock gates instead, in three field groups
per entry, because an entry has two writers. The gates take their clock from a root gate that carries
the lookup's unit enable, so they all stand still while the lookup is idle. The groups and their
writers are listed below.

.. table:: Field groups of a pointer table entry

   ===========  =====  =====  =============  =======================================  ====================================
   Group        Flops  Gates  Writer         Gate enable                              Data pins
   ===========  =====  =====  =============  =======================================  ====================================
   tag0, wp0    17     3      port 0         initialisation or port 0's index         port 0's value, shared by every
                                             decode of the entry                      entry
   tag1, wp1    17     3      port 1         initialisation or port 1's index         port 1's value, shared by every
                                             decode of the entry                      entry
   rp, lead     12     2      either port    initialisation or either port's index    port 0's value where port 0 selects
                                             decode of the entry                      the entry, else port 1's value
   ===========  =====  =====  =============  =======================================  ====================================

A gate per entry would not do. When port 0 writes class 5 and port 1 writes class 7 in one cycle, a
single gate of entry 7 opens for port 1 and loads port 0's tag0 and wp0 into entry 7.

The initialisation of section 4.2 loads all 96 entries in one cycle. It comes once the start beats are
held, after every enable and after every core reset release while the block is enabled. At the
initialisation every group opens, and the data pins carry tag S - 1, wp 0, rp 3 mod L(c) and lead 0.
In the drain, port 0's index is the drain class of section 4.6, so its decode opens the entry whose
rp the drain read advances.

The index decode comes early in the cycle, from the class of each input buffer's head beat and from
the drain class register. The write decision comes late, after the table read and the beat
classification, and it stays on the data pins. Each port presents its selected entry's old value
wherever nothing changes, so a group whose gate opens without a write loads its own value again.
The update is made in the cycle of the decision, as in release 1.1, without a registered write-back.
At placement the setup slack of the enables at the gates is +3.131 ns in func_fr and +13.981 ns in
func_hr at the slow corner, in the flow's placed report.

16.2 Gate level
---------------

The gated registers are clocked in slices of at most six flops (``tdic_gated_reg``). Each slice has
one latch-based clock gate with a test enable (sg13g2_slgcp_1, through ``tdic_clk_gate``). An entry of
the pointer table has eight gates, so the table has 768.

The register gates of the lookup and of the arbiter take their clock from a root gate of their own
(``u_gate_lookup_regs`` and ``u_gate_arb_regs``), which stands beside the unit's root gate at the
clock root and has the same enable. A gated flop therefore passes two gate levels, the root gate and
its register gate. The register gate's enable is the register's load condition alone, because the
root gate already stops the clock while the unit is idle. The unit's root gate still clocks the
unit's other registers. A first layout hung the register gates on the free-running core clock with
the unit enable in every gate's enable. Its tree to the 1,072 gates then ran while the block was
idle, and the idle window drew 22.9% of full load, against 15% (run r27).

The tree builder builds a tree from each of the two root gates to the register gates and balances
them with the other branches. Below a register gate it adds two levels of inverters, which keep the
slew at the clock pins. No driver drives more than eight loads.

Each gate is placed at the centre of its slice. The flops of a slice belong to one entry or word but
to different bits, and the placer spreads them along the bit-wise read multiplexers and, for the SRAM
input registers, along the bank's pins. In the flow's placed report the farthest flop of a slice is a
mean of 96 um from its gate in the lookup (at most 461 um) and 55 um in the arbiter (at most 587 um).

16.3 Scan
---------

The register gates take ``scan_en`` as their test enable, as the root gates do. In scan_shift every
gate is open, and every chain shifts on every SCAN_CLK edge. In scan_capture each gate follows its
functional enable, so that a capture tests the enable logic through the flops behind the gate. Every
gated flop stays a scan flop.

16.4 Clock budgets
------------------

The budget of section 9.4 holds for the registers and SRAMs behind a root gate alone. The registers
behind a register gate take the core clock through the root gate of their unit's register gates, the
tree to their gate, the gate and its two inverter levels. The two budgets at the slow corner are
shown below.

.. table:: Clock insertion budgets with the register gates, slow corner

   ===========================================================  ==========  ==============
   Stage                                                        Root gate   Register gate
   ===========================================================  ==========  ==============
   ``clk_fr`` pin to the clock root, on TopMetal1               0.25 ns     0.25 ns
   CLK_HR gate                                                  0.20 ns     0.20 ns
   switch gate and OR                                           0.40 ns     0.40 ns
   scan mux                                                     0.30 ns     0.30 ns
   one buffer level and a root gate                             0.45 ns     0.45 ns
   tree to the farthest sink                                    1.40 ns     --
   tree to the farthest register gate                           --          1.10 ns
   register gate and its two inverter levels                    --          0.30 ns
   total, against 3.0 ns                                        3.00 ns     3.00 ns
   ===========================================================  ==========  ==============

In the routed layout a register gate drives its first inverter in about 0.13 ns at the slow corner,
and the two inverter levels, which split a slice into leaves of about three flops, take about 0.13 ns
more. The tree builder balances the other branches against the register gates' branches, so the
whole tree comes later than in release 1.1. Release 1.4 replaces these budgets with the budget of
section 19, which is measured on the sign-off basis.

Inverters and buffers of the tree rise and fall at different speeds, and the shortest core clock
phase had only 19 ps of margin in release 1.1. After the tree is built, the flow therefore resizes
the tree's cells on the paths of the sinks with the shortest high and low phases, and then on the
path of the latest sink, at the slow corner in func_fr. A change is kept where it widens the shorter
phase, or shortens the insertion, without taking the other figures past their bounds. The high phase
gets the larger margin, because the CLK_HR gate shortens it at half rate. The skew target of section
9.4 is unchanged. The figures of the routed layout are given in the record of the release 1.2
sign-off run.

16.5 Further gated registers
----------------------------

The next largest held registers of the lookup and the arbiter are gated in the same way, each slice on
its load condition. They are listed below with the pointer table.

.. table:: Registers behind register gates

   ======================================  ========  =====  =====  ==============================================
   Registers                               Unit      Flops  Gates  Load
   ======================================  ========  =====  =====  ==============================================
   pointer table                           lookup    4,416    768  at the initialisation or an index decode
   E1 write registers                      lookup      176     30  while the port's head beat is a write
                                                                   candidate
   E1 read registers                       lookup       32      6  at a read request or a drain read
   write queue entries                     arbiter     632    112  at a take or a pop
   SRAM input address registers            arbiter     110     20  at every access of the bank, the clear
                                                                   included
   SRAM input data registers               arbiter     640    110  at every write of the bank, the clear
                                                                   included
   E2 read registers and forwarded words   arbiter     151     26  at every read
   total                                   both      6,157  1,072  804 gates in the lookup, 268 in the arbiter
   ======================================  ========  =====  =====  ==============================================

The bank capture registers are not gated. The layout places them by name at each bank's pin edge, and
their bank's root gate already stops them while the bank is idle. They are left for a later release.

16.6 Outline and pins
---------------------

Release 1.2 keeps the outline of release 1.1 (4,173.12 by 2,649.78 um), its macro placement, its pins
and its pin order. The floorplan takes release 1.1's rows, and the pin step fixes every signal pin
where release 1.1's placed pins stand, which are built from the release 1.1 tag. The starting
utilization is 51.49%, against 51.93% for release 1.1 from the same floorplan step on its tag. Release
1.1's README gave 51.99%, read from a later stage of an earlier run.

Hold is repaired in every mode at the fast corner. The routed repair times the four sign-off modes as
scenes at the slow and fast corners. Releases 1.0 and 1.1 repaired hold at full rate only, which left
a slack of +6 ps in func_hr.

16.7 Goals
----------

The baseline of the power goal is the load-window standard-cell power of release 1.1, measured by the
project's power script on the release 1.1 layout (39.222 mW, run r26). The sign-off command's figure
for release 1.1 (39.158 mW) averages the whole workload and includes the SRAMs, so it is recorded
beside the baseline and is not used for the goal. The goals of release 1.2 are listed below.

.. table:: Goals of release 1.2

   ====================================================  ==========================  =============================================
   Goal                                                  Figure                      Measured by
   ====================================================  ==========================  =============================================
   standard-cell power in the load window                0.85 x 39.222 mW,           project script, the 1.1 and 1.2 layouts
                                                         at most 33.339 mW
   idle standard-cell power at full rate                 15% of full load or less    project script, two windows of the workload
   placed cells                                          at most 57,376 (1.1)        sign-off command
   worst hold, four modes, fast corner                   +20 ps in each mode         sign-off command
   outline, macro placement, pins and pin order          those of release 1.1        sign-off command
   every target of releases 1.0 and 1.1                  unchanged                   as in section 14
   ====================================================  ==========================  =============================================

17. Release 1.3
===============

Release 1.3 prepares the block for a later fix that costs only metal masks. Such a fix can add no
cell and can only reconnect cells that already stand in the base layers. Release 1.3 therefore places
groups of spare cells where the logic stands, and it builds the MAJOR and MINOR fields of the ID
register from tie cells that a metal change can swap. Nothing else changes. The function, ports,
registers and ID (0x7D1C0101) are those of release 1.2, and so are the outline, the macro placement,
the pins and the pin order. The groups of 16 cells stand where the placed logic needs them, so
their number follows the placement (section 17.2), and the 16 revision tie partners come with them.

17.1 Spare group
----------------

A group contains twelve gates and a flip-flop for the logic of a fix, and four ties that hold their
inputs. Groups are numbered from 00, and group NN names its cells and nets with the prefix
``spare_gNN_``. The cells of a group are listed below.

.. table:: Cells of a spare group

   ===================  =================
   Instance             Cell
   ===================  =================
   spare_gNN_dff        sg13g2_sdfrbp_1
   spare_gNN_nand2_0    sg13g2_nand2_1
   spare_gNN_nand2_1    sg13g2_nand2_1
   spare_gNN_nor2_0     sg13g2_nor2_1
   spare_gNN_nor2_1     sg13g2_nor2_1
   spare_gNN_inv_0      sg13g2_inv_1
   spare_gNN_inv_1      sg13g2_inv_1
   spare_gNN_aoi21      sg13g2_a21oi_1
   spare_gNN_oai21      sg13g2_o21ai_1
   spare_gNN_mux2       sg13g2_mux2_1
   spare_gNN_xor2       sg13g2_xor2_1
   spare_gNN_buf4       sg13g2_buf_4
   spare_gNN_tielo_0    sg13g2_tielo
   spare_gNN_tielo_1    sg13g2_tielo
   spare_gNN_tiehi_0    sg13g2_tiehi
   spare_gNN_tiehi_1    sg13g2_tiehi
   ===================  =================

Every input of the group is held by one of its own ties. The Liberty fanout limit of 8 applies to a
tie output as to any other, and the group has 27 inputs. Two ties would drive 16 low and 11 high
inputs, so the group has four ties, whose nets are listed below.

.. table:: Tie nets of a spare group

   ================  ===================  =====  ==========================================================
   Net               Driver               Loads  Input pins
   ================  ===================  =====  ==========================================================
   spare_gNN_lo_0    spare_gNN_tielo_0    8      CLK, D, SCD, SCE and RESET_B of dff, A of buf4, inv_0 and
                                                 inv_1
   spare_gNN_lo_1    spare_gNN_tielo_1    8      A and B of nand2_0, nand2_1, nor2_0 and nor2_1
   spare_gNN_hi_0    spare_gNN_tiehi_0    8      A1, A2 and B1 of aoi21 and oai21, A and B of xor2
   spare_gNN_hi_1    spare_gNN_tiehi_1    3      A0, A1 and S of mux2
   total                                  27
   ================  ===================  =====  ==========================================================

The outputs of the gates and of the flip-flop are left without a net. The gates and the ties are
dont_touch, to keep every repair and resizing step off them. The flip-flop is left free, because a
dont_touch flip-flop stops the tree builder. With every input on a tie low it is no clock sink and no
chain member, and since RESET_B is held low its Q is a static 0.

17.2 Placement of the groups
----------------------------

The groups are created after global placement, where the logic stands, and they are in the globally
placed database and every later stage. They are not laid on a grid over the outline, because the
logic stands in a main area west of the centre and the east half of the logic band is empty. The
groups fall into the sets below.

.. table:: Sets of spare groups

   ===================  ==============================================================  ========================
   Set                  Place                                                           Groups
   ===================  ==============================================================  ========================
   main logic area      a cover of about 1,850 by 1,060 um west of the centre           as the cover needs
   capture rows         along each row of SRAM capture flip-flops (y about 684 and      at most 400 um apart
                        1,962 um, x from 21 to 4,152 um, 640 flip-flops in all)
   north channel        beside the AHB slave                                            as the cover needs
   port boundaries      beside the boundary cells of the branch inputs (br*), the       one per port group
                        combined output (out_*) and the AHB port (ahb_*)
   band cells           beside cells that stand alone in the empty parts of the logic   as the cover needs
                        band, and tree and repair buffers placed after the groups
   ===================  ==============================================================  ========================

No logic cell may lie farther than 200 um (Manhattan) from the centre of the nearest group. A logic
cell is any placed standard cell that is not fill, tap, antenna diode, decap or spare. The distance is
measured per unit, the unit being the first level of the instance name (u_lookup, u_arb or u_ahb, for
example), and a cell with no level counts as the top. The capture flip-flops and the AHB slave are
included.

The sites are chosen so that every logic cell lies within 180 um of a group centre after global
placement. The other 20 um are kept for legalization, which moves both the groups and the logic.
The sites are picked by a greedy cover of the placed cells, so a group stands where the most
uncovered cells lie within reach. Global placement leaves single cells in the empty parts of the
logic band (buffers and gates between the main area and the far ends of the capture rows), and each
such cell needs a group within reach too. The clock tree and its timing repair then add buffers,
some of them along the band between the main area and the far capture rows. After that repair,
every cell farther than 195 um from all groups gets a group of its own cover, ahead of the
legalization of the tree. The count therefore follows the layout and is given in the run record,
and it is well over the 75 groups that a cover of the main area and the capture rows alone needs.
Along a capture row, a capture flip-flop halfway between two groups lies half their spacing from each
along the row, plus the distance d of the group centres from the row. The spacing is therefore at
most 2 x (180 um - d). The 400 um of the table is the bound for a group centred on the row with no
allowance, and groups that stand beside the row are closer.

17.3 Revision ties
------------------

Each bit of the MAJOR and MINOR fields of the ID register (TDIC Interface, section 2) comes from a tie
cell of its own. The 16 ties stand in the module ``tdic_revision``, instance u_rev of the AHB slave
``tdic_ahb_regs`` (u_ahb). They are listed below with their partners for MAJOR 0x01 and MINOR 0x02
(ID 0x7D1C0102).

.. table:: Revision ties and their partners

   =========================  =========  ==============  =======================  ==============
   Tie                        ID bits    Cell            Partner                  Partner cell
   =========================  =========  ==============  =======================  ==============
   u_ahb/u_rev/u_minor0       0          sg13g2_tielo    spare_rev_minor0         sg13g2_tiehi
   u_ahb/u_rev/u_minor1       1          sg13g2_tiehi    spare_rev_minor1         sg13g2_tielo
   u_ahb/u_rev/u_minor2 to 7  2 to 7     sg13g2_tielo    spare_rev_minor2 to 7    sg13g2_tiehi
   u_ahb/u_rev/u_major0       8          sg13g2_tiehi    spare_rev_major0         sg13g2_tielo
   u_ahb/u_rev/u_major1 to 7  9 to 15    sg13g2_tielo    spare_rev_major1 to 7    sg13g2_tiehi
   =========================  =========  ==============  =======================  ==============

The ties of releases 1.4 and 1.5 give MAJOR 0x01 and MINOR 0x02. Those of release 1.3 gave MINOR 0x01, which
release 1.3.1 changed in the metal layers (section 18). The ties pass synthesis as named instances,
because the module holds nothing but the ties and no constant crosses its border. The read
multiplexer therefore keeps an input for each bit. The floorplan step removes dead logic and then
replaces every tie that is not dont_touch by a new tie at each load pin, named after the load. The
first hook of the floorplan step therefore makes the 16 ties dont_touch, ahead of both steps.

The partners are created with the spares, unconnected, each within 20 um of its tie. A revision
change moves one connection per bit in the lower metals, from the tie to its partner, and clears
dont_touch on the ties that it reconnects.

17.4 Scan
---------

The spare flip-flops are on no chain, and their shift enable is tied low. The chain trace and the
floorplan and scan check in CI take every instance named spare_* out of the scan flip-flop set. Both
require instead that each spare flip-flop is on no chain and has its SCE driven by a tie, and both
fail on any other connection. A metal-only change lists the spares it puts to use, and the chain
trace and the spare report then hold the listed ones to the list (section 18.5).

17.5 Register gates
-------------------

A register's gates are those with the same enable, clock and test enable. After global placement the
flip-flops of a register are dealt out again among its gates by location, at most six per gate, and
each gate is placed at the centre of its flip-flops, so that each gate's flip-flops stand near it.
The flip-flops are split by recursive bisection along the wider side of their spread, with the
gates split in the same order. Because the gates are alike, the function is unchanged. A register
of one gate keeps its flip-flops and its place. In release 1.3 this regroups 131 registers, and the
other 801 registers have a single gate.

The tree's cells are resized after the tree on the paths to the sinks with the shortest phases, as
in release 1.2 (section 16). A change is scored by how much it takes off the sum of every sink's
shortfall under the aim, rather than by the shortest phase alone, because several branches reach
nearly the same shortest phase and one change can't raise them all. The aim of the high phase is
5.59 ns, 90 ps over the limit, since at half rate the CLK_HR gate shortens the high phase by about
40 ps against full rate, and the aim of the low phase is 5.54 ns.

17.6 Metal-only change
----------------------

A later fix is made on a copy of the final database, as a variant of the flow. The spares are
reconnected, the wires of every touched net are removed, and the nets are routed again by
incremental global and detailed routing. A new GDS is then written. The change has a sign-off run of
its own, with the checks listed below.

.. table:: Sign-off of a metal-only change

   ============================================  ===================================================
   Check                                         Against
   ============================================  ===================================================
   base layers (the same cells in the same       the final database of the release
   places), pins, pin order and outline
   equivalence                                   the patched RTL
   timing                                        every mode and corner
   DRC and LVS                                   the kit's rules, on the new GDS
   ============================================  ===================================================

A spare flip-flop that is put to use takes its connections from nets that already exist, with no cell
added. The rules for its pins are given below.

.. table:: Connections of a spare flip-flop in use

   ============  ==============================================  ==============================================
   Pin           Connection                                      Limit
   ============  ==============================================  ==============================================
   CLK           a clock leaf of its unit                        the leaf has room under eight sinks
   RESET_B       a reset net of its unit                         within the net's fanout limit
   SCE           a shift-enable net of its unit                  within the net's fanout limit
   SCD and Q     its unit's chain, between two neighbours        the hold goal of section 17.7 on both hops
   D             the logic of the fix                            --
   ============  ==============================================  ==============================================

The base was shown ready by a trial change of this kind on the release 1.3 layout (run r42). The trial
reconnected revision ties, put a spare buffer to use, and put one spare flip-flop to use as above.
Its run record gives the clock leaf, the loads found on the leaf and on the reset and shift-enable
nets, and the hold slack of each new hop. The trial's patch, flow variant and sign-off configuration
belong to the tag v1.3, where ``make trial`` and ``make trial-signoff`` rebuild and judge it. Later
releases keep a copy of them beside the source, which neither the build nor CI reads.

17.7 Goals
----------

Every target of release 1.2 holds for release 1.3 with the spares counted. The goals are listed below.

.. table:: Goals of release 1.3

   ====================================================  ==========================  =============================================
   Goal                                                  Figure                      Measured by
   ====================================================  ==========================  =============================================
   standard-cell power in the load window                0.85 x 39.222 mW,           project script, the 1.3 layout
                                                         at most 33.339 mW
   idle standard-cell power at full rate                 15% of full load or less    project script, two windows of the workload
   placed cells                                          at most 57,376              sign-off command
   worst hold, four modes, fast corner                   +20 ps in each mode         sign-off command
   clock insertion and skew, both rate modes             3.0 ns, 0.6 ns              project script on the routed layout
   shortest clock phase, both rate modes                 5.5 ns                      project script on the routed layout
   worst clock insertion, both rate modes, slow corner   at most 2.985 ns            project script on the routed layout
                                                         (release 1.2, func_hr)
   shortest clock phase, slow corner                     at least 5.532 ns           project script on the routed layout
                                                         (release 1.2)
   distance from a logic cell to a group                 section 17.2                project spare report on the final layout
   outline, macro placement, pins and pin order          those of release 1.2        sign-off command
   every target of releases 1.0 to 1.2                   unchanged                   as in sections 14 and 16.7
   ====================================================  ==========================  =============================================

18. Release 1.3.1
=================

Release 1.3.1 adds one interrupt per monitor to the register file. IRQ_STATUS bit 7 (MON0) and bit 8
(MON1) are set in the HCLK cycle in which MON0 or MON1 takes a value, and IRQ_ENABLE bits 7 and 8 let
them drive ``ahb_irq`` (TDIC Interface, section 2). MINOR reads 0x02. The change was made in the metal
layers alone on the release 1.3 base layers, from spare cells, so that the 1.3 masks below Metal1 are
reused. Ports, the other registers, the core, the clocks and every constraint are unchanged.

The change was built from patches of the RTL and the testbench, a change script, a digest of the 1.3
layout and a sign-off configuration of its own. All of these belong to the tag v1.3.1, which rebuilds
and judges releases 1.3 and 1.3.1, and the sections below describe the change as made there. Later
releases keep a copy of them beside the source, which neither the build nor CI reads. Release 1.4
writes the change into the RTL and is laid out anew (section 19).

18.1 Logic
----------

The change is 24 spare cells in four groups and two revision partner ties. Each status bit is a spare
flip-flop on HCLK whose next state is the set term or the bit held without its clear term, so a set in
the same cycle as a clear wins. The set term is the load event of the monitor register in the crossing
unit, the XNOR of the synchronized toggle and its copy, which is low in the cycle in which MONn takes a
value. Each enable bit is a spare flip-flop on a leaf of the write-gated register file clock with a
spare multiplexer that holds it unless its byte lane is written. The read-back and interrupt terms are
added ahead of the output buffers of ``ahb_hrdata[7]`` and ``ahb_hrdata[8]`` and ahead of the
interrupt register. The cells are listed below with their groups and their distance from the mean
place of the 1.3 cells that each group's cells connect to (the anchor), as the change script chose
them in run r44, as in the development run r43.

.. table:: Functions of release 1.3.1 and the spares that build them

   ================================  ====================  =====  ===============
   Function                          Spare cell            Group  From anchor, um
   ================================  ====================  =====  ===============
   IRQ_STATUS bit 7 register         spare_g56_dff         56     121.8
   clear of bit 7, inverted          spare_g56_nand2_0     56     133.9
   clear of bit 7                    spare_g56_inv_0       56     144.1
   next state of bit 7               spare_g56_oai21       56     126.7
   read-back of bit 7, status term   spare_g56_aoi21       56     124.3
   read-back of bit 7                spare_g56_nand2_1     56     137.6
   IRQ_STATUS bit 8 register         spare_g104_dff        104    200.1
   clear of bit 8, write term        spare_g104_nand2_0    104    214.9
   clear of bit 8, data term         spare_g104_nand2_1    104    214.0
   clear of bit 8                    spare_g104_nor2_0     104    216.0
   next state of bit 8               spare_g104_oai21      104    194.1
   read-back of bit 8, status term   spare_g104_aoi21      104    191.7
   IRQ_ENABLE bit 7 register         spare_g44_dff         44     219.6
   hold of enable bit 7              spare_g44_mux2        44     216.6
   read-back of enable bit 7         spare_g44_nand2_0     44     209.5
   interrupt term of bit 7           spare_g44_aoi21       44     233.2
   next state of ``ahb_irq``         spare_g44_oai21       44     225.1
   read-back of bit 8                spare_g44_nand2_1     44     211.4
   IRQ_ENABLE bit 8 register         spare_g67_dff         67     117.3
   lane 1 write, inverted            spare_g67_nand2_0     67     117.5
   IRQ_ENABLE select, inverted       spare_g67_inv_0       67     128.6
   write of enable bit 8             spare_g67_nor2_0      67     105.3
   hold of enable bit 8              spare_g67_mux2        67     118.7
   read-back of enable bit 8         spare_g67_nand2_1     67     106.9
   MINOR bit 0                       spare_rev_minor0      --     beside its tie
   MINOR bit 1                       spare_rev_minor1      --     beside its tie
   ================================  ====================  =====  ===============

The four groups are the nearest to the register file, 100 to 230 um from it, since the north channel
holds no nearer group. The change script took the decodes of the 1.3 netlist that it read (IRQ_STATUS
and IRQ_ENABLE selects, the lane 0 clear select of bits 0 to 6, the lane 0 enable write) and the two
load events, and proved each against its function over the registers of its cone before it connected
anything. Each group keeps its other cells on their ties, and a group tie whose loads all moved (the
high tie of the multiplexer in groups 44 and 67) is left without a net.

18.2 Flip-flops
---------------

Each spare flip-flop took its clock, reset and shift enable from the nearest net of the same source
with room for one more load, and joined chain 7 between the two neighbours that gave the shortest
detour. A synchronizer's first stage kept its scan neighbours. The connections of run r44, those of
run r43, are listed below.

.. table:: Connections of the spare flip-flops

   ==========  ===============================  ============  ==========  ==============================================
   Flip-flop   Clock leaf, sinks                Reset, loads  SCE, loads  Chain 7 neighbours
   ==========  ===============================  ============  ==========  ==============================================
   spare_g56   HCLK leaf 5, 7 to 8              6 to 7        6 to 7      u_cdc/u_sync_mon0/sync_q, u_cdc/mon0_q[21]
   spare_g104  HCLK leaf 10, 7 to 8             7 to 8        5 to 6      u_cdc/held_q[6], u_cdc/held_q[5]
   spare_g44   register file leaf 0, 5 to 6     3 to 4        3 to 4      u_ahb/irq_status_q[0], u_ahb/event_prev[0]
   spare_g67   register file leaf 1, 6 to 7     4 to 5        7 to 8      u_ahb/strobe_q[0], u_ahb/ctrl_q[8]
   ==========  ===============================  ============  ==========  ==============================================

Chain 7 grows from 171 to 175 flip-flops, and the other chains keep their lengths (1,372, five of
1,373 and 8). A top's test patterns must be generated again.

18.3 Route
----------

The router moves wires in its way, clock trunks among them, whatever their wire type or dont_touch.
The changed nets were therefore routed in a scratch session read from the patched DEF, in which every
other net was made special with its shapes as special wires. Their wiring was then spliced into the
patched DEF, which was read back as the variant's database. The outputs of the used spares and
partner ties had no net in 1.3, so a signal net whose Metal1, Via1 or Metal2 shapes lay over one of
them was routed again with the change, and a clock net there would have stopped it. The clock leaves
that gained a spare flip-flop were the only clock nets routed again. An antenna fault on a changed
net was to be mended by routing alone (the router's metal bridges), because a diode is a new cell,
and the change stopped if one remained.

18.4 Base
---------

In the tag v1.3.1, ``make`` rebuilds the 1.3 final database from the 1.3 files at the fixed thread
count and compares every component of its DEF (name, master, placement status, place and orientation,
fill and spares included) with the digest of the release 1.3 layout committed there, which was written
from the DEF whose sha256 the 1.3 record gives. The change starts only if they are equal.

18.5 Sign-off
-------------

The change has its own sign-off configuration in the tag v1.3.1, with the whole set of checks: the
patched testbench on the patched RTL, mutants and coverage, equivalence with the resynthesized patched
RTL, crossings, timing in every mode and corner, electrical rules, DRC, LVS, antenna and IR drop. It
holds the 1.3 base layers, pins, pin order and outline against the rebuilt 1.3 database. The
project's checks of that tag run on the changed database as on release 1.3 and add the following.

.. table:: Checks of release 1.3.1

   ======================================  ===========================================================
   Check                                   Rule
   ======================================  ===========================================================
   chain trace and scan shift              a listed spare flip-flop sits between its listed neighbours;
                                           chain 7 has 175 flip-flops and the others their 1.3 lengths
   spare report                            a listed spare is connected as listed and every other spare
                                           keeps the rules of section 17; a listed revision bit sits on
                                           its partner
   clock wiring                            every clock net has the pins and wiring of 1.3, except the
                                           listed leaves that gain a flip-flop
   mask list                               no layer below Metal1 differs between the 1.3 and 1.3.1 GDS
   clock report                            insertion and shortest phase at slow within 2.985 ns and
                                           5.532 ns, with the change from 1.3 printed
   RTL against 1.3                         every other RTL file unchanged; the crossing unit equal on
                                           its 1.3 ports and the register file equal from reset on every
                                           output but ``ahb_irq``, with bits 8:7 of an IRQ_STATUS or
                                           IRQ_ENABLE read and bits 1:0 of an ID read masked
   ======================================  ===========================================================

The goals of release 1.3.1 are those of section 17.7, with no cell moved or resized, and the cells
added and removed as the frozen check counts them: the two MINOR partner ties added, and the two old
MINOR ties and the two group ties left without a load removed.

19. Release 1.4
===============

Release 1.4 is the next base for a full mask set. It takes the function of release 1.3.1 into the
RTL, with the monitor interrupts and ID 0x7D1C0102, and is laid out anew in the outline, pins and pin
order of release 1.3, with every spare free. The latest clock sink is brought inside 3.0 ns on the
sign-off basis, with a goal of 2.90 ns.

19.1 Function
-------------

The register file, the crossing unit and the revision ties of release 1.3.1 are written into the RTL,
so that the monitor interrupts of section 18 are built by synthesis like every other register bit. The
top level is equal to its 1.3.1 copy, and the three changed units differ from theirs only in comments.
The register file is proved equal to the 1.3.1 register file at every output from reset, the crossing
unit from a reset of its three domains, and the revision ties register by register (``make
eq-fold``, with a planted case in which byte lane 1 also clears IRQ_STATUS bits 0 to 6). The other 22
source files are byte-identical to those of 1.3.1. The testbench and the register file's unit test are
those of 1.3.1.

The four register bits of the change are ordinary HCLK flip-flops, and the HCLK chain (chain 7) takes
them from the stitch, with 175 flip-flops. The ID reads 0x7D1C0102.

19.2 Clock measure and goal
---------------------------

The clock figures are read on the sign-off basis. Each corner takes the sign-off's parasitics for it,
which are the kit's nominal extraction with every capacitance scaled by 1.12 at slow (maximum RC) and
by 0.88 at fast (minimum RC). The mode's derates apply, and latency counts from the ``clk_fr`` pin,
from an edge with the slew of the port's driving cell but without its delay. Insertion is the latest
rising arrival at a register or SRAM clock pin under the late derate. Skew is the spread of the same
arrivals under that one derate, as a figure of the tree, because the sign-off times the variation
between two sinks on every path with its own derates and common-path pessimism removal.

On this basis the layouts of releases 1.3 and 1.3.1 have 3.029 ns of insertion in func_hr at the slow
corner, 29 ps over the 3.0 ns target. The views' flat timing from an edge of zero slew gives 3.01 ns.

The goal of release 1.4 is 2.90 ns in both rate modes at slow, through a root gate and through a
register gate alike. The 0.10 ns under the target is kept for the spread between layouts of the same
design. Two development layouts of release 1.3 that differed only in how the spare groups were packed
after the tree differed by 121 ps, because legalization moved tree cells that were already sized.
Release 1.4 sizes the tree after the last spare group is placed (section 19.5), and its development
layouts on the same RTL spread over 30 ps with small changes of the resizing's aims. The shortest
phase must stay at or above 5.5 ns and no worse than release 1.3.1 on the same basis (5.535 ns).

19.3 Stage budget
-----------------

The stages of the latest sink's path at the slow corner are listed below for release 1.3.1 in both rate
modes, beside the budget that the goal of release 1.4 leaves each stage and the measured stages of 1.4 in
func_hr. Delays are in ns, and a column may miss its total by 1 ps of rounding. The latest
sink of 1.3.1 is a column select register behind the column unit's root gate, that of 1.4 a register
of the arbiter's write data behind its register gate. The two modes share every stage after the OR.

.. table:: Stages of the latest clock path, slow corner (ns)

   ===================================================  =========  =========  =========  =========
   Stage                                                1.3.1      1.3.1      1.4        1.4
                                                        func_fr    func_hr    budget     func_hr
   ===================================================  =========  =========  =========  =========
   ``clk_fr`` pin to the clock structure (730 um)       0.283      0.284      0.27       0.262
   CLK_HR gate                                          --         0.168      0.23       0.229
   switch gate and OR                                   0.295      0.286      0.29       0.283
   scan mux                                             0.223      0.222      0.24       0.240
   root buffer                                          0.159      0.159      0.16       0.156
   tree buffers on the root net                         0.550      0.550      --         --
   root gate                                            0.178      0.178      0.21       0.209
   tree to the register gate, or to the last leaf       1.074      1.074      0.70       0.696
   register gate, its inverter levels and leaves        --         --         0.80       0.777
   last leaf and pin                                    0.108      0.108      --         --
   total, against the goal of 2.90 ns                   2.869      3.029      2.90       2.852
   ===================================================  =========  =========  =========  =========

In 1.3.1 the tree builder priced every clock wire with the platform's single wire values, which put
about 3.6 times the resistance of Metal5 on it, and balanced the root gates against each other with
buffers on the root nets: from 1.31 ns (the lookup unit's register gates) to 2.25 ns (the monitors) at
the root gates' outputs. The column unit's branch was padded by 0.55 ns, and the padding came out later
than the deepest branch in extraction. In release 1.4 the builder prices wires from the kit's
extraction rules, and the latest path is the deepest branch itself, with no padding above its root
gate. The port's first stage is the routed repair's port buffer (drive 4) on 730 um of Metal4, whose
slow edge puts 61 ps more on the CLK_HR gate. The budget of this stage is kept, since a stronger port
buffer was not tried.

19.4 Structure cells
--------------------

The clock gates of the kit exist at drive 1 only, and the OR has no drive above 2, so the structure's
levers are the core scan mux and the OR. Their choice shifts the core clock's phases, because the OR
and the mux fall more slowly than they rise, which lengthens the high phase at full rate, while the
CLK_HR gate shortens it at half rate by about 30 ps. The four pairs were timed on two layouts with the
cells exchanged in place, and the results are shown below (slow corner, from the pin with the
driving cell, in ns).

.. table:: Core scan mux and switch OR, slow corner (ns)

   ================  ==========================================  ==========================================
   Mux, OR           1.3.1 layout: insertion func_hr, shortest   first 1.4 trial layout: insertion func_hr,
                     phase over both modes                       shortest phase over both modes
   ================  ==========================================  ==========================================
   mux2_1, or2_2     3.060, 5.540                                3.132, 5.509
   mux2_2, or2_2     3.017, 5.523                                3.000, 5.539
   mux2_2, or2_1     3.013, 5.528                                2.993, 5.525
   mux2_1, or2_1     3.056, 5.511                                3.124, 5.476
   ================  ==========================================  ==========================================

Where the mux drives the root buffers directly, as the 1.4 tree does, the drive 2 mux is 0.13 ns
faster than the drive 1 cell that the flow of releases 1.2 to 1.3.1 swapped in, and with the drive 2
OR it keeps the best shortest phase. Release 1.4 therefore keeps the cells of the RTL (``sg13g2_mux2_2``
and ``sg13g2_or2_2``) and the flow swaps no structure cell. The resizing of section 19.5 then centres
the phases of each branch.

19.5 Tree
---------

The root structure, the root buffers of six root gates each and the root gates stand below the north
channel as in release 1.3. The tree builder and the repair and resizing after it estimate wires from
the kit's extraction rules. Before this change the tree of the first 1.4 trial had its latest sink at
2.86 ns in func_hr and a skew of 0.43 ns on the extraction-based estimate, and with it 2.49 ns and
0.16 ns, before resizing.

The farthest sinks are the capture flip-flops of bank 4 at the east end of the south row, about 3 mm
of wire from the root. Their leg has seven levels below the root gate in release 1.4 (buffer, inverters
of drive 8 and 16, and two buffers at the leaves) where release 1.3.1 had nine, in 1.07 ns. The nets of
the upper half of the tree's levels take the builder's non-default rule of wider wires. The leg is no
longer on the latest path: the deepest branches are those of the gated registers, whose register gate,
its inverter levels and leaves add 0.78 ns below the tree.

The spare groups for the cells that the tree and its repair add are placed in the tree's repair step,
and the resizing of the tree's cells follows it, so that no sized tree cell is moved by a spare group.
The resizing widens the shortest phases first, with the high phase aim at 5.61 ns and the low phase aim
at 5.53 ns on its own estimates at full rate, and may make no sink later than the tree's latest. It then
shortens the latest path while the phases and the skew hold.

19.6 Spares and revision ties
-----------------------------

Every spare group of release 1.4 is free. The groups follow the rules of section 17.1 and 17.2, and
every logic cell is within 200 um of a group, which holds a flip-flop. The 16 revision tie pairs stand
in the polarity of MAJOR 0x01 and MINOR 0x02 (section 17.3), and the spare report reads the expected
levels from the ties in the RTL.

19.7 Goals
----------

Every target of release 1.3 holds for release 1.4 with the spares counted. The goals are listed below.

.. table:: Goals of release 1.4

   ====================================================  ==========================  =============================================
   Goal                                                  Figure                      Measured by
   ====================================================  ==========================  =============================================
   worst clock insertion, both rate modes, slow corner,  at most 2.90 ns             project clock report on the routed layout
   sign-off basis
   clock insertion target, same basis                    3.0 ns                      project clock report on the routed layout
   skew, both rate modes, same basis                     0.6 ns                      project clock report on the routed layout
   shortest clock phase, slow corner, same basis         at least 5.535 ns           project clock report on the routed layout
                                                         (release 1.3.1)
   spares                                                all free, every logic cell  project spare report on the final layout
                                                         within 200 um of a group
   revision ties                                         16 pairs, MINOR 0x02        project spare report on the final layout
   standard-cell power in the load window                at most 33.339 mW           project script
   idle standard-cell power at full rate                 15% of full load or less    project script
   placed cells                                          at most 57,376              sign-off command
   worst hold, four modes, fast corner                   +20 ps in each mode         sign-off command
   outline, pins and pin order                           those of release 1.1        sign-off command
   macro origins and orientations                        those of release 1.3        CI's floorplan check
   abstract                                              the LEF of release 1.3,     ``make handoff``
                                                         pin for pin
   ====================================================  ==========================  =============================================

20. Release 1.5
===============

Release 1.5 mends three faults of the function of release 1.4 at the ports and times ``scan_en`` in
scan_capture. It is laid out anew with the flow of release 1.4, in the outline, pins and pin order of
release 1.3, with every spare free, and one gate of the lookup is changed on the routed layout
(section 20.4). No register changes, so the ID stays 0x7D1C0102.

20.1 Function
-------------

The faults of release 1.4 and their mends are listed below. Each rule is stated in the section given.

.. table:: Mended faults

   ==========================================  ==========================================  =======
   Fault in release 1.4                        Mend                                        Section
   ==========================================  ==========================================  =======
   a branch that sends only tag errors clears  the timer is cleared only by a beat that    4.6
   its silence timer with every beat accepted  the lookup takes, and a tag error is not
   at its port, so it is never marked lost     one
   and the other branch stays stalled
   a refused read of branch 1 waits for as     the refused read takes the next read slot,  4.4
   long as branch 0 keeps making reads, which  ahead of branch 0, and the turn ends when
   with LANES below 4 can be tens of cycles    the refused beat is written, by its own
                                               read or in a pair
   a disable during the bank clear raises      at the end of the clear the sequencer       4.7
   both ready outputs for one CLK_FR cycle     returns to idle without a start when the
   at its end, and the offered beats are       enable has fallen
   taken and dropped
   ==========================================  ==========================================  =======

The sequencer, the lookup and the top level's connection of the lookup change. The other 19 source
files are byte-identical to those of release 1.3.1, and the register file, the crossing unit and the
revision ties are proved equal to theirs as in section 19.1. The unit tests of the sequencer and of the
lookup and arbiter carry cases that fail on the RTL of release 1.4 and pass on that of 1.5. The
top-level testbench is that of release 1.4.

20.2 Scan enable
----------------

Up to release 1.4 every sign-off mode held ``scan_en`` by case analysis, so its paths were never timed.
In release 1.5 scan_capture leaves it free. Its paths from the pin through the shift-enable tree to the
SE pins of the scan flip-flops and the test enables of the clock gates are timed against SCAN_CLK with
the 16 ns input budget of the scan ports, and both inputs of every scan flip-flop are timed in that
mode. The tree is built by the flow's repair and has no constraint of its own beyond the budget.

20.3 Goals
----------

Every goal of release 1.4 (section 19.7) holds for release 1.5 with the same figures, and the flow is
that of release 1.4 with two changes: the read turn change of section 20.4, and the port buffers
below. The routed repair restores a buffer on an input port whose
synthesized buffer an earlier repair has removed (``br0_valid`` and ``br1_valid`` in this layout). It
now places a data input's buffer at the gate that it drives, as the synthesized input buffers stand at
their loads, because at a west-edge pin the buffer lay up to 380 um from the nearest spare group. A
clock input's buffer stays beside its pin. The clock figures of the layout on the basis of section
19.2 are listed below.

.. table:: Clock figures of release 1.5, slow corner

   ==========================  ==========  ==========  ==========
   Figure                      func_fr     func_hr     Goal
   ==========================  ==========  ==========  ==========
   insertion (ns)              2.637       2.817       2.90
   skew (ns)                   0.262       0.442       0.6
   high phase (ns)             5.573       5.547       5.535
   low phase (ns)              5.539       5.610       5.535
   ==========================  ==========  ==========  ==========

20.4 Layout and the read turn change
------------------------------------

The lookup's read turn (section 4.4) is a single register, and the change of its next state between
the first 1.5 RTL and the released one is one gate. A new layout of the released RTL moved synthesis
and with it the whole placement, and its tree missed the skew limit (0.642 ns in func_hr at slow)
and both clock goals. The layout is therefore built in two steps, both in the flow:

* The base RTL is the released RTL with the read turn change taken back. The flow synthesizes it and
  lays it out through routing; in the first RTL the turn was cleared by branch 1's read.
* The routed repair makes the change on the routed base. Since a read of branch 1 is always a write of
  branch 1, the new next state is the old one and not ``write1``: one ``sg13g2_nor2b_1``
  (``u_lookup/turn_keep``) goes between the old next-state net and the D input of ``turn1``, with
  ``write1`` taken from the D input of the ``wr1_valid`` register, which the RTL loads with
  ``write1`` alone. The repair places it at the nearest free site and routes its three nets with its
  own.

The same change is made with the same names on the synthesized netlist of the base, which the
sign-off reads as the block's synthesized netlist. That netlist and the final netlist are proved
equal to the released RTL; the netlists of the base before the change are proved equal to the base
RTL. The clock tree, the spares and every other cell of the base are kept, so the clock figures above
are those of the base.
