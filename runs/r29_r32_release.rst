.. ============================================================================
.. r29_r32_release.rst : sign-off and release runs of release 1.2
.. ============================================================================

=============================================
r29 to r32: sign-off and release of TDIC 1.2
=============================================

1. Runs
=======

Run r29 started from a fresh clone of commit 08c263a beside the project
folder, with an empty ``build/`` link to a new folder under ``/var/cache``
and an environment that held only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and
``PYTHON_EXE``. ``make signoff`` built release 1.1 from its commit as far as
pin placement, release 1.2 from synthesis to GDS, and ran the sign-off
command with ``--record`` and the project's own checks, in 44 minutes at ten
threads, ending with exit 0. Commit 82faf31 added its figures to
``runs/signoff.csv``. The release runs r30 and r32 and the hand-off views
(r31) were made in the same clone on the build of r29, with that file in
place. Commit 22a34e4 changed only the idle-power fault (section 4), and r32
ran in the clone brought to it, whose stages were all up to date.

Two earlier tries of this clone did not count. The first reached pin
placement before release 1.1's pins were built, because the frozen-start
rules were read after the flow's (mended in c8cc0f8). The second was stopped
when run r28 found the timed output window miss (mended in 08c263a).

.. table:: Runs of this record

   =====  ========  ===================================================================  ===============
   Run    Commit    Command                                                              Verdict
   =====  ========  ===================================================================  ===============
   r29    08c263a   ``make signoff SIGNOFF_ARGS=--record``                               SIGNOFF PASS,
                                                                                         own checks pass
   r30    08c263a   ``signoff run signoff/tdic.toml --release`` on the build of r29      SIGNOFF FAIL
   r31    08c263a   ``make handoff`` and ``make handoff-faults`` on the build of r29     87 checks and
                                                                                         18 faults pass
   r32    22a34e4   ``signoff run signoff/tdic.toml --release`` on the build of r29      SIGNOFF PASS
   =====  ========  ===================================================================  ===============

2. r29: one command from a fresh clone
======================================

The sign-off command printed:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 13 s
   PASS  structure    7 of 7 items passed, 34 s
   PASS  bench        17 of 17 items passed, 193 s
   PASS  grid         7 of 7 items passed, 193 s
   PASS  antenna      1 of 1 items passed, 205 s
   PASS  equiv        6 of 6 items passed, 223 s
   PASS  placement    3 of 3 items passed, 225 s
   PASS  crossings    18 of 18 items passed, 237 s
   PASS  macros       7 of 7 items passed, 244 s
   PASS  frozen       3 of 3 items passed, 279 s
   PASS  coverage     3 of 3 items passed, 279 s
   PASS  parasitics   3 of 3 items passed, 305 s
   PASS  electrical   37 of 37 items passed, 308 s
   PASS  slack        84 of 84 items passed, 324 s
   PASS  corners      18 of 18 items passed, 333 s
   PASS  power        4 of 4 items passed, 498 s
   PASS  exceptions   3 of 3 items passed, 760 s
   PASS  clocks       29 of 29 items passed, 760 s
   PASS  constrained  33 of 33 items passed, 761 s
   PASS  gatesim      24 of 24 items passed, 773 s
   PASS  sdc          40 of 40 items passed, 796 s
   PASS  routing      6 of 6 items passed, 823 s
   PASS  ir           2 of 2 items passed, 828 s
   PASS  rtl          7 of 7 items passed, 874 s
   PASS  mutants      2 of 2 items passed, 1136 s
   PASS  drc          3 of 3 items passed, 1231 s
   PASS  lvs          10 of 10 items passed, 1279 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       2 of 2 items passed, 38 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tdic: 31 passed; not applicable: rebuilt, levels, record
   PASS  no shape above TopMetal1

The own checks printed:

.. code-block:: text

   func_fr   slow      8260     10   2.788    0.395    5.567   5.536  PASS
   func_fr   typ       8260     10   1.784    0.232    5.571   5.553  PASS
   func_fr   fast      8260     10   1.211    0.159    5.577   5.572  PASS
   func_hr   slow      8260     10   2.985    0.489    5.532   5.615  PASS
   func_hr   typ       8260     10   1.911    0.340    5.545   5.593  PASS
   func_hr   fast      8260     10   1.295    0.243    5.559   5.596  PASS
   idle / load standard-cell power 7.0% against 15%  PASS
   load standard-cell power 30.380 mW, 0.775 of the baseline 39.222 mW against 0.85  PASS
   PASS  no shape above TopMetal1
   scan trace: 8 chains, 8416 scan flops, all on exactly one chain
   24 passed, 0 failed                      (scan shift, 8 chains)
   11 passed, 0 failed                      (four-state reset check)
   eqcheck: netlist exit 0 after 15 s       (final netlist against the RTL, EQUIVALENT)
   timed-rateswitch: slow  switch high 5.604 low 5.549  gates high 5.530 (lookup) low 5.546 (lookup_regs)  outputs 3.599 to 5.080 ns  PASS
   timed-rateswitch: fast  switch high 5.596 low 5.575  gates high 5.562 (lookup) low 5.574 (bank3)  outputs 1.446 to 1.958 ns  PASS
   own checks: PASS

3. Release 1.1 and release 1.2
==============================

The figures of release 1.1 come from its sign-off run r22 and, for the
load-window power, from the power script on its layout rebuilt from the tag
(run r26). Those of release 1.2 come from r29. Both power breakdowns were
made by the same script at the typical corner in func_fr.

.. table:: Release 1.1 against release 1.2

   ==============================================  ===================  ===================
   Figure                                          1.1                  1.2
   ==============================================  ===================  ===================
   synthesized cells                               45,805               37,696
   placed cells (goal: at most 1.1's)              57,376               50,516
   starting utilization, floorplan step            51.93%               51.49%
   setup, func_fr, slow                            +0.867 ns            +0.717 ns
   setup, func_hr, slow                            +2.459 ns            +1.914 ns
   setup, scan_shift and scan_capture, slow        +2.363 ns            +2.171 ns
   hold, func_fr, fast                             +0.081 ns            +0.106 ns
   hold, func_hr, fast (goal: +0.020 ns)           +0.006 ns            +0.106 ns
   hold, scan_shift and scan_capture, fast         +0.092 ns            +0.106 ns
   insertion, func_fr and func_hr, slow            2.578, 2.671 ns      2.788, 2.985 ns
   skew, func_fr and func_hr, slow                 0.404, 0.404 ns      0.395, 0.489 ns
   shortest phase, func_fr and func_hr, slow       5.519, 5.544 ns      5.536, 5.532 ns
   load window, standard cells (goal: 0.85)        39.222 mW            30.380 mW (0.775)
   idle window against load (limit 15%)            5.4%                 7.0%
   sign-off power, whole workload with SRAMs       39.158 mW            28.911 mW
   static drop, worst rail                         0.096%               0.087%
   mutant score, control mutants                   90%, 95%             93.3%, 85%
   line and branch coverage                        99.58%, 99.61%       99.54%, 99.60%
   ==============================================  ===================  ===================

The load-window power of each unit and group is shown below, in mW.

.. table:: Load-window standard-cell power by unit, typical corner

   ==================  ==========  ==========  ==========  ==========  ==========
   Row                 1.1 total   1.2 seq     1.2 clock   1.2 logic   1.2 total
   ==================  ==========  ==========  ==========  ==========  ==========
   lookup              11.921      3.064       1.236       2.798       7.098
   clock tree          10.457      --          7.262       --          7.262
   arbiter             6.289       2.350       0.810       2.239       5.399
   repair buffers      2.551       --          --          2.654       2.654
   column select       1.884       1.170       --          0.688       1.858
   top-level logic     1.303       --          --          1.193       1.193
   combiner            1.182       0.458       --          0.725       1.183
   input stages        1.485       1.015       --          0.505       1.519
   banks               0.770       0.614       --          0.152       0.767
   other rows          1.380       0.944       0.106       0.397       1.447
   total               39.222      9.615       9.414       11.351      30.380
   ==================  ==========  ==========  ==========  ==========  ==========

The flip-flops' own power fell from 17.607 to 9.615 mW and the clock
network's from 10.547 to 9.414 mW, while the logic stayed at about 11 mW.
The lookup and the arbiter, which hold the gated registers, gave 5.7 mW of
the 8.8 mW saved, and the tree below their root gates 3.2 mW. The idle
window drew 2.120 mW against 2.113 mW in release 1.1, so the idle ratio rose
only because full load fell.

4. r30 and r32: release runs
============================

The release run r30 read the build of r29 with ``--release`` (``-j 10``, 40
minutes). The lock check passed, since the clone has the locked files beside
it, and the record check compared 24 figures with the rows that r29 wrote. It
failed one of its nine planted faults:

.. code-block:: text

   FAIL  faults       8 of 9 items passed, 1185 s
           fail idle_power: the command exited with 2 and did not print 'against 15%  FAIL'
   SIGNOFF FAIL tdic (not signed off): 31 passed; failed: faults; not applicable: rebuilt, levels

The idle-power fault had been widened in this release to hold every clock
gate with a test enable open. The register gates stand in for hold
multiplexers, so held open they load on every edge, and the workload failed
on the faulty netlist (203 errors) before any power was measured. The fault
now holds the 21 root gates alone, as in releases 1.0 and 1.1, which is
functionally harmless because a register gate opens only on its load
condition. Run on its own before r32, the planted copy drew 13.678 mW in the
idle window against 33.056 mW under load, 41.4% against 15%, and failed.

Run r32 repeated the release run on commit 22a34e4 (``-j 10``, 54 minutes).
All nine faults were planted, the seven marked for a release among them, and
each was caught. It printed:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 12 s
   PASS  structure    7 of 7 items passed, 30 s
   PASS  bench        17 of 17 items passed, 86 s
   PASS  antenna      1 of 1 items passed, 114 s
   PASS  placement    3 of 3 items passed, 229 s
   PASS  equiv        6 of 6 items passed, 259 s
   PASS  grid         7 of 7 items passed, 266 s
   PASS  crossings    18 of 18 items passed, 276 s
   PASS  coverage     3 of 3 items passed, 313 s
   PASS  parasitics   3 of 3 items passed, 342 s
   PASS  electrical   37 of 37 items passed, 346 s
   PASS  frozen       3 of 3 items passed, 352 s
   PASS  slack        84 of 84 items passed, 364 s
   PASS  corners      18 of 18 items passed, 381 s
   PASS  macros       7 of 7 items passed, 539 s
   PASS  power        4 of 4 items passed, 550 s
   PASS  exceptions   3 of 3 items passed, 789 s
   PASS  clocks       29 of 29 items passed, 790 s
   PASS  constrained  33 of 33 items passed, 790 s
   PASS  sdc          40 of 40 items passed, 805 s
   PASS  gatesim      24 of 24 items passed, 853 s
   PASS  routing      6 of 6 items passed, 854 s
   PASS  rtl          7 of 7 items passed, 892 s
   PASS  ir           2 of 2 items passed, 912 s
   PASS  mutants      2 of 2 items passed, 1156 s
   PASS  drc          3 of 3 items passed, 1279 s
   PASS  lvs          10 of 10 items passed, 1362 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       9 of 9 items passed, 2044 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS tdic: 32 passed; not applicable: rebuilt, levels

5. r31: hand-off views
======================

``make handoff`` wrote the GDS, LEF, netlist, SPEF of each corner, the
Liberty views of both rate modes at three corners and the SDC of the four
modes into ``build/handoff/``, and ``make handoff-faults`` planted its
eighteen view faults. It printed:

.. code-block:: text

   87 passed, 0 failed
   18 passed, 0 failed

The LEF gives a macro of 4173.12 by 2649.78 um. A short comparison script,
written for this run and not part of the project, read every signal pin of
the LEF and of release 1.1's placed pins built from its tag: all 353 have the
same layer and rectangle.

6. Landing checks
=================

``make ci`` ran in another fresh clone of 22a34e4, with an empty ``HOME``
and four threads, in 16 minutes. Seven of its eight steps passed. The unit
step failed in the register file's unit test, which still expected release
1.0's ID (0x7D1C0100) after release 1.1 had been folded into the source.
Commit e4e5e43 gave it 0x7D1C0101, and ``make unit`` then passed in full.
The whole of ``make ci`` was not run again before the release commit.

7. Not run or not checked
=========================

The kit's extra DRC rules were left out, as in releases 1.0 and 1.1
(``decks.extra_rules = false``, over 10,000 cells). The merged DRC, LVS and
antenna checks of a top with this GDS, flat timing of the block in a top, the
SoC grid's share of the static drop and Liberty views of the scan modes were
not run. The equivalence of 1.2 with 1.1 was proved unit by unit (``make
eq-units``); the whole-block check against 1.1 (``make eq-release``) ended
undecided and was not run again on this commit.
