.. ============================================================================
.. r44_monitor_irq_signoff.rst : make signoff of release 1.3.1
.. ============================================================================

=====================================================
r44: make signoff of release 1.3.1 from a fresh clone
=====================================================

1. Run
======

Run r44 is ``make signoff THREADS=12 SIGNOFF_ARGS=--record`` in a fresh
clone of commit 2a47273 with an empty ``build/`` link, in an environment of
``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE`` alone. It started at
05:51 UTC. Two earlier starts of the same run were stopped within minutes, for
the fixes of commits 8ed6cf1 (the unread Q_N net), 574e019 (the RTL proof in
the own checks) and 2a47273 (the planted clock-wire fault), and left nothing
behind.

.. table:: Steps of run r44

   ===================================================  ====================================================
   Step                                                 Result
   ===================================================  ====================================================
   1.3 layout, synthesis to GDS                         final DEF sha256 bb07aac88400, that of r38
   base digest                                          ``base digest: PASS (395740 components equal)``
   patched synthesis, change, route, final              cone check PASS, 73 nets spliced, final DEF sha256
                                                        4bc81922f782, that of run r43
   sign-off of 1.3 (``signoff/tdic.toml``)              SIGNOFF PASS, 31 checks
   own checks of 1.3                                    own checks: PASS
   sign-off of 1.3.1 (``signoff/tdic_mon_irq.toml``)    SIGNOFF PASS, 30 checks, finished at 08:06 UTC
   own checks of 1.3.1                                  still running when this record was written
   ===================================================  ====================================================

2. Release 1.3
==============

The rebuilt 1.3 layout equals r38's to the byte, and its sign-off and own
checks gave r38's figures: setup +0.728 ns and hold +0.103 ns, insertion
2.967 ns and shortest phase 5.538 ns at slow against 2.985 and 5.532 ns,
load-window power 30.082 mW (0.767 of 39.222 mW) and idle 7.1%, no TopMetal2
shape, strict antenna rules PASS, spare report PASS (190.7 um), scan shift
24 passed, four-state reset 11 passed, final netlist EQUIVALENT, and the timed
rate switch PASS (outputs 4.646 ns at slow).

3. Release 1.3.1
================

The sign-off command passed 30 checks and recorded 22 figures in
``runs/signoff.csv`` under ``tdic_mon_irq``. Lines of its report:

::

   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        17 of 17 items passed, 391 s
   PASS  equiv        6 of 6 items passed, 378 s
   PASS  frozen       4 of 4 items passed, 510 s
   PASS  mutants      2 of 2 items passed, 1492 s
   PASS  drc          3 of 3 items passed, 1752 s
   PASS  lvs          10 of 10 items passed, 1837 s
   PASS  goals        15 of 15 items passed, 0 s
   SIGNOFF PASS tdic_mon_irq: 30 passed; not applicable: rebuilt, levels, faults, record

.. table:: Figures of release 1.3.1 in run r44 against release 1.3 in run r38

   ===========================================  ==================  ==================
   Figure                                       1.3 (r38)           1.3.1 (r44)
   ===========================================  ==================  ==================
   setup, func_fr at slow                       +0.728 ns           +0.728 ns
   setup, func_hr at slow                       +2.093 ns           +2.095 ns
   hold, each mode at fast                      +0.103 ns           +0.103 ns
   cells added, removed, resized, moved         --                  2, 4, 0, 0
   nets rerouted                                --                  75
   placed cells                                 53,030              53,030
   static drop, VDD                             0.085 %             0.085 %
   mutants, all and control                     93.3 %, 85 %        93.3 %, 85 %
   lines and branches covered                   99.54 %, 99.60 %    99.54 %, 99.60 %
   ===========================================  ==================  ==================

The faults check was not applicable, since every fault of the change's
configuration runs with ``--release`` only. The release runs of both
configurations and the hand-off views were not run in this session, and the
own checks of 1.3.1 had not finished when this record was written.
