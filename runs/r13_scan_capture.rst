.. ============================================================================
.. r13_scan_capture.rst : scan capture mode timed and closed
.. ============================================================================

==========================================
r13: scan capture timed on the same layout
==========================================

1. Cause
========

No mode timed scan capture. With scan_mode at 1 and scan_en at 0, SCAN_CLK
reaches every scan flop through the core, CLK_FR-port and HCLK scan muxes,
so the three functional domains become one clock, and the paths between the
HCLK tree and the core tree, the synchronizers' first stages and the resets
must meet hold. The mode scan_capture now has its own constraints
(``constraints/tdic_scan_capture.sdc``) and sign-off mode. Only the
non-scan toggle and switch registers, which stay on CLK_FR, keep bounded
paths, with written reasons and their own crossing entries.

2. First run on the layout of r12
=================================

The first run (``--only slack,sdc,constrained,exceptions,clocks,crossings,
electrical`` on the layout of r12, folder ``cap0``) found no timing failure
in capture. Setup, hold, recovery and removal passed at all three corners,
the worst hold being a scan input at +0.112 ns (fast). It failed two
checks of the constraints themselves:

.. code-block:: text

   fail unlisted/scan_capture: 20 crossings with no [[crossing]] entry:
        core_rst_n (SCAN_CLK) to u_clocks.toggle_q (CLK_FR), ...
        u_clocks.sw_fr_q1 (CLK_FR) to u_out.u_valid_port.port_q (SCAN_CLK) and 2 more
   fail reasons: 1 of 28 exceptions have no reason: set_false_path at
        constraints/tdic_scan_capture.sdc:71

The reason was reworded, and the shift-mode crossing entry for the reset
and rate request into the switch registers now covers capture too. The
edge prediction and rate status leave the switch registers for five scan
flops (``out_phase``, both ready and the valid port registers, and the rate
status synchronizer's first stage). Test generation must treat the non-scan
registers as unknown sources and mask those five captured bits. This is
stated in the Specification, section 10, and listed as its own crossing.

3. Why hold between the trees already met
=========================================

The flow SDC leaves scan_mode and scan_en free, so SCAN_CLK propagates
through every scan mux in the flow's own timing. Paths between the HCLK and
core trees are then SCAN_CLK to SCAN_CLK paths, which the hold repair after
the tree and on the routed layout sees. The flow's asynchronous exceptions
name HCLK, CLK_FR and CLK_HR only. The three scan muxes sit together at the
clock root, so SCAN_CLK enters every tree at one point, and the built trees'
arrivals overlap in capture (table below). The
reset ports had no input delay in the flow SDC, so their removal in capture
was not seen by the flow; they now get a minimum release at the mean
SCAN_CLK arrival, and their hold exceptions name the functional clocks only
(commit 2383846).

The table gives the arrival of SCAN_CLK at the sinks of each tree and the
worst hold between trees in scan_capture, on the layout built from commit
43bcf1d with the parasitics of its sign-off run. The figures come from a
script that sorts each hold path's start and end flop by the scan mux
above it.

.. table:: Capture trees and hold between them

   ===========================  ================  ================
   Figure                       slow              fast
   ===========================  ================  ================
   core tree arrival            1.927 to 2.421    0.800 to 0.974
   HCLK tree arrival            1.971 to 2.197    0.810 to 0.906
   CLK_FR-port tree arrival     2.002 to 2.214    0.811 to 0.897
   HCLK to core, worst hold     +0.491            +0.190
   core to HCLK, worst hold     +0.579            +0.190
   core to CLK_FR port          +0.597            +0.226
   HCLK to CLK_FR port          +0.741            +0.253
   ===========================  ================  ================

The worst HCLK-to-core path runs from ``u_cdc/held_q[8]`` to
``u_ctrl/hold_q[1]``, and the worst core-to-HCLK path from
``u_mon1/toggle_q`` to the first stage of its synchronizer.

4. Result
=========

Run r13 is a whole sign-off run of a fresh clone of commit 43bcf1d with
``make signoff``. In scan_capture it passed:

.. code-block:: text

   slack setup/scan_capture/slow_1p08V_125C     1.749 ns
   slack hold/scan_capture/fast_1p32V_m40C      0.102 ns  scan_in[5] to u_arb/sram_din[219]/SCD
   slack removal/scan_capture/fast_1p32V_m40C   0.292 ns  hresetn to u_rst_h/meta_q/RESET_B
   slack recovery/scan_capture/slow_1p08V_125C  13.383 ns
   clocks port_skew/scan_capture/slow/SCAN_CLK  0.292 ns (at most 1.2)

Crossings, exceptions, constrained, sdc and electrical passed in every mode.
The run ended SIGNOFF FAIL on the record check alone, whose figures had
moved with the new mode and layout (28 exceptions against 22 recorded), and
with the mutant score open; the mutant tests that followed are recorded in
the testbench README. The run also showed the own clock report failing on
that layout (low phase 5.489 ns at func_fr slow), which is followed up in
the duty-cycle change of the clock root.
