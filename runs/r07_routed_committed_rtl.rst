.. ============================================================================
.. r07_routed_committed_rtl.rst : routed layout of the committed RTL
.. ============================================================================

=========================================
r07: routed layout of the committed RTL
=========================================

1. Setup
========

The committed RTL at ee796d5 ran from synthesis to GDS with the settings of
r06 and the tree builder's skew limit taken from the tool include (c4e4bc5).
The command was ``make final FLOW_CORES=4 FLOW_ROUTE_CORES=8``, followed by
the sign-off command with ``--only slack,electrical,clocks`` on the final DEF.

2. Size
=======

Synthesis gave 45,737 cells and 746,938 um2. The floorplan came out as shown
below.

==========================  ========================
Figure                      Value
==========================  ========================
die (um)                    4173.12 x 2646.00
core (um)                   4152.96 x 2623.32
aspect                      1.577
start utilization           51.98%
final utilization           54.1%
==========================  ========================

The final layout holds 59,080 standard cells with 980,817 um2 (fill cells
left out), among them 8,419 registers, 1,536 clock buffers and inverters,
23 clock gates, 14,181 repair buffers and inverters and 83 antenna diodes.
344,655 fill cells take the rest of the rows.

3. Clock tree
=============

The tree builder reached the 8,260 sinks of CLK_FR with 1,480 cells. The
flow's clock report on the final, extracted layout gives the insertion from
``clk_fr`` to every register clock pin and SRAM A_CLK pin, without derates.

============  ======  ===============  =========  ===============
Mode          Corner  Insertion (ns)   Skew (ns)  SRAM A_CLK (ns)
============  ======  ===============  =========  ===============
func_fr       slow    1.790 to 2.298   0.508      1.790 to 1.964
func_fr       fast    0.762 to 0.974   0.212      0.762 to 0.842
func_hr       slow    1.945 to 2.453   0.508      1.945 to 2.120
func_hr       fast    0.829 to 1.042   0.212      0.829 to 0.910
============  ======  ===============  =========  ===============

The SRAM clock pins arrive first, up to 0.27 ns before the earliest
register, and set most of the skew. Among the registers alone it is 0.24 ns.
The busiest clock net has eight loads.

4. Routing and repair
=====================

The global route ended with no overflow, the tightest gcell at 95%. The
incremental reroutes after repair left 13 gcell edges one track over, which
the detailed router absorbed with no violation. Antenna repair after global
routing added 28 diodes, the detailed router cured the violations on its
own wires with 505 jumpers and 55 diodes, and no antenna violation was left. The repair stage added 417 hold buffers and routed 843 nets again,
with no violation.

.. code-block:: text

   [INFO GRT-9011] Tightest area (2044.8, 1929.6) (2073.6, 1958.4) um: 95% of what detailed routing can fill
   ECO before: setup 0.999 ns, hold 0.019 ns
   ECO after: setup 0.995 ns, hold 0.110 ns
   [INFO DRT-0199]   Number of violations = 0.

5. Sign-off
===========

The worst slack per mode and corner, as the sign-off command reports it, is
listed below.

============  ======  ==========  =========
Mode          Corner  Setup (ns)  Hold (ns)
============  ======  ==========  =========
func_fr       slow    +0.727      +0.331
func_fr       fast    +4.244      +0.108
func_hr       slow    +1.742      +0.331
func_hr       fast    +4.155      +0.071
scan_shift    slow    +2.593      +0.089
scan_shift    fast    +4.187      +0.068
============  ======  ==========  =========

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 274 s
   PASS  slack        63 of 63 items passed, 276 s
   PASS  clocks       24 of 24 items passed, 671 s
   figures: period_ns=11.186 setup_slack_ns=0.72734 hold_slack_ns=0.067422

Its clock figures are a latency of 2.374 ns, a skew of 0.301 ns between
registers joined by a path, a port skew of 0.154 ns and a clock slew of
63 ps.

The table compares the sign-off figures with r05.

=====================  ==========  ==========
Figure                 r05         r07
=====================  ==========  ==========
setup slack (ns)       +0.589      +0.727
hold slack (ns)        +0.034      +0.068
electrical             27 of 28    28 of 28
clocks                 24 of 24    24 of 24
=====================  ==========  ==========

The stages took 13 s (synthesis), 8 s (floorplan), 13 s (global placement),
5 s (detailed placement), 36 s (clock tree and repair), 18 s (global route
and repair), 9 s (detailed route and fill cells), 18 s (repair on the routed
layout) and 19 s (final report and GDS), 3 min 59 s in all with the reports.

6. Not checked
==============

Only the slack, electrical and clocks checks of the sign-off command were
run. Its routing, antenna, DRC and LVS checks, KLayout's DRC on the GDS and
the stricter antenna deck for the SRAM pins were not run. The SRAM
abstract carries no antenna values, and no diode was placed at its inputs.
The tree builder added balancing buffers between the root buffers and the
root gates of the short trees, so some root gates sit two or three buffers
below the core scan mux instead of one.
