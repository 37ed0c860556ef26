.. ============================================================================
.. r09_routed_limits.rst : capacitance limits on the routed layout
.. ============================================================================

=========================================
r09: capacitance limits after routing
=========================================

1. Cause
========

The layout of r08 met timing at sign-off, but its electrical check failed
on four driver pins at the slow corner.

.. code-block:: text

   FAIL  electrical   25 of 28 items passed, 267 s
           fail capacitance/func_fr/slow_1p08V_125C: 4 pins over; worst rebuffer2916/X 315 fF (at most 300),
           g_bank[0].u_bank/capture_q[2]$_DFFE_PN0P_/Q 309.7 fF (at most 300)

The worst, ``net2904``, runs 1.3 mm along the top of the band from an
``sg13g2_buf_1`` to the next buffer. The flow's extraction gave the four
nets 270 to 281 fF, inside the 300 fF limit, while the sign-off reads the
slow corner with its maximum wire capacitance, about 12% more.

2. Fix
======

Commit b164375 runs ``repair_design`` in the repair stage on the extracted
layout with a margin of 20% on capacitance and slew. A first try ran it
ahead of hold repair and left three of the four pins as they were. Hold
repair, which came after it and sizes drivers down, is the likely cause, so
the limits are now repaired after hold. The timing report also counts
limit violations.

.. code-block:: text

   [INFO RSZ-0032] Inserted 244 hold buffers.
   [INFO RSZ-0036] Found 9 capacitance violations.
   [INFO RSZ-0039] Resized 4 instances.
   [INFO RSZ-0038] Inserted 5 buffers in 5 nets.
   ECO: 566 nets routed again
   ECO after: setup 0.763 ns, hold 0.121 ns

3. Result
=========

The table gives the four pins by the flow's extraction before and after the
change.

==========================================  ==========  ==================
Pin                                         r08 (fF)    r09
==========================================  ==========  ==================
``rebuffer2916/X``                          281         269, now buf_2
``g_bank[0].u_bank/capture_q[2]/Q``         277         84, buffered
``rebuffer2895/X``                          277         246, now buf_2
``rebuffer3280/X``                          270         259, buf_1
==========================================  ==========  ==================

The last pin stays on a ``sg13g2_buf_1``, which at 12% more capacitance
reads 291 fF against its 300 fF limit.

The final layout reached by ``make final FLOW_CORES=4 FLOW_ROUTE_CORES=8``
on the committed RTL (43d6815) has the figures below.

==============================  =====================================
Figure                          Value
==============================  =====================================
die, core (um)                  4173.12 x 2646.00, 4152.96 x 2623.32
aspect, start utilization       1.577, 51.99%
final utilization               54.1%
standard cells                  58,347 (977,550 um2), fill left out
registers, clock gates          8,419, 23
clock buffers and inverters     1,666
repair buffers and inverters    13,283
antenna diodes                  107
global route overflow           5 tracks (first route), 98% tightest
router violations               0, also after the repair stage
antenna violations              0
==============================  =====================================

The flow's clock report on the final, extracted layout gives the following.

============  ======  ===============  =========
Mode          Corner  Insertion (ns)   Skew (ns)
============  ======  ===============  =========
func_fr       slow    2.040 to 2.353   0.313
func_fr       fast    0.873 to 0.992   0.119
func_hr       slow    2.201 to 2.506   0.305
func_hr       fast    0.943 to 1.062   0.119
============  ======  ===============  =========

The stages took 8 s (floorplan), 10 s (global placement), 5 s (detailed
placement), 26 s (clock tree and repair), 20 s (global route and repair),
7 s (detailed route and fill cells), 16 s (repair on the routed layout) and
19 s (final report and GDS), 3 min 22 s in all with the reports.

The sign-off command, run with ``--only slack,electrical,clocks`` on the
final DEF, passed all three checks. Its worst slack per mode and corner is
listed below.

============  ======  ==========  =========
Mode          Corner  Setup (ns)  Hold (ns)
============  ======  ==========  =========
func_fr       slow    +0.755      +0.357
func_fr       fast    +3.983      +0.111
func_hr       slow    +1.679      +0.327
func_hr       fast    +3.994      +0.053
scan_shift    slow    +2.364      +0.258
scan_shift    fast    +4.096      +0.109
============  ======  ==========  =========

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 240 s
   PASS  slack        63 of 63 items passed, 240 s
   PASS  clocks       24 of 24 items passed, 630 s
   figures: period_ns=11.186 setup_slack_ns=0.75468 hold_slack_ns=0.052984

Its clock figures are a latency of 2.402 ns, a skew of 0.326 ns, a port
skew of 0.174 ns and a clock slew of 57 ps.

4. Not checked
==============

Only the slack, electrical and clocks checks of the sign-off command were
run. Routing, antenna, DRC, LVS, IR drop and power were not, nor KLayout's
DRC on the GDS.
