.. ============================================================================
.. r15_timed_rateswitch.rst : rate switch on the routed netlist with delays
.. ============================================================================

===================================================
r15: rate switch on the routed netlist with delays
===================================================

1. Run
======

The bench's rateswitch run (seed 10, eight switches between full and half
rate under diversity traffic) was simulated on the final routed netlist with
the kit's cell and SRAM models and the delays of the routed layout. The SDF
of each corner was written from the final database with the extracted SPEF,
scaled to the slow (1.12) and fast (0.88) capacitance as for the hand-off
views. A second SDF delays every branch and AHB input by the mean clock
arrival at the registers (2.242 ns for CLK_FR and 1.135 ns for HCLK at the
slow corner, 0.950 ns and 0.471 ns at the fast one), which is where the port
budgets place the neighbours' clock. Probes on the rate switch output and on
the 19 root gates measured every phase from the first edge after the core
reset release, at 126.775 ns, to the end of the run at 60.7 us. The command
was ``make timed-rateswitch``, which took 50 s from an empty build folder.

.. code-block:: text

   timed-rateswitch: slow  switch high 5.598 low 5.561  gates high 5.570 (in0) low 5.509 (bank7)  outputs 3.332 to 4.972 ns  PASS
   timed-rateswitch: fast  switch high 5.591 low 5.579  gates high 5.579 (in0) low 5.560 (bank7)  outputs 1.360 to 1.917 ns  PASS

2. Shortest phases
==================

The shortest high and low phase at each point are shown below, in ns. Every
one is above the 5.5 ns target. The shortest is the low phase of the bank 7
root gate at the slow corner, 9 ps above the target, against 5.505 ns at the
registers in the clock report of the same layout (func_fr, slow).

=======================  ========  ========  ========  ========
Point                    slow      slow      fast      fast
                         high      low       high      low
=======================  ========  ========  ========  ========
``u_clocks/u_sw_or``     5.598     5.561     5.591     5.579
``u_gate_in0``           5.570     5.589     5.579     5.591
``u_gate_in1``           5.582     5.577     5.583     5.587
``u_gate_lookup``        5.627     5.532     5.601     5.569
``u_gate_arb``           5.631     5.528     5.603     5.567
``u_gate_bank0``         5.605     5.554     5.592     5.578
``u_gate_bank1``         5.610     5.549     5.592     5.578
``u_gate_bank2``         5.608     5.551     5.593     5.577
``u_gate_bank3``         5.632     5.554     5.608     5.578
``u_gate_bank4``         5.658     5.528     5.619     5.567
``u_gate_bank5``         5.644     5.515     5.608     5.562
``u_gate_bank6``         5.645     5.514     5.608     5.562
``u_gate_bank7``         5.650     5.509     5.610     5.560
``u_gate_bank8``         5.667     5.519     5.622     5.564
``u_gate_bank9``         5.666     5.520     5.622     5.564
``u_gate_col``           5.632     5.527     5.603     5.567
``u_gate_comb``          5.609     5.550     5.595     5.575
``u_gate_out``           5.637     5.522     5.605     5.565
``u_gate_mon0``          5.588     5.571     5.587     5.583
``u_gate_mon1``          5.584     5.575     5.585     5.585
=======================  ========  ========  ========  ========

3. Bench checks
===============

At both corners the bench checked 1,248 output beats against its model,
accepted 1,329 beats on each branch with no cell lost, and found 765 pairs
within 10 core cycles. It still ends in BENCH FAIL, because its rule that
core outputs change exactly on a core edge holds with zero delays only. On
the routed netlist the outputs change 3.33 to 4.97 ns after the edge at the
slow corner and 1.36 to 1.92 ns at the fast one. The probes repeat that rule
and count its failures, and hold each change instead to the half period
after a core edge, before the bench samples it. The bench's error totals
equal those counts, so no other bench check failed.

==============================================  ==========  ==========
Figure                                          slow        fast
==============================================  ==========  ==========
bench errors                                    10,019      9,619
off-edge output changes counted by the probes   10,018      9,618
outputs changed 0.001 ns apart (one error)      1           1
changes outside the half period                 0           0
timing check violations after the release       0           0
==============================================  ==========  ==========

The input delays were needed. A trial at the slow corner without them took
the inputs one cycle early at the input registers, and the bench failed on
its model as well as on the edge rule.

.. code-block:: text

   timed-rateswitch: slow FAIL the bench counts 23 errors, of which 11 are off-edge output changes
   timed-rateswitch: slow FAIL output class 25: tag 149, expected 198 (output 0 of the class)
   timed-rateswitch: slow FAIL rate switch under traffic: IRQ_STATUS 0000007c, expected 00000000

4. Fault
========

The planted fault of the sign-off configuration makes the switch OR of the
written SDF rise 0.5 ns late. The check then failed at both corners, with
5,002 high phases under the target at the switch output (shortest 5.217 ns
slow, 5.140 ns fast) and at every root gate. The sign-off command's faults
check passed on it with a copy of the configuration that leaves out
``release = true``, because a release run cannot be limited to one check.

5. Not checked
==============

The simulator took every cell, path, wire and timing check of the SDF except
the wires to the router's antenna diodes, which are not in the netlist, and
the SRAM's unused BIST clock arcs. Ten negative timing check limits were
reported as infeasible and were not traced. Timing checks only report, and
metastability is not modelled. Before the reset release 13 (slow) and 305
(fast) violations were counted while the start-up unknowns settled. Each
corner is a single value per arc, without on-chip variation, clock jitter or
crosstalk. The typical corner, other seeds and the scan modes were not run.
The probes read cell output pins, so the wire from each probed pin to its
loads is in the simulation but not in the measured phase. The bench's edge
rule stays failing on a timed netlist and is listed here as a miss of the
bench, not changed.
