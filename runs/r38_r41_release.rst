.. ============================================================================
.. r38_r41_release.rst : sign-off, release run, hand-off and extra DRC of 1.3
.. ============================================================================

===============================================================
r38 to r41: sign-off, release, hand-off and extra DRC of 1.3
===============================================================

1. Runs
=======

Run r38 started from a fresh clone of commit 7f73412 beside the project
folder, with an empty ``build/`` link to a new folder under ``/var/cache``
and an environment that held only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and
``PYTHON_EXE`` (``HOME`` empty). ``make signoff THREADS=10
SIGNOFF_ARGS=--record`` built release 1.1 from its commit as far as pin
placement, release 1.3 from synthesis to GDS, ran the sign-off command with
``--record`` and then the project's own checks, in 85 minutes, ending with
exit 0. The release run r39, the hand-off views r40 and the drc run with the
kit's extra rules r41 read the build of r38 in the same clone, with the
``runs/signoff.csv`` that r38 wrote in place. The trial metal-only change
(run r42, its own record) was made on the same build.

Commit 7f73412 differs from the layout commit 39c1129 only in the tools notes
and in the run names that the hand-off note's generated tables print. The
final DEF of r38 (sha256 bb07aac88400) equals that of layout L9 of run r37,
built in the working checkout from commit 39c1129.

.. table:: Runs of this record

   =====  ========  ======================================================================  =====================
   Run    Commit    Command                                                                 Verdict
   =====  ========  ======================================================================  =====================
   r38    7f73412   ``make signoff THREADS=10 SIGNOFF_ARGS=--record``                       SIGNOFF PASS,
                                                                                            own checks pass
   r39    7f73412   ``signoff run signoff/tdic.toml --release -j 8`` on the build of r38    SIGNOFF PASS
   r40    7f73412   ``make handoff`` and ``make handoff-faults`` on the build of r38        119 checks and
                                                                                            21 faults pass
   r41    7f73412   ``make drc-extra THREADS=4`` on the build of r38                        862 rules, no
                                                                                            marker
   =====  ========  ======================================================================  =====================

Three earlier tries of a release build did not count:

- A fresh clone of commit 4c23f64 passed 30 checks of the sign-off command
  and failed crossings: the half-rate switch gate's enable shared its net
  with the first stage of the rate status synchronizer. Its own checks
  failed the equivalence of the layout netlist, which did not yet undo the
  regrouping of register gates, and the power breakdown, which found the
  spare cells in no row. Commits 92f234d, db16f66, adf4be0 and 39c1129 mended
  the three (run r37, section 4).
- A fresh clone of commit 39c1129 built the layout of r38 (the same final
  DEF), but its sign-off step stopped on files that a stopped earlier run
  had left in its output folder. Its own checks passed the clock goals.
- A second sign-off step in that clone, and a drc run with the extra rules
  beside it, were cut off when the machine was restarted, and the build
  folder under ``/var/cache`` was lost with it. Run r38 started again from a
  new fresh clone.

2. r38: one command from a fresh clone
======================================

The sign-off command printed:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 12 s
   PASS  structure    7 of 7 items passed, 39 s
   PASS  antenna      1 of 1 items passed, 103 s
   PASS  bench        17 of 17 items passed, 109 s
   PASS  grid         7 of 7 items passed, 227 s
   PASS  placement    3 of 3 items passed, 242 s
   PASS  crossings    18 of 18 items passed, 290 s
   PASS  equiv        6 of 6 items passed, 307 s
   PASS  coverage     3 of 3 items passed, 323 s
   PASS  macros       7 of 7 items passed, 348 s
   PASS  parasitics   3 of 3 items passed, 349 s
   PASS  electrical   37 of 37 items passed, 356 s
   PASS  frozen       3 of 3 items passed, 360 s
   PASS  slack        84 of 84 items passed, 368 s
   PASS  corners      18 of 18 items passed, 378 s
   PASS  power        4 of 4 items passed, 811 s
   PASS  gatesim      24 of 24 items passed, 876 s
   PASS  routing      6 of 6 items passed, 899 s
   PASS  rtl          7 of 7 items passed, 941 s
   PASS  exceptions   3 of 3 items passed, 1002 s
   PASS  clocks       29 of 29 items passed, 1002 s
   PASS  constrained  33 of 33 items passed, 1003 s
   PASS  sdc          40 of 40 items passed, 1004 s
   PASS  ir           2 of 2 items passed, 1015 s
   PASS  mutants      2 of 2 items passed, 1305 s
   PASS  drc          3 of 3 items passed, 1412 s
   PASS  lvs          10 of 10 items passed, 1489 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       2 of 2 items passed, 59 s
   SIGNOFF PASS tdic: 31 passed; not applicable: rebuilt, levels, record

The own checks printed:

.. code-block:: text

   func_fr   slow      8260     10   2.807    0.374    5.582   5.538  PASS
   func_fr   typ       8260     10   1.799    0.244    5.585   5.548  PASS
   func_fr   fast      8260     10   1.209    0.160    5.586   5.571  PASS
   func_hr   slow      8260     10   2.967    0.494    5.552   5.597  PASS
   func_hr   typ       8260     10   1.903    0.338    5.563   5.582  PASS
   func_hr   fast      8260     10   1.280    0.230    5.571   5.588  PASS
   Goal at slow: insertion 2.967 ns against 2.985 ns  PASS
   Goal at slow: shortest phase 5.538 ns against 5.532 ns  PASS
   idle / load standard-cell power 7.1% against 15%  PASS
   load standard-cell power 30.082 mW, 0.767 of the baseline 39.222 mW against 0.85  PASS
   PASS  no shape above TopMetal1
   antenna-strict: 31 rules read, 0 markers in build/flow/results/ihp-sg13g2/tdic/base/6_final.gds (tdic)
   spare-report: PASS, 8 items
   scan trace: 8 chains, 8416 scan flops, all on exactly one chain; 119 spare flops on none, scan pins tied
   24 passed, 0 failed                      (scan shift, 8 chains)
   11 passed, 0 failed                      (four-state reset check)
   regroup_undo: 369 of 6157 slice flip-flops on another gate of their register, the gates alike in clock, enable and test enable
   eqcheck: netlist exit 0 after 22 s       (final netlist against the RTL, EQUIVALENT)
   timed-rateswitch: slow  switch high 5.605 low 5.552  gates high 5.572 (in1) low 5.539 (lookup_regs)  outputs 3.454 to 4.646 ns  PASS
   timed-rateswitch: fast  switch high 5.597 low 5.574  gates high 5.581 (in1) low 5.571 (bank4)  outputs 1.388 to 1.801 ns  PASS
   own checks: PASS

The columns of the clock table are mode, corner, sinks, clocks of the SRAMs,
insertion, skew, high and low phase in ns.

3. Release 1.2 and release 1.3
==============================

The figures of release 1.2 come from its sign-off run r29. Those of release
1.3 come from r38. Both power breakdowns were made by the same script at the
typical corner in func_fr. The register gates' farthest flip-flop is the flow's gate report on the
placed database (``make flow-gates FLOW_STAGE=3_place``), run on the build of
r38; the 1.2 figures are those of the same report on the 1.2 layout, as the
specification gives them (section 16.2).

.. table:: Release 1.2 against release 1.3

   ==================================================  =====================  =======================
   Figure                                              1.2                    1.3
   ==================================================  =====================  =======================
   synthesized cells                                   37,696                 37,564
   placed cells (goal: at most 57,376)                 50,516                 53,030
   placed cells without the 1,920 spares               50,516                 51,110
   starting utilization, floorplan step                51.49%                 51.47%
   setup, func_fr, slow                                +0.717 ns              +0.728 ns
   setup, func_hr, slow                                +1.914 ns              +2.093 ns
   setup, scan_shift and scan_capture, slow            +2.171 ns              +2.101 ns
   hold, each of the four modes, fast (goal +20 ps)    +0.106 ns              +0.103 ns
   insertion, func_fr and func_hr, slow                2.788, 2.985 ns        2.807, 2.967 ns
   skew, func_fr and func_hr, slow                     0.395, 0.489 ns        0.374, 0.494 ns
   shortest phase, func_fr and func_hr, slow           5.536, 5.532 ns        5.538, 5.552 ns
   register gate to farthest flip-flop, lookup         mean 96, most 461 um   mean 77, most 434 um
   register gate to farthest flip-flop, arbiter        mean 55, most 587 um   mean 52, most 275 um
   load window, standard cells (goal: 0.85)            30.380 mW (0.775)      30.082 mW (0.767)
   idle window against load (limit 15%)                7.0%                   7.1%
   sign-off power, whole workload with SRAMs           28.911 mW              28.600 mW
   static drop, worst rail                             0.087%                 0.085%
   timed rate switch, outputs after the edge, slow     5.080 ns               4.646 ns
   spare groups, largest distance to a logic cell      --                     190.7 um (limit 200)
   mutant score, control mutants                       93.3%, 85%             93.3%, 85%
   line and branch coverage                            99.54%, 99.60%         99.54%, 99.60%
   ==================================================  =====================  =======================

The spare cells add 1,920 placed cells and draw no power in the load window
(the breakdown's own row). The load window fell by 0.3 mW; the clock tree's
row is 6.834 mW against 7.262 mW in 1.2, and the lookup's 7.391 mW against
7.098 mW.

.. table:: Load-window standard-cell power by unit, typical corner (mW)

   ==================  ==========  ==========  ==========  ==========  ==========
   Row                 1.2 total   1.3 seq     1.3 clock   1.3 logic   1.3 total
   ==================  ==========  ==========  ==========  ==========  ==========
   lookup              7.098       3.081       1.218       3.092       7.391
   clock tree          7.262       --          6.834       --          6.834
   arbiter             5.399       2.359       0.807       1.964       5.130
   repair buffers      2.654       --          --          2.796       2.796
   column select       1.858       1.159       --          0.658       1.816
   top-level logic     1.193       --          --          1.274       1.274
   combiner            1.183       0.449       --          0.756       1.205
   input stages        1.519       1.013       --          0.490       1.503
   banks               0.767       0.607       --          0.135       0.742
   spare cells         --          --          --          0.000       0.000
   other rows          1.447       0.959       0.100       0.331       1.390
   total               30.380      9.627       8.959       11.496      30.082
   ==================  ==========  ==========  ==========  ==========  ==========

4. Spare report
===============

The spare report (``make spare-report``, part of ``make signoff``) read the
final DEF, netlist and GDS of r38. The distances below are from each set's
cells to the nearest group centre, against 200 um.

.. code-block:: text

   Set                                Cells  Largest um  Group       Farthest cell
   all logic cells                    51029       190.7  spare_g93   output1240
   SRAM capture flip-flops              640       171.7  spare_g42   g_bank[4].u_bank/capture_q[18]$_DFFE_PN0P_
   AHB slave                            244       183.6  spare_g104  u_ahb/irq_enable_q[1]$_DFFE_PN0P_
   unit (top)                         15314       190.7  spare_g93   output1240
   unit g_bank[0..9].u_bank       441 to 589  159.5 to 183.7
   unit u_arb                          6959       171.3  spare_g09   u_arb/sram_ren[6]$_DFF_PN0_
   unit u_cdc                           299       158.3  spare_g104  u_cdc/u_sync_rate_is_half/sync_q$_DFF_PN0_
   unit u_clocks                         90       149.7  spare_g72   u_clocks/u_gate_bank4/rebuffer17105
   unit u_col                          1954       173.2  spare_g106  u_col/rebuffer5488
   unit u_comb                         1581       178.2  spare_g68   u_comb/class6_q[4]$_DFFE_PN0P_
   unit u_ctrl                          142       169.4  spare_g17   u_ctrl/ilen_q[0]$_DFFE_PN0P_
   unit u_in0, u_in1             560, 562  169.8, 161.8
   unit u_lookup                      15256       172.6  spare_g05   u_lookup/g_entry[14].u_port0/g_slice[0].bits[4]$_DFF_PN0_
   unit u_mon0, u_mon1           652, 660  171.2, 173.0
   unit u_out                           241       155.4  spare_g68   u_out/_194_
   unit u_rst_core                     1438       174.1  spare_g26   u_rst_core/rebuffer10852

   PASS  counts     119 groups holding 1904 cells, 0 incomplete, 16 of 16 revision partners, 0 other spares, 1920 spare cells
   PASS  distance   largest 190.7 um (output1240) over 51029 logic cells, limit 200 um
   PASS  inputs     0 spare inputs or tie nets off their own group tie, tie nets at most 8 loads
   PASS  outputs    0 spare outputs with a load
   PASS  presence   1920 spares in the netlist, the DEF and the GDS
   PASS  scan       119 spare flip-flops, 0 scan pins off their own tie or outputs on a chain
   PASS  clock      0 spare pins on the clock network, 0 of 119 spare flip-flops with CLK off their own tie
   PASS  revision   16 of 16 pairs in order

The rows for the ten banks, the two input stages and the two monitors are
summed up here from the report's one row each. The revision tie pairs lie
1.9 to 8.6 um apart. The integration note (section 12) gives the map.

5. r39: release run
===================

The release run read the build of r38 with ``--release`` (``-j 8``, 94
minutes, beside the hand-off views and the extra DRC run). It planted the
configuration's eleven faults, the spare report's ``spare_group_removed`` (one
spare group deleted from a copy of the final DEF) among them, and each was
caught. The lock check found none of the 11 locked files missing or changed,
and the record check compared the 24 figures with the ``runs/signoff.csv``
that r38 wrote. It printed:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 17 s
   PASS  structure    7 of 7 items passed, 38 s
   PASS  equiv        6 of 6 items passed, 318 s
   PASS  crossings    18 of 18 items passed, 322 s
   PASS  placement    3 of 3 items passed, 331 s
   PASS  bench        17 of 17 items passed, 380 s
   PASS  frozen       3 of 3 items passed, 381 s
   PASS  grid         7 of 7 items passed, 397 s
   PASS  antenna      1 of 1 items passed, 534 s
   PASS  macros       7 of 7 items passed, 570 s
   PASS  power        4 of 4 items passed, 578 s
   PASS  parasitics   3 of 3 items passed, 745 s
   PASS  electrical   37 of 37 items passed, 895 s
   PASS  slack        84 of 84 items passed, 929 s
   PASS  corners      18 of 18 items passed, 975 s
   PASS  coverage     3 of 3 items passed, 978 s
   PASS  rtl          7 of 7 items passed, 1055 s
   PASS  ir           2 of 2 items passed, 1124 s
   PASS  routing      6 of 6 items passed, 1278 s
   PASS  clocks       29 of 29 items passed, 1559 s
   PASS  constrained  33 of 33 items passed, 1559 s
   PASS  exceptions   3 of 3 items passed, 1559 s
   PASS  sdc          40 of 40 items passed, 1560 s
   PASS  gatesim      24 of 24 items passed, 1564 s
   PASS  drc          3 of 3 items passed, 1639 s
   PASS  lvs          10 of 10 items passed, 1667 s
   PASS  mutants      2 of 2 items passed, 1848 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       11 of 11 items passed, 3789 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS tdic: 32 passed; not applicable: rebuilt, levels

Each fault's command exited with 2 and printed the line below, which its
entry requires.

.. code-block:: text

   topmetal2_shape      'shapes on TopMetal2, above the top layer TopMetal1'
   reset_missing        'FAIL  ahb_hrdata'
   clock_short_phase    'clock_report: FAIL high phase'
   clock_insertion      'clock_report: FAIL insertion'
   clock_skew           'clock_report: FAIL skew'
   spare_group_removed  'missing from the DEF'
   scan_stitch_twice    'FAIL scan_chains'
   timed_short_pulse    'phases under 5.500 ns'
   scan_clock_bypass    'flush FAIL'
   idle_power           'against 15%  FAIL'
   antenna_gate         'antenna-strict: FAIL'

The command noted that the project folder is over 3 GB, so the copies in
which faults are planted lack 144 built files of over 1 MB unless a fault
names them.

6. r40: hand-off views
======================

``make handoff THREADS=4`` wrote the GDS, LEF, netlist, SPEF of each corner,
the Liberty views of both rate modes at three corners and of scan_shift and
scan_capture at the slow and fast corners, and the SDC of the four modes into
``build/handoff/``, and ``make handoff-faults`` planted its 21 view faults,
three of them in the scan views. The two took 20 minutes and printed:

.. code-block:: text

   119 passed, 0 failed
   21 passed, 0 failed

Each view was written in a session of its own with one corner's libraries
loaded. The views' port timing and clock insertion lie within 0.020 ns of the
flat block in the rate modes and within 0.017 ns in the scan modes, against
0.025 ns (1.2: 0.009 and 0.010 ns). ``make handoff-note`` then rewrote the
generated tables of the integration note from this layout and these views,
the spare map and the revision tie pairs among them.

The LEF gives a macro of 4173.12 by 2649.78 um. A short comparison script,
written for this run and not part of the project, read every signal pin of
the LEF and of release 1.1's placed pins built from its tag by the frozen
start of r38, which release 1.2 kept: all 353 have the same layer and
rectangle.

7. r41: the kit's extra DRC rules
=================================

The drc check alone ran with ``signoff/tdic_extra_drc.toml``, which reads the
final GDS of r38 with the kit's extra rules, at ``-j 4`` beside the sign-off
and release runs. It ran the kit's main and extra rules together, 862 rules,
found no marker and took 9,939 s (166 minutes). It printed:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 9939 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_2048x64_c2_bm_bist (the kit's)
           note: density was not checked
   SIGNOFF PARTIAL tdic-extra-drc (not signed off): 1 passed; not run: lock, design, ...

SIGNOFF PARTIAL is the verdict of a run with ``--only``. The whole runs r38
and r39 ran the main rules alone, as ``signoff/tdic.toml`` sets them, so
this run and theirs cover the kit's rules between them.

8. Landing checks
=================

``.ci/run`` ran in another fresh clone, of commit b6fc4ad, with ``HOME`` empty,
an environment that held only ``PATH`` and ``TERM``, and a new build folder.
It installed its packages and ran ``make ci`` at four threads, in 21 minutes:

.. code-block:: text

   PASS unit             109 s
   PASS model              2 s
   PASS revision           3 s
   PASS function         699 s
   PASS flow              90 s
   PASS equivalence       36 s
   PASS early            183 s
   PASS xprop              2 s
   PASS scan             135 s
   PASS scan-spare         8 s

   10 passed, 0 failed

Commit b6fc4ad differs from 7f73412 only in run records. The release commit
adds to it the run records, the README, the integration note, the layout
picture and the sign-off figures of ``runs/signoff.csv``, which only the
sign-off command's record check reads; ``make ci`` does not run that check.

9. Failed and not checked
=========================

- The clock goals pass by 18 ps (insertion) and 6 ps (shortest phase). Run
  r37 found that both move by tens of ps between layouts that differ only in
  the place of a few spare cells, so the margin holds for this layout and
  not for the method.
- The 1.2 figures of the register gates' farthest flip-flop are quoted from
  the specification (section 16.2); the 1.2 layout was not rebuilt for this
  record.
- No shift simulation runs through a spare flip-flop, since none is on a
  chain. The trial's new chain hop (run r42) was timed, not simulated.
- Not run on the 1.3 layout: the kit's density rules (the block has no
  fill), the merged DRC, LVS and antenna checks of a top, flat timing of the
  block inside a top, and the SoC grid's share of the static drop.
