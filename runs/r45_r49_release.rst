.. ============================================================================
.. r45_r49_release.rst : own checks, release runs and hand-off of 1.3.1
.. ============================================================================

=====================================================================
r45 to r49: own checks, release runs, hand-off and extra DRC of 1.3.1
=====================================================================

1. Runs
=======

Run r44 was ``make signoff THREADS=12 SIGNOFF_ARGS=--record`` in a fresh clone
of commit 2a47273 with an empty ``build/`` link. It built release 1.3, checked
its digest, made the 1.3.1 change and gave SIGNOFF PASS for both
configurations and PASS for the own checks of 1.3, and it was stopped by the
end of the session while the own checks of 1.3.1 ran their strict antenna
check. The runs of this record went on in the same clone and build folder,
with the same environment (``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and
``PYTHON_EXE`` alone, ``HOME`` empty). The clone was first brought to commit
c9f9cfc, whose changes from 2a47273 are the hand-off target's mended
prerequisites, documents and run records. Later commits added the target
``make drc-extra-mon-irq`` with its configuration and documents only. Every
stage of the flow is keyed to the content of its inputs, and none was run
again: the final DEFs keep the sha256 of r44 (1.3 bb07aac88400, 1.3.1
4bc81922f782).

.. table:: Runs of this record, each on the build of r44

   =====  ========  ==============================================================  =====================
   Run    Commit    Command                                                         Verdict
   =====  ========  ==============================================================  =====================
   r45    c9f9cfc   ``make signoff-own-mon-irq THREADS=12``                         own checks of 1.3.1:
                                                                                    PASS
   r46    c9f9cfc   ``signoff run signoff/tdic.toml --release -j 8``                SIGNOFF PASS, 32
                                                                                    checks
   r47    e4df5e2   ``signoff run signoff/tdic_mon_irq.toml --release -j 8``        SIGNOFF PASS, 32
                                                                                    checks
   r48    3a16151   ``make handoff THREADS=4`` and ``make handoff-faults``          119 checks and
                                                                                    21 faults pass
   r49    3a16151   ``make drc-extra-mon-irq THREADS=4``                            862 rules, no
                                                                                    marker
   =====  ========  ==============================================================  =====================

Runs r45, r46, r48 and r49 went side by side, r47 after r46, since only one
whole sign-off runs at a time.

2. r45: own checks of 1.3.1
===========================

The own checks of the 1.3.1 layout ran from 09:08 to 10:11 UTC and ended with
``own checks of 1.3.1: PASS``. Their figures are those that run r43 gave on
the same layout, which the README took from it.

.. table:: Own checks of release 1.3.1 in run r45

   ==================================  ===============================================================
   Check                               Result
   ==================================  ===============================================================
   clock report, slow                  insertion 2.967 ns (func_hr) against 2.985 ns, +0 ps; shortest
                                       phase 5.540 ns against 5.532 ns, +2 ps; skew 0.368 and 0.494 ns
   power, typical                      load window 30.091 mW, 0.767 of 39.222 mW; idle 7.2%
   TopMetal2, strict antenna rules     no shape above TopMetal1; 31 rules, 0 markers
   spare report with the change list   24 of 24 listed spares as listed, 190.7 um to a group with a free
                                       logic cell, 16 revision pairs with 2 listed as moved
   scan shift                          chain 7 at 175 with the four listed flops, the other chains at
                                       their 1.3 lengths; 24 passed, 0 failed
   four-state reset                    11 passed, 0 failed
   final netlist against patched RTL   EQUIVALENT
   timed rate switch                   gates' shortest phase 5.538 ns, outputs 4.648 ns after the edge,
                                       slow
   clock wiring, mask list             4,204 clock nets equal and 4 listed nets changed; Metal2 to
                                       TopMetal1 and Via1 to TopVia1 changed
   planted cases                       scan trace (unlisted spare, moved flop), spare report (a listed
                                       spare off its net), base digest, clock wiring, mask list (one
                                       Activ shape): each caught
   RTL proof against 1.3               files, register file and crossing unit PASS; planted leak caught
   ==================================  ===============================================================

The spare flip-flop of group 56 sits in chain 7 after the MON0 result
synchronizer's last stage, as the change script chose it, and the crossings
check of r44 passed with it.

3. r46: release run of 1.3
==========================

The release run of ``signoff/tdic.toml`` read the build of r44 (``-j 8``,
from 09:08 to 10:40 UTC, beside r45, r48 and r49). It planted the
configuration's eleven faults and each was caught with the line its entry
requires, as in r39. The lock check found the locked files unchanged, and the
record check compared the 24 figures with the ``runs/signoff.csv`` rows that
r44 wrote. It printed:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 14 s
   PASS  structure    7 of 7 items passed, 34 s
   PASS  bench        17 of 17 items passed, 224 s
   PASS  crossings    18 of 18 items passed, 334 s
   PASS  frozen       3 of 3 items passed, 414 s
   PASS  grid         7 of 7 items passed, 552 s
   PASS  antenna      1 of 1 items passed, 584 s
   PASS  placement    3 of 3 items passed, 610 s
   PASS  coverage     3 of 3 items passed, 632 s
   PASS  equiv        6 of 6 items passed, 902 s
   PASS  parasitics   3 of 3 items passed, 926 s
   PASS  electrical   37 of 37 items passed, 936 s
   PASS  slack        84 of 84 items passed, 999 s
   PASS  macros       7 of 7 items passed, 1007 s
   PASS  corners      18 of 18 items passed, 1016 s
   PASS  rtl          7 of 7 items passed, 1071 s
   PASS  power        4 of 4 items passed, 1128 s
   PASS  routing      6 of 6 items passed, 1188 s
   PASS  ir           2 of 2 items passed, 1466 s
   PASS  gatesim      24 of 24 items passed, 1603 s
   PASS  exceptions   3 of 3 items passed, 1609 s
   PASS  clocks       29 of 29 items passed, 1610 s
   PASS  constrained  33 of 33 items passed, 1610 s
   PASS  sdc          40 of 40 items passed, 1612 s
   PASS  lvs          10 of 10 items passed, 1744 s
   PASS  drc          3 of 3 items passed, 1811 s
   PASS  mutants      2 of 2 items passed, 1950 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       11 of 11 items passed, 3568 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS tdic: 32 passed; not applicable: rebuilt, levels

4. r47: release run of 1.3.1
============================

The release run of ``signoff/tdic_mon_irq.toml`` read the same build
(``-j 8``, from 10:50 to 11:27 UTC, after r46). Each of the change's six
planted faults was caught with the line its entry requires, the lock check
found the locked files unchanged, and the record check compared the 24
figures with the ``tdic_mon_irq`` rows of ``runs/signoff.csv`` that r44 wrote.
It printed:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 15 s
   PASS  structure    7 of 7 items passed, 38 s
   PASS  antenna      1 of 1 items passed, 298 s
   PASS  crossings    18 of 18 items passed, 327 s
   PASS  equiv        6 of 6 items passed, 615 s
   PASS  bench        17 of 17 items passed, 616 s
   PASS  frozen       4 of 4 items passed, 625 s
   PASS  grid         7 of 7 items passed, 630 s
   PASS  placement    3 of 3 items passed, 742 s
   PASS  parasitics   3 of 3 items passed, 921 s
   PASS  electrical   37 of 37 items passed, 922 s
   PASS  slack        84 of 84 items passed, 985 s
   PASS  corners      18 of 18 items passed, 994 s
   PASS  coverage     3 of 3 items passed, 1005 s
   PASS  macros       7 of 7 items passed, 1076 s
   PASS  routing      6 of 6 items passed, 1326 s
   PASS  rtl          7 of 7 items passed, 1359 s
   PASS  clocks       29 of 29 items passed, 1499 s
   PASS  exceptions   3 of 3 items passed, 1499 s
   PASS  constrained  33 of 33 items passed, 1500 s
   PASS  sdc          40 of 40 items passed, 1501 s
   PASS  power        4 of 4 items passed, 1524 s
   PASS  gatesim      24 of 24 items passed, 1613 s
   PASS  ir           2 of 2 items passed, 1705 s
   PASS  lvs          10 of 10 items passed, 1705 s
   PASS  mutants      2 of 2 items passed, 1953 s
   PASS  drc          3 of 3 items passed, 2055 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        15 of 15 items passed, 0 s
   PASS  faults       6 of 6 items passed, 144 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS tdic_mon_irq: 32 passed; not applicable: rebuilt, levels

The faults and the lines that caught them are listed below.

.. code-block:: text

   mon_irq_base_cell_moved       exit 1, 'base digest: FAIL'
   mon_irq_clock_wire_moved      exit 2, 'clock wiring: FAIL'
   mon_irq_revision_on_old_tie   exit 2, 'old tie still on'
   mon_irq_base_layer_shape      exit 2, 'mask list: FAIL'
   mon_irq_unlisted_spare        exit 2, 'reaches spare flop spare_g56_dff'
   mon_irq_chain_length          exit 2, 'length 175, expected 176'

As in r39 and r46, the command noted that the project folder is over 3 GB, so
the copies in which faults are planted lack the built files of over 1 MB that
a fault does not name (183 here, 129 in r46).


5. r48: hand-off views
======================

``make handoff`` wrote the views of the 1.3.1 layout into
``build/handoff-mon_irq/``: the GDS, LEF, netlist, SPEF of each corner, the
Liberty views of both rate modes at three corners and of scan_shift and
scan_capture at the slow and fast corners, and the SDC of the four modes.
Each view was written in a session of its own with one corner's libraries
loaded. It built the 1.3 LEF into ``build/handoff/`` and compared the two, and
``make handoff-faults`` planted the 21 view faults. The two ran from 09:48 to
10:08 UTC and printed:

.. code-block:: text

   119 passed, 0 failed
   lef compare: FAIL, 2 differences: pin ahb_irq differs; pin ahb_irq_planted differs
   lef compare: PASS, header, obstructions and all 355 pins equal (pin order aside)
   21 passed, 0 failed

The first comparison is the planted case, a copy of the LEF with one pin
renamed. The views' port timing and clock insertion lie within 0.019 ns of the
flat block in the rate modes and within 0.017 ns in the scan modes, against
0.025 ns, the figures of r43. ``make handoff-note HANDOFF_LAYOUT_RUN=r44
HANDOFF_RUN=r48`` then rewrote the generated tables of the integration note,
which changed in their run names alone.

6. r49: the kit's extra DRC rules on the 1.3.1 GDS
==================================================

The drc check alone ran with ``signoff/tdic_mon_irq_extra_drc.toml``, which
reads the 1.3.1 final GDS with the kit's extra rules, at ``-j 4`` from 09:10
to 11:51 UTC beside the other runs. It ran the kit's main and extra rules
together, 862 rules as in r41 on the 1.3 GDS, found no marker and took 9,692 s
(162 minutes). It printed:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 9692 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_2048x64_c2_bm_bist (the kit's)
           note: density was not checked
   SIGNOFF PARTIAL tdic-mon-irq-extra-drc (not signed off): 1 passed; not run: lock, design, ...

SIGNOFF PARTIAL is the verdict of a run with ``--only``. The whole runs r44
and r47 ran the main rules alone, as ``signoff/tdic_mon_irq.toml`` sets them,
so this run and theirs cover the kit's rules between them on the 1.3.1 GDS.

7. Not run
==========

The density rules were not run, since the block has no fill and the top adds
it. The merged DRC, LVS and antenna checks of a top with this GDS, flat timing
of the block inside a top and the SoC grid's share of the static drop were not
run, as for 1.3. ``.ci/run`` passed its 14 steps in a fresh clone of commit
e4df5e2 with ``HOME`` empty, from 10:29 to 11:08 UTC, beside these runs. The
commits after e4df5e2 add this record, the README and document updates and
the run table rows.
