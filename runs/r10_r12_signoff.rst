.. ============================================================================
.. r10_r12_signoff.rst : first whole sign-off runs of the routed block
.. ============================================================================

=====================================================
r10 to r12: whole sign-off runs of the routed block
=====================================================

1. Runs
=======

Each run read a copy of the flow's results (``1_2_yosys.v``, ``6_final.def``,
``6_final.gds``) under ``build/snap/`` through ``-D results=...``, so that a
flow rerun could not change the files under a running check. Runs r11 and r12
were made with ``--record``, and ``runs/signoff.csv`` holds the figures of r12.

2. r05 and r10: crossings and status
====================================

The first whole run (r05, on the layout of 5edbf6f) failed crossings on two
entries. The HCLK scan chain ends on ``scan_out[7]``, which the mission modes
time against CLK_FR, and a shift-mode crossing entry matched nothing because
sign-off does not search the shift mode. The scan output entry now names any
source into ``scan_out``, since stitching by location chooses the last flop,
and the unused entry was dropped. The testbench then showed STATUS.ACTIVE
rising one poll before STATUS.CLEARING, and the fix drove CLEARING from the
controller's state. Run r10 found that decoded state in front of the
synchronizer into HCLK:

.. code-block:: text

   fail unlisted/func_fr: 4 crossings with no [[crossing]] entry: ...
       u_ctrl.state[2] (CLK_FR) to u_cdc.u_sync_clearing.meta_q (HCLK)

CLEARING is now a register (be719f7), and r10 was stopped.

3. r11: antenna on an SRAM address net
======================================

r11 passed 27 checks and failed one antenna net:

.. code-block:: text

   fail nets: 1 nets break an antenna rule: net4525 on Metal4 at
        g_bank[4].u_bank/u_sram/u_macro/A_ADDR[3] (ratio 205.41, at most 200.00)

The flow's own check read 166 on the same net, because it leaves out the
Metal2 of the SRAM pin, which sign-off counts. The routed repair stage now
runs ``repair_antennas -ratio_margin 30`` and routes again, which put diodes
on 343 nets and left the router with no violation.

4. r12: result
==============

The table compares r11 with r12.

=========================  ===========  ===========
Figure                     r11          r12
=========================  ===========  ===========
Verdict                    FAIL         OPEN
Checks passing             27           28
Antenna nets               1            0
Setup slack (ns)           0.763        0.763
Hold slack (ns)            0.046        0.046
Placed cells               59,341       59,342
Cell area (um2)            987,233      987,239
IR drop (%)                0.095        0.095
Mutants caught             24 of 30     24 of 30
=========================  ===========  ===========

r12 ends as below.

.. code-block:: text

   SIGNOFF OPEN tdic (not signed off): 28 passed; open: mutants; not applicable:
   frozen, rebuilt, levels, faults, record

The checks of r12 are listed below, as the command printed them.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 12 s
   PASS  bench        17 of 17 items passed, 34 s
   PASS  structure    7 of 7 items passed, 34 s
   PASS  placement    3 of 3 items passed, 208 s
   PASS  crossings    14 of 14 items passed, 222 s
   PASS  grid         7 of 7 items passed, 231 s
   PASS  equiv        6 of 6 items passed, 235 s
   PASS  antenna      1 of 1 items passed, 236 s
   PASS  parasitics   3 of 3 items passed, 241 s
   PASS  electrical   28 of 28 items passed, 242 s
   PASS  slack        63 of 63 items passed, 248 s
   PASS  macros       7 of 7 items passed, 252 s
   PASS  corners      15 of 15 items passed, 252 s
   PASS  coverage     3 of 3 items passed, 261 s
   PASS  clocks       24 of 24 items passed, 460 s
   PASS  constrained  26 of 26 items passed, 461 s
   PASS  exceptions   3 of 3 items passed, 461 s
   PASS  sdc          31 of 31 items passed, 462 s
   PASS  gatesim      24 of 24 items passed, 683 s
   PASS  power        4 of 4 items passed, 764 s
   PASS  routing      6 of 6 items passed, 781 s
   PASS  rtl          7 of 7 items passed, 827 s
   PASS  ir           2 of 2 items passed, 916 s
   OPEN  mutants      1 of 2 items passed, 945 s
   PASS  drc          3 of 3 items passed, 1233 s
   PASS  lvs          10 of 10 items passed, 1325 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       21 figures were written to runs/signoff.csv, not compared

5. Not checked
==============

Scan capture is timed in no mode. The extra rules of the kit's DRC deck were
not run, as at a release of this size. The IR drop is fed over the whole
length of the TopMetal1 straps, not at the SoC grid's vias.
