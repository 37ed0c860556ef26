.. ============================================================================
.. integration.rst : TDIC hand-off views and top-level requirements
.. ============================================================================

==========================================
TDIC Integration: Views and Requirements
==========================================

1. Design
=========

TDIC is delivered as a flat hard block of 4173.12 by 2646.00 um with one
instance on the chip. It holds ten RM_IHPSG13_1P_2048x64_c2_bm_bist SRAMs and
the standard-cell logic between their two rows, and it runs from one supply
pair (VDD at 1.2 V and VSS). The block uses Metal1 to TopMetal1. TopMetal2 is
left to the SoC grid, which crosses the block freely. Its function, ports and
registers are given in *TDIC Time Deinterleaver and Diversity Combiner:
Specification* and *TDIC Interface: Ports and Registers*.

``make handoff`` writes the views below into ``build/handoff/`` from the routed
layout and checks them. The check report is ``handoff_check.txt`` in the same
folder. ``make handoff-faults`` plants sixteen faults, one in each copy of the
views, and fails unless the check meant for each fault catches it.

2. Views
========

The views and their sources are listed below.

.. table:: Hand-off views

   ==============================  ====================================================================
   File                            Content and source
   ==============================  ====================================================================
   tdic.gds                        final layout with the SRAM layouts merged, the flow's final GDS
   tdic.lef                        abstract of class BLOCK with the signal pins at the edges and their
                                   antenna figures, VDD and VSS on TopMetal1, and the layers Metal1 to
                                   TopMetal1 blocked over the whole outline
   tdic.v                          flat netlist of the final database, fill and decap cells left out,
                                   antenna diodes kept because the SPEF loads their pins
   tdic_slow.spef, tdic_typ.spef,  parasitics of the final layout, one file a corner
   tdic_fast.spef
   tdic_MODE_CORNER.lib            timing views of cell ``tdic`` in library ``tdic_MODE_CORNER``, with
                                   MODE func_fr or func_hr and CORNER slow, typ or fast
   tdic_func_fr.sdc,               block constraints of each sign-off mode
   tdic_func_hr.sdc,
   tdic_scan_shift.sdc
   ==============================  ====================================================================

The parasitics come from an extraction of the final layout with the
platform's OpenRCX rules, with the via resistance of the technology LEF. The
rules hold one nominal set, so the typical SPEF is that extraction, and the
slow and fast SPEFs scale all capacitances by 1.12 and 0.88, as the block's
sign-off does. Resistance is nominal in all three.

Each timing view is written by ``write_timing_model`` in a session of its
own, with the libraries of one corner and its SPEF, from the sign-off SDC of
the mode with the ``set_driving_cell`` lines left out. The arcs therefore
contain no port driver. They contain the block's 5% on-chip variation
derates but not its clock uncertainty. The corners are listed below.

.. table:: Corners

   ========  ================================  ===============================  ===========
   Corner    Standard cells                    SRAM                             Capacitance
   ========  ================================  ===============================  ===========
   slow      sg13g2_stdcell_slow_1p08V_125C    slow_1p08V_125C                  x 1.12
   typ       sg13g2_stdcell_typ_1p20V_25C      typ_1p20V_25C                    x 1.00
   fast      sg13g2_stdcell_fast_1p32V_m40C    fast_1p32V_m55C                  x 0.88
   ========  ================================  ===============================  ===========

Note that the SRAM views of the kit give the A_DOUT capacitance limit in
farads against a unit of pF. The views were written with copies that state
the intended 64 fF, and a top that times the SRAMs flat must do the same.

In the mission views, clk_fr, hclk and scan_clk are clock pins. Three ports
have no arc, because the mode holds them. scan_mode and scan_en are set to 0,
and scan_clk stops at the scan muxes. The constant outputs ahb_hresp and
ahb_hrdata[31] and the unread inputs ahb_htrans[0] and ahb_hwdata[31:16] have
no arc either. All other ports have arcs, the branch and output ports against
clk_fr and the AHB ports against hclk.

3. Pins
=======

Signal pins are 0.2 um wide and 0.72 um deep. The pins on each edge are
listed below, with their span in the current LEF, which is the reference.

.. table:: Pins by edge

   ======  ===========================================================  =========  ======================
   Edge    Ports                                                        Layer      Span (um)
   ======  ===========================================================  =========  ======================
   West    br0_valid, br0_ready, br0_data, br0_symbol, br0_class        Metal3     y 1255.28 to 1322.68
   West    br1_valid, br1_ready, br1_data, br1_symbol, br1_class        Metal3     y 1815.56 to 1976.20
   East    out_valid, out_data, out_symbol, out_class, out_phase        Metal3     y 1902.92 to 2007.28
   North   ahb_*, clk_fr, hclk, core_rst_n, hresetn                     Metal2     x 1599.74 to 1768.90
   South   scan_clk, scan_mode, scan_en, scan_in, scan_out              Metal2     x 1599.74 to 1768.90
   ======  ===========================================================  =========  ======================

The north and south pins sit in the channel between the second and third
SRAM from the west in each row. Branch 0 is south of the middle of the west edge and
branch 1 north of it.

4. Supply
=========

The block's supply pins are its TopMetal1 straps, which run north to south
over the whole core. They are given below.

.. table:: Supply straps

   ======  ==========  ========  ========  =======================  ======================
   Net     Layer       Straps    Width     Pitch                    Extent (um)
   ======  ==========  ========  ========  =======================  ======================
   VDD     TopMetal1   55        2.2 um    75.6 um, first x 60.38   y 11.12 to 2634.88
   VSS     TopMetal1   55        2.2 um    75.6 um, first x 22.58   y 11.12 to 2634.88
   ======  ==========  ========  ========  =======================  ======================

The SoC grid must run its TopMetal2 straps east to west across the block and
drop TopVia2 onto the TopMetal1 straps wherever they cross. Nothing of the
block is drawn on TopMetal2.

The 3% static drop per rail (36 mV) is shared between the levels, because
their drops add. The block takes 0.5% (6 mV), measured from its TopMetal1
straps fed along their whole length, and leaves 2.5% (30 mV) to the SoC grid
down to the straps. The block's measured drop is given in the README with the
run that made it.

5. Clocks
=========

The block has three clocks, listed below. CLK_HR, the half-rate core clock, is
made inside from CLK_FR and is not a port.

.. table:: Clocks

   ==========  ========  ==========  =======================================================
   Clock       Pin       Period      Relation
   ==========  ========  ==========  =======================================================
   CLK_FR      clk_fr    11.186 ns   sample-locked to the SoC clock generator (11 x 512/63 MHz)
   HCLK        hclk      20.0 ns     asynchronous to CLK_FR, crossings synchronized inside
   SCAN_CLK    scan_clk  40.0 ns     test only, selected by scan_mode = 1
   ==========  ========  ==========  =======================================================

The insertion delays inside the block are the clock tree paths of the views.
Their values for a clock edge of zero slew at the pin are listed below, and a
slower edge adds to them as the views give. The top's tree must allow for them
so that the block's registers and the top's registers on the same clock see
each edge together.

.. table:: Insertion delay from the clock pin to the registers

   ========  ======================  ======================  ======================
   Corner    clk_fr, func_fr         clk_fr, func_hr         hclk
   ========  ======================  ======================  ======================
   slow      2.10 to 2.39 ns         2.26 to 2.56 ns         1.03 to 1.04 ns
   typ       1.31 to 1.49 ns         1.41 to 1.60 ns         0.64 to 0.65 ns
   fast      0.88 to 0.99 ns         0.95 to 1.06 ns         0.43 to 0.44 ns
   ========  ======================  ======================  ======================

6. Port budgets
===============

The block was signed off with the budgets below. Each delay counts from the
mean arrival of its clock at the block's registers, and the block SDCs name
the register clock pin that stands for it.

.. table:: Port budgets

   ======================================  ==========  ===========  ===========
   Ports                                   Clock       Input max    Output max
   ======================================  ==========  ===========  ===========
   br*_valid, br*_data, br*_symbol,        CLK_FR      4.5 ns       --
   br*_class
   br*_ready, out_*                        CLK_FR      --           5.6 ns
   ahb_* (inputs and outputs)              HCLK        9.0 ns       9.0 ns
   scan_* in the mission modes             CLK_FR      4.475 ns     4.475 ns
   every port in scan_shift                SCAN_CLK    16.0 ns      16.0 ns
   core_rst_n                              --          11.186 ns    --
   hresetn                                 --          20.0 ns      --
   ======================================  ==========  ===========  ===========

The minimum delays are 0 ns throughout. The two resets are bounded with
``set_max_delay -ignore_clock_latency`` and have no hold check, since their
release is synchronized inside.

7. Modes
========

The block is signed off in three modes. Their case analysis is listed below,
and the top must hold the same values in the matching top-level mode.

.. table:: Modes and case analysis

   ============  ==========  ==========  ================================================================
   Mode          scan_mode   scan_en     Inside the block
   ============  ==========  ==========  ================================================================
   func_fr       0           0           rate switch at full rate, with u_clocks/u_sw_fr_gate/\*u_cell/GATE
                                         at 1 and u_clocks/u_sw_hr_gate/\*u_cell/GATE at 0
   func_hr       0           0           rate switch at half rate, with the same two pins at 0 and 1
   scan_shift    1           1           scan muxes on SCAN_CLK, reset synchronizers bypassed
   ============  ==========  ==========  ================================================================

The rate is a register setting (CTRL.RATE_HALF), so both mission modes apply
to one chip mode. The top must time against both views, or against the
worse of each pair.

8. Top-level requirements
=========================

The items below were part of the block's sign-off environment and must be
supplied by the top.

.. table:: What the top must add

   ===================  ======================================================================
   Item                 Requirement
   ===================  ======================================================================
   Input drivers        each input driven by sg13g2_buf_4 or a stronger cell placed next to
                        its pin, because the views contain no driver
   Output loads         20 fF at most on each output, or a buffer next to the pin
   Supply               TopMetal2 straps with TopVia2 onto the TopMetal1 straps (section 4)
   Clock tree           clk_fr and hclk balanced against the insertion delays of section 5
   Case analysis        scan_mode and scan_en held as in section 7 in the mission modes
   Derates              the block's cell left out of the top's derates, which its views carry
   Antennas             the top's antenna check run with the pin figures of the LEF
   ===================  ======================================================================

9. Resets
=========

Both resets are asserted asynchronously and released through two-flop
synchronizers inside the block. Their minimum lengths are listed below.

.. table:: Reset minimum lengths

   ============  =============================  ============================================
   Reset         Minimum low time               Domain
   ============  =============================  ============================================
   core_rst_n    4 CLK_FR cycles (44.7 ns)      core and CLK_FR domains
   hresetn       3 HCLK cycles (60 ns)          AHB slave and register file
   ============  =============================  ============================================

``ahb_hreadyout`` is low until the HCLK domain has left reset. The branch
ready outputs and ``out_valid`` are low while the core is in reset.

10. Scan
========

The block has eight scan chains, which are listed below. Each chain shifts on
SCAN_CLK at 25 MHz with scan_mode at 1 and scan_en at 1. scan_mode is a
static test-mode pin and must not toggle during a test. scan_en is a
dynamic signal of the tester.

.. table:: Scan chains

   ============================  ==============  =================================
   Chains                        Flops each      Functional clock
   ============================  ==============  =================================
   scan_in[5:0], scan_out[5:0]   1372 or 1373    core clock (CLK_FR or CLK_HR)
   scan_in[6], scan_out[6]       8               CLK_FR
   scan_in[7], scan_out[7]       170             HCLK
   ============================  ==============  =================================

The toggle and rate-switch registers of the clock unit are not scan flops,
since they make the clock that the chains use. The SRAMs are disabled while
scan_mode is high.

11. Open items
==============

The following is not yet signed off at the top level.

* There is no timing view of scan_shift. Shift paths across the block's
  edge are covered only by the block SDC of that mode.
* The views have not been compared with flat timing of the block inside the
  top.
* The slow and fast SPEFs scale capacitance only, from nominal rules.
* The SoC grid's drop down to the TopMetal1 straps.
* Antenna, DRC and LVS of the top with this GDS merged.
* The block itself is not signed off: its mutant score and the timing of a
  scan capture mode are open (the README lists them).

Items found during integration are added to this list.
