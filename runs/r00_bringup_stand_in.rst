.. ============================================================================
.. r00_bringup_stand_in.rst : flow bring-up on a stand-in netlist
.. ============================================================================

=========================================
r00: flow bring-up on a stand-in netlist
=========================================

1. Setup
========

Before the RTL was complete, a stand-in top with the final ports, the clock
multiplexer and synchronizer cells of ``rtl/`` and ten banks (6,694 cells,
153,123 um2) ran the flow through detailed placement, with a stand-in SDC.
Neither file is kept.

2. Faults found and fixed
=========================

The power grid first failed in pdngen with 89 channels it could not
repair. Metal5 runs parallel to the Metal1
rails, so the rails had no layer above them to connect to inside the grid.
Metal4 straps under the TopMetal1 straps now carry the rails to Metal5, and
both supply nets pass the grid check.

OpenROAD wrote no picture from ``-gui`` with the offscreen platform
(``Failed to write image``); without ``-gui`` it does, and layers are hidden
through ``-display_option``.

The SRAM views give the A_DOUT limit as ``max_capacitance : "6.4e-14"`` under
a unit of pF. Repair found all 640 A_DOUT pins over their limit and put a
buffer between every A_DOUT pin and its capture register. The flow now reads
copies with 0.064 pF.

3. Checks seen to fail
======================

Each check was run once on an input that it must reject.

========================  =====================================================
Check                     Bad input and verdict
========================  =====================================================
sdc_matches               ``get_pins {nothere/D u_clocks/...}`` added to the SDC:
                          ``FAIL sdc_matches: 1 queries match nothing``
unconstrained             scan_en under a false path: 2,270 unconstrained SCE
                          pins, FAIL
supply_pins, grid         cells added after the grid without global_connect:
                          680 open supply pins and a broken grid check, FAIL
aspect                    stand-in die 4353.1 x 2275.6 um, 1.913:1, FAIL
halos                     globally placed cells read as legal: 526 cells
                          inside a halo, FAIL
scan_chains               chains traced through buffers only after repair:
                          FAIL, which led to tracing through buffers
========================  =====================================================

The run took about 10 s from synthesis to the placed picture.
