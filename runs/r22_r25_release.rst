.. ============================================================================
.. r22_r25_release.rst : sign-off and release runs of release 1.1
.. ============================================================================

=============================================
r22 to r25: sign-off and release of TDIC 1.1
=============================================

1. Runs
=======

Run r22 started from a fresh clone of commit 479fe58 with an empty ``build/``
link to a new folder under ``/var/cache``, and an environment that held only
``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE``. It wrote the
figures of both configurations to ``runs/signoff.csv``, and commit d4606ed
added only that file. The release runs r23 and r24 and the hand-off views
were then made from a clone of d4606ed beside the project folder, so that the
lock check could compare the locked files, with its ``build/`` link on the
build of r22. Commit bf14b0f changed only the ECO configuration's chain fault
(section 5), and r25 ran in the same clone brought to it. The clone's stages were all up to date, because each is
rebuilt only when the content of its inputs changes.

.. table:: Runs of this record

   =====  ========  =====================================================================  ==============
   Run    Commit    Command                                                                Verdict
   =====  ========  =====================================================================  ==============
   r22    479fe58   ``make signoff SIGNOFF_ARGS=--record``                                 SIGNOFF PASS,
                                                                                           both
   r23    d4606ed   ``signoff run signoff/tdic.toml --release`` on the build of r22        SIGNOFF PASS
   r24    d4606ed   ``signoff run signoff/tdic_eco.toml --release`` on the build of r22    SIGNOFF FAIL
   r25    bf14b0f   ``signoff run signoff/tdic_eco.toml --release`` on the build of r22    SIGNOFF PASS
   =====  ========  =====================================================================  ==============

2. r22: one command from a fresh clone
======================================

``make signoff`` ran synthesis to GDS for 1.0, the ECO on its final
database, the sign-off command on both configurations, the project's own
checks on the ECO layout and ``make eco-compare``, in 65 minutes at ten
threads, and ended with exit 0. The final DEF of 1.0 is byte for byte that
of r18, and the final DEF of the ECO that of r21. The lock check read N/A in
this clone, which has no locked files beside it, and its line is left out
below. The 1.0 configuration printed:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 12 s
   PASS  structure    7 of 7 items passed, 33 s
   PASS  bench        17 of 17 items passed, 35 s
   PASS  equiv        6 of 6 items passed, 222 s
   PASS  placement    3 of 3 items passed, 227 s
   PASS  crossings    17 of 17 items passed, 240 s
   PASS  antenna      1 of 1 items passed, 247 s
   PASS  grid         7 of 7 items passed, 259 s
   PASS  macros       7 of 7 items passed, 275 s
   PASS  parasitics   3 of 3 items passed, 310 s
   PASS  electrical   37 of 37 items passed, 313 s
   PASS  coverage     3 of 3 items passed, 323 s
   PASS  slack        84 of 84 items passed, 323 s
   PASS  corners      18 of 18 items passed, 336 s
   PASS  clocks       29 of 29 items passed, 755 s
   PASS  constrained  33 of 33 items passed, 756 s
   PASS  exceptions   3 of 3 items passed, 756 s
   PASS  sdc          40 of 40 items passed, 765 s
   PASS  gatesim      24 of 24 items passed, 766 s
   PASS  power        4 of 4 items passed, 779 s
   PASS  routing      6 of 6 items passed, 838 s
   PASS  rtl          7 of 7 items passed, 876 s
   PASS  ir           2 of 2 items passed, 935 s
   PASS  mutants      2 of 2 items passed, 983 s
   PASS  drc          3 of 3 items passed, 1306 s
   PASS  lvs          10 of 10 items passed, 1405 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       2 of 2 items passed, 23 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tdic: 29 passed; not applicable: lock, frozen, rebuilt, levels, record

The ECO configuration printed:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 15 s
   PASS  structure    7 of 7 items passed, 56 s
   PASS  placement    3 of 3 items passed, 74 s
   PASS  bench        17 of 17 items passed, 96 s
   PASS  antenna      1 of 1 items passed, 121 s
   PASS  grid         7 of 7 items passed, 224 s
   PASS  macros       7 of 7 items passed, 296 s
   PASS  equiv        6 of 6 items passed, 305 s
   PASS  crossings    17 of 17 items passed, 307 s
   PASS  parasitics   3 of 3 items passed, 360 s
   PASS  electrical   37 of 37 items passed, 364 s
   PASS  slack        84 of 84 items passed, 379 s
   PASS  corners      18 of 18 items passed, 382 s
   PASS  frozen       5 of 5 items passed, 458 s
   PASS  power        4 of 4 items passed, 639 s
   PASS  coverage     3 of 3 items passed, 642 s
   PASS  gatesim      24 of 24 items passed, 869 s
   PASS  exceptions   3 of 3 items passed, 895 s
   PASS  clocks       29 of 29 items passed, 900 s
   PASS  constrained  33 of 33 items passed, 900 s
   PASS  sdc          40 of 40 items passed, 911 s
   PASS  routing      6 of 6 items passed, 985 s
   PASS  rtl          7 of 7 items passed, 1017 s
   PASS  ir           2 of 2 items passed, 1041 s
   PASS  mutants      2 of 2 items passed, 1079 s
   PASS  drc          3 of 3 items passed, 1490 s
   PASS  lvs          10 of 10 items passed, 1547 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        9 of 9 items passed, 0 s
   N/A   faults       2 faults are planted only at a release; no [[fault]] is listed for this run
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tdic_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The own checks on the ECO layout printed:

.. code-block:: text

   func_fr   slow      8260     10   2.578    0.404    5.591   5.519  PASS
   func_hr   slow      8260     10   2.671    0.404    5.544   5.565  PASS
   idle / load standard-cell power 5.4% against 15%  PASS
   PASS  no shape above TopMetal1
   7          171       0  u_ahb/word_q[4]$_DFFE_PN0P_                        u_cdc/mon0_q[5]$_DFFE_PN0P_
   scan trace: 8 chains, 8416 scan flops, all on exactly one chain
   chain 7  length  171  first bit out at shift  171  flush pass  load pass (0)  unload pass (0)
   24 passed, 0 failed                      (scan shift, 8 chains)
   11 passed, 0 failed                      (four-state reset check)
   Verdict: EQUIVALENT (exit 0)             (final netlist against the patched RTL)
   timed-rateswitch: slow  switch high 5.590 low 5.552  gates high 5.563 (bank7) low 5.533 (bank1)  PASS
   timed-rateswitch: fast  switch high 5.589 low 5.575  gates high 5.578 (bank6) low 5.570 (bank1)  PASS
   own checks: PASS

``make eco-compare`` printed the HCLK tree and the AHB output slack of both
layouts in func_fr:

.. code-block:: text

   1.0      slow   HCLK  0.910 to  1.041 ns, skew 0.131 ns  ahb_hresp setup     - hold     -  ahb_hreadyout setup   9.626 hold   0.564  ahb_hrdata[0] setup   7.531
   1.0      fast   HCLK  0.398 to  0.461 ns, skew 0.063 ns  ahb_hresp setup     - hold     -  ahb_hreadyout setup  10.086 hold   0.193  ahb_hrdata[0] setup   9.225
   1.1      slow   HCLK  0.910 to  1.041 ns, skew 0.131 ns  ahb_hresp setup   9.561 hold   0.614  ahb_hreadyout setup   9.629 hold   0.560  ahb_hrdata[0] setup   7.362
   1.1      fast   HCLK  0.398 to  0.461 ns, skew 0.063 ns  ahb_hresp setup  10.060 hold   0.215  ahb_hreadyout setup  10.086 hold   0.192  ahb_hrdata[0] setup   9.156

3. ECO figures against 1.0
==========================

The figures of the ECO configuration in r22 are compared with those of 1.0 in
the same run below. The ECO's setup and hold figures equal 1.0's, because the
worst path of every mode lies in the core.

.. table:: ECO against 1.0, run r22

   ==========================================  ==================  ==================
   Figure                                      1.0                 1.1
   ==========================================  ==================  ==================
   cells added, removed, moved, resized        --                  12, 2, 0, 0
   nets rerouted                               --                  36 (goal 37)
   synthesized cells                           45,806              45,805
   setup, func_fr, slow                        +0.867 ns           +0.867 ns
   setup, func_hr, slow                        +2.459 ns           +2.459 ns
   setup, scan_shift and scan_capture, slow    +2.363 ns           +2.363 ns
   hold, func_hr, fast                         +0.006 ns           +0.006 ns
   hold, func_fr, fast                         +0.081 ns           +0.081 ns
   hold, scan_shift and scan_capture, fast     +0.092 ns           +0.092 ns
   HCLK insertion, slow                        0.910 to 1.041 ns   0.910 to 1.041 ns
   HCLK skew, slow and fast                    0.131, 0.063 ns     0.131, 0.063 ns
   ahb_hresp output slack, setup slow          tied, not timed     +9.561 ns
   ahb_hresp output slack, hold fast           tied, not timed     +0.215 ns
   power, typical corner, workload             39.155 mW           39.158 mW
   static drop, worst rail                     0.096%              0.096%
   ==========================================  ==================  ==================

4. r23: release run of 1.0
==========================

The release run of the 1.0 configuration read the build of r22 with
``--release`` (``-j 10``, 40 minutes). The lock check passed in this clone,
which has the locked files beside it. All nine faults of the configuration
were planted, the seven marked for a release among them, and each was
caught. It printed:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 13 s
   PASS  bench        17 of 17 items passed, 38 s
   PASS  structure    7 of 7 items passed, 44 s
   PASS  placement    3 of 3 items passed, 60 s
   PASS  antenna      1 of 1 items passed, 101 s
   PASS  equiv        6 of 6 items passed, 258 s
   PASS  crossings    17 of 17 items passed, 260 s
   PASS  grid         7 of 7 items passed, 266 s
   PASS  coverage     3 of 3 items passed, 283 s
   PASS  parasitics   3 of 3 items passed, 354 s
   PASS  electrical   37 of 37 items passed, 356 s
   PASS  slack        84 of 84 items passed, 361 s
   PASS  corners      18 of 18 items passed, 363 s
   PASS  macros       7 of 7 items passed, 401 s
   PASS  gatesim      24 of 24 items passed, 616 s
   PASS  exceptions   3 of 3 items passed, 753 s
   PASS  constrained  33 of 33 items passed, 754 s
   PASS  clocks       29 of 29 items passed, 754 s
   PASS  sdc          40 of 40 items passed, 764 s
   PASS  routing      6 of 6 items passed, 827 s
   PASS  power        4 of 4 items passed, 834 s
   PASS  rtl          7 of 7 items passed, 874 s
   PASS  ir           2 of 2 items passed, 981 s
   PASS  mutants      2 of 2 items passed, 997 s
   PASS  drc          3 of 3 items passed, 1280 s
   PASS  lvs          10 of 10 items passed, 1372 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       9 of 9 items passed, 1024 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS tdic: 31 passed; not applicable: frozen, rebuilt, levels

5. r24 and r25: release runs of 1.1
===================================

The first release run of the ECO configuration (r24, ``-j 10``, 30 minutes)
passed every check but one. The faults check planted the gated-leaf fault,
whose copy rebuilt the ECO with the response flop on the register file's
write-gated clock, and equivalence caught it (``1 of 8434 registers' next
states differ from the synthesised netlist: u_ahb.resp_q``). The chain fault
failed on its clean copy instead:

.. code-block:: text

   ERROR faults       1 of 2 items passed, 188 s
           error eco_chain_open: the command fails without the fault: make: *** No rule to make target
           'build/flow/results/ihp-sg13g2/tdic/eco/6_final.v', needed by 'scan-shift'.  Stop.
   SIGNOFF FAIL tdic_eco (not signed off): 31 passed; failed: faults; not applicable: rebuilt, levels

The sign-off command copies built files of over 1 MB into a fault's copies
only where the fault names them under ``needs``. The planted copy rebuilds the
ECO netlist, but the clean copy runs the scan shift check on the netlist that
it was given, which was missing. The fault now names the ECO netlist, and the
release run was repeated as r25.

The repeated run (r25, ``-j 12``, 30 minutes) planted both faults and
caught each: the gated-leaf fault by equivalence, and the chain fault by the
scan chain trace of the rebuilt netlist (``the command exited with 2 and
printed 'scan trace: FAIL'``). It printed:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 15 s
   PASS  structure    7 of 7 items passed, 56 s
   PASS  bench        17 of 17 items passed, 63 s
   PASS  antenna      1 of 1 items passed, 114 s
   PASS  placement    3 of 3 items passed, 120 s
   PASS  grid         7 of 7 items passed, 175 s
   PASS  macros       7 of 7 items passed, 305 s
   PASS  crossings    17 of 17 items passed, 325 s
   PASS  equiv        6 of 6 items passed, 325 s
   PASS  parasitics   3 of 3 items passed, 382 s
   PASS  electrical   37 of 37 items passed, 386 s
   PASS  slack        84 of 84 items passed, 401 s
   PASS  corners      18 of 18 items passed, 406 s
   PASS  frozen       5 of 5 items passed, 488 s
   PASS  coverage     3 of 3 items passed, 664 s
   PASS  power        4 of 4 items passed, 665 s
   PASS  gatesim      24 of 24 items passed, 737 s
   PASS  exceptions   3 of 3 items passed, 944 s
   PASS  constrained  33 of 33 items passed, 945 s
   PASS  clocks       29 of 29 items passed, 946 s
   PASS  sdc          40 of 40 items passed, 956 s
   PASS  routing      6 of 6 items passed, 1030 s
   PASS  rtl          7 of 7 items passed, 1073 s
   PASS  ir           2 of 2 items passed, 1097 s
   PASS  mutants      2 of 2 items passed, 1099 s
   PASS  drc          3 of 3 items passed, 1528 s
   PASS  lvs          10 of 10 items passed, 1608 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       2 of 2 items passed, 181 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS tdic_eco: 32 passed; not applicable: rebuilt, levels

6. Hand-off views
=================

``make handoff`` and ``make handoff-faults`` ran in the same clone on the
build of r22, at four threads, and built the views of release 1.1 from the
ECO layout into ``build/handoff-eco/`` (13 and 2 minutes). They printed the
lines below. The new check of every view found a rising-edge arc from hclk
at ``ahb_hresp`` and the other 33 AHB outputs, and the planted fault that
removes it from one view was caught. ``make handoff-note`` then rewrote the
integration note's generated tables from these views (layout run r22, views
named after r24).

.. code-block:: text

   87 passed, 0 failed                      (make handoff)
   18 passed, 0 failed                      (make handoff-faults)

7. Landing checks
=================

``.ci/run`` ran on commit 4adad58 in a fresh clone with an empty ``HOME`` at
two threads, while r24 ran beside it at ten, and printed ``9 passed, 0
failed`` in 24 minutes. The function checks of 1.0 and of the ECO's patched
copy ran side by side there (720 and 777 s). An earlier run at four threads
on commit 34be13c, with a sign-off run beside it, took them one after the
other (443 and 456 s) and 22 minutes in all, which is why they now start
together. The landing run itself is not part of this record.

8. Not checked here
===================

The lock check read N/A in r22, whose clone has no locked files beside it,
and passed in r23 to r25. The kit's extra DRC rules were left out of both
configurations, as in 1.0, because at 11 mm2 they alone take over an hour.
The two scan modes have no Liberty view. The merged checks and flat timing
of a top with this block were not run.

