.. ============================================================================
.. r05_first_route.rst : first routed GDS of the full block
.. ============================================================================

=========================================
r05: first routed GDS
=========================================

1. Setup
========

The netlist is the committed RTL with LANES = 2, synthesized again (46,039
cells, 755,092 um2). Two changes to the floorplan and the new later stages
went into this run (commits 0514bef and 4332e66):

* The gaps between the banks of one row were cut from 80 um to two 10 um
  side halos. The pin channel stays at 170 um and the 40 um halo on the pin
  edge is kept.
* The clock root (the CLK_HR gate, the switch, the three scan muxes and the
  19 root gates) is placed 60 um below the band top under the north channel,
  with one level of four ``sg13g2_buf_8`` between the core scan mux and the
  root gates. The tree builder runs with eight loads a leaf and a skew limit
  of 0.4 ns, and the constraints are read again after the tree.
* Routing tracks follow the 0.48 um site and 0.42 um rail grid on Metal1 to
  Metal5. Global routing uses adjustments of 0.65, 0.5 and 0.15 on Metal2,
  Metal3 and Metal4 to Metal5, and puts clock trunks on Metal5 and TopMetal1.

The run was ``make final FLOW_CORES=4 FLOW_ROUTE_CORES=8``.

2. Floorplan
============

The floorplan now matches the targets of the specification.

==========================  ===================  ===================
Figure                      r04                  r05
==========================  ===================  ===================
die (um)                    4353.12 x 2559.06    4173.12 x 2649.78
aspect                      1.70                 1.575
start utilization           51.93%               51.98%
==========================  ===================  ===================

.. code-block:: text

   PASS aspect: die 4173.1 x 2649.8 um, 1.575:1, target 1.6 +- 0.1
   PASS macro_gaps: gaps 20.00 to 20.00 um against two side halos 20.00 um, narrowest channel 170.24 um against 170.00 um
   12 passed, 0 failed

3. Result
=========

The tree builder reached 8,260 sinks of CLK_FR with 1,457 cells in 6 s. The
first global route overflowed 43,378 tracks and ended at 23, the tightest
gcell at 102% near (2074, 1512) um. The detailed router finished with no
violation. Antenna repair after global routing cleared the 40 violations
that it found, and the router cured 586 more on its own wires with 20
diodes, leaving none.

.. code-block:: text

   [INFO CTS-0901]  Latency 547.2 - 2374.3 ps, skew 1827.1 ps, largest slew at a register 97.2 ps
   [WARNING CTS-0928] By the timer the registers of CLK_FR lie 573.1 ps apart, over all ways and edges, derates included.
   [INFO GRT-9011] Tightest area (2073.6, 1512.0) (2102.4, 1540.8) um: 102% of what detailed routing can fill
   [INFO DRT-0199]   Number of violations = 0.

The sign-off command, run with ``--only slack,electrical,clocks`` on the
routed DEF, gave the following.

.. code-block:: text

   FAIL  electrical   27 of 28 items passed, 250 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: br0_valid
   PASS  slack        63 of 63 items passed, 251 s
   PASS  clocks       24 of 24 items passed, 630 s
   figures: period_ns=11.186 setup_slack_ns=0.58905 hold_slack_ns=0.03427

Timing repair after the tree had removed the input buffer of ``br0_valid``.
The worst hold end is an SRAM A_DIN pin at the fast corner (0.034 ns).

The stages took 12 s (synthesis), 8 s (floorplan), 18 s (global placement),
7 s (detailed placement), 27 s (clock tree and repair), 17 s (global route
and repair), 9 s (detailed route and fill cells) and 22 s (final report and
GDS).

4. Not checked
==============

The flow's own timing report of this run read the routed layout without
parasitics, because the extraction reached the timer only through SPEF, so
its hold figures (-0.67 ns) were wrong and are not used. Clock skew was read
at the clock tree stage only, on placement estimates: 0.694 ns at the slow
corner, of which the SRAM clock pins came 0.23 ns ahead of the earliest
register. KLayout's DRC, LVS and the stricter antenna deck were not run.
