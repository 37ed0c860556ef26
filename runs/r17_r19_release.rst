.. ============================================================================
.. r17_r19_release.rst : sign-off and release runs of release 1.0
.. ============================================================================

=============================================
r17 to r19: sign-off and release of TDIC 1.0
=============================================

1. Runs
=======

Each run started from a fresh clone of the repository with an empty
``build/`` link to a new folder under ``/var/cache``, so that nothing built
earlier could enter it. The environment held only ``PATH``, ``FLOW_HOME``,
``PDK_ROOT`` and ``PYTHON_EXE``.

.. table:: Runs of this record

   =====  ========  ===================================================================  ==============
   Run    Commit    Command                                                              Verdict
   =====  ========  ===================================================================  ==============
   r17    882d63d   ``make signoff SIGNOFF_ARGS=--record``                               SIGNOFF PASS
   r18    ef8aa11   ``make signoff``                                                     SIGNOFF PASS
   r19    ef8aa11   ``signoff run signoff/tdic.toml --release`` on the build of r18      SIGNOFF PASS
   =====  ========  ===================================================================  ==============

Run r17 wrote the figures that ``runs/signoff.csv`` holds, and commit
ef8aa11 added only that file, so r18 rebuilt the same layout (the final DEF
of r17 and r18 is byte for byte the same) and its record check compared
against it. The first attempt at r17 stopped before the sign-off command,
because a killed earlier run had left files in its output folder, and its own
checks failed the timed rate-switch check on one wire from a tie cell to
``ahb_hresp``, which the simulator drops without counting. The annotation
summary now allows such constant output wires (commit 61f7f3a).

2. r18: one command from a fresh clone
======================================

``make signoff`` ran synthesis to GDS, the ECO stage, the sign-off command
and the project's own checks in 33 minutes at ten threads, and ended with
exit 0. The sign-off command printed the lines below; its line on the lock
check, which read N/A, is left out here because it names a folder outside
the repository.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 11 s
   PASS  structure    7 of 7 items passed, 32 s
   PASS  bench        17 of 17 items passed, 44 s
   PASS  placement    3 of 3 items passed, 48 s
   PASS  antenna      1 of 1 items passed, 79 s
   PASS  crossings    17 of 17 items passed, 247 s
   PASS  equiv        6 of 6 items passed, 259 s
   PASS  grid         7 of 7 items passed, 266 s
   PASS  parasitics   3 of 3 items passed, 313 s
   PASS  coverage     3 of 3 items passed, 314 s
   PASS  electrical   37 of 37 items passed, 314 s
   PASS  macros       7 of 7 items passed, 319 s
   PASS  slack        84 of 84 items passed, 341 s
   PASS  corners      18 of 18 items passed, 342 s
   PASS  gatesim      24 of 24 items passed, 697 s
   PASS  exceptions   3 of 3 items passed, 713 s
   PASS  constrained  33 of 33 items passed, 714 s
   PASS  clocks       29 of 29 items passed, 714 s
   PASS  sdc          40 of 40 items passed, 724 s
   PASS  power        4 of 4 items passed, 735 s
   PASS  routing      6 of 6 items passed, 786 s
   PASS  rtl          7 of 7 items passed, 823 s
   PASS  ir           2 of 2 items passed, 878 s
   PASS  mutants      2 of 2 items passed, 937 s
   PASS  drc          3 of 3 items passed, 1206 s
   PASS  lvs          10 of 10 items passed, 1226 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       2 of 2 items passed, 20 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS tdic: 30 passed; not applicable: lock, frozen, rebuilt, levels


The own checks printed:

.. code-block:: text

   func_fr   slow      8260     10   2.578    0.404    5.591   5.519  PASS
   func_hr   slow      8260     10   2.671    0.404    5.544   5.565  PASS
   idle / load standard-cell power 5.4% against 15%  PASS
   PASS  no shape above TopMetal1
   scan trace: 8 chains, 8415 scan flops, all on exactly one chain
   24 passed, 0 failed                      (scan shift, 8 chains)
   11 passed, 0 failed                      (four-state reset check)
   Verdict: EQUIVALENT (exit 0)             (final netlist against the RTL)
   timed-rateswitch: slow  switch high 5.590 low 5.552  gates high 5.563 (bank7) low 5.533 (bank1)  PASS
   timed-rateswitch: fast  switch high 5.589 low 5.575  gates high 5.578 (bank6) low 5.570 (bank1)  PASS
   own checks: PASS

3. r19: release run
===================

The release run read the build of r18 with ``--release`` (``-j 10``, 39
minutes). It ran every check of r18 again, with the release bars, and
planted all nine faults of the configuration, the seven marked for a
release among them. It printed the lines below (the lock line, N/A, is left
out as in r18):

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 15 s
   PASS  structure    7 of 7 items passed, 39 s
   PASS  bench        17 of 17 items passed, 50 s
   PASS  antenna      1 of 1 items passed, 89 s
   PASS  grid         7 of 7 items passed, 241 s
   PASS  placement    3 of 3 items passed, 250 s
   PASS  macros       7 of 7 items passed, 275 s
   PASS  equiv        6 of 6 items passed, 276 s
   PASS  crossings    17 of 17 items passed, 276 s
   PASS  coverage     3 of 3 items passed, 303 s
   PASS  parasitics   3 of 3 items passed, 346 s
   PASS  electrical   37 of 37 items passed, 349 s
   PASS  slack        84 of 84 items passed, 359 s
   PASS  corners      18 of 18 items passed, 367 s
   PASS  power        4 of 4 items passed, 589 s
   PASS  gatesim      24 of 24 items passed, 816 s
   PASS  clocks       29 of 29 items passed, 832 s
   PASS  exceptions   3 of 3 items passed, 832 s
   PASS  constrained  33 of 33 items passed, 834 s
   PASS  sdc          40 of 40 items passed, 844 s
   PASS  routing      6 of 6 items passed, 915 s
   PASS  rtl          7 of 7 items passed, 972 s
   PASS  ir           2 of 2 items passed, 986 s
   PASS  mutants      2 of 2 items passed, 1127 s
   PASS  drc          3 of 3 items passed, 1386 s
   PASS  lvs          10 of 10 items passed, 1445 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       9 of 9 items passed, 886 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS tdic: 30 passed; not applicable: lock, frozen, rebuilt, levels

The faults check printed, one line each:

.. code-block:: text

   reset_missing      exited 2 and printed 'FAIL  ahb_hrdata'
   scan_stitch_twice  exited 2 and printed 'FAIL scan_chains'
   topmetal2_shape    exited 2 and printed 'shapes on TopMetal2, above the top layer TopMetal1'
   clock_short_phase  exited 2 and printed 'clock_report: FAIL high phase'
   clock_insertion    exited 2 and printed 'clock_report: FAIL insertion'
   clock_skew         exited 2 and printed 'clock_report: FAIL skew'
   timed_short_pulse  exited 2 and printed 'phases under 5.500 ns'
   scan_clock_bypass  exited 2 and printed 'flush FAIL'
   idle_power         exited 2 and printed 'against 15%  FAIL'

The DRC check noted that the kit's extra rules were not run at this size and
that density was not checked. The SRAMs are black boxes to DRC and LVS.

4. Hand-off views
=================

``make handoff`` then ``make handoff-faults`` ran in the same checkout on
the build of r18 (13 minutes). The views in ``build/handoff/`` are the GDS,
the abstract LEF, Liberty for func_fr and func_hr at the slow, typical and
fast corners, the netlist, SPEF at three corners and the block SDC of
func_fr, func_hr, scan_shift and scan_capture. The view checks printed
``80 passed, 0 failed`` and the planted view faults ``17 passed, 0 failed``.
Each Liberty view lies within 0.014 ns of the flat routed block in its mode
and corner (tolerance 0.025 ns), the worst being the latest clock insertion
of clk_fr in func_fr at the slow corner:

.. code-block:: text

   PASS  flat: tdic_func_fr_slow clock insertion within 0.025 ns of the flat block
         (4 figures, worst -0.0139 ns (latest clock insertion of clk_fr))
   PASS  sdc: tdic_scan_capture.sdc gives the sign-off constraints  (1090 constraints equal)

``make handoff-note HANDOFF_LAYOUT_RUN=r18 HANDOFF_RUN=r19`` rewrote the
generated tables of the TDIC Integration Note from this build.

5. Landing checks
=================

The CI entry (``.ci/run``, which calls ``make ci``) ran in a fresh clone of
commit df5cd07 with an empty ``HOME`` and printed ``8 passed, 0 failed`` in
about 13 minutes.

6. What was not run
====================

The lock check was not applicable in these clones, which stood apart from
the folder that holds the locked limits. The committed limits are an
unchanged copy of them (commit 8948f3c). The kit's extra DRC rules are left out at this die size (sign-off
configuration, decks). The Murphi models were run in the same checkout with
``make model`` (7 passed: both models and five planted variants).
