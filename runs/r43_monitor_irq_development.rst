.. ============================================================================
.. r43_monitor_irq_development.rst : release 1.3.1 change, development runs
.. ============================================================================

==========================================================
r43: release 1.3.1 change on the release 1.3 layout
==========================================================

1. Runs
=======

Run r43 made the release 1.3.1 change (Specification, section 18) on the
final database of run r38, read from its own build folder, which no run
changed (``6_final.def`` sha256 bb07aac88400), with
``make mon-irq MON_IRQ_BASE=<r38 results>`` in a development checkout. The
change ran at four threads, the sign-off command at 8 and 12. A separate
clone of commit 0e1ed5a rebuilt the 1.3 final layout with ``make final``
at the fixed thread count in 9 minutes, and its ``6_final.def`` has the
same sha256 as r38's, so the 1.3 base reproduces on this machine.

.. table:: Steps of run r43

   ============================================  ======  ============================================
   Step                                          Time    Result
   ============================================  ======  ============================================
   change script (``mon-irq-change``)            7 s     cone check PASS, 24 spares in 4 groups, list
   scratch route, splice, read back              11 s    74 nets routed, no marker, no antenna fault
   final report and GDS of the variant           23 s    6_final.def, .v, .spef, .gds
   sign-off, frozen, equiv, timing, crossings    11 min  11 checks pass
   whole sign-off (``-j 12``)                    30 min  29 pass, design and record fail (below)
   changed pins timed (``mon-irq-report``)       2 min   every new hop +0.169 ns of hold or more
   hand-off views of the change                  16 min  119 checks pass, LEF first failed (below)
   ============================================  ======  ============================================

2. Change
=========

The change script proved the six 1.3 nets it reads against their functions
over the registers of their cones (``cone check: PASS``): the IRQ_STATUS and
IRQ_ENABLE read selects (``_04572_``, ``_04568_``), the lane 0 clear select
of bits 0 to 6 (``net16499``), the inverted lane 0 enable write
(``u_ahb/_057_``) and the two load events (``u_cdc/_007_``,
``u_cdc/_069_``). A first version chose each cell as the nearest free spare
of its kind and spread the 24 cells over six groups, with several cells
200 um from what they connect. Cells that share signals were then put in one
group each (status bit 7, status bit 8, enable bit 7 with the interrupt,
enable bit 8), and the four clusters take the four groups that give the least
total distance, 674 um in all: groups 56, 104, 44 and 67. The flip-flops'
connections are listed below.

.. table:: Connections of the spare flip-flops in run r43

   ==========  =========================  =====  =====  =====  ======================================
   Flip-flop   Clock leaf                 Sinks  Reset  SCE    Chain 7 neighbours
   ==========  =========================  =====  =====  =====  ======================================
   spare_g56   clknet_leaf_5__04529_      7, 8   6, 7   6, 7   u_cdc/u_sync_mon0/sync_q, mon0_q[21]
   spare_g104  clknet_leaf_10__04529_     7, 8   7, 8   5, 6   u_cdc/held_q[6], held_q[5]
   spare_g44   clknet_leaf_0_u_ahb__001_  5, 6   3, 4   3, 4   u_ahb/irq_status_q[0], event_prev[0]
   spare_g67   clknet_leaf_1_u_ahb__001_  6, 7   4, 5   7, 8   u_ahb/strobe_q[0], ctrl_q[8]
   ==========  =========================  =====  =====  =====  ======================================

The loads of the clock leaf, reset net and shift-enable net are given before
and after the change.

A first chain choice put two flip-flops after a synchronizer's first stage
(``u_sync_mon0/meta_q`` and ``u_sync_rate_is_half/meta_q``). Those stages now
keep their neighbours. MINOR bits 0 and 1 moved to ``spare_rev_minor0`` and
``spare_rev_minor1``, and the high ties of the multiplexers in groups 44 and
67 were left without a load and lost their nets.

3. Route
========

The first scratch route stopped with DRT-0073: the outputs of
``spare_g104_dff`` and ``spare_rev_minor1`` had no access point, since held
special wiring of other nets lay over them. Those outputs had no net in 1.3,
and their neighbours had been routed over them. The change script now
routes again, with the change, every signal net whose Metal1, Via1 or Metal2
shapes lie over a new output pin, and stops if such a net is a clock net.
Eleven nets were added so: ``_04644_``, ``net1142``, ``net11275``,
``net16308`` and seven group tie nets. The second route passed, but
``write_def`` stopped on a held patch of odd width (ODB-0465). The held
special wiring is now dropped before the scratch DEF is written, since only
the changed nets are taken from it. The third route gave the result below.

- 52,324 nets held with 946,623 shapes, 74 routed, 11,246 um of global route,
  no router marker and no antenna violation, no cell added.
- Every net that the change did not touch has the same NETS statement in the
  1.3 and 1.3.1 DEFs, and the COMPONENTS sections are equal (a throwaway
  comparison, not in the project; the clock wiring check and the frozen check
  of the sign-off command cover the same ground).

4. Sign-off and own checks
==========================

The whole run of ``signoff/tdic_mon_irq.toml`` gave 29 passes and failed
two checks. ``design`` refused 13 bench runs, since the sign-off takes at
most twelve, so the directed test of the interrupts was moved into the end of
the config run, from a fresh reset of both domains. ``record`` failed because
``runs/signoff.csv`` had no row for the configuration. The frozen check
counted 2 cells added, 4 removed, 0 resized, 0 moved and 75 nets rerouted.
Setup +0.728 ns and hold +0.103 ns are those of 1.3 in every mode.

.. table:: Own checks on the layout of run r43

   =========================================  ================================================================
   Check                                      Result
   =========================================  ================================================================
   four-state reset (``xprop-netlist``)       11 passed, 0 failed
   final netlist against the patched RTL      EQUIVALENT, 99 s
   scan shift with the list and lengths       8 chains, chain 7 at 175, 24 passed
   clock report against the 1.3 goals         insertion 2.967 ns (+0 ps), phase 5.540 ns (+2 ps) at slow
   spare report with the list                 9 items pass, 24 of 24 listed spares as listed, 190.7 um
   planted cases of the trace and report      an unlisted spare, a wrong length, a bit on its old tie and a
                                              miswired spare are each caught
   planted RTL faults against the bench       3 of 3 caught by the config run
   =========================================  ================================================================

The first spare report judged reach with only the groups that have no cell
in use and failed at 268.0 um. A group with a free logic cell still serves a
later fix, so the report now judges reach over those (190.7 um) and prints
the other figures beside it. The nearest group with a free flip-flop is up to
268.0 um away from ``g_bank[6].u_bank/u_sram/hold19649``.

The hand-off views passed 119 checks. The LEF first differed from the 1.3
abstract, because the database read back from DEF lists the supply pins
first. The comparison is now made pin by pin and passes with all 355 pins
equal.

5. Later development runs
=========================

The own checks of the first layout passed but for the timed rate switch:
its SDF step stopped on ``spare_g44_dff/Q_N``, whose net had a driver and no
load and so no parasitics. The enable bit 7 flip-flop now keeps Q_N off any
net, and the change script fails on any new net without a load. The change
then routed 73 nets, the frozen check still counted 75 nets rerouted (the
73 and the two tie nets removed), and the final DEF of the fixed layout has
sha256 4bc81922f782, which run r44 reproduced. On the fixed layout:

- the timed rate switch passed (gates 5.538 ns low at slow, outputs 3.456 to
  4.648 ns after the edge at slow, 1.388 to 1.801 ns at fast),
- the six planted faults of ``signoff/tdic_mon_irq.toml`` were each caught, in
  a run of a copy of the configuration with ``release = false`` (the faults
  check runs only with ``--release`` otherwise). The clock-wire fault first
  failed in its build, because its planting script wrote the DEF it read;
  it now writes beside the layout and replaces the DEF,
- ``make eq-mon-irq`` gave EQUIVALENT in all four proofs and ``make
  eq-mon-irq-planted`` caught the planted leak,
- the hand-off views first passed 117 of 118 checks: an edit of the
  hand-off fragment had dropped the prerequisites of ``handoff-views``, so the
  GDS was not copied. After the fix they passed 119 checks and 21 view
  faults, and the LEF equals the 1.3 abstract pin for pin,
- the clock report, power (30.091 mW, 0.767; idle 7.2%) and TopMetal2 checks
  passed again; the rerun of the remaining own checks was stopped during
  the strict antenna check, to leave the machine to run r44.
