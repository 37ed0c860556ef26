.. ============================================================================
.. integration.rst : TDIC hand-off views and top-level requirements
.. ============================================================================

==========================================
TDIC Integration: Views and Requirements
==========================================

1. Design
=========

TDIC is delivered as a flat hard block of about 4,173 by 2,650 um with one
instance on the chip. Its exact outline is given with the supply straps in
section 4. It holds ten RM_IHPSG13_1P_2048x64_c2_bm_bist SRAMs and
the standard-cell logic between their two rows, and it runs from one supply
pair (VDD at 1.2 V and VSS). The block uses Metal1 to TopMetal1. TopMetal2 is
left to the SoC grid, which crosses the block freely. Its function, ports and
registers are given in *TDIC Time Deinterleaver and Diversity Combiner:
Specification* and *TDIC Interface: Ports and Registers*.

This edition covers release 1.2. Release 1.2 keeps the function, ports,
registers and ID of release 1.1, whose AHB-Lite ERROR response is described in
*TDIC Interface: Ports and Registers*, section 1.3.1 (ERROR response). It
clock-gates the held registers of the lookup and the arbiter to recover
standard-cell power, and it is laid out again in release 1.1's outline, macro
placement, pins and pin order, so that it replaces release 1.1 without a
change to the SoC floorplan. What a top must redo and what it keeps is listed
below.

.. table:: Release 1.1 to release 1.2 at the top

   ============================  ================================================================
   Item                          At the top
   ============================  ================================================================
   floorplan and placement       kept: outline 4,173.12 by 2,649.78 um, the same macro rows
   pins and pin order            kept: every pin's shape and place equal release 1.1's, as the
                                 sign-off frozen check and the LEF show
   routing to the pins           kept
   supply straps                 kept: the same TopMetal1 straps (section 4)
   timing views                  redo: new Liberty views, SPEF and netlist; the clock insertion
                                 delays of section 5 moved, so the top's tree is balanced again
   power figures                 redo: the block draws about a quarter less in the load window,
                                 as the release record gives
   scan chains                   kept: the same eight chains and lengths (section 11)
   test generation masks         kept (section 7)
   GDS, DRC, LVS of the top      redo with the new GDS
   ============================  ================================================================

The differences between release 1.0 and release 1.1 at the block's edge are
listed below, for a top that still carries release 1.0.

.. table:: Release differences

   ==========================  ==========================  ==========================================
   Item                        Release 1.0                 Release 1.1 and 1.2
   ==========================  ==========================  ==========================================
   ID register (offset 0x000)  0x7D1C0100                  0x7D1C0101
   ahb_hresp                   constant 0 (OKAY)           OKAY or ERROR, from the HCLK register
                                                           u_ahb/resp_q through a port buffer
   ahb_hresp in the views      no arc                      clock-to-output arc from hclk
   HCLK scan chain (7)         170 flops                   171 flops (section 11)
   ==========================  ==========================  ==========================================

``make handoff`` writes the views below into ``build/handoff/`` from the final
layout and checks them against the RTL and the sign-off configuration. The
check report is ``handoff_check.txt`` in the same folder. ``make
handoff-faults`` plants one fault in each copy of the views and fails unless
the check meant for each fault catches it. There are eighteen faults.

``make handoff-note`` rewrites the tables of sections 3, 4, 5 and 8 from the
routed DEF and the timing of the views, and each of those tables is marked as
generated. The generated figures of this edition come from the release 1.2
layout of sign-off run r29 and the views built from it in run r31, which
passed 87 checks with all eighteen faults caught, beside the release runs r30
and r32. After the release, the same GDS passed the kit's main and extra DRC
rules together (run r35, 862 rules, no marker) and the strict antenna rules
(run r33).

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
                                   MODE func_fr or func_hr and CORNER slow, typ or fast, or with MODE
                                   scan_shift or scan_capture and CORNER slow or fast, whose data and
                                   scan ports are timed against scan_clk (core_rst_n against clk_fr
                                   too), with no arc at hclk, scan_mode and scan_en
   tdic_func_fr.sdc,               block constraints of each sign-off mode
   tdic_func_hr.sdc,
   tdic_scan_shift.sdc,
   tdic_scan_capture.sdc
   ==============================  ====================================================================

The parasitics come from an extraction of the final layout with the
platform's OpenRCX rules, with the via resistance of the technology LEF. The
rules hold one nominal set, so the typical SPEF is that extraction, and the
slow and fast SPEFs scale all capacitances by 1.12 and 0.88, as the block's
sign-off does. Resistance is nominal in all three.

Each timing view is written by ``write_timing_model`` in a session of its
own, with the libraries of one corner and its SPEF, from the sign-off SDC of
the mode with the ``set_driving_cell`` lines left out. The arcs therefore
contain no port driver and no clock uncertainty. The setup and hold arcs
contain the block's 5% on-chip variation derates. The clock-to-output arcs
and the clock tree paths are nominal, and the top must derate them as its
own cell delays (0.95 early, 1.05 late), as section 8 shows. The corners are
listed below.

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
and scan_clk stops at the scan muxes. The constant output ahb_hrdata[31] and
the unread inputs ahb_htrans[0] and ahb_hwdata[31:16] have no arc either. All
other ports have arcs, the branch and output ports against clk_fr and the AHB
ports against hclk. Every AHB output that is driven by a register has a
clock-to-output arc from the rising edge of hclk, ahb_hresp included. In
release 1.0 ahb_hresp is a constant output and has no arc.

3. Pins
=======

Signal pins are 0.2 um wide and 0.72 um deep, on Metal3 at the west and east
edges and on Metal2 at the north and south edges. The north and south pins sit
in the channel between the second and third SRAM from the west in each row.
Branch 0 takes the south half of the west edge and branch 1 the north half.
The LEF gives every pin's exact shape.

.. begin generated pins
.. Generated by handoff/note_tables.py from the routed DEF. Edit the generator, not this table.

The 353 signal pins are listed below by edge, with the pin centers along the
edge, as placed in the routed layout of run r29.

.. table:: Signal pins by edge

   =====  ================  =========  ======  ====================
   Edge   Port              Direction  Layer   Position (um)
   =====  ================  =========  ======  ====================
   West   br0_ready         output     Metal3  y 863.10
   West   br0_data[63:0]    input      Metal3  y 863.94 to 930.30
   West   br0_symbol[7:0]   input      Metal3  y 890.82 to 918.54
   West   br0_class[6:0]    input      Metal3  y 904.26 to 934.50
   West   br0_valid         input      Metal3  y 957.18
   West   br1_ready         output     Metal3  y 1325.10
   West   br1_valid         input      Metal3  y 1325.94
   West   br1_symbol[7:0]   input      Metal3  y 1504.86 to 1537.62
   West   br1_class[6:0]    input      Metal3  y 1506.54 to 1549.38
   West   br1_data[63:0]    input      Metal3  y 1508.22 to 1601.46
   East   out_valid         output     Metal3  y 794.22
   East   out_phase         output     Metal3  y 1052.94
   East   out_symbol[7:0]   output     Metal3  y 1208.34 to 1234.38
   East   out_class[6:0]    output     Metal3  y 1209.18 to 1273.86
   East   out_data[63:0]    output     Metal3  y 1870.26 to 1960.98
   North  ahb_hwdata[31:0]  input      Metal2  x 1599.84 to 1718.88
   North  ahb_htrans[1:0]   input      Metal2  x 1615.20 to 1719.84
   North  hresetn           input      Metal2  x 1698.72
   North  hclk              input      Metal2  x 1699.68
   North  core_rst_n        input      Metal2  x 1700.64
   North  clk_fr            input      Metal2  x 1701.60
   North  ahb_irq           output     Metal2  x 1702.56
   North  ahb_hwrite        input      Metal2  x 1703.52
   North  ahb_hsize[2:0]    input      Metal2  x 1720.80 to 1722.72
   North  ahb_hsel          input      Metal2  x 1723.68
   North  ahb_hresp         output     Metal2  x 1724.64
   North  ahb_hreadyout     output     Metal2  x 1725.60
   North  ahb_hready        input      Metal2  x 1726.56
   North  ahb_hrdata[31:0]  output     Metal2  x 1727.52 to 1766.88
   North  ahb_haddr[11:0]   input      Metal2  x 1743.84 to 1768.80
   South  scan_in[7:0]      input      Metal2  x 1599.84 to 1762.08
   South  scan_out[7:0]     output     Metal2  x 1602.72 to 1767.84
   South  scan_en           input      Metal2  x 1758.24
   South  scan_mode         input      Metal2  x 1763.04
   South  scan_clk          input      Metal2  x 1768.80
   =====  ================  =========  ======  ====================

.. end generated pins

4. Supply
=========

The block is fed through its TopMetal1 straps alone.

.. begin generated supply
.. Generated by handoff/note_tables.py from the routed DEF. Edit the generator, not this table.

The supply pins are the straps below, running north to south, as placed in the
routed layout of run r29 on a die of 4173.12 by 2649.78 um.

.. table:: Supply straps

   ===  =========  ======  ==========  ==========  ============  ===========  ==================
   Net  Layer      Straps  Width (um)  Pitch (um)  First x (um)  Last x (um)  Extent (um)
   ===  =========  ======  ==========  ==========  ============  ===========  ==================
   VDD  TopMetal1  55      2.2         75.6        61.48         4143.88      y 11.12 to 2638.66
   VSS  TopMetal1  55      2.2         75.6        23.68         4106.08      y 11.12 to 2638.66
   ===  =========  ======  ==========  ==========  ============  ===========  ==================

.. end generated supply

The SoC grid must run TopMetal2 straps east to west across the block and drop
TopVia2 onto every TopMetal1 strap wherever they cross. Nothing of the block
is drawn on TopMetal2, and the abstract blocks Metal1 to TopMetal1 only.

The static drop budget is 3% per rail (36 mV at 1.2 V), and the drop of the
SoC grid down to the TopMetal1 straps adds to the drop inside the block. The
budget is shared as below.

.. table:: Static drop budget per rail

   ========================================  =============  ========================
   Share                                     Budget         Measured
   ========================================  =============  ========================
   block, from its TopMetal1 straps          0.5% (6 mV)    0.087% (1.05 mV), run r29
   SoC grid, down to the TopMetal1 straps    2.5% (30 mV)   not measured
   total                                     3.0% (36 mV)   --
   ========================================  =============  ========================

The block's figure was taken with every strap fed along its whole length, not
at the SoC grid's vias.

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

The views carry the insertion delays as clock tree paths, nominal and from an
edge of zero slew, and a slower edge adds to them as the tables give. The top's
tree must allow for them, with its own derates, so that the block's registers
and the top's registers on the same clock see each edge together.

.. begin generated insertion
.. Generated by handoff/note_tables.py from the flat timing of the hand-off views. Edit the generator, not this table.

The insertion delays below are the earliest and latest arrival at the block's
registers and SRAM clock pins in the flat routed block, with the block's
derates, from an edge of zero slew at the pin (run r31).

.. table:: Clock insertion delay (ns)

   ======  ===============  ===============  ============
   Corner  clk_fr, func_fr  clk_fr, func_hr  hclk
   ======  ===============  ===============  ============
   slow    2.18 to 2.83     2.24 to 3.04     0.86 to 1.00
   typ     1.37 to 1.75     1.39 to 1.87     0.53 to 0.62
   fast    0.91 to 1.14     0.91 to 1.22     0.35 to 0.41
   ======  ===============  ===============  ============

.. end generated insertion

In func_hr the latest arrival at clk_fr is that of the core registers behind
the CLK_HR gate, and the earliest that of the CLK_FR port registers and SRAMs.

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
   every port in scan_shift and            SCAN_CLK    16.0 ns      16.0 ns
   scan_capture
   core_rst_n                              --          11.186 ns    --
   hresetn                                 --          20.0 ns      --
   ======================================  ==========  ===========  ===========

The minimum delays are 0 ns throughout. In the mission modes the two resets
are bounded with ``set_max_delay -ignore_clock_latency`` and have no hold
check, since their release is synchronized inside. In scan_capture they pass
the synchronizer bypass and are timed for recovery and removal against
SCAN_CLK with the 16 ns budget.

7. Modes
========

The block is timed in four modes. Their case analysis is listed below, and
the top must hold the same values in the matching top-level mode. All four
were timed in sign-off run r29 on the same layout.

.. table:: Modes and case analysis

   ============  ==========  ==========  ================================================================
   Mode          scan_mode   scan_en     Inside the block
   ============  ==========  ==========  ================================================================
   func_fr       0           0           rate switch at full rate, with u_clocks/u_sw_fr_gate/\*u_cell/GATE
                                         at 1 and u_clocks/u_sw_hr_gate/\*u_cell/GATE at 0
   func_hr       0           0           rate switch at half rate, with the same two pins at 0 and 1
   scan_shift    1           1           scan muxes on SCAN_CLK, reset synchronizers bypassed
   scan_capture  1           0           every scan mux (core, CLK_FR ports, HCLK) on SCAN_CLK, reset
                                         synchronizers bypassed, scan flops on their functional inputs
   ============  ==========  ==========  ================================================================

The rate is a register setting (CTRL.RATE_HALF), so both mission modes apply
to one chip mode. The top must time against both views, or against the
worse of each pair.

In scan_capture the former CLK_FR, core and HCLK domains are one clock, and
every path between them is timed. The toggle register and the four
rate-switch registers are not scan flops and stay on CLK_FR, which the tester
does not align with SCAN_CLK. Test generation must treat these five registers
as unknown sources and mask the captured bits of the scan flops that they
feed, which are listed below.

.. table:: Captured bits to be masked in scan_capture

   ==========================================  ==============================================
   Register                                    Function
   ==========================================  ==============================================
   u_clocks/edge_now_q                         ``out_phase`` port register (edge prediction)
   u_in0/u_ready_port/port_q                   ``br0_ready`` port register
   u_in1/u_ready_port/port_q                   ``br1_ready`` port register
   u_out/u_valid_port/port_q                   ``out_valid`` port register
   u_cdc/u_sync_rate_is_half/meta_q            first stage of the rate-status synchronizer
   ==========================================  ==============================================

Test paths across the block's edge are covered by the scan views of section 2
and by the block SDCs of those modes.

8. Views against the flat block
===============================

Each timing view was timed against the flat routed block of its mode, with
the SPEF and libraries of its corner, in one session a corner. Both were
timed from an ideal clock edge at the pin with no external delay, no clock
uncertainty and 20 fF on every output, and the view took the cell-delay
derates of section 2. The setup and hold requirements are those of the worst
port of each group, the clock-to-output delays those of its latest and
earliest port, and the insertion delays those of section 5. ``make
handoff-check`` fails where any difference exceeds the tolerance given below.

.. begin generated flat
.. Generated by handoff/note_tables.py from the flat timing of the hand-off views. Edit the generator, not this table.

The differences below are the view's figure less the flat block's, in ns (run
r31). Each may be 0.025 ns at most, and the largest is 0.009 ns.

.. table:: Views less the flat block

   ========================  ====================  ============  ===========  ============  ============  ===========  ============
   Figure                    Ports or pin          func_fr slow  func_fr typ  func_fr fast  func_hr slow  func_hr typ  func_hr fast
   ========================  ====================  ============  ===========  ============  ============  ===========  ============
   setup requirement         branch 0 inputs       -0.001        0.000        -0.001        0.000         0.000        -0.001
   hold requirement          branch 0 inputs       +0.003        +0.002       +0.001        +0.003        +0.001       0.000
   setup requirement         branch 1 inputs       0.000         -0.001       -0.001        0.000         0.000        0.000
   hold requirement          branch 1 inputs       +0.001        +0.001       +0.001        +0.001        +0.001       +0.001
   setup requirement         AHB inputs            +0.001        +0.001       +0.001        +0.001        +0.001       +0.001
   hold requirement          AHB inputs            -0.009        -0.004       -0.001        -0.009        -0.004       -0.001
   latest clock to output    br0_ready, br1_ready  -0.009        -0.004       -0.001        -0.009        -0.004       -0.001
   earliest clock to output  br0_ready, br1_ready  -0.001        -0.001       0.000         -0.001        -0.001       0.000
   latest clock to output    out_*                 +0.001        -0.001       0.000         0.000         -0.001       0.000
   earliest clock to output  out_*                 0.000         0.000        0.000         -0.001        0.000        0.000
   latest clock to output    AHB outputs           -0.009        -0.004       -0.001        -0.009        -0.004       -0.001
   earliest clock to output  AHB outputs           0.000         -0.001       0.000         0.000         -0.001       0.000
   earliest clock insertion  clk_fr                +0.005        0.000        +0.004        +0.005        -0.003       +0.004
   latest clock insertion    clk_fr                +0.001        -0.004       +0.003        -0.008        +0.002       +0.006
   earliest clock insertion  hclk                  -0.001        0.000        0.000         -0.001        0.000        0.000
   latest clock insertion    hclk                  -0.005        -0.006       -0.002        -0.005        -0.006       -0.002
   ========================  ====================  ============  ===========  ============  ============  ===========  ============

.. end generated flat

The scan ports, the resets and the ports that the mission modes hold are not
compared.

.. begin generated scan
.. Generated by handoff/note_tables.py from the flat timing of the hand-off views. Edit the generator, not this table.

The scan views are compared in the same way, with every port group and the
scan chains timed against SCAN_CLK and the resets left out. The differences
below are the view's figure less the flat block's, in ns, on the routed layout
of run r29. Each may be 0.025 ns at most, and the largest is 0.010 ns.

.. table:: Scan views less the flat block

   ========================  ====================  ===============  ===============  =================  =================
   Figure                    Ports or pin          scan_shift slow  scan_shift fast  scan_capture slow  scan_capture fast
   ========================  ====================  ===============  ===============  =================  =================
   setup requirement         branch 0 inputs       0.000            -0.001           0.000              -0.001
   hold requirement          branch 0 inputs       +0.003           +0.001           +0.003             +0.001
   setup requirement         branch 1 inputs       0.000            -0.001           0.000              -0.001
   hold requirement          branch 1 inputs       +0.001           +0.001           +0.001             +0.001
   setup requirement         AHB inputs            +0.001           +0.001           +0.001             +0.001
   hold requirement          AHB inputs            -0.009           -0.001           -0.009             -0.001
   setup requirement         scan_in[7:0]          0.000            -0.001           0.000              -0.001
   hold requirement          scan_in[7:0]          -0.009           -0.002           -0.009             -0.002
   latest clock to output    br0_ready, br1_ready  -0.010           -0.001           -0.010             -0.001
   earliest clock to output  br0_ready, br1_ready  -0.001           0.000            -0.001             0.000
   latest clock to output    out_*                 -0.004           0.000            -0.004             0.000
   earliest clock to output  out_*                 -0.001           0.000            -0.001             0.000
   latest clock to output    AHB outputs           -0.009           -0.001           -0.009             -0.001
   earliest clock to output  AHB outputs           -0.001           0.000            -0.001             0.000
   latest clock to output    scan_out[7:0]         -0.002           0.000            -0.002             0.000
   earliest clock to output  scan_out[7:0]         -0.002           0.000            -0.002             0.000
   earliest clock insertion  scan_clk              -0.005           +0.002           -0.005             +0.002
   latest clock insertion    scan_clk              -0.002           -0.002           -0.002             -0.002
   earliest clock insertion  clk_fr                +0.005           +0.004           +0.005             +0.004
   latest clock insertion    clk_fr                +0.001           +0.001           +0.001             +0.001
   ========================  ====================  ===============  ===============  =================  =================

.. end generated scan

9. Top-level requirements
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
   Test generation      the captured bits of section 7 masked in scan_capture
   Case analysis        scan_mode and scan_en held as in section 7 in the mission modes
   Derates              the top's cell-delay derates (0.95 early, 1.05 late) applied to the
                        block's cell, whose delay arcs and clock tree paths are nominal, and
                        no check derate, since its setup and hold arcs carry the block's
   Antennas             the top's antenna check run with the pin figures of the LEF, and
                        with the strict form of the kit's antenna rules (``make
                        antenna-strict``), in which a driver that only a higher metal joins
                        is no diode for the lower metals; the block's GDS alone passes it
                        (run r33), nets across its edge are the top's
   Fill                 the block's GDS has no metal or Activ fill, and the kit's density
                        rules were not run on it; the top fills the merged GDS over the
                        block's outline, which the LEF blocks to routing on Metal1 to
                        TopMetal1
   AHB response         ahb_hresp routed to the interconnect's response mux, where release
                        1.0 could leave it unconnected
   Bus reset            hresetn asserted only with the master's reset or with no transfer to
                        the block in progress (section 10)
   ===================  ======================================================================

10. Resets
==========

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

``hresetn`` is the AHB-Lite bus reset. It must not be asserted while a
transfer to the block is in progress unless the master is reset with it. An
ERROR response that ``hresetn`` cuts short is abandoned at once, and a master
that stays out of reset would see an OKAY wait state after the first ERROR
cycle, which AHB-Lite does not allow.

11. Scan
========

The block has eight scan chains, which are listed below with their lengths as
the scan shift check traced them on the final netlist of the layout of run
r29. Each chain shifts on SCAN_CLK at 25 MHz with scan_mode at 1 and scan_en
at 1, and captures with scan_en at 0 (section 7). scan_mode is a
static test-mode pin and must not toggle during a test. scan_en is a
dynamic signal of the tester.

.. table:: Scan chains

   ============================  ==================================  =================================
   Chains                        Flops each                          Functional clock
   ============================  ==================================  =================================
   scan_in[5:0], scan_out[5:0]   1372 or 1373                        core clock (CLK_FR or CLK_HR)
   scan_in[6], scan_out[6]       8                                   CLK_FR
   scan_in[7], scan_out[7]       171 (170 in release 1.0)            HCLK
   ============================  ==================================  =================================

Release 1.1 stitched the response register u_ahb/resp_q into the HCLK chain.
Release 1.2 is stitched again by location and keeps every chain's length.
The shift simulation of its final netlist passed its flush, load and unload
of every chain (run r29). The register clock gates are open during shift, so
the chains shift through them on every SCAN_CLK edge.

The toggle and rate-switch registers of the clock unit are not scan flops,
since they make the clock that the chains use. The SRAMs are disabled while
scan_mode is high.

12. Spares and revision ties
============================

The block carries spare cell groups and a metal-programmable revision, so a
later fix can be made in the metal layers alone (*TDIC Time Deinterleaver and
Diversity Combiner: Specification*, section 17). A fix of that kind changes the
block's GDS above the base layers, its netlist and its timing views, and it is
delivered as a new release of the views. The top's floorplan, pins and routing
to the pins stay.

Each group holds a scan flip-flop with reset, two NAND2, two NOR2, two
inverters, an AOI21, an OAI21, a MUX2, an XOR2, a buffer of drive 4 and four
tie cells. Every input is tied and no output has a load, so the spares draw
only leakage and take no part in timing, test or the clock tree. The spare
flip-flops are on no scan chain.

.. begin generated spares
.. end generated spares

Each bit of the ID register's MAJOR and MINOR fields comes from a tie cell of
its own, with an unconnected tie of the other polarity beside it. A revision
change moves the read logic's connection of each changed bit from the tie to
its partner.

.. begin generated revision
.. end generated revision

13. Open items
==============

The items below are open. None of them is on the sign-off's list of pending
items, which is empty for this edition.

.. table:: Open items

   ==========================  ================================================================
   Item                        State
   ==========================  ================================================================
   clock margins               the half-rate insertion delay is 15 ps under its 3.0 ns limit at
                               the slow corner (run r29), measured on the block alone
   surviving mutants           2 of 30 mutants and 3 of 20 control mutants survive the release
                               1.2 draw (run r29), each with the port trace tried in the
                               testbench notes
   scan views                  there is no timing view of scan_shift or scan_capture
   corner parasitics           the slow and fast SPEFs scale capacitance only, from nominal
                               rules
   SoC grid drop               the SoC grid's share of the static drop (section 4) is not
                               measured
   density                     the kit's density rules were not run; the block has no fill
   merged checks               antenna, DRC and LVS of the top with this GDS merged are not run;
                               the block's GDS alone passes the strict antenna rules (run r33)
   flat timing at the top      the views were compared with the flat block alone (section 8),
                               not with flat timing of the block inside the top
   ==========================  ================================================================

Items found during integration are added to this table.
