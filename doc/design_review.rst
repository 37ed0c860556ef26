.. ============================================================================
.. design_review.rst : findings against the TDIC plan and their cover
.. ============================================================================

==========================
TDIC Design Review Record
==========================

1. Scope
========

The plan was reviewed against the requirements by working concrete cases through it: ordinary
operation, limits, errors and mode changes, and the timing, clock and area budgets. Each finding below
gives the failing case, its severity, the fix now in the specification, and the test or run that covers
it. Testbench runs are named by their plusargs, model checks by their model.

2. Findings from the first review
=================================

The findings of the first review are listed below.

.. table:: First review

   ====  ========  ==============================================  ===============================================  =====================================================
   No.   Severity  Failing case                                    Fix                                              Cover
   ====  ========  ==============================================  ===============================================  =====================================================
   R1    serious   Both branches in step (Mode 3, I = 2) deliver   The lookup takes both branches in one cycle. A   pairing protocol and lookup pipeline models;
                   class c of symbol n on one edge. Each lookup    same-edge pair makes exactly one read and        bench run test=lockstep
                   sees lead 0, no read is made and the two        leaves the lead unchanged (Specification,
                   updates collide, so the class stays one symbol  section 4.4).
                   off for good.
   R2    serious   I = 0, or class 95 at any I (D = 0). The word   Every read compares its bank and row with the    both models; bench runs test=lockstep (I = 0) and
                   to be read is still in the write queue when     arriving write and both queues and takes the     test=skew
                   the read issues, so the bank returns symbol     pending word (Specification, section 5).
                   n - 3 or a cleared zero.
   R3    serious   Enable while branch 1 is 25 beats behind:       Pairing by symbol tag, start at each branch's    bench run test=skew (start apart), pairing model
                   pairing by count combines different symbols     first symbol boundary, skipped symbols filled
                   in 25 classes for good. A dropped beat          with an erased word and flagged (section 4).
                   upstream does the same to one class.
   R4    serious   A combinational ready from brX_class through    Ready is a register. A two-entry input buffer    placed timing of func_fr with the port budgets;
                   the lookup has 0.75 ns of budget against about  absorbs the beat that arrives after the buffer   bench run test=skew (stall beyond two symbols)
                   2 ns of logic and wire.                         fills (Specification, section 13.2).
   R5    serious   Branch 1 stops: branch 0 reaches a lead of 2    Programmable hold time, lost branch with zero    pairing model (progress, drain); bench run test=lost
                   everywhere and stalls, layer A output stops.    weight, drain of stored pairs, interrupt;
                   Disable with a stalled beat never completes.    disable drops stalled beats (section 4.5, 4.6).
   R6    serious   At half rate a core-register ready stays high   Ready and out_valid leave from CLK_FR registers  bench runs test=halfrate and test=rateswitch;
                   for two CLK_FR cycles, so two beats are taken   that are high only in a cycle ending with a      netlist rate-switch script
                   for one. During a switch, beats are retired     core edge and low during the switch; out_phase
                   that no flop captured.                          (Specification, section 9.3).
   R7    serious   Reset synchronizers in the chains clear a       Synchronizers bypassed in scan_mode; CLK_FR      scan shift simulation of every chain on the final
                   domain during shift; out_phase gets no          port registers get SCAN_CLK through their own    netlist
                   SCAN_CLK.                                       scan mux.
   R8    serious   Half-rate insertion with a divider flop was     CLK_HR is a clock gate on CLK_FR, both modes     project clock report on the routed layout, both rates,
                   3.0 to 3.7 ns against 3.0 ns.                   have the same depth, per-stage budget            every corner
                                                                   (Specification, section 9.4).
   R9    serious   Diversity at I = 4 spills branch 0's rings      The configuration check rejects every setting    bench run test=config
                   into banks 5 to 9 and overwrites branch 1.      that exceeds its banks (section 3.2).
   R10   serious   A core reset alone left stale words in the      The banks are cleared again at every core reset  bench run test=resets
                   rings, read with real CSI for up to 190         release while enabled (section 3.3).
                   symbols.
   R11   minor     An HCLK reset alone changed I and mode under    The core copies the configuration at enable      bench run test=resets; sign-off crossings check
                   beats in flight; multi-bit configuration        through a handshake and keeps it until disable
                   crossed unsynchronized.                         completes.
   R12   minor     The column-select wire was taken as 1.7 mm      The plan uses 2.7 mm (Specification,             placed timing of the column-select stage
                   where it is about 2.7 mm.                       section 12).
   R13   minor     The SRAM's fast view is at -55 C, the cells'    The two are paired in the fast corner.           sign-off corners check
                   at -40 C.
   R14   minor     The die width must come from the macro row.     Width from the row, height from 52%              floorplan check in CI
                                                                   utilization (section 12).
   R15   minor     The shortest clock phase has 93 ps of margin,   Clock-path cells with balanced rise and fall;    rate-switch test and clock report
                   and the switch distorts the duty cycle.         the clock report gives the shortest phases.
   ====  ========  ==============================================  ===============================================  =====================================================

3. Findings from the second review
==================================

The second review worked further cases through the plan. They are listed below.

.. table:: Second review

   ====  ========  ==============================================  ===============================================  =====================================================
   No.   Severity  Failing case                                    Fix                                              Cover
   ====  ========  ==============================================  ===============================================  =====================================================
   S1    serious   A branch is lost while the live branch has      On loss the lookup drains every stored pair,     pairing protocol model (drain variant fails);
                   written symbols that no read has taken          oldest first, under its own tag, before it       reference model test; bench run test=lost
                   (I = 1, class 85: symbols 100 and 101). They    takes the live branch's next beat
                   are never output, or output late under the      (Specification, section 4.5).
                   wrong tag.
   S2    serious   The 8-bit tag's wrap was undefined. A frame     The tag is the symbol number in the frame,       reference model tests; bench run test=wrap
                   has 204 symbols, so a modulo-256 difference     0 to 203, and every difference is taken modulo
                   sees a step of 53 at 203 to 0 every frame.      204 (Specification, section 2).
   S3    serious   Forwarding by class and tag returns the new     Forwarding compares the physical word address    pairing protocol model (tag variant fails); reference
                   word when D is a multiple of the tag period     (bank and row), never the tag (Specification,    model test; bench run test=single4
                   (single branch, I = 4, class 44, D = 204).      section 5).
   S4    serious   Scan capture is not timed in any mode, so hold  Mode scan_capture (scan_mode 1, scan_en 0,       sign-off slack, clocks and crossings in scan_capture
                   between HCLK and core trees in capture is       SCAN_CLK through every scan mux) is timed on     on the same layout as the other modes (run r13)
                   never checked.                                  the same layout (Specification, section 10).
   ====  ========  ==============================================  ===============================================  =====================================================

4. Findings on the functional ECO
=================================

Release 1.1 adds the AHB-Lite ERROR response as an ECO on the signed-off 1.0 layout (Specification,
section 15). The change was reviewed against the plan, the interface description and the AHB slave's
RTL. The findings are listed below.

.. table:: Review of the ECO

   ====  ========  ==============================================  ===============================================  =====================================================
   No.   Severity  Failing case                                    Fix                                              Cover
   ====  ========  ==============================================  ===============================================  =====================================================
   E1    serious   The response flop is hung on the nearest HCLK   The ECO hangs the flop on a leaf that reaches    bench run config (error read right after a CTRL
                   leaf. Beside the slave that is the register     the HCLK scan mux through buffers alone and has  write); sign-off equivalence, electrical and clocks of
                   file's write-gated clock, so the flop sets on   room under eight sinks, and takes reset and      the ECO configuration
                   the cycle after a CTRL write and never clears.  scan enable from nets with room
                   ``ahb_hreadyout`` stays low and the bus hangs.  (Specification, section 15.1).
                   The leaves hold eight sinks, so a ninth also
                   breaks the fanout limit.
   E2    minor     ``hresetn`` in the second ERROR cycle clears    ``hresetn`` is the bus reset, which resets the   bench run resets (``hresetn`` in each ERROR cycle)
                   ``ahb_hreadyout`` and ``ahb_hresp`` at once,    master too. A response that it cuts short is
                   so a master that is not reset sees an OKAY      abandoned, and it must not be asserted in a
                   wait state after the first ERROR cycle.         transfer to the block unless the master is
                                                                   reset with it (Interface, section 1.3.1).
   E3    minor     The plan served the first transfer after an     It is accepted as after any reset and answered   bench run resets (error read after the release)
                   ``hresetn`` as in 1.0, which contradicts the    as the table of transfers gives (Interface,
                   ERROR table for an undefined offset.            section 1.3.1).
   E4    none      The ECO configuration was held to need a        The sign-off command asks for that only where    sign-off lock check of the ECO configuration
                   locked limits file of its own name.             such a file is locked. The ECO configuration
                                                                   includes the locked limits of 1.0, which passes
                                                                   the lock check. No change.
   ====  ========  ==============================================  ===============================================  =====================================================

5. Findings on the power recovery
=================================

Release 1.2 recovers standard-cell power by replacing hold multiplexers with clock gates and is laid
out again in the outline and pins of release 1.1 (Specification, section 16). The plan of the change
was reviewed in the same way as the earlier plans. The findings are listed below.

.. table:: Review of the power recovery

   ====  ========  ==============================================  ===============================================  =====================================================
   No.   Severity  Failing case                                    Fix                                              Cover
   ====  ========  ==============================================  ===============================================  =====================================================
   P1    serious   One clock gate per entry drives its 46 flops    No gate drives more than six flops, each gate    sign-off electrical and clocks checks; the project's
                   as one leaf. That is 46 sinks against the       is placed beside its flops, and the budgets      clock report on the routed layout in both rate modes
                   fanout limit of eight and about 135 fF of       include the gate level (Specification,
                   clock pins, which gives a clock slew of about   sections 16.2 and 16.4).
                   0.55 ns at typical against 150 ps and 0.64 to
                   0.74 ns of gate delay at slow, over twice the
                   0.33 ns of insertion left in func_hr. The
                   94 ps between the gate's rise and fall delays
                   alone exceeds the 44 ps of high-phase margin
                   in func_hr.
   P2    serious   One gate per entry cannot replace the hold      Each field group is gated by its own writer's    bench runs wrap and skip, in which the two ports
                   multiplexers, because an entry has two          select. tag0 and wp0 open on port 0's select,    write different classes in one cycle (639 and 136
                   writers. Port 0 writes class 5 while port 1     tag1 and wp1 on port 1's, rp and lead on either  such cycles); the planted one-gate-per-entry variant,
                   writes class 7. Entry 7's gate opens for        (Specification, section 16.1).                   which 7 of 12 bench runs fail (TDIC Pointer Table
                   port 1, and its tag0 loads port 0's symbol 40                                                    Write Cases and Gate Mutants, sections 3 and 4)
                   over 38. The next branch 0 beat of class 7
                   (symbol 39) then gives delta 203 and is
                   dropped with TAG_ERR.
   P3    serious   An enable made of the beat's class decode and   The enable is 1.1's multiplexer select, which    every initialisation of the twelve bench runs, all 51
                   the write decision misses the table             is the index decode of each port with the drain  at a nonzero start symbol; re-enables after a disable
                   initialisation, which loads all 96 entries in   class included, or the initialisation. It is     in lockstep (4), skew (4), wrap (5), single4 (1),
                   one cycle at enable and at a core reset         decoded from registers, and the write decision   skip (4), lost (3), config (5), halfrate (2) and
                   release while enabled. It also misses the       stays on the data pins. The registered           resets (3); initialisations after a core reset
                   drain after a lost branch, in which rp          write-back fallback is dropped (Specification,   release while enabled in resets (2) and resetsweep
                   advances with no beat. Enabled with I = 1 and   section 16.1).                                   (4); drain after a lost branch in lost (383 drain
                   start symbol 100, the entries keep tag 0, so                                                     reads) and skip (4); the planted variants without the
                   every first beat gives delta 100 and is                                                          initialisation (all 12 runs fail) and without the
                   dropped. After a drain read rp stays where it                                                    drain (skip and lost fail); counts from TDIC Pointer
                   was.                                                                                             Table Write Cases and Gate Mutants, section 3
   P4    serious   The power baseline of 39.16 mW was the          The baseline is the script's load-window         the 1.2 power record, with both layouts measured by
                   sign-off command's figure, an average over the  standard-cell figure on the 1.1 layout           one script; ``make power-goal``, which fails at 1.000
                   whole workload with the SRAMs, while the        (39.222 mW, run r26), and the goal is 0.85       on the 1.1 layout
                   project's script measures the standard cells    times it. The sign-off figure is recorded
                   in the load window. The finding took 25 mW of   beside it (Specification, section 16.7).
                   the 39.16 mW for SRAM power, so that a goal of
                   33.3 mW on the script's figure could pass on
                   1.1 unchanged. The measurement did not bear
                   that out. The SRAMs are 1.612 mW of the
                   sign-off figure of 39.158 mW, and the script
                   gives 39.222 mW for 1.1 (run r26). The finding
                   stands, because the two figures measure
                   different things.
   P5    minor     33.3 mW is 14.96% below 39.16 mW, not 15%.      The goal is the ratio of P4, 0.85 times the      as P4
                                                                   baseline or 33.339 mW (Specification,
                                                                   section 16.7).
   ====  ========  ==============================================  ===============================================  =====================================================

6. Findings on the ECO-ready base
=================================

Release 1.3 adds spare cell groups and a metal-programmable revision to release 1.2, so that a later
fix costs only metal masks (Specification, section 17). A trial change on the release 1.3 layout shows
the base ready (Specification, section 17.6). The plan of the change was reviewed in the same way as
the earlier plans. The findings are listed below.

.. table:: Review of the ECO-ready base

   ====  ========  ==============================================  ===============================================  =====================================================
   No.   Severity  Failing case                                    Fix                                              Cover
   ====  ========  ==============================================  ===============================================  =====================================================
   T1    serious   The revision tie pairs would not survive the    The 16 ties are made dont_touch in the first     spare report on the final database, and the frozen
                   floorplan step. MINOR bit 0's tie drives a      hook of the floorplan step, ahead of the         check of the trial's sign-off run
                   read multiplexer input, and its unused partner  dead-logic removal and the tie replacement. The
                   drives nothing. The floorplan step removes      partners are created with the spares. The spare
                   dead logic, which takes the partner, and then   report checks each pair by name and position,
                   replaces every tie that is not dont_touch by a  and a metal-only change clears dont_touch on
                   new tie at each load pin, named after the       the ties that it reconnects (Specification,
                   load. No named tie or pair reaches the final    section 17.3).
                   database, and the trial would have to add two
                   tie cells, which fails the base layers check.
   T2    serious   A grid over the main logic area misses the      Groups stand along each capture row and in the   spare report, distances per unit
                   SRAM capture flip-flops and the AHB slave. The  north channel. The distance is measured per
                   640 capture flip-flops stand in two rows over   unit, with the capture flip-flops and the slave
                   the banks' read data pins. From the nearest     included (Specification, section 17.2).
                   group of a 10 x 5 grid over 1,850 x 1,060 um,
                   bank 9's bit 63 capture flip-flop is about
                   1,670 um away and bank 0's bit 0 about
                   1,220 um, and about 500 of the 640 lie beyond
                   200 um. The slave in the north channel is
                   about 510 um above the grid.
   T3    serious   The scan checks count every flip-flop with a    Both checks take spare_* out of the scan         chain trace and CI's check on release 1.3, and the
                   scan pin. The spare flip-flops, with a tied     flip-flop set and require each spare flip-flop   planted cases
                   shift enable and on no chain, would fail the    to be off every chain with its shift enable
                   chain trace ("scan flops on no chain", shift    tied. Each has a planted case (Specification,
                   enable from a tie) and the chain and            section 17.4).
                   shift-enable counts of CI's check.
   T4    minor     The integration note left the merged GDS        The note lists the merged DRC, LVS and antenna   the integration note
                   checks out of what a top redoes, although       checks among the items that a top redoes, with
                   every cell of the block is placed anew.         the timing views and power figures
                                                                   (Integration, section 1).
   T5    serious   A trial that reconnects ties and one buffer     The trial also hangs one spare flip-flop on a    the trial's run record and its sign-off run
                   only does not show the hardest reuse, a         clock leaf and joins it into its unit's chain.
                   register. A spare flip-flop needs a clock leaf  It records the leaf, the loads found and the
                   of its unit with room under eight sinks, reset  hold slack of the new hops (Specification,
                   and shift-enable nets within their fanout       section 17.6).
                   limit, and chain hops that meet +20 ps of hold
                   at the fast corner, with no buffer or delay
                   cell to help.
   T6    minor     Groups 400 um apart along a capture row do not  The spacing along a row is derived from the      spare report, distances of the capture flip-flops per
                   meet the 200 um rule. A capture flip-flop       200 um rule with 20 um kept for legalization,    unit
                   halfway between two of them is 200 um from      at most 2 x (180 um - d) for group centres d
                   each along the row, and the distance of the     from the row. 400 um remains only as the outer
                   group centres from the row comes on top,        bound (Specification, section 17.2).
                   because a group stands beside the capture
                   flip-flops and not on them.
   T7    minor     Two tie cells cannot hold a group's 27 inputs.  Four ties per group, two of each polarity, with  the sign-off command's electrical check on the final
                   The Liberty fanout limit of 8 holds on tie      at most 8 loads each (Specification, section     layout, and the spare report's tie net loads
                   nets, and one tie of each polarity would drive  17.1).
                   16 and 11 inputs.
   T8    serious   A cover of the main area and the capture rows   The sites are a greedy cover of every placed     spare report, largest distance over all logic cells
                   leaves cells out of reach. The first 1.3        cell, and after the tree and its repair every    and per unit, on the final layout
                   layout had cells that stand alone in the empty  cell farther than 195 um from all groups gets a
                   band after global placement, and tree and       group of its own cover (Specification, section
                   repair buffers added along the band after the   17.2).
                   groups, up to 333 um from the nearest group.
   ====  ========  ==============================================  ===============================================  =====================================================

7. Findings on the monitor interrupts
=====================================

Release 1.3.1 adds the two monitor interrupts in the metal layers of release 1.3 (Specification,
section 18). Its plan was reviewed in the same way as the earlier plans. The findings are listed below.

.. table:: Review of the monitor interrupts

   ====  ========  ==============================================  ===============================================  =====================================================
   No.   Severity  Failing case                                    Fix                                              Cover
   ====  ========  ==============================================  ===============================================  =====================================================
   M1    serious   The HCLK chain grows, but the plan told the     The integration note gives the new chain         scan shift check on the changed database with its
                   top that nothing else changes. Chain 7 has 171  lengths and lists new test patterns among what   length assertion, and the integration note
                   flip-flops in 1.3 and 175 with the four spare   a top redoes. The scan shift check asserts 175
                   flip-flops. A top that reuses its 1.3 patterns  flip-flops on chain 7 and the 1.3 lengths on
                   shifts 171 cycles, every unload comes out four  the other chains (Specification, section 18.2).
                   bits out of step and the new captures are
                   missing, so every pattern fails on the tester.
   M2    serious   A clock goal equal to 1.3's to the ps was       The changed nets are routed in a scratch         clock wiring comparison and clock report on the
                   neither enforced nor stable. The router moves   session with every untouched net, every clock    changed database
                   neighbouring wires and clock trunks whatever    net among them, held as special wiring, and
                   their wire type or dont_touch. The trial        spliced back. A check compares each clock net's
                   rerouted 13 nets for 11 touched, and a change   wiring in the 1.3 and 1.3.1 DEFs, and the clock
                   of about 40 cells beside the clock root and     report judges insertion and phase against 1.3's
                   the north capture row moves a core clock wire   goals and prints the change (Specification,
                   and its load, so a correct change fails a goal  sections 18.3 and 18.5).
                   with margins of 18 ps and 6 ps.
   M3    minor     The planned count of changed cells did not      Goals of cells moved and resized 0, and cells    frozen check and the goals of the change's
                   match what the frozen check counts. Only a      added and removed as the check counts them,      configuration
                   cell that gains or loses every connection is    each named in the configuration with its reason
                   counted: the trial gave 2 added and 2 removed,  (Specification, section 18.5).
                   the MINOR partner and old ties. A spare whose
                   inputs move from ties to logic is not counted,
                   while a group tie whose loads all move is
                   counted as removed.
   M4    serious   Two checks of 1.3 would fail on the changed     The change script writes the list of the spares  chain trace and spare report with their planted
                   database by design. The chain trace rejects     it used and the revision bits it moved. Both     cases in the change's sign-off
                   a spare flip-flop with its shift enable on      checks read it, hold listed cells to the list
                   scan_en or on a chain, and the spare report     and every other spare to the 1.3 rules, and a
                   fails when MINOR bits 0 and 1 sit on their      planted case shows each failing (an unlisted
                   partners.                                       spare on a chain, a listed bit left on its old
                                                                   tie).
   ====  ========  ==============================================  ===============================================  =====================================================

8. Findings on the next base
============================

Release 1.4 is the next base for a full mask set. It writes the function of release 1.3.1 into the RTL
and is laid out anew in the outline, pins and pin order of release 1.3, with every spare free
(Specification, section 19). Its plan was reviewed in the same way as the earlier plans. The findings
are listed below.

.. table:: Review of the next base

   ====  ========  ==============================================  ===============================================  =====================================================
   No.   Severity  Failing case                                    Fix                                              Cover
   ====  ========  ==============================================  ===============================================  =====================================================
   N1    serious   The insertion figure of 1.3 and 1.3.1 stood on  The clock report times each corner on the        the clock report on 1.3.1 and 1.4, compared with the
                   the wrong basis. The clock report read the      parasitics that the sign-off gives it and        flat timing of the views
                   mode's constraints, so the 2.967 ns of func_hr  counts latency from the clk_fr pin, with the
                   already carried the late derate of 1.05, but    driving cell's slew kept and its delay left
                   it timed the slow corner on the kit's nominal   out. It then agrees with the flat figures. On
                   extraction, where the sign-off uses maximum     1.3 and 1.3.1 it gives 3.029 ns in func_hr at
                   RC. The flat timing of the hand-off on that     slow, over 3.0 ns, and 3.000 ns from an edge of
                   basis, from the clk_fr pin, gave 3.01 ns in     zero slew against the 3.01 ns of r48 (run r50).
                   func_hr and 2.85 ns in func_fr (run r48). A     Both misses stand in the sign-off's list of
                   top therefore sees the released block 10 ps     pending items (Specification, section 19).
                   over its 3.0 ns target.
   N2    serious   No reserve was kept against the spread between  The release goal is 2.90 ns on the sign-off      both reports in one ``make signoff``, and the run
                   layouts, although it had been measured.         basis, 0.10 ns under the target. The groups      record of the layouts tried
                   Layouts L7 and L8 of run r37 differed only in   placed after the tree are added in the tree's
                   how the spare groups were packed after the      repair step, and the insertion and phase
                   tree, and the insertion moved from 2.843 to     resizing follows that step, so no group is
                   2.964 ns, because legalization moved tree       placed after the resizing. A layout is accepted
                   cells that were already sized.                  only when the clock report and the spare report
                                                                   pass on one database (Specification,
                                                                   section 19).
   N3    serious   The spare report would fail a correct 1.4       The report reads the expected levels from the    the spare report on 1.4 and its planted case
                   layout. With MINOR 0x02, u_minor0 is a tielo    ties of tdic_revision in the RTL and checks
                   and u_minor1 a tiehi, but the report held the   them against the register file. A planted pair
                   polarity of 0x0101 written into it.             of equal polarity (``make spare-pair-planted``)
                                                                   shows it failing. The table of Specification,
                                                                   section 17.3 follows the RTL.
   N4    minor     The clock structure cells offer little and      The structure cells are judged as a set, with    the stage table of Specification, section 19, and
                   cost phase. The clock gates come at drive 1     the phases derived again. On the first 1.4       the clock report's phases on 1.4
                   alone, and the OR is at its largest drive. A    trial layout the RTL's cells, the drive 2 mux
                   drive 2 core scan mux in place of the drive 1   with the drive 2 OR, gave the best shortest
                   cell that the flow swapped in is faster, but    phase. The flow therefore swaps no structure
                   its larger difference between fall and rise     cell, and the rest of the cut in insertion
                   shortens the low phase of func_fr. A drive 1    comes from the tree (Specification,
                   OR gives some of it back at the cost of the     section 19).
                   high phase of func_hr.
   N5    serious   The testbench patch of 1.3.1 changes two        Both files take the change, and the sign-off     the sign-off lock check, and the unit tests in CI
                   files, and the plan named one. Left as it was,  lock holds both.
                   the register file's unit test expects
                   0x7D1C0101 and leaves mon0_new_h and
                   mon1_new_h open, so ``make unit`` and CI fail
                   on the 1.4 RTL.
   N6    none      Skew under an early and a late derate. With     Not adopted. Skew is read as a figure of the     the basis that the clock report states
                   0.95 on the earliest sink and 1.05 on the       tree under one derate, as before. The variation
                   latest, the views spread from 2.23 to 3.01 ns   between two sinks is timed by the sign-off on
                   in func_hr at slow, 0.78 ns against 0.6 ns.     every path, with its derates and with
                                                                   common-path pessimism removed.
   N7    minor     The sign-off's frozen check keeps the pins,     The floorplan check in CI compares the origins   CI
                   the pin order and the outline but not the       and orientations of the ten macros with a
                   macros, though the plan said that it held the   table of release 1.3's. A planted copy with one
                   macro placement.                                macro moved (``make ci-flow-planted``) shows it
                                                                   failing.
   N8    minor     The plan placed the spares that 1.3.1 used in   Wording.                                         none needed
                   the north channel. They stood in four groups
                   100 to 230 um from the register file.
   N9    minor     A planted case in which the derated judgement   The corrected report is seen failing on a        run r50
                   fails and an underated one passes cannot be     layout that misses on the sign-off basis, the
                   made, because the derate is a uniform factor.   1.3.1 layout at 3.029 ns (run r50).
   ====  ========  ==============================================  ===============================================  =====================================================

9. Findings at the ports of release 1.4
=======================================

Release 1.4 was worked through cases at its ports after its sign-off, and release 1.5 mends what was
found (Specification, section 20). The findings are listed below.

.. table:: Findings on release 1.4

   ====  ========  ==============================================  ===============================================  =====================================================
   No.   Severity  Failing case                                    Fix                                              Cover
   ====  ========  ==============================================  ===============================================  =====================================================
   F1    serious   Branch 1 resumes four symbols ahead after a     Only a beat that the lookup takes clears the     lookup unit cases lost by errors (jump ahead, jump
                   fade (HOLD = 2). Its beats are tag errors, but  timer: a write with its fills, a beat of the     back, out of range), kept and lost at the limit, and
                   each is accepted at the port and clears its     start search or a beat before S. A beat taken    behind kept
                   silence timer, so it is never marked lost, and  in the expiry cycle keeps the branch
                   branch 0 stays stalled at lead +2 with its      (Specification, section 4.6).
                   ready low for about 200 symbols.
   F2    minor     With LANES = 2 and branch 0 offering a beat in  A refused branch 1 read takes the next read      lookup unit cases read wait, crossed and random, and
                   every cycle, every branch 0 write makes a read  slot ahead of branch 0 (Specification,           the wait check of every case
                   and the read spacing blocks the cycle after     section 4.4).
                   it, so branch 1's read, its beat and its SKIP1
                   wait 57 cycles and more.
   F3    minor     ENABLE cleared during the bank clear: both      At the end of the clear the sequencer returns    sequencer unit case 4, at ten points of the clear
                   ready outputs rise for one CLK_FR cycle at its  to idle without a start when the enable has
                   end, and each branch's offered beat is taken    fallen (Specification, section 4.7).
                   and dropped.
   F4    minor     No mode times scan_en, since every sign-off     scan_capture leaves scan_en free, and its paths  sign-off slack and clocks in scan_capture
                   mode holds it by case analysis, while the       are timed against SCAN_CLK with the 16 ns
                   integration note lists a 16 ns budget on every  budget (Specification, section 20.2).
                   scan-mode port.
   F5    minor     The written reason of the held configuration's  The reason gives the core's copy in its idle     wording only
                   crossing says the copy changes only while the   state one core edge after the synchronized
                   request is low, but it is loaded on the edge    request, at least two core periods after that
                   at which the request rises.                     edge.
   F6    minor     The shortest core clock phase is measured from  The integration note gives the high and low      the clock report's phases, integration note
                   an ideal 50% clk_fr, and nothing asks the top   times of clk_fr at the pin that keep every
                   for a duty cycle.                               phase at 5.5 ns, from the layout's phases.
   F7    none      With no beat in flight, ACTIVE falls on the     Wording: Specification, section 4.7 gives the    none: sequencer unit case 3 accepts the first or
                   second core edge after the disable, one later   second edge.                                     the second edge
                   than a reading of "one core cycle after the
                   pipeline has emptied" expects, because flush
                   is held one cycle beyond the input enables.
   F8    minor     The first sign-off of 1.5 (run r59) failed the  The routed repair places a restored data input   the spare report on the layout of run r67
                   spare distance rule: the routed repair had      buffer at the gate that it drives; clock inputs
                   restored the input buffers of br0_valid and     keep theirs beside the pin (Specification,
                   br1_valid beside their west-edge pins, up to    section 20.3).
                   380 um from the nearest spare group.
   F9    minor     In the first 1.5 RTL the read turn that a       The turn is cleared by branch 1's write          lookup unit case turn after a pair and the turn check
                   refused branch 1 read earns was cleared only    (Specification, section 4.4), made on the        of every case; the final and the changed synthesized
                   by a read of branch 1. A refused beat written   routed base with one gate (section 20.4).        netlists proved equal to the RTL
                   in a pair with branch 0's beat of its class
                   makes no such read, so the turn outlived it
                   and branch 1 went first at the next meeting of
                   two reads.
   ====  ========  ==============================================  ===============================================  =====================================================

10. Results in the release run
==============================

Each covering test or run of the R and S rows was repeated on the commit of
release 1.0. The bench runs and the sign-off checks are those of sign-off run
r18 (a fresh clone, one ``make signoff``) and the release run r19 on the same
build, and the Murphi models were run with ``make model`` in the same checkout.
The E rows were covered in release 1.1 by sign-off run r22 (a fresh clone, one
``make signoff`` of both configurations) and the release runs r23 and r25 on
its build. The P rows were covered in release 1.2 by sign-off run r29 (a fresh
clone, one ``make signoff``) and the release run r32 on its build, and by
``make review-counts`` and ``make review-mutants`` on the same commit. The
M rows were covered in release 1.3.1 by sign-off run r44 (a fresh clone,
one ``make signoff``), the own checks r45 and the release run r47 on its
build. The N rows were covered in release 1.4 by the clock report on the
released layouts of 1.3 and 1.3.1 (r50), sign-off run r53 (a fresh clone,
one ``make signoff``) with its own checks, the release run r57 and the
hand-off r55 on its build, and CI. The F rows were covered in release 1.5 by
the unit tests in CI, sign-off run r67 (a fresh clone, one ``make signoff``)
with its own checks, and the release run r68 on its build. The T and M rows covered release 1.3 with its trial change and the
1.3.1 change. The checks of the trial and of the change now run only from
the tags v1.3 and v1.3.1. The results are listed below.

.. table:: Results of the covering tests

   ====  ======================================================================  ================================================
   No.   Covered by                                                              Result
   ====  ======================================================================  ================================================
   R1    Murphi models, bench run lockstep                                       models pass, variants fail; bench passes
   R2    Murphi models, bench runs lockstep and skew                             models pass; both runs pass
   R3    bench run skew, pairing model                                           pass
   R4    sign-off slack with the port budgets, bench run skew                    setup +0.867 ns worst; run passes
   R5    pairing model, bench run lost                                           pass
   R6    bench runs halfrate and rateswitch, timed rate-switch check             pass; shortest phase 5.533 ns slow, 5.570 fast
   R7    scan shift simulation of every chain on the final netlist               8 chains pass
   R8    clock report, both rates, every corner                                  insertion 2.671 ns worst against 3.0
   R9    bench run config                                                        pass
   R10   bench run resets                                                        pass
   R11   bench run resets, sign-off crossings                                    pass; crossings 17 of 17
   R12   sign-off slack of the column-select stage                               setup +0.867 ns worst in func_fr
   R13   sign-off corners                                                        18 of 18
   R14   floorplan check in CI, sign-off goals on the outline                    CI passes; 11.06 mm2, 1.575:1
   R15   rate-switch test and clock report                                       shortest static phase 5.519 ns against 5.5
   S1    pairing model drain variant, reference model test, bench run lost       variant fails; tests and run pass
   S2    reference model tests, bench run wrap                                   pass
   S3    pairing model variants, reference model test, bench run single4         variants fail; tests and run pass
   S4    sign-off slack, clocks and crossings in scan_capture                    hold +0.092 ns worst, crossings pass
   E1    ECO bench run config; ECO sign-off equiv, electrical and clocks         run passes; equiv 6 of 6, electrical 37 of 37,
                                                                                 clocks 29 of 29; resp_q on an ungated leaf of
                                                                                 7 sinks; planted gated-leaf fault caught (r25)
   E2    ECO bench run resets (hresetn in each ERROR cycle)                      pass
   E3    ECO bench run resets (error read after the release)                     pass
   E4    sign-off lock check of the ECO configuration                            2 of 2 (r25, 52 locked files equal)
   P1    sign-off electrical and clocks; clock report, both rate modes           electrical 37 of 37, clocks 29 of 29; at most
                                                                                 six flops a gate; insertion 2.788 ns (func_fr)
                                                                                 and 2.985 ns (func_hr), skew 0.395 and 0.489 ns,
                                                                                 shortest phase 5.532 ns, slow corner
   P2    bench runs wrap and skip; one-gate-per-entry variant                    639 and 136 cycles of two ports writing
                                                                                 different classes, runs pass; variant caught
                                                                                 in 7 of 12 runs
   P3    every run's initialisations, re-enables and drains; variants            51 initialisations at a nonzero start symbol,
                                                                                 31 re-enables, 387 drain reads, runs pass;
                                                                                 variants caught in 12 and 2 of 12 runs
   P4    power script on the 1.1 and 1.2 layouts, ``make power-goal``            30.380 mW against 39.222 mW, 0.775 against
                                                                                 0.85 (r29); sign-off figure 28.911 mW against
                                                                                 39.158 mW
   P5    as P4                                                                   as P4
   M1    scan shift check with the change's list and lengths (r45); the          chain 7 at 175, the others as in 1.3, flush,
         integration note                                                        load and unload pass; the note gives 175
   M2    clock wiring comparison and clock report (r45), frozen check (r44)      4,204 of 4,208 clock nets equal, the 4 listed
                                                                                 leaves rerouted; insertion +0 ps, phase +2 ps
   M3    frozen check and goals of the change's configuration (r44)              2 added, 4 removed, 0 resized, 0 moved, 75
                                                                                 nets rerouted; goals 15 of 15
   M4    chain trace and spare report with the list, and their planted cases     both pass on the change; the unlisted spare,
         (r45)                                                                   the wrong length, the bit on its old tie and
                                                                                 the miswired spare are caught
   N1    clock report on the sign-off basis on 1.3 and 1.3.1 (r50) and 1.4       1.3 and 1.3.1 at 3.029 ns in func_hr, over 3.0
         (r53); 1.3.1 against the flat timing of r48                             ns, listed as pending; from a zero-slew edge
                                                                                 3.000 ns against r48's 3.01; 1.4 at 2.852 ns
   N2    clock report and spare report on one database in make signoff           both pass: 2.852 ns and 5.548 ns, 197.9 um;
         (r53); development layouts of run r51                                   layouts on the 1.4 RTL within 30 ps
   N3    spare report on 1.4 and the planted equal pair (fault                   16 of 16 pairs in order for MINOR 0x02; the
         spare_revision_pair, r57)                                               equal pair caught
   N4    structure cells timed as a set (Specification, section 19.4); clock     drive 2 mux and OR kept, no swap; shortest
         report on 1.4 (r53)                                                     phase 5.548 ns
   N5    sign-off lock check (r53), unit tests in CI (commit 6ef4229)            lock 3 of 3; unit tests pass
   N6    the clock report's stated basis                                         one late derate for insertion and skew
   N7    CI's floorplan check and make ci-flow-planted (commit 6ef4229)          10 macros at the 1.3 origins; the moved macro
                                                                                 caught
   N8    --                                                                      wording only
   N9    clock report on the 1.3.1 layout (r50)                                  FAIL insertion at 3.029 ns
   F1    lookup unit cases lost by errors, kept and lost at the limit, behind    pass at LANES 4 and 2; LOST1 128 cycles after
         kept (CI)                                                               the stall in each loss case
   F2    lookup unit cases read wait, crossed and random, and the wait check of  pass; waits of 1 cycle (LANES 4) and 3 and 2
         every case (CI)                                                         cycles (LANES 2) from the request and the first
                                                                                 slot
   F3    sequencer unit test (CI)                                                6 of 6 cases pass
   F4    sign-off slack in scan_capture (r67)                                    scan_en paths +8.266 ns at slow
   F5    sign-off crossings (r67)                                                18 of 18
   F6    clock report (r67); integration note, section 5                         shortest high phase 5.547 ns, low 5.539 ns; the
                                                                                 note's high and low times follow from them
   F7    --                                                                      wording only
   F8    spare report (r67)                                                      191.5 um, 8 of 8 items
   F9    lookup unit case turn after a pair and the turn check (CI); sign-off    pass; equivalent
         equiv and rtl (r67); make equivalence-change (r66)
   ====  ======================================================================  ================================================
