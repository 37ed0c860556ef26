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
was ``make timed-rateswitch``, which took 47 s from an empty build folder. The
bench ran with ``+output_window_ns=5.592``, half the 11.186 ns period less one
1 ps time step, so that a core output change is accepted after its core edge
but never at the falling edge where the bench samples it.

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

The bench ends in BENCH PASS at both corners. It checked 1,248 output beats
against its model, accepted 1,329 beats on each branch with no cell lost, and
found 765 pairs within 10 core cycles. The outputs change 3.332 to 4.972 ns
after the core edge at the slow corner and 1.360 to 1.917 ns at the fast one,
so the latest change is 0.620 ns inside the window.

.. code-block:: text

   rate switch: core outputs changed 3.332 to 4.972 ns after a core edge, window 5.592 ns
   latency: 765 pairs checked, 10 to 10 core cycles
   1248 outputs checked, 1329 and 1329 beats accepted, 5007 core cycles
   BENCH PASS

The first version of this run kept the bench's exact core edge rule, which
holds with zero delays only. The bench then ended in BENCH FAIL, and the check
passed only because its error total equalled the off-edge changes that the
probes counted separately, plus one error for two changes of one output word
0.001 ns apart. A bench error of any other kind that replaced one of those
would have gone unseen. The rule now takes the window, the probes no longer
repeat it, and the check requires BENCH PASS and a zero exit status. The
spacing check takes the core edge that each change follows, so the bits of one
word that settle at different times count as one change. The figures before
and after the change are given below.

=============================================  ============  ============  ============  ============
Figure                                         before slow   before fast   after slow    after fast
=============================================  ============  ============  ============  ============
bench verdict                                  BENCH FAIL    BENCH FAIL    BENCH PASS    BENCH PASS
bench errors                                   10,019        9,619         0             0
off-edge output changes                        10,018        9,618         --            --
changes outside the window                     --            --            0             0
closest output changes, ns (bench)             0.001         0.001         22.372        22.372
timing check violations after the release      0             0             0             0
=============================================  ============  ============  ============  ============

The window was seen to fail the bench. With ``+output_window_ns=3.000`` at the
slow corner, below the earliest change of 3.332 ns, the bench counted 10,018
errors and the check failed.

.. code-block:: text

   timed-rateswitch: slow FAIL BENCH FAIL 10018 errors in test rateswitch
   timed-rateswitch: slow FAIL the simulation exited with 1
   timed-rateswitch: slow FAIL core output changed 3.812 ns after a CLK_FR edge, window 3.000 ns

The input delays were needed. A trial at the slow corner without them, made
before the window was added, took the inputs one cycle early at the input
registers, and the bench failed on its model as well as on the edge rule.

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

After the window was added, the fault was applied again to a copy of the
checkout and ``make timed-rateswitch`` was run on it. Both corners failed with
the same phase figures. The bench itself passed under the fault, with outputs
3.702 to 5.353 ns after the edge at the slow corner and 1.808 to 2.368 ns at
the fast one, so the fault is caught by the phase probes alone. The faults
check of the sign-off command was not run again.

.. code-block:: text

   timed-rateswitch: slow  switch high 5.217 low 5.931  gates high 5.189 (in0) low 5.879 (bank7)  outputs 3.702 to 5.353 ns  FAIL
   timed-rateswitch: fast  switch high 5.140 low 6.027  gates high 5.128 (in0) low 6.008 (bank7)  outputs 1.808 to 2.368 ns  FAIL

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
loads is in the simulation but not in the measured phase. The window holds
core outputs to the bench's own sampling point, not to the 5.6 ns output
delay of the port budget. The ready outputs, ``out_valid`` and ``out_phase``
are read only at the falling edge where the bench samples them.
