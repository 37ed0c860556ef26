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

This edition covers release 1.4. Release 1.4 has the function, ports,
registers and ID of release 1.3.1, with one interrupt per monitor in the
register file (IRQ_STATUS and IRQ_ENABLE bits 7 and 8) and ID 0x7D1C0102, as
*TDIC Interface: Ports and Registers*, section 2 gives. Release 1.3.1 made
that change in the metal layers of release 1.3. Release 1.4 writes it into the
RTL and is placed and routed anew in the outline, macro placement, pins and
pin order of release 1.3, with every spare free, so that it is the base for a
full mask set (*TDIC Time Deinterleaver and Diversity Combiner:
Specification*, section 19). Every mask is new. What a top must redo and what
it keeps is listed below.

.. table:: Release 1.3.1 to release 1.4 at the top

   ============================  ================================================================
   Item                          At the top
   ============================  ================================================================
   floorplan and placement       kept: outline 4,173.12 by 2,649.78 um, the ten SRAMs at the
                                 origins and orientations of 1.3
   pins and pin order            kept: every pin's shape and place are those of releases 1.1 to
                                 1.3.1, and the LEF equals 1.3's pin for pin but for the pins'
                                 antenna figures, which follow the new wiring (run r55)
   routing to the pins           kept
   supply straps                 kept: the same TopMetal1 straps (section 4)
   masks                         new: every mask, since every cell and wire is placed anew
   timing views                  redo with the new Liberty views, SPEF and netlist; every clock
                                 insertion delay of section 5 is new, so the top's tree is
                                 balanced again
   power figures                 redo: every cell is placed anew
   scan chains                   redo the test patterns: the chains are stitched anew, with the
                                 lengths of 1.3.1 (section 11)
   test generation masks         kept (section 7)
   merged DRC, LVS and antenna   redo with the new GDS, since every cell and wire is new
   software                      kept from 1.3.1; a top that carries 1.3 gains the interrupt
                                 bits and MINOR 0x02 in the ID
   ============================  ================================================================

The differences from release 1.2 to release 1.3 and from release 1.3 to
release 1.3.1 at the top are those of the 1.3 and 1.3.1 editions of this
note. Release 1.3 placed every cell anew in the same outline, pins and pin
order. Release 1.3.1 kept the 1.3 masks below Metal1 and lengthened the HCLK
scan chain.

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
layout of release 1.4 and checks them against the RTL and the sign-off
configuration. The check report is ``handoff_check.txt`` in the same folder.
``make handoff-faults`` plants one fault in each copy of the views and fails
unless the check meant for each fault catches it. There are twenty-one faults.

``make handoff-note`` rewrites the tables of sections 3, 4, 5, 8 and 12 from
the routed DEF and the timing of the views, and each of those tables is marked
as generated. The generated figures of this edition come from the release
1.4 layout of its sign-off run and the views built from it.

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
edge, as placed in the routed layout of run r53.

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
routed layout of run r53 on a die of 4173.12 by 2649.78 um.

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
   block, from its TopMetal1 straps          0.5% (6 mV)    0.093% (1.11 mV), run r53
   SoC grid, down to the TopMetal1 straps    2.5% (30 mV)   not measured
   total                                     3.0% (36 mV)   --
   ========================================  =============  ========================

The block's figure is that of the release 1.4 layout. It was taken with every strap fed along its whole length, not at the
SoC grid's vias.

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
derates, from an edge of zero slew at the pin (run r55).

.. table:: Clock insertion delay (ns)

   ======  ===============  ===============  ============
   Corner  clk_fr, func_fr  clk_fr, func_hr  hclk
   ======  ===============  ===============  ============
   slow    2.03 to 2.67     2.15 to 2.84     1.16 to 1.33
   typ     1.28 to 1.65     1.33 to 1.76     0.73 to 0.83
   fast    0.85 to 1.09     0.88 to 1.17     0.48 to 0.55
   ======  ===============  ===============  ============

.. end generated insertion

In func_hr the latest arrival at clk_fr is that of the core registers behind
the CLK_HR gate, and the earliest that of the CLK_FR port registers and SRAMs.

These figures are on the sign-off basis, with every capacitance scaled by
1.12 at slow (section 2). On that basis the latest arrival of releases 1.3 and
1.3.1 is 3.01 ns in func_hr at slow, 10 ps over the block's 3.0 ns target,
and both are kept as released. Release 1.4 is laid out to bring it inside the
target, with a goal of 2.90 ns (*TDIC Time Deinterleaver and Diversity
Combiner: Specification*, section 19). Its latest arrival is 2.84 ns in
func_hr and 2.67 ns in func_fr at slow in the flat timing of the views (run
r55), and 2.852 ns and 2.682 ns in the project's clock report (run r53). The project's clock report times the
same paths with the slew of the sign-off's input driver at the pin, which
added 29 ps in func_hr at slow on release 1.3.1 (run r50).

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
the top must hold the same values in the matching top-level mode. The
sign-off times all four on the same layout.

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
r55). Each may be 0.025 ns at most, and the largest is 0.012 ns.

.. table:: Views less the flat block

   ========================  ====================  ============  ===========  ============  ============  ===========  ============
   Figure                    Ports or pin          func_fr slow  func_fr typ  func_fr fast  func_hr slow  func_hr typ  func_hr fast
   ========================  ====================  ============  ===========  ============  ============  ===========  ============
   setup requirement         branch 0 inputs       -0.001        0.000        -0.001        0.000         0.000        -0.001
   hold requirement          branch 0 inputs       -0.007        -0.007       -0.001        -0.008        -0.008       -0.001
   setup requirement         branch 1 inputs       0.000         0.000        -0.001        +0.001        +0.001       -0.001
   hold requirement          branch 1 inputs       -0.006        -0.007       -0.003        -0.006        -0.008       -0.003
   setup requirement         AHB inputs            -0.001        0.000        0.000         -0.001        0.000        0.000
   hold requirement          AHB inputs            -0.008        -0.005       -0.002        -0.008        -0.005       -0.002
   latest clock to output    br0_ready, br1_ready  -0.010        -0.007       -0.002        -0.010        -0.007       -0.002
   earliest clock to output  br0_ready, br1_ready  -0.001        -0.001       0.000         -0.001        -0.001       0.000
   latest clock to output    out_*                 -0.009        -0.007       -0.001        -0.009        -0.007       -0.001
   earliest clock to output  out_*                 0.000         +0.001       +0.001        0.000         0.000        +0.001
   latest clock to output    AHB outputs           -0.008        -0.007       -0.001        -0.008        -0.007       -0.001
   earliest clock to output  AHB outputs           0.000         -0.002       0.000         0.000         -0.002       0.000
   earliest clock insertion  clk_fr                -0.003        0.000        +0.002        +0.001        -0.004       -0.003
   latest clock insertion    clk_fr                -0.012        -0.008       -0.003        -0.011        -0.008       -0.009
   earliest clock insertion  hclk                  0.000         -0.003       +0.001        0.000         -0.003       +0.001
   latest clock insertion    hclk                  -0.012        -0.007       -0.006        -0.012        -0.007       -0.006
   ========================  ====================  ============  ===========  ============  ============  ===========  ============

.. end generated flat

The scan ports, the resets and the ports that the mission modes hold are not
compared.

.. begin generated scan
.. Generated by handoff/note_tables.py from the flat timing of the hand-off views. Edit the generator, not this table.

The scan views are compared in the same way, with every port group and the
scan chains timed against SCAN_CLK and the resets left out. The differences
below are the view's figure less the flat block's, in ns, on the routed layout
of run r53. Each may be 0.025 ns at most, and the largest is 0.015 ns.

.. table:: Scan views less the flat block

   ========================  ====================  ===============  ===============  =================  =================
   Figure                    Ports or pin          scan_shift slow  scan_shift fast  scan_capture slow  scan_capture fast
   ========================  ====================  ===============  ===============  =================  =================
   setup requirement         branch 0 inputs       0.000            -0.001           0.000              -0.001
   hold requirement          branch 0 inputs       -0.007           0.000            -0.007             0.000
   setup requirement         branch 1 inputs       +0.001           -0.001           +0.001             -0.001
   hold requirement          branch 1 inputs       -0.006           -0.002           -0.006             -0.002
   setup requirement         AHB inputs            0.000            0.000            0.000              0.000
   hold requirement          AHB inputs            -0.008           -0.002           -0.008             -0.002
   setup requirement         scan_in[7:0]          -0.001           -0.001           -0.001             -0.001
   hold requirement          scan_in[7:0]          -0.015           -0.003           -0.015             -0.003
   latest clock to output    br0_ready, br1_ready  -0.012           -0.003           -0.012             -0.003
   earliest clock to output  br0_ready, br1_ready  -0.001           0.000            -0.001             0.000
   latest clock to output    out_*                 -0.012           -0.001           -0.012             -0.001
   earliest clock to output  out_*                 0.000            +0.001           0.000              +0.001
   latest clock to output    AHB outputs           -0.011           -0.001           -0.010             -0.001
   earliest clock to output  AHB outputs           -0.001           0.000            -0.001             0.000
   latest clock to output    scan_out[7:0]         -0.011           -0.003           -0.011             -0.003
   earliest clock to output  scan_out[7:0]         -0.001           0.000            -0.001             0.000
   earliest clock insertion  scan_clk              +0.002           -0.002           +0.002             -0.002
   latest clock insertion    scan_clk              -0.010           -0.003           -0.010             -0.003
   earliest clock insertion  clk_fr                +0.001           -0.003           +0.001             -0.003
   latest clock insertion    clk_fr                -0.003           -0.001           -0.003             -0.001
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
                        is no diode for the lower metals; the block's own checks run it on
                        the block's GDS alone (0 markers, run r53), and nets across its
                        edge are the top's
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
the scan shift check traces them on the final netlist of the release 1.4
layout. Each chain shifts on SCAN_CLK at 25 MHz with scan_mode at 1 and scan_en
at 1, and captures with scan_en at 0 (section 7). scan_mode is a
static test-mode pin and must not toggle during a test. scan_en is a
dynamic signal of the tester.

.. table:: Scan chains

   ============================  ==================================  =================================
   Chains                        Flops each                          Functional clock
   ============================  ==================================  =================================
   scan_in[5:0], scan_out[5:0]   1372 (one chain) or 1373 (five)     core clock (CLK_FR or CLK_HR)
   scan_in[6], scan_out[6]       8                                   CLK_FR
   scan_in[7], scan_out[7]       175 (171 in releases 1.1 to 1.3,    HCLK
                                 170 in release 1.0)
   ============================  ==================================  =================================

Release 1.1 stitched the response register u_ahb/resp_q into the HCLK chain.
Release 1.3.1 joined four spare flip-flops into chain 7, which grew to 175
flops. In release 1.4 the four register bits of the monitor interrupts
(IRQ_STATUS and IRQ_ENABLE bits 7 and 8) come from synthesis as ordinary scan
flops of the HCLK domain, and every chain is stitched again by location with
the lengths of 1.3.1. The order of the flops along each chain is new, so a
top's test patterns must be generated again for every chain. The spare
flip-flops are on no chain, with their scan input and shift enable tied low.
The shift simulation of the final netlist makes a flush, load and unload of
every chain with the lengths above, and it passed on the 1.4 layout (run
r53). The register clock gates are open during
shift, so the chains shift through them on every SCAN_CLK edge.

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

No spare is in use in release 1.4. Every group is placed anew with the logic,
and every cell of every group is free. The spare report holds every logic
cell within 200 um of the centre of a group, measured per unit (*TDIC Time
Deinterleaver and Diversity Combiner: Specification*, section 17.2), and the
largest distance in the 1.4 layout is 197.9 um (run r53). The number of
groups follows the layout and is given with the table below.

.. begin generated spares
.. Generated by handoff/note_tables.py from the routed DEF. Edit the generator, not this table.

The 124 spare groups of the routed layout of run r53 are listed below, each by
the lower left corners of its lowest and highest cells. Every group holds the
sixteen cells of the specification's spare group, named after the group.

.. table:: Spare groups

   ==========  =====  ==========  ==========  ===========  ===========
   Group       Cells  x low (um)  y low (um)  x high (um)  y high (um)
   ==========  =====  ==========  ==========  ===========  ===========
   spare_g00   16     1362.72     1024.38     1391.52      1031.94
   spare_g01   16     4055.52     1769.04     4083.36      1776.60
   spare_g02   16     1511.52     1946.70     1539.36      1958.04
   spare_g03   16     1874.88     1069.74     1901.28      1073.52
   spare_g04   16     2612.16     1731.24     2646.72      1738.80
   spare_g05   16     1869.12     1829.52     1902.72      1837.08
   spare_g06   16     2220.00     1564.92     2249.28      1576.26
   spare_g07   16     1439.52     1281.42     1467.84      1296.54
   spare_g08   16     1573.44     1750.14     1603.20      1757.70
   spare_g09   16     1891.20     1485.54     1925.28      1493.10
   spare_g10   16     1977.12     805.14      2000.64      816.48
   spare_g11   16     2171.04     1168.02     2200.80      1179.36
   spare_g12   16     1691.04     1224.72     1723.20      1236.06
   spare_g13   16     2354.88     1806.84     2380.80      1818.18
   spare_g14   16     2332.32     1349.46     2362.56      1353.24
   spare_g15   16     1394.40     1561.14     1427.52      1576.26
   spare_g16   16     1606.56     1447.74     1646.40      1459.08
   spare_g17   16     2219.04     744.66      2241.60      756.00
   spare_g18   16     2067.36     1727.46     2101.92      1738.80
   spare_g19   16     1527.36     1043.28     1549.44      1058.40
   spare_g20   16     1252.32     1345.68     1283.52      1353.24
   spare_g21   16     1535.04     725.76      1565.28      737.10
   spare_g22   16     2118.24     986.58      2146.56      997.92
   spare_g23   16     1716.00     1648.08     1748.64      1655.64
   spare_g24   16     1373.28     1871.10     1404.96      1878.66
   spare_g25   16     2751.84     1931.58     2781.12      1939.14
   spare_g26   16     2412.96     1583.82     2443.20      1595.16
   spare_g27   16     2975.04     687.96      3000.48      699.30
   spare_g28   16     2171.52     1946.70     2200.32      1961.82
   spare_g29   16     1793.76     687.96      1821.12      699.30
   spare_g30   16     3553.92     1946.70     3586.08      1954.26
   spare_g31   16     2417.76     1171.80     2447.04      1179.36
   spare_g32   16     2490.72     687.96      2522.88      699.30
   spare_g33   16     2491.20     1950.48     2522.88      1958.04
   spare_g34   16     3973.92     1950.48     4004.16      1954.26
   spare_g35   16     3756.96     687.96      3783.36      695.52
   spare_g36   16     2047.20     1387.26     2074.08      1398.60
   spare_g37   16     992.16      687.96      1023.36      699.30
   spare_g38   16     349.92      687.96      379.20       703.08
   spare_g39   16     574.56      1946.70     598.56       1954.26
   spare_g40   16     1094.40     1946.70     1121.76      1954.26
   spare_g41   16     3071.52     1946.70     3103.68      1954.26
   spare_g42   16     3254.40     687.96      3283.20      699.30
   spare_g43   16     167.52      1946.70     205.92       1954.26
   spare_g44   16     1194.72     1186.92     1222.08      1194.48
   spare_g45   16     1271.52     687.96      1300.32      699.30
   spare_g46   16     1693.44     1946.70     1718.40      1958.04
   spare_g47   16     2730.72     710.64      2760.48      718.20
   spare_g48   16     3994.08     691.74      4020.96      695.52
   spare_g49   16     2875.68     1251.18     2901.12      1258.74
   spare_g50   16     669.60      687.96      699.84       699.30
   spare_g51   16     3468.48     691.74      3502.56      695.52
   spare_g52   16     1434.24     967.68      1461.60      975.24
   spare_g53   16     1747.20     1311.66     1784.64      1319.22
   spare_g54   16     1899.36     1568.70     1940.64      1572.48
   spare_g55   16     2592.00     1270.08     2624.16      1273.86
   spare_g56   16     2753.76     1685.88     2778.72      1693.44
   spare_g57   16     30.24       687.96      60.00        695.52
   spare_g58   16     193.44      1689.66     220.80       1697.22
   spare_g59   16     3169.44     1270.08     3199.68      1273.86
   spare_g60   16     632.16      1670.76     663.36       1674.54
   spare_g61   16     776.16      1950.48     807.84       1954.26
   spare_g62   16     1095.84     1670.76     1124.64      1678.32
   spare_g63   16     3650.88     1727.46     3680.64      1738.80
   spare_g64   16     1907.52     1927.80     1946.88      1942.92
   spare_g65   16     1958.88     687.96      2003.04      703.08
   spare_g66   16     3050.40     1489.32     3081.12      1496.88
   spare_g67   16     2231.04     1126.44     2263.20      1137.78
   spare_g68   16     1387.68     1625.40     1428.00      1632.96
   spare_g69   16     3512.16     1209.60     3542.88      1213.38
   spare_g70   16     3693.60     1950.48     3725.76      1958.04
   spare_g71   16     892.32      1130.22     925.92       1137.78
   spare_g72   16     3313.44     1871.10     3343.68      1878.66
   spare_g73   16     3813.12     1391.04     3844.80      1394.82
   spare_g74   16     310.56      1908.90     343.68       1916.46
   spare_g75   16     2169.60     1670.76     2201.28      1678.32
   spare_g76   16     3293.28     1489.32     3322.08      1496.88
   spare_g77   16     754.08      1708.56     787.68       1716.12
   spare_g78   16     1232.64     1406.16     1263.36      1417.50
   spare_g79   16     1610.40     2604.42     1632.96      2615.76
   spare_g80   16     1914.24     1062.18     1943.04      1081.08
   spare_g81   16     2312.16     744.66      2340.96      756.00
   spare_g82   16     2674.08     1489.32     2702.40      1496.88
   spare_g83   16     1171.68     1950.48     1202.88      1961.82
   spare_g84   16     3988.80     1908.90     4018.56      1916.46
   spare_g85   16     1671.84     109.62      1697.76      117.18
   spare_g86   16     4010.88     1224.72     4039.20      1232.28
   spare_g87   16     272.16      1708.56     302.88       1716.12
   spare_g88   16     1548.00     1470.42     1583.52      1481.76
   spare_g89   16     2511.36     1765.26     2540.64      1776.60
   spare_g90   16     3313.92     1708.56     3346.08      1712.34
   spare_g91   16     995.04      1368.36     1020.00      1375.92
   spare_g92   16     3092.16     771.12      3120.00      778.68
   spare_g93   16     3550.56     1508.22     3580.32      1512.00
   spare_g94   16     1392.48     1908.90     1420.80      1916.46
   spare_g95   16     1718.40     865.62      1744.80      873.18
   spare_g96   16     2313.60     1387.26     2344.80      1394.82
   spare_g97   16     2754.24     1946.70     2784.00      1954.26
   spare_g98   16     1609.44     2124.36     1630.56      2135.70
   spare_g99   16     1944.96     1247.40     1979.52      1262.52
   spare_g100  16     2973.60     1629.18     3002.88      1636.74
   spare_g101  16     3864.96     1587.60     3900.96      1598.94
   spare_g102  16     4130.40     1050.84     4159.68      1054.62
   spare_g103  16     69.60       1247.40     104.16       1258.74
   spare_g104  16     346.56      687.96      383.04       699.30
   spare_g105  16     634.56      948.78      664.80       956.34
   spare_g106  16     995.52      884.52      1019.52      895.86
   spare_g107  16     1548.00     1043.28     1584.96      1058.40
   spare_g108  16     1609.44     264.60      1630.56      275.94
   spare_g109  16     1724.16     903.42      1769.28      914.76
   spare_g110  16     1891.68     1886.22     1923.36      1897.56
   spare_g111  16     2308.32     907.20      2337.60      918.54
   spare_g112  16     2555.04     1171.80     2584.80      1179.36
   spare_g113  16     2692.80     771.12      2720.16      774.90
   spare_g114  16     2749.92     1406.16     2783.04      1413.72
   spare_g115  16     3070.08     1942.92     3108.48      1954.26
   spare_g116  16     554.40      1111.32     583.20       1115.10
   spare_g117  16     2994.24     1750.14     3023.04      1753.92
   spare_g118  16     834.24      1689.66     863.04       1693.44
   spare_g119  16     3254.40     1610.28     3283.20      1614.06
   spare_g120  16     14.40       1810.62     43.20        1814.40
   spare_g121  16     2534.40     1050.84     2563.20      1054.62
   spare_g122  16     1074.24     1810.62     1103.04      1814.40
   spare_g123  16     2894.40     1028.16     2923.20      1031.94
   ==========  =====  ==========  ==========  ===========  ===========

.. end generated spares

Each bit of the ID register's MAJOR and MINOR fields comes from a tie cell of
its own, with an unconnected tie of the other polarity beside it. A revision
change moves the read logic's connection of each changed bit from the tie to
its partner. The 16 pairs of release 1.4 stand in the polarity of MAJOR 0x01
and MINOR 0x02 (ID 0x7D1C0102). The ties of MINOR bit 1 and MAJOR bit 0 are
tiehi cells, the other fourteen are tielo cells, and each partner is the
opposite cell (*TDIC Time Deinterleaver and Diversity Combiner:
Specification*, section 17.3).

.. begin generated revision
.. Generated by handoff/note_tables.py from the routed DEF. Edit the generator, not this table.

The revision ties and their partners stand as listed below in the routed
layout of run r53, by the lower left corner of each cell.

.. table:: Revision tie pairs

   ======  ====================  ============  ================  ================  ============  ================
   ID bit  Tie                   Cell          Place (um)        Partner           Cell          Place (um)
   ======  ====================  ============  ================  ================  ============  ================
   0       u_ahb/u_rev/u_minor0  sg13g2_tielo  1338.24, 1489.32  spare_rev_minor0  sg13g2_tiehi  1333.44, 1489.32
   1       u_ahb/u_rev/u_minor1  sg13g2_tiehi  1323.36, 1515.78  spare_rev_minor1  sg13g2_tielo  1318.56, 1515.78
   2       u_ahb/u_rev/u_minor2  sg13g2_tielo  1331.04, 1489.32  spare_rev_minor2  sg13g2_tiehi  1322.88, 1489.32
   3       u_ahb/u_rev/u_minor3  sg13g2_tielo  1336.32, 1493.10  spare_rev_minor3  sg13g2_tiehi  1331.52, 1493.10
   4       u_ahb/u_rev/u_minor4  sg13g2_tielo  1335.84, 1527.12  spare_rev_minor4  sg13g2_tiehi  1338.72, 1523.34
   5       u_ahb/u_rev/u_minor5  sg13g2_tielo  1336.80, 1504.44  spare_rev_minor5  sg13g2_tiehi  1338.72, 1504.44
   6       u_ahb/u_rev/u_minor6  sg13g2_tielo  1323.36, 1512.00  spare_rev_minor6  sg13g2_tiehi  1329.12, 1508.22
   7       u_ahb/u_rev/u_minor7  sg13g2_tielo  1336.32, 1519.56  spare_rev_minor7  sg13g2_tiehi  1332.96, 1515.78
   8       u_ahb/u_rev/u_major0  sg13g2_tiehi  1316.16, 1546.02  spare_rev_major0  sg13g2_tielo  1314.24, 1546.02
   9       u_ahb/u_rev/u_major1  sg13g2_tielo  1344.00, 1530.90  spare_rev_major1  sg13g2_tiehi  1349.76, 1530.90
   10      u_ahb/u_rev/u_major2  sg13g2_tielo  1338.24, 1493.10  spare_rev_major2  sg13g2_tiehi  1340.16, 1493.10
   11      u_ahb/u_rev/u_major3  sg13g2_tielo  1351.20, 1496.88  spare_rev_major3  sg13g2_tiehi  1353.12, 1496.88
   12      u_ahb/u_rev/u_major4  sg13g2_tielo  1339.20, 1512.00  spare_rev_major4  sg13g2_tiehi  1341.12, 1512.00
   13      u_ahb/u_rev/u_major5  sg13g2_tielo  1347.84, 1493.10  spare_rev_major5  sg13g2_tiehi  1351.20, 1489.32
   14      u_ahb/u_rev/u_major6  sg13g2_tielo  1341.60, 1496.88  spare_rev_major6  sg13g2_tiehi  1343.52, 1496.88
   15      u_ahb/u_rev/u_major7  sg13g2_tielo  1339.68, 1500.66  spare_rev_major7  sg13g2_tiehi  1334.40, 1496.88
   ======  ====================  ============  ================  ================  ============  ================

.. end generated revision

13. Open items
==============

The items below are open. The sign-off's list of pending items holds the
clock insertion of releases 1.3 and 1.3.1, which are over the 3.0 ns target
on the sign-off basis and kept as released (section 5). None of the items
below is on that list.

.. table:: Open items

   ==========================  ================================================================
   Item                        State
   ==========================  ================================================================
   clock margins               on the sign-off basis at slow, the half-rate insertion delay is
                               2.852 ns, 48 ps under the 2.90 ns goal and 148 ps under 3.0 ns,
                               and the shortest phase 5.548 ns, 48 ps over 5.5 ns (run r53),
                               measured on the block alone
   rate switch enable          the full-rate switch gate's enable has +74 ps of setup in the
                               scan modes at slow (run r53), since its enable inverter was
                               placed about 970 um from the gate; it is timed by the sign-off in
                               every mode
   resets run at other seeds   the testbench's resets run fails at seed 14 on the 1.4 RTL, a
                               seed no listed run uses: a pair still in the input buffers when
                               an HCLK reset's disable reaches the core is dropped, as the
                               specification allows, and the testbench expects it to leave;
                               the locked testbench keeps the miss
   surviving mutants           five mutants of the draw survive the top-level bench in release
                               1.4, as in 1.3.1; unit tests catch each of them, and the
                               testbench notes give the port traces tried
   corner parasitics           the slow and fast SPEFs scale capacitance only, from nominal
                               rules
   SoC grid drop               the SoC grid's share of the static drop (section 4) is not
                               measured
   density                     the kit's density rules were not run; the block has no fill
   merged checks               antenna, DRC and LVS of the top with this GDS merged are not run;
                               the block's GDS alone is checked with the kit's main DRC rules
                               and the strict antenna rules
   flat timing at the top      the views were compared with the flat block alone (section 8),
                               not with flat timing of the block inside the top
   ==========================  ================================================================

Items found during integration are added to this table.
