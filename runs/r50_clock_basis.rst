.. ============================================================================
.. r50_clock_basis.rst : clock report on the sign-off basis, 1.3 and 1.3.1
.. ============================================================================

==========================================================
r50: the clock report on the sign-off basis, 1.3 and 1.3.1
==========================================================

1. Cause
========

The clock report of releases 1.2 to 1.3.1 timed every corner on one nominal
extraction. The sign-off times the slow corner with maximum RC and the fast
corner with minimum RC, and its parasitics files carry these as a capacitance
unit of 1.12 and 0.88 pF on the nominal extraction. The hand-off's flat
timing of run r48, on parasitics scaled in the same way, gave 3.01 ns of
insertion in func_hr at slow where the README quoted 2.967 ns.

The report now reads, for each corner, the nominal extraction with the
sign-off's capacitance unit, keeps the modes' derates, and counts latency from
the ``clk_fr`` pin. The driving cell that the constraints put on the port
folds its own delay into the port's first wire, so a first timer session reads
the slew that the driving cell gives at the pin, and a second one times the
block from an edge of that slew with no driver. The report also writes the
stages of the latest sink's path, with the wire of each net by layer.

2. Runs
=======

Both layouts are the final databases of run r44, the fresh clone of commit
2a47273 built by ``make signoff``. The report was run at commit b61e728 with
``make clock-report CHECK_WORK=... CHECK_DEF=...`` on each final DEF and the
nominal extraction of r44's own checks.

.. table:: Clock report on the sign-off basis (run r50)

   =======  ========  ======  =========  =======  ========  ========  =======
   Layout   Mode      Corner  Insertion  Skew     High      Low       Verdict
                              (ns)       (ns)     (ns)      (ns)
   =======  ========  ======  =========  =======  ========  ========  =======
   1.3      func_fr   slow    2.869      0.389    5.581     5.534     PASS
   1.3      func_hr   slow    3.029      0.549    5.551     5.596     FAIL
   1.3.1    func_fr   slow    2.869      0.389    5.579     5.535     PASS
   1.3.1    func_fr   typ     1.779      0.239    5.588     5.545     PASS
   1.3.1    func_fr   fast    1.157      0.156    5.590     5.567     PASS
   1.3.1    func_hr   slow    3.029      0.549    5.549     5.596     FAIL
   1.3.1    func_hr   typ     1.882      0.337    5.566     5.579     PASS
   1.3.1    func_hr   fast    1.228      0.208    5.574     5.584     PASS
   =======  ========  ======  =========  =======  ========  ========  =======

Both releases miss the 3.0 ns insertion target by 29 ps in func_hr at slow.
This is the report's failing case on a real layout. The tags are kept as
released, and signoff/pending lists both misses.

The same report with an edge of zero slew at the pin, which is how the views
and the flat timing of run r48 are made, agrees with r48 to the 10 ps to which
r48 printed its figures.

.. table:: 1.3.1 against the flat timing of run r48, latest arrival (ns)

   ========  ======  ==============  ==============  ==================
   Mode      Corner  r48, flat,      r50, zero       r50, driving cell
                     zero slew       slew            slew kept
   ========  ======  ==============  ==============  ==================
   func_fr   slow    2.85            2.840           2.869
   func_fr   typ     1.77            1.763           1.779
   func_fr   fast    1.15            1.150           1.157
   func_hr   slow    3.01            3.000           3.029
   func_hr   typ     1.87            1.867           1.882
   func_hr   fast    1.22            1.220           1.228
   ========  ======  ==============  ==============  ==================

The driving cell's slew of 60 ps at the pin adds 24 ps to the first clock
inverter and 29 ps in all at slow.

3. Stages of the latest sink
============================

The latest sink of 1.3.1 in func_hr at slow is a column select register
behind the column unit's root gate. The 1.3 path is the same to the ps.

.. code-block:: text

   Pin                                          Cell              Fanout  Slew   Delay  At ns  Wire (um)
   ^ clk_fr                                       in                   1  0.060  0.000  0.000  Metal2 14
   v clkbuf_0_clk_fr/Y                            sg13g2_inv_8         1  0.050  0.064  0.064  Metal5 23, TopMetal1 260
   ^ clkbuf_1_0__f_clk_fr/Y                       sg13g2_inv_8         1  0.071  0.082  0.146  Metal5 21, TopMetal1 469
   ^ clkbuf_leaf_0_clk_fr/X                       sg13g2_buf_8         3  0.035  0.137  0.283  Metal2 15, Metal3 13
   ^ u_clocks/u_hr_gate/g_plain.u_cell/CLK        sg13g2_lgcp_1        -  0.035  0.001  0.284
   ^ u_clocks/u_hr_gate/g_plain.u_cell/GCLK       sg13g2_lgcp_1        2  0.077  0.168  0.452  Metal2 11, Metal3 4
   ^ u_clocks/u_sw_hr_gate/g_plain.u_cell/GCLK    sg13g2_lgcp_1        1  0.044  0.159  0.611  Metal3 3
   ^ u_clocks/u_sw_or/u_cell/X                    sg13g2_or2_2         1  0.039  0.127  0.738  Metal3 9
   ^ u_clocks/u_core_scan_mux/u_cell/X            sg13g2_mux2_1        2  0.130  0.222  0.960  Metal2 10, Metal3 5, Metal5 25
   ^ clk_root_buf_2/X                             sg13g2_buf_8         2  0.034  0.159  1.119  Metal2 19, Metal3 5
   ^ clkbuf_0_clk_root_2/X                        sg13g2_buf_2         1  0.029  0.103  1.222
   ^ clkbuf_2_0_0_clk_root_2/X                    sg13g2_buf_2         1  0.038  0.107  1.329  Metal2 3, Metal3 21
   ^ clkbuf_3_0__f_clk_root_2/X                   sg13g2_buf_1         2  0.141  0.183  1.512  Metal2 9, Metal3 2
   ^ clkbuf_leaf_0_clk_root_2/X                   sg13g2_buf_16        1  0.030  0.157  1.669  Metal2 12, Metal3 8
   ^ u_clocks/u_gate_col/g_test.u_cell/GCLK       sg13g2_slgcp_1       1  0.089  0.178  1.847  Metal2 6, Metal3 9
   ^ clkbuf_0__04525_/X                           sg13g2_buf_8         1  0.085  0.175  2.022  Metal5 241, TopMetal1 131
   v clkbuf_2_0_0__04525_/Y                       sg13g2_inv_8         1  0.090  0.110  2.132  Metal5 304, TopMetal1 288
   ^ clkbuf_3_0_0__04525_/Y                       sg13g2_inv_4         4  0.302  0.292  2.424  Metal2 2, Metal3 2, Metal4 4, Metal5 278, TopMetal1 687
   ^ clkbuf_4_2_0__04525_/X                       sg13g2_buf_8         4  0.117  0.302  2.726  Metal2 2, Metal3 2, Metal4 6, Metal5 228, TopMetal1 110
   v clkbuf_5_7__f__04525_/Y                      sg13g2_inv_4         6  0.147  0.195  2.921  Metal2 3, Metal3 2, Metal4 2, Metal5 93, TopMetal1 79
   ^ clkbuf_leaf_42__04525_/Y                     sg13g2_inv_4         5  0.072  0.107  3.028  Metal2 54, Metal3 27
   ^ u_col/fwd1_data3_q[4]$_DFF_PN0_/CLK          sg13g2_sdfrbpq_1     -  0.072  0.001  3.029

The four buffers between the root buffer and the column unit's root gate
(0.55 ns) are delay that the tree builder added to balance this gate against
deeper ones. In 1.3.1 the root gates' outputs reach from 1.31 ns (the lookup
unit's gated registers, 4,624 flip-flops) to 2.25 ns (the monitors), and the
deepest branch below a gate, from the lookup registers' gate to their
flip-flops, takes 1.62 ns over seven tree levels, the register gate and two
inverters. The shared part up to the root buffer's output takes 1.12 ns in
func_hr and 0.96 ns in func_fr.

4. Not run
==========

The report was not run on the releases' typical-corner layout of any other
commit. The stage table was read at slow only.
