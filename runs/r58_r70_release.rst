.. ============================================================================
.. r58_r70_release.rst : development layouts, sign-off, release run and hand-off of 1.5
.. ============================================================================

==========================================================================
r58 to r70: development layouts, sign-off, release run and hand-off of 1.5
==========================================================================

1. Runs
=======

Each fresh build was ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a
fresh clone with an empty ``build/`` link, in an environment of ``PATH``,
``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE`` alone with ``HOME`` empty.
Development runs used the checkout's own build. The RTL of 39b0b77 is the
first 1.5 RTL, with the three mends of release 1.4's faults; the RTL of
aafe90d adds the read turn change and is the released RTL.

.. table:: Runs of this record

   =====  ========  ==============================================================  =====================
   Run    Commit    Command                                                         Verdict
   =====  ========  ==============================================================  =====================
   r58    7820f82   ``make signoff`` in the checkout's build, first 1.5 RTL         bench 17 of 17;
                                                                                    timing read in part
   r59    7820f82   ``make signoff`` in a fresh clone, first 1.5 RTL                SIGNOFF PASS, 31
                                                                                    checks; own checks
                                                                                    FAIL, spare distance
   r60    9edd097   routed repair again in the checkout's build                     spare distance 191.5
                                                                                    um
   r61    9edd097   ``make signoff`` in a fresh clone, first 1.5 RTL                SIGNOFF PASS, 31
                                                                                    checks; own checks
                                                                                    PASS
   r62    0341904   ``signoff run signoff/tdic.toml --release`` on the build of     SIGNOFF PASS, 32
                    r61                                                             checks
   r63    0341904   ``make handoff`` and ``make handoff-faults``, checkout's build  119 checks and 21
                                                                                    faults pass
   r64    9edd097   ``make drc-extra THREADS=4``, checkout's build                  no marker
   r65    aafe90d   ``make final`` and ``make clock-report``, checkout's build,     clock report FAIL,
                    released RTL laid out anew                                      skew; not kept
   r66    9e2203b   ``make final`` and the own clock, spare and equivalence         pass
                    checks, checkout's build, routed base with the read turn
                    change
   r67    5e78955   ``make signoff`` in a fresh clone, released RTL                 SIGNOFF PASS, 31
                                                                                    checks; own checks
                                                                                    PASS
   r68    2524c2a   ``signoff run signoff/tdic.toml --release -j 8`` on the build   SIGNOFF PASS, 32 checks, 12 faults caught
                    of r67
   r69    5e78955   ``make handoff HANDOFF_THREADS=3`` and ``make handoff-faults``  119 checks and 21
                    in the checkout's build, whose DEF equals r67's                 faults pass
   r70    5e78955   ``make drc-extra THREADS=4`` in the checkout's build            no marker
   =====  ========  ==============================================================  =====================

Runs r58 to r64 were made on the first 1.5 RTL, and their layout is not the
release. Their results are kept here because r59 and r60 decided the port
buffer placement of the routed repair, and r61 is the routed base that the
release is built on.

2. r58 to r64: the first 1.5 RTL
================================

Run r58 was the first layout of the first 1.5 RTL in the checkout's build.
The locked testbench passed its 17 runs on the mended RTL, and its timing was
read only in part.

The fresh build r59 gave SIGNOFF PASS with 31 checks, but the own checks
failed on the spare distance rule: the routed repair had restored the input
buffers of ``br0_valid`` and ``br1_valid`` beside their west-edge pins, and
``eco_port_buf18876`` lay 376.2 um from the nearest spare group against the
200 um rule. Commit 9edd097 places a restored data input buffer at the gate
that it drives, while a clock input's buffer stays at its pin. In r60 the
routed repair was run again in the checkout's build: 191.5 um, insertion
2.817 ns in func_hr at slow, shortest phase 5.539 ns. A first try that moved
the clock port buffers as well gave 2.750 ns of insertion and was not kept,
since a clock input's buffer belongs beside its pin.

The fresh build r61 (80 minutes) gave SIGNOFF PASS with 31 checks and its own
checks passed: setup +0.766 ns in func_fr, +1.953 ns in func_hr and +0.749 ns
in the scan modes at slow, hold +0.106 ns at fast, 53,201 placed cells,
power 29.353 mW (0.748 of 1.1) with 7.2% idle, 125 spare groups at 191.5 um,
IR drop 0.087%, mutants 28 of 30 and 16 of 20 in control logic, and ``scan_en``
at +8.27 ns in scan_capture. The release run r62 on its build gave SIGNOFF
PASS with 32 checks, all twelve faults caught in 2,939 s and the record 24 of
24. The hand-off r63 passed 119 view checks and 21 view faults, with the LEF
equal to the 1.3 abstract but for the antenna figures of 335 pins, and its
planted case, ``scan_en`` not held in scan_shift, gave 117 passed and 2
failed. The kit's extra DRC rules found no marker on its GDS in 8,278 s (r64).

Release 1.5 then took one more change of the lookup: the read turn that a
refused branch 1 read earns outlived a refused beat that was written in a
pair with branch 0's beat of its class, so branch 1 went first at the next
meeting of two reads (commit aafe90d, design review finding F9). The layout
of r61 is therefore not the release.

3. r65: the released RTL laid out anew
======================================

``make final`` of the released RTL in the checkout's build took 5 minutes.
Its timing was near r61's (+0.892 ns of setup in func_fr at slow, +0.107 ns of
hold), but the clock report failed:

.. code-block:: text

   func_fr   slow      8261     10   2.772    0.457    5.554   5.530  PASS
   func_hr   slow      8261     10   2.958    0.642    5.523   5.604  FAIL skew
   Goal at slow: insertion 2.958 ns against 2.900 ns  FAIL
   Goal at slow: shortest phase 5.523 ns against 5.535 ns  FAIL

The one-gate change moved synthesis and with it the whole placement. Grouped
by root gate, every subtree's latest sink came out about 0.15 ns later than in
r61, and the latest sink lay in bank 6's capture register, whose root gate
hangs on root buffer 1, which the tree builder had put behind three buffers
of its own on the root net, with long Metal5 wires from the gate to the bank.
The layout was not kept, and no setting was changed to chase it: the change
was made on the routed base of r61 instead (section 4).

4. r66: the routed base with the read turn change
=================================================

Commit 9e2203b synthesizes the base RTL (the released RTL with
``flow/turn_change.patch`` taken back), which gave the synthesized netlist of
r61 byte for byte; the stages through routing then gave r61's databases
(``4_cts.odb`` and ``5_route.odb`` equal in sha256). The routed repair makes
the change (``flow/turn_change.tcl``):

.. code-block:: text

   ECO before: func_fr setup 0.771 hold 0.064 func_hr setup 2.490 hold 0.046 scan_shift setup 0.986 hold 0.084 scan_capture setup 0.986 hold 0.084
   turn_change: u_lookup/turn_keep sg13g2_nor2b_1 A=net12728 B_N=u_lookup/_07431_ Y=u_lookup/turn_next -> u_lookup/turn1$_DFF_PN0_/D at (1861920,1277640)
   ECO after: func_fr setup 0.773 hold 0.108 func_hr setup 2.111 hold 0.108 scan_shift setup 1.015 hold 0.108 scan_capture setup 1.015 hold 0.108

r61's routed repair ended at ``func_fr setup 0.772``, and the clock report
gave r61's figures to the picosecond, since the tree is the base's. The
spare report passed at 191.5 um. ``make equivalence-change`` (the
synthesized base with the change) and ``make equivalence-netlist`` (the final
netlist) proved both equal to the released RTL in 88 and 94 s. The same proof
of the base's synthesized netlist without the change against the released
RTL ended with no answer after 528 s (exit 2) and so failed, as it must.

5. r67: sign-off of 1.5
=======================

Run r67 took 77 minutes from a fresh clone of commit 5e78955:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 186 s
   PASS  frozen       3 of 3 items passed, 296 s
   PASS  electrical   37 of 37 items passed, 768 s
   PASS  slack        84 of 84 items passed, 771 s
   PASS  rtl          7 of 7 items passed, 838 s
   PASS  lvs          10 of 10 items passed, 1250 s
   PASS  drc          3 of 3 items passed, 1282 s
   PASS  ir           2 of 2 items passed, 1427 s
   PASS  mutants      2 of 2 items passed, 1633 s
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF PASS tdic: 31 passed; not applicable: rebuilt, levels, record

The sign-off read ``1_2_yosys_change.v`` as the synthesized netlist, and the
equiv and rtl checks proved the final netlist equal to it and to the released
RTL. Setup was +0.768 ns in func_fr, +1.953 ns in func_hr and +0.749 ns in
the scan modes at slow, hold +0.106 ns at fast in every mode. Placed cells
were 53,203 and synthesized cells 37,625, IR drop 0.087% (1.05 mV), coverage
99.55% of lines and 99.61% of branches, and the mutant draw caught 28 of 30
and 16 of 20 in control logic, with the survivors of r59 and r61. The
``scan_en`` paths in scan_capture at slow had +8.266 ns of slack (r61:
+8.266 ns). The own checks printed:

.. code-block:: text

   func_fr   slow      8261     10   2.637    0.262    5.573   5.539  PASS
   func_hr   slow      8261     10   2.817    0.442    5.547   5.610  PASS
   Goal at slow: insertion 2.817 ns against 2.900 ns  PASS
   Goal at slow: shortest phase 5.539 ns against 5.535 ns  PASS
   idle / load standard-cell power 7.2% against 15%  PASS
   load standard-cell power 29.356 mW, 0.748 of the baseline 39.222 mW against 0.85  PASS
   antenna-strict: PASS
   PASS  distance   largest 191.5 um (rebuffer12063) over 51093 logic cells, limit 200 um
   PASS  revision   16 of 16 pairs in order for MAJOR 0x01, MINOR 0x02
   chain 7  length  175  first bit out at shift  175  flush pass  load pass (0)  unload pass (0)
   timed-rateswitch: slow  switch high 5.572 low 5.583  gates high 5.562 (bank6) low 5.557 (arb_regs)  outputs 3.322 to 4.258 ns  PASS
   eqcheck: netlist exit 0 after 95 s
   eq-fold: PASS against release 1.3.1 after 3 s
   own checks: PASS

The chains are 1,373 flops (six), 8 and 175. The final DEF, netlist and
database of r67 equal those of the checkout's build in sha256, and their GDS
files hold the same 227 cells and shapes (a KLayout layout comparison; the
files differ in their time stamps).

6. r68: release run
===================

The release run ran from 18:07 to 19:16 UTC on the build of r67 after a
fast-forward of the clone to commit 2524c2a, which adds the sign-off figures
of r67 and changes no input of the flow:

.. code-block:: text

   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       12 of 12 items passed, 2650 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS tdic: 32 passed; not applicable: rebuilt, levels

Every planted fault was caught, among them the reset fault planted in the
base's synthesized netlist, which the four-state reset check reads, and the
record check found the run's figures within 2% of ``runs/signoff.csv``.

7. r69: hand-off
================

The hand-off ran in the checkout's build, whose final DEF, netlist and GDS
equal r67's as above, from 16:49 to 17:06 UTC beside r67. It printed
``119 passed, 0 failed`` for the views and ``21 passed, 0 failed`` for the
planted view faults, and:

.. code-block:: text

   lef compare: PASS, header, obstructions and all 355 pins equal but for their antenna figures (pin order aside); the antenna figures differ on 335 pins

The largest difference between the views and the flat block is 0.016 ns.
``make handoff-note HANDOFF_LAYOUT_RUN=r67 HANDOFF_RUN=r69`` regenerated the
tables of the integration note; against r61 and r63, one AHB hold
requirement and one ready output moved by 1 ps.

8. r70: the kit's extra DRC rules
=================================

The drc check alone with the kit's extra rules ran on the checkout's build,
whose GDS holds the cells and shapes of r67's, from 16:49 to 18:48 UTC beside
r67 to r69. It ran 862 KLayout rules, as on the earlier GDS, and found no
marker in 7,046 s:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 7046 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_2048x64_c2_bm_bist (the kit's)
           note: density was not checked

The verdict is SIGNOFF PARTIAL, since only drc ran.

9. CI
=====

``.ci/run`` ran in a fresh clone of commit 5b8289e with an empty ``HOME`` and
an empty build folder from 18:00 UTC and passed its 12 steps in 22 minutes 48
seconds:

.. code-block:: text

   PASS unit             134 s
   PASS function         838 s
   PASS flow              68 s
   PASS equivalence       30 s
   PASS change            85 s
   PASS scan              78 s
   12 passed, 0 failed

The step ``change`` is new: it proves the synthesized base with the read turn
change equal to the RTL. An earlier CI of commit 0e2ef90, before the change,
passed its 11 steps in about 25 minutes.
