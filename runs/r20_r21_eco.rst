.. ============================================================================
.. r20_r21_eco.rst : first ECO layouts of release 1.1
.. ============================================================================

==========================================
r20 and r21: the release 1.1 ECO layouts
==========================================

1. Change
=========

Release 1.1 adds the AHB-Lite ERROR response (Specification, section 15) as an
ECO on the signed-off 1.0 final database. ``make eco-final`` applies the RTL
patch to a copy, synthesizes it with the 1.0 settings as the reference for
equivalence, and runs the ECO script on ``base/6_final.odb``. The script adds
one scan flop (``u_ahb/resp_q``), ten gates and the ``ahb_hresp`` port
buffer, rewires ``ready_q/D``, the address input of the ``word_q[3]`` enable
mux and the read data bit 0 port buffer, removes the two tie cells that drove
``ready_q/D`` and ``ahb_hresp``, and stitches the flop into chain 7 between
``word_q[4]`` and ``word_q[6]``. Every 1.0 cell is locked while the new cells
are legalized onto the sites that the fill cells leave free.

The script chose the clock leaf, reset and scan-enable nets by query. It
printed the lines below on both runs.

.. code-block:: text

   ECO: CLK from clknet_leaf_0__04530_, 6 loads before
   ECO: RESET_B from net17844, 6 loads before
   ECO: SCE from net10448, 7 loads before
   ECO: chain u_ahb/word_q\[4\]$_DFFE_PN0P_ -> resp_q -> u_ahb/word_q\[6\]$_DFFE_PN0P_
   ECO: removed u_ahb/ready_q$_DFF_PN0__81, _16790__1
   ECO: 12 cells added, 2 removed
   ECO: 33 nets changed

Both runs were made in the working checkout on a build of 1.0 whose final DEF
equals that of r18 byte for byte. The sign-off command ran the ECO
configuration ``signoff/tdic_eco.toml``.

.. table:: Runs of this record

   =====  ========  ==========================================================  ==================================
   Run    Commit    Layout                                                      Sign-off of the ECO configuration
   =====  ========  ==========================================================  ==================================
   r20    7a90d8e   OR of the new ID bit placed beside the slave                stopped in DRC, every earlier
                                                                                check passed
   r21    c3ff885   OR placed beside the read data bit 0 port buffer            30 passed, record failed (no row)
   =====  ========  ==========================================================  ==================================

2. Hold judgement of the ECO stage
==================================

The ECO stage times every endpoint behind a changed net, in each of the four
modes at the fast corner, one session a mode, and gives an endpoint short of
0.05 ns a delay cell in a second round. The first trials judged 69 endpoints
short (down to -0.82 ns in scan_shift), among them register file flops that
sign-off passes. Two faults of the judgement caused it. The parasitics from
the extraction reach the timer only through a written and read SPEF, so the
trial timed the wires as zero, and the port constraints take the clock tree's
mean arrival when they are read, which needs ``::clock_tree_built`` set
first. With both mended, the same 1.0 layout read +0.100 ns in scan_shift at
the fast corner, as the flow's own timing report does, and the ECO layout
needed no delay cell. The judgement printed the table below for r21.

.. code-block:: text

   func_fr       fast  hold     117 endpoints  worst   0.171 ns  u_ahb/hold_q[10]$_DFFE_PN1P_/D
   func_hr       fast  hold     117 endpoints  worst   0.171 ns  u_ahb/hold_q[10]$_DFFE_PN1P_/D
   scan_shift    fast  hold     117 endpoints  worst   0.102 ns  u_ahb/hold_q[10]$_DFFE_PN1P_/D
   scan_capture  fast  hold     117 endpoints  worst   0.102 ns  u_ahb/hold_q[10]$_DFFE_PN1P_/D
   func_fr       slow  setup    117 endpoints  worst   7.366 ns  ahb_hrdata[0]

3. r20: read data bit 0 out of place
====================================

The ECO configuration passed lock, design, bench, structure, crossings,
equivalence, coverage, parasitics, electrical, slack, corners, frozen,
macros, power, gatesim, routing, ir, rtl, the timing constraint checks,
mutants and LVS. The run was stopped in DRC after 55 minutes, because the
configuration had left out the ``[decks]`` setting of 1.0 and ran the kit's
extra rules, which take over an hour at this size. The setting was added.

The hand-off views of the r20 layout gave ``ahb_hrdata[0]`` a clock-to-output
of 6.31 ns at the slow corner, against 3.99 ns for the latest AHB output of
1.0. The script had placed the OR that adds the ID decode to read data bit 0
beside the slave (x 1,737, y 2,355 um), while the read mux and the port buffer
of bit 0 sit near x 1,810, y 1,850 um, so the path went about 500 um out and
back. The OR is now placed at the port buffer, and the ECO stage's setup
judgement of ``ahb_hrdata[0]`` rose from +5.403 to +7.366 ns (r21).

4. r21: figures against 1.0
===========================

The sign-off command passed 30 checks. The record check failed, because
``runs/signoff.csv`` had no row of the ECO configuration yet, and the two
planted faults of the ECO are run only at a release. The own checks on the
r21 layout all passed (``make signoff-own-eco``): the clock report, the power
ratio (5.4%), the TopMetal2 check, the scan shift simulation (8 chains, 8,416
scan flops, 24 passed), the four-state reset check (11 passed), equivalence
of the final netlist with the patched RTL and the timed rate switch (5.533 ns
slow, 5.570 ns fast). The figures are compared with 1.0 (run r18) below. The
HCLK and port figures come from ``make eco-compare`` in func_fr.

.. table:: ECO figures against 1.0

   ==========================================  ==================  ==================
   Figure                                      1.0 (r18)           1.1 (r21)
   ==========================================  ==================  ==================
   cells added, removed, moved, resized        --                  12, 2, 0, 0
   nets rerouted                               --                  36 (goal 37)
   placed cells                                57,366              57,376
   synthesized cells                           45,806              45,805
   setup, func_fr / func_hr / scan, slow       +0.867 / +2.459     +0.867 / +2.459
                                               / +2.363 ns         / +2.363 ns
   hold, func_hr / func_fr / scan, fast        +0.006 / +0.081     +0.006 / +0.081
                                               / +0.092 ns         / +0.092 ns
   HCLK insertion, slow                        0.910 to 1.041 ns   0.910 to 1.041 ns
   HCLK skew, slow / fast                      0.131 / 0.063 ns    0.131 / 0.063 ns
   ahb_hresp output slack, setup slow          tied, not timed     +9.561 ns
   ahb_hresp output slack, hold fast           tied, not timed     +0.215 ns
   ahb_hrdata[0] output slack, setup slow      +7.531 ns           +7.362 ns
   ==========================================  ==================  ==================

The worst paths of every mode lie in the core, which the ECO does not touch,
so its slack figures are those of 1.0. The router rerouted three nets beyond
the 33 that the change joined.

5. Not checked here
===================

The two planted faults of the ECO were not run by the sign-off command in
these runs. They were planted by hand in a scratch clone and caught (the
planted-fault notes give the figures). The hand-off views of r21 were not
built.
