.. ============================================================================
.. r36_whole_signoff_extra_rules.rst : whole sign-off with the kit's extra DRC
..                                     rules and the strict antenna check
.. ============================================================================

=====================================================================
r36: whole sign-off with the extra DRC rules and strict antenna check
=====================================================================

1. Run
======

Run r36 read the build of run r29 (release 1.2, commit 08c263a) in its fresh
clone, brought to commit e54d5b5, whose configuration runs the kit's extra
DRC rules in every whole run but a release and whose own checks include the
strict antenna check. It ran the steps of ``make signoff`` with an
environment that held only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and
``PYTHON_EXE``: first ``make final frozen-start`` (every flow stage and the
frozen start up to date, so nothing was rebuilt), then ``make signoff-run
THREADS=10 SIGNOFF_OUT=build/signoff/r36`` and ``make signoff-own`` side by
side, since neither reads the other's results. ``make signoff`` runs the same
two targets one after the other. No ``--record`` was given: the layout is
that of r29, whose figures the record check compares.

2. Sign-off command
===================

``make signoff-run`` ended with exit 0 after 139 minutes, most of it the
drc check with the kit's extra rules (8,273 s, one of its parts on one
thread). The sign-off command printed, in part::

   PASS  slack        84 of 84 items passed, 335 s
   PASS  mutants      2 of 2 items passed, 1071 s
   PASS  lvs          10 of 10 items passed, 1359 s
   PASS  drc          3 of 3 items passed, 8273 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_2048x64_c2_bm_bist (the kit's)
           note: density was not checked
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       2 of 2 items passed, 54 s
           note: 8 faults are planted only at a release
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS tdic: 32 passed; not applicable: rebuilt, levels

The drc check ran 862 KLayout rules (590 without the extra ones), and each
part of the extra rules printed ``Number of DRC errors for maximum rule set:
0``. Setup slack +0.717 ns and hold slack +0.106 ns are those of r29, as are
the five surviving mutants.

3. Own checks
=============

``make signoff-own`` ended with ``own checks: PASS`` after 39 minutes. It
printed, in part::

   func_fr   slow      8260     10   2.788    0.395    5.567   5.536  PASS
   func_hr   slow      8260     10   2.985    0.489    5.532   5.615  PASS
   idle / load standard-cell power 7.0% against 15%  PASS
   load standard-cell power 30.380 mW, 0.775 of the baseline 39.222 mW against 0.85  PASS
   PASS  no shape above TopMetal1
   antenna-strict: PASS
   scan trace: 8 chains, 8416 scan flops, all on exactly one chain
   24 passed, 0 failed
   11 passed, 0 failed
   eqcheck: netlist exit 0 after 15 s
   timed-rateswitch: slow  switch high 5.604 low 5.549  gates high 5.530 (lookup) low 5.546 (lookup_regs)  outputs 3.599 to 5.080 ns  PASS
   timed-rateswitch: fast  switch high 5.596 low 5.575  gates high 5.562 (lookup) low 5.574 (bank3)  outputs 1.446 to 1.958 ns  PASS
   own checks: PASS

The clock table gives insertion, skew, the shortest low and high phase per
mode and corner; the lines above are the slow corner. The two "passed" lines
are the scan shift simulation and the four-state reset check, and eqcheck
proved the final netlist equivalent to the RTL. Every figure equals run r29's.

4. Not run
==========

The kit's density rules were not run, since the block's GDS holds no fill.
This run did not plant the faults that are marked for a release; the release
run r34 planted all ten on the same layout.
