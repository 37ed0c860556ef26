.. ============================================================================
.. r52_r57_release.rst : sign-off, release runs and hand-off of 1.4
.. ============================================================================

======================================================
r52 to r57: sign-off, release runs and hand-off of 1.4
======================================================

1. Runs
=======

Each build was ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a fresh
clone with an empty ``build/`` link, in an environment of ``PATH``,
``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE`` alone with ``HOME`` empty. The
flow runs at eight threads whatever ``THREADS`` says.

.. table:: Runs of this record

   =====  ========  ==============================================================  =====================
   Run    Commit    Command                                                         Verdict
   =====  ========  ==============================================================  =====================
   r52    82d0da9   ``make signoff`` in a fresh clone                               SIGNOFF FAIL,
                                                                                    electrical; stopped
                                                                                    in the own checks
   r53    f562e0e   ``make signoff`` in a fresh clone                               SIGNOFF PASS, 31
                                                                                    checks; own checks
                                                                                    PASS but the power
                                                                                    breakdown
   r54    3489908   ``signoff run signoff/tdic.toml --release -j 6`` on the build   SIGNOFF FAIL,
                    of r53                                                          faults: idle_power's
                                                                                    clean copy failed
   r55    3489908   ``make handoff THREADS=4`` and ``make handoff-faults`` on the   119 checks and 21
                    build of r53                                                    faults pass
   r56    f562e0e   ``make drc-extra THREADS=4`` on the build of L11 with the       862 rules, no
                                                                                    marker
                    repair of f562e0e, whose GDS equals r53's
   r57    8e4d30e   ``signoff run signoff/tdic.toml --release -j 8`` on the build   SIGNOFF PASS, 32
                                                                                    checks, 12 faults
                                                                                    caught
                    of r53
   =====  ========  ==============================================================  =====================

The power breakdown was mended (commit 6627932) while r54 ran, and
``make power-ratio`` passed with it in the build of r53. Runs r54, r55 and r57
used that build, brought forward by fast-forwards of the clone that changed no
input of the flow, so the final DEF kept its sha256 (1ca860216f50).

2. r52: port buffers
====================

The first fresh build of the 1.4 flow passed 30 checks and failed one item
of the electrical check:

.. code-block:: text

   FAIL  electrical   36 of 37 items passed, 702 s
           fail port_buffers: 11 ports meet logic with no buffer or pad between: ahb_hrdata[10],
           ahb_hrdata[11], ahb_hrdata[12], ahb_hrdata[13], ahb_hrdata[14] and 6 more
   SIGNOFF FAIL tdic (not signed off): 30 passed; failed: electrical; not applicable: rebuilt, levels, record

Eleven AHB read data outputs (bits 6 to 15 and 20) were driven by NAND2 and
A21O gates that the repair had remapped onto the ports' buffers. The routed
repair already put a buffer back on an input port whose buffer repair had
taken out. Commit f562e0e does the same for an output port whose driver is
not a buffer or inverter: a buffer of drive 4 beside the port. The clock nets
were not touched, and the clock report gave the same figures before and after.
The own checks of r52 were stopped once the failure was known.

3. r53: sign-off of 1.4
=======================

Run r53 took 67 minutes. The flow's final DEF has the sha256 1ca860216f50, equal
to that of the development layout L11 with the repair of f562e0e, and its GDS
holds the same cells and shapes (a layout comparison in KLayout found them
equal; the files differ only in their time stamps). The sign-off gave:

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 286 s
   PASS  electrical   37 of 37 items passed, 649 s
   PASS  slack        84 of 84 items passed, 708 s
   PASS  lvs          10 of 10 items passed, 1216 s
   PASS  drc          3 of 3 items passed, 1286 s
   PASS  ir           2 of 2 items passed, 1416 s
   PASS  mutants      2 of 2 items passed, 1618 s
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF PASS tdic: 31 passed; not applicable: rebuilt, levels, record

Setup was +0.837 ns in func_fr at slow, +2.220 ns in func_hr and +0.074 ns in
the scan modes, whose worst path is the full-rate switch gate's enable: the
flop ``u_clocks/sw_fr_q2`` stands beside its gate, but the enable inverter
inside the gate's unit was placed about 970 um away, and the flop's output and
the inverter drive 190 and 173 fF with edges of over 1 ns. Release 1.3.1 had
+2.100 ns there. Hold was +0.089 ns in both rate modes and +0.117 ns in the
scan modes at fast. Placed cells were 52,600, IR drop 0.093% (1.11 mV), and
mutants 28 of 30 with 17 of 20 in control logic.

The own checks ran next in the same build and printed:

.. code-block:: text

   func_fr   slow      8260     10   2.682    0.417    5.580   5.554  PASS
   func_hr   slow      8260     10   2.852    0.451    5.548   5.599  PASS
   Goal at slow: insertion 2.852 ns against 2.900 ns  PASS
   Goal at slow: shortest phase 5.548 ns against 5.535 ns  PASS
   idle / load standard-cell power 7.3% against 15%  PASS
   load standard-cell power 29.729 mW, 0.758 of the baseline 39.222 mW against 0.85  PASS
   antenna-strict: PASS
   PASS  distance   largest 197.9 um (load_slew15908) over 50496 logic cells, limit 200 um
   PASS  revision   16 of 16 pairs in order for MAJOR 0x01, MINOR 0x02
   chain 7  length  175  first bit out at shift  175  flush pass  load pass (0)  unload pass (0)
   timed-rateswitch: slow  switch high 5.570 low 5.585  gates high 5.565 (comb) low 5.549 (bank2)  outputs 3.352 to 4.605 ns  PASS
   eq-fold: PASS against release 1.3.1 after 2 s
   own checks: FAIL

The one failure was the power breakdown that follows the ratio: the 11 output
port buffers of f562e0e belonged to no row of its table, so the check failed
after the ratio and the goal had passed. Commit 6627932 counts them as port
buffers, and ``make power-ratio`` was run again in the same build after a
fast-forward of the clone to that commit, which changes no input of the flow:
``idle / load standard-cell power 7.3% against 15%  PASS``, with the 27 rows of
the breakdown agreeing with the timer in both windows. Every other own check passed: TopMetal2, the strict antenna
rules (0 markers), the spare report (8 items), scan shift through the eight
chains, the four-state reset check, the final netlist's equivalence with the
RTL, the timed rate switch and the proof against 1.3.1 with its planted case.


4. r54: first release run
=========================

The first release run planted the release faults into copies of the project
taken at its start, before commit 6627932. The clean copy of the idle power
fault then failed on the power breakdown as r53's own checks had, so the
faults check ended in error:

.. code-block:: text

   PASS  goals        10 of 10 items passed, 0 s
   ERROR faults       11 of 12 items passed, 2338 s
           error idle_power: the command fails without the fault: make: *** [signoff/checks.mk:139: power-ratio] Error 1
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF FAIL tdic (not signed off): 31 passed; failed: faults; not applicable: rebuilt, levels

The other eleven faults were caught, the new spare_revision_pair among them,
and the lock and record checks passed. The run was made again as r57.

5. r55: hand-off
================

The hand-off ran in the same build after a fast-forward to commit 3489908,
which adds the sign-off figures of r53 and changes no input of the views. It
printed ``119 passed, 0 failed`` for the views and ``21 passed, 0 failed`` for
the planted view faults, and:

.. code-block:: text

   lef compare: PASS, header, obstructions and all 355 pins equal but for their antenna figures (pin order aside); the antenna figures differ on 335 pins

The views lie within 0.012 ns (rate modes) and 0.015 ns (scan modes) of the
flat block. Their flat timing gives 2.84 ns of latest insertion in func_hr and
2.67 ns in func_fr at slow from an edge of zero slew, beside the clock report's
2.852 and 2.682 ns with the driving cell's slew. ``make handoff-note
HANDOFF_LAYOUT_RUN=r53 HANDOFF_RUN=r55`` regenerated the tables of the
integration note.

The antenna figures of a pin in a LEF follow the wiring behind it, so a layout
routed anew has new ones. A first hand-off on the same layout compared them
too and failed on 335 pins; the comparison now leaves them out and holds every
other line of each pin (commit bee137e).

6. r56: the kit's extra DRC rules
=================================

The drc check alone with the kit's extra rules ran on the development build of
layout L11 after the repair of f562e0e, from 15:14 to 16:59 UTC beside r53
to r55, since its final DEF has the sha256 of r53 (1ca860216f50) and its GDS
was found equal to r53's in cells and shapes. It ran 862 KLayout rules, as on
the 1.3 and 1.3.1 GDS, and found no marker in 6,318 s:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 6318 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_2048x64_c2_bm_bist (the kit's)
           note: density was not checked

The verdict is SIGNOFF PARTIAL, since only drc ran.

7. r57: release run
===================

The release run was made again from 16:59 to 17:52 UTC after a fast-forward of
the clone to commit 8e4d30e, which holds the power breakdown's fix:

.. code-block:: text

   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       12 of 12 items passed, 1837 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS tdic: 32 passed; not applicable: rebuilt, levels

Every planted release fault was caught: the timed rate switch's short pulse,
the clock report's insertion, skew and short phase, idle power, the TopMetal2
shape, the strict antenna rule, the scan clock bypass, the missing reset, the
stitch done twice, the removed spare group and the revision pair of equal
polarity. The lock check found the locked files equal, and the record check
found the figures of r53.

8. CI
=====

``.ci/run`` in a fresh clone with ``HOME`` empty passed all 11 steps at commit
6ef4229 in 20 minutes and again at commit 8e4d30e, after the changes to the
routed repair, the LEF comparison and the power breakdown, in 19 minutes:

.. code-block:: text

   PASS unit              94 s
   PASS model              1 s
   PASS fold               8 s
   PASS function         737 s
   PASS flow              56 s
   PASS flow-plant         8 s
   PASS equivalence       25 s
   PASS early            108 s
   PASS xprop              1 s
   PASS scan              66 s
   PASS scan-spare         6 s

   11 passed, 0 failed

The commits after 8e4d30e change records and documents only.

9. Not run
==========

The own checks of r52 were stopped once its sign-off had failed. The kit's
extra DRC rules ran on the development build of L11 with the repair of
f562e0e (run r56), whose final DEF has r53's sha256 and whose GDS holds the
same cells and shapes, not on the GDS file of r53 itself. Not run: the kit's
density rules, the merged checks of a top with this GDS, flat timing of the
block inside a top and the SoC grid's share of the drop. The rate switch
enable's margin of +74 ps in the scan modes was not improved, since that needs
a new layout.
