.. ============================================================================
.. r27_r28_gated_layouts.rst : first release 1.2 layouts with clock gates
.. ============================================================================

================================================
r27 and r28: the first clock-gated 1.2 layouts
================================================

1. Change
=========

Release 1.2 replaces the hold multiplexers of 6,157 flip-flops in the lookup
and the arbiter with 1,072 clock gates of at most six flip-flops each
(Specification, section 16), and lays the block out again in release 1.1's
outline and pins. Both runs were ``make signoff`` in the working checkout on
a build folder that already held the frozen start (release 1.1 built from its
commit as far as pin placement). The sign-off command ran
``signoff/tdic.toml`` with the goals of 1.2 and without ``--record``, so its
record check compared the new figures with the rows of release 1.1.

.. table:: Runs of this record

   =====  ========  ============================================================  ======================================
   Run    Commit    Layout                                                        Result
   =====  ========  ============================================================  ======================================
   r27    e4780a5   register gates on the free-running core clock, under a root   sign-off 31 passed, record failed;
                    buffer per unit, with the unit enable in each gate's enable   own checks failed (clock phases, idle
                                                                                  power, equivalence undecided)
   r28    fcde1db   register gates under a second root gate per unit with the     sign-off 29 passed, crossings, faults
                    unit's enable; tree cells resized for the phases and the      and record failed; own checks failed
                    insertion after the tree; hold repaired again on the final    the timed rate switch at slow
                    wires
   =====  ========  ============================================================  ======================================

2. r27: phases and idle power
=============================

The first layout met timing in all four modes (setup +0.858 ns, hold
+0.118 ns at the fast corner in every mode, in the flow), and the sign-off
command passed every check but the record. Its load-window power was
29.819 mW, 0.760 of the 1.1 baseline. Three of the project's checks failed.

.. code-block:: text

   func_fr   slow      8260     10   2.696    0.372    5.446   5.494  FAIL high, low
   func_hr   slow      8260     10   2.773    0.424    5.446   5.726  FAIL high
   idle / load standard-cell power 22.9% against 15%  FAIL
   [eqcheck] Verdict: INCONCLUSIVE (exit 2): budget-exhausted ... at 450 s

The idle window drew 6.840 mW, of which 5.928 mW was clock power: 4.438 mW
in the tree to the register gates and 1.490 mW in the gates' own clock pins.
With the gates on the free-running clock that tree never stops, where in
release 1.1 the unit's root gate stopped it while the unit was idle. A second
root gate per unit with the unit's enable now clocks the register gates, and
the gates' enables drop the unit enable. A trial with the register gates
hung on the unit's own gated clock, beside its other registers, stopped the
tree as well, but the tree builder balanced the register gates as ordinary
sinks, so their flops came a gate and two inverters later than the rest:
insertion 3.084 ns at full rate and 3.251 ns at half rate, skew 0.653 and
0.698 ns, both over the limits. With a root gate of their own the gates get
a tree of their own, and the builder balances the flops behind them.

The shortest high phase, 5.446 ns, lay at the CLK_FR port registers. The
tree builder reached them through a chain of small buffers that balances
their few levels against the core tree, and its ``sg13g2_buf_4`` stages each
took 20 to 40 ps off the high phase. The shortest low phase, 5.494 ns, lay at
the register-gated flops. The clk_fr root inverter was a ``sg13g2_inv_4``
where 1.1's tree had a ``sg13g2_inv_16``, and it stretched the high phase of
the whole core clock by about 20 ps. After the tree, the flow now resizes the
tree's cells on the paths of the sinks with the shortest phases, and then on
the latest sink's path, keeping a change only where it widens the shorter
phase or shortens the insertion within the other bounds (flow/clock_duty.tcl).

The equivalence of the final netlist with the RTL ended undecided in its
budget on this layout. On the layout of r28 the same check was decided in
16 s.

3. r28: the corrected layout
============================

The tree step printed the changes below, and the routed repair repaired hold
on the final wires a second time, after one SRAM input path had fallen from
+0.111 to +0.013 ns once its hold cells were routed.

.. code-block:: text

   Clock duty: before, high 5.557 ns, low 5.520 ns, insertion 3.004 ns, skew 0.518 ns
   Clock duty: after the phases, high 5.571 ns, low 5.541 ns, insertion 2.971 ns, skew 0.516 ns
   Clock duty: after 12 changes, high 5.571 ns, low 5.543 ns, insertion 2.914 ns, skew 0.459 ns
   ECO after: func_fr setup 0.725 hold 0.108 func_hr setup 1.968 hold 0.108 scan_shift setup 2.251 hold 0.108 ...

The clock report on the routed layout passed in both rate modes.

.. code-block:: text

   Mode      Corner   Sinks Macros  Ins ns  Skew ns  High ns  Low ns  Verdict
   func_fr   slow      8260     10   2.787    0.395    5.567   5.536  PASS
   func_hr   slow      8260     10   2.985    0.488    5.532   5.615  PASS

The sign-off command failed three checks. The crossings check found the rate
status going from the CLK_HR switch register into the HCLK synchronizer
without an entry. The routed repair had put an inverter pair ahead of the
synchronizer's first stage, and the check then asked for the entry, which
was added with its reason. The faults check's clean copy of the CI floorplan
check failed, because the placer's timing repair left one shift-enable net at
15 loads at the unlegalized stage, which the resize stage mends. That check
now reads the legalized placement. The record check failed on the figures
that the change moves (synthesized cells 37,696 against 45,806, power 28.899
against 39.154 mW), as expected before the record is renewed. The frozen
check passed on the first try in both runs: outline, pins and pin order equal
release 1.1's.

The other own checks of r28 passed except the timed rate switch at the slow
corner. Load-window power was 30.359 mW (0.774 of the 1.1 baseline) and idle
power 7.0% of it. The scan shift, four-state reset and final netlist
equivalence (EQUIVALENT in 16 s) passed.

.. code-block:: text

   timed-rateswitch: slow  ... outputs -5.492 to 5.529 ns  FAIL
   ERROR 29989.767 ns: core output changed -5.492 ns after a CLK_FR edge that is no core edge, window 5.592 ns

Sign-off times the core outputs from the registers' mean clock arrival, and
their budget passed with +1.93 ns. In absolute terms one output path, two
``sg13g2_buf_1`` stages of about 0.9 ns each behind the output register,
ended 5.72 ns after the CLK_FR edge at the pin, past the falling edge where
the timed run samples it. The routed repair now gives the buffers between
the output registers and the out_* pins the port buffer's drive. On the
corrected layout 149 buffers were sized, the latest output moved from 5.607
to 5.009 ns at the slow corner in func_fr, and the timed rate switch passed
at both corners (outputs 3.599 to 5.080 ns at slow).

4. Not run
==========

Neither run was a fresh clone, and neither was a release run. A first fresh
clone run of the corrected commit was stopped when the timed rate switch of
r28 failed; the release record gives the run that followed.
