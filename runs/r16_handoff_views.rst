.. ============================================================================
.. r16_handoff_views.rst : hand-off views checked against flat timing
.. ============================================================================

==============================================
r16: hand-off views against the flat block
==============================================

1. Run
======

The hand-off views were built from the routed layout of run r12
(``build/flow/results/ihp-sg13g2/tdic/base``) with ``make handoff`` and
``make handoff-faults``, now with the block SDC of scan_capture beside the
other three. Each Liberty view was then timed against the flat routed block
of its mode and corner. Both sessions start from an ideal edge at the clock
pin with no external delay and no clock uncertainty, and report the worst
setup and hold requirement of each input group, the latest and earliest
clock-to-output of each output group and the clock insertion of clk_fr and
hclk.

2. Cause and fix
================

The first comparison put every clock-to-output of the views 5% short of the
flat block at its latest and 5% long at its earliest, while the setup and
hold requirements agreed within 5 ps.

.. code-block:: text

   group out_out CLK_FR max 4.9953 out_data[22]     flat, func_fr slow
   group out_out CLK_FR max 4.7568 out_data[22]     view, no derate at the top

The view's early and late arcs to ``out_data[22]`` (4.66 and 4.67 ns in the
first table entry) differ by 4 ps where the flat block gives 4.24 and
5.00 ns.
The clock tree paths show the same factor (clk_fr 2.04 to 2.28 ns against a
flat 1.94 to 2.40 ns). The writer puts the block's derates into the check
arcs but leaves the delay arcs and clock tree paths nominal. The views were
kept as written, and the note now asks the top to derate the block's delay
arcs as its own cells (0.95 early, 1.05 late) and to apply no check derate.
The view's session does the same.

Two faults of the comparison itself were mended on the way. The flat clock
report adds a generated clock's source latency to a network latency that
already runs from the master's pin, which put CLK_HR at 2.44 to 2.95 ns at
the slow corner. A path report shows 2.54 ns to the latest sink, so the
script keeps the network part. The router's timer answered
``unset_input_delay`` with "no such delay is set" on the block SDC's port
delays, so both sessions run in the open timer. ``report_checks -from`` on a
branch input did not end in 30 minutes in the open timer, so each port group
is a path group.

The table below gives the latest and earliest clock-to-output of ``out_*``
in func_fr at the slow corner, before and after the derate of the top.

==============================  ========  ============  ===========
Figure                          Flat      View before   View after
==============================  ========  ============  ===========
latest clock to output (ns)     4.995     4.757         4.995
earliest clock to output (ns)   3.091     3.253         3.091
latest insertion, clk_fr (ns)   2.40      2.28          2.40
==============================  ========  ============  ===========

3. Result
=========

``make handoff`` ends with 80 checks passing, among them the 12 comparisons
of the six views. The largest of the 96 differences is 0.010 ns (latest
insertion of hclk at the slow corner), against a tolerance of 0.025 ns.

.. code-block:: text

   PASS  flat: tdic_func_fr_slow clock insertion within 0.025 ns of the flat block
         (4 figures, worst -0.0102 ns (latest clock insertion of hclk))
   PASS  sdc: tdic_scan_capture.sdc gives the sign-off constraints  (1090 constraints equal)
   80 passed, 0 failed

``make handoff-faults`` catches all 17 planted faults. The new one is a fast
view written with the slow libraries loaded as well. With the slow libraries
read first, the view came out equal to the true fast view, because the
libraries read last win, so the planted view reads them after the fast ones.

.. code-block:: text

   FAIL  flat: tdic_func_fr_fast port timing within 0.025 ns of the flat block
         (setup requirement of branch 0 inputs 1.258 against 0.462; ...)
   PASS  fault 'fast view written with the slow libraries loaded too' caught by
         'flat: tdic_func_fr_fast port timing'
   17 passed, 0 failed

4. Not checked
==============

The scan ports, the two resets and the ports that the mission modes hold
were not compared, and there is no view of either scan mode. The flat clock
report gives latencies to 0.01 ns only. The views were compared with the
flat block alone, not inside a top. The sign-off command was not run for
this record.
