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

This edition covers release 1.5. Release 1.5 has the ports, registers and
ID of release 1.4 (0x7D1C0102) and mends three faults of its function at the
ports: a branch that sends only tag errors is now marked lost after the hold
time, a refused read of branch 1 takes the next read slot, and a disable
during the bank clear keeps both ready outputs low (*TDIC Time Deinterleaver
and Diversity Combiner: Specification*, section 20). scan_en is now timed in
scan_capture (section 7). The block is placed and routed anew with the flow of
release 1.4, in the outline, macro placement, pins and pin order of release
1.3, with every spare free, and one gate of the lookup (u_lookup/turn_keep)
is added on the routed layout (*TDIC Time Deinterleaver and Diversity
Combiner: Specification*, section 20.4). Every mask is new. What a top must redo and what
it keeps is listed below.

.. table:: Release 1.4 to release 1.5 at the top

   ============================  ================================================================
   Item                          At the top
   ============================  ================================================================
   floorplan and placement       kept: outline 4,173.12 by 2,649.78 um, the ten SRAMs at the
                                 origins and orientations of 1.3
   pins and pin order            kept: the LEF equals 1.3's pin for pin but for the pins'
                                 antenna figures, which follow the new wiring (run r69)
   routing to the pins           kept
   supply straps                 kept: the same TopMetal1 straps (section 4)
   masks                         new: every mask, since every cell and wire is placed anew
   timing views                  redo with the new Liberty views, SPEF and netlist; the clock
                                 insertion delays of section 5 are new, and the scan_capture
                                 views have arcs at scan_en
   clk_fr duty cycle             new requirement: the high and low times of section 5
   power figures                 redo: every cell is placed anew
   scan chains                   redo the test patterns: the chains are stitched anew
                                 (section 11)
   test generation masks         kept (section 7)
   merged DRC, LVS and antenna   redo with the new GDS, since every cell and wire is new
   software                      kept; the ID is unchanged, and the mended behaviour needs no
                                 driver change
   ============================  ================================================================

The differences from release 1.3.1 to release 1.4 at the top are those of
the 1.4 edition of this note: the monitor interrupts written into the RTL,
a new layout and new chains, with the pins, outline and software of 1.3.1.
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
layout of release 1.5 and checks them against the RTL and the sign-off
configuration. The check report is ``handoff_check.txt`` in the same folder.
``make handoff-faults`` plants one fault in each copy of the views and fails
unless the check meant for each fault catches it. There are twenty-one faults.

``make handoff-note`` rewrites the tables of sections 3, 4, 5, 8 and 12 from
the routed DEF and the timing of the views, and each of those tables is marked
as generated. The generated figures of this edition come from the release
1.5 layout of its sign-off run and the views built from it.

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
                                   too), with no arc at hclk and scan_mode, nor at scan_en in
                                   scan_shift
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
edge, as placed in the routed layout of run r67.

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
routed layout of run r67 on a die of 4173.12 by 2649.78 um.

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
derates, from an edge of zero slew at the pin (run r69).

.. table:: Clock insertion delay (ns)

   ======  ===============  ===============  ============
   Corner  clk_fr, func_fr  clk_fr, func_hr  hclk
   ======  ===============  ===============  ============
   slow    2.14 to 2.62     2.14 to 2.81     1.06 to 1.21
   typ     1.31 to 1.64     1.31 to 1.75     0.66 to 0.75
   fast    0.86 to 1.07     0.86 to 1.15     0.42 to 0.48
   ======  ===============  ===============  ============

.. end generated insertion

In func_hr the latest arrival at clk_fr is that of the core registers behind
the CLK_HR gate, and the earliest that of the CLK_FR port registers and SRAMs.

These figures are on the sign-off basis, with every capacitance scaled by
1.12 at slow (section 2). The project's clock report times the same paths
with the slew of the sign-off's input driver at the pin. On that basis the
latest arrival of release 1.5 is 2.817 ns in func_hr and 2.637 ns in func_fr
at slow (run r67), inside the 2.90 ns goal and the 3.0 ns target (*TDIC Time
Deinterleaver and Diversity Combiner: Specification*, section 20). Releases
1.3 and 1.3.1 are 29 ps over 3.0 ns on the same basis and are kept as
released.

The core clock's phases were measured from an ideal clk_fr of 50% duty cycle,
5.593 ns high and low. The block's clock paths take 46 ps from the high phase
and 54 ps from the low phase at slow: the shortest high phase of the core
clock is 5.547 ns (func_hr) and the shortest low phase 5.539 ns (func_fr), in
run r67. Every core clock phase must be 5.5 ns or more (*TDIC Time
Deinterleaver and Diversity Combiner: Specification*, section 9.3), so the
top must deliver clk_fr at the pin within the times below at every corner,
jitter included.

.. table:: clk_fr at the pin

   ==========  ==========  ==========  ==================
   Phase       Minimum     Maximum     Duty cycle
   ==========  ==========  ==========  ==================
   high        5.546 ns    5.632 ns    49.58% to 50.35%
   low         5.554 ns    5.640 ns    49.65% to 50.42%
   ==========  ==========  ==========  ==================

No view carries a pulse-width check for these times, so the top must check
them on its clock generator and tree.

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
   scan_capture  1           timed       every scan mux (core, CLK_FR ports, HCLK) on SCAN_CLK, reset
                                         synchronizers bypassed
   ============  ==========  ==========  ================================================================

The rate is a register setting (CTRL.RATE_HALF), so both mission modes apply
to one chip mode. The top must time against both views, or against the
worse of each pair.

In scan_capture scan_en is not held, so its paths from the pin through the
shift-enable tree to the SE pins of the scan flops and the test enables of
the clock gates are timed against SCAN_CLK with the 16 ns budget of
section 6, and both inputs of every scan flop are timed. The tester holds
scan_en at 0 for the capture pulses and at 1 while shifting, and may change
it in any SCAN_CLK cycle that meets that budget.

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
r69). Each may be 0.025 ns at most, and the largest is 0.016 ns.

.. table:: Views less the flat block

   ========================  ====================  ============  ===========  ============  ============  ===========  ============
   Figure                    Ports or pin          func_fr slow  func_fr typ  func_fr fast  func_hr slow  func_hr typ  func_hr fast
   ========================  ====================  ============  ===========  ============  ============  ===========  ============
   setup requirement         branch 0 inputs       0.000         0.000        -0.001        0.000         +0.001       -0.001
   hold requirement          branch 0 inputs       -0.004        -0.006       -0.002        -0.005        -0.006       -0.002
   setup requirement         branch 1 inputs       -0.001        0.000        +0.001        -0.001        0.000        +0.001
   hold requirement          branch 1 inputs       -0.004        -0.002       0.000         -0.005        -0.003       -0.001
   setup requirement         AHB inputs            0.000         +0.001       0.000         0.000         +0.001       0.000
   hold requirement          AHB inputs            -0.007        -0.003       -0.001        -0.007        -0.003       -0.001
   latest clock to output    br0_ready, br1_ready  -0.011        -0.007       -0.002        -0.011        -0.007       -0.002
   earliest clock to output  br0_ready, br1_ready  0.000         0.000        0.000         0.000         0.000        0.000
   latest clock to output    out_*                 -0.016        -0.007       0.000         -0.016        -0.007       0.000
   earliest clock to output  out_*                 +0.001        0.000        0.000         0.000         0.000        0.000
   latest clock to output    AHB outputs           -0.004        -0.003       0.000         -0.004        -0.003       0.000
   earliest clock to output  AHB outputs           0.000         -0.001       +0.001        0.000         -0.001       +0.001
   earliest clock insertion  clk_fr                +0.005        +0.001       -0.005        +0.005        +0.001       -0.005
   latest clock insertion    clk_fr                -0.006        -0.004       +0.001        -0.016        +0.001       -0.003
   earliest clock insertion  hclk                  +0.004        -0.004       +0.004        +0.004        -0.004       +0.004
   latest clock insertion    hclk                  -0.008        -0.008       +0.001        -0.008        -0.008       +0.001
   ========================  ====================  ============  ===========  ============  ============  ===========  ============

.. end generated flat

The scan ports, the resets and the ports that the mission modes hold are not
compared.

.. begin generated scan
.. Generated by handoff/note_tables.py from the flat timing of the hand-off views. Edit the generator, not this table.

The scan views are compared in the same way, with every port group and the
scan chains timed against SCAN_CLK and the resets left out. The differences
below are the view's figure less the flat block's, in ns, on the routed layout
of run r67. Each may be 0.025 ns at most, and the largest is 0.016 ns.

.. table:: Scan views less the flat block

   ========================  ====================  ===============  ===============  =================  =================
   Figure                    Ports or pin          scan_shift slow  scan_shift fast  scan_capture slow  scan_capture fast
   ========================  ====================  ===============  ===============  =================  =================
   setup requirement         branch 0 inputs       0.000            -0.001           0.000              -0.001
   hold requirement          branch 0 inputs       -0.004           -0.002           -0.004             -0.002
   setup requirement         branch 1 inputs       -0.001           +0.001           -0.001             +0.001
   hold requirement          branch 1 inputs       -0.004           -0.001           -0.004             -0.001
   setup requirement         AHB inputs            +0.001           +0.001           +0.001             +0.001
   hold requirement          AHB inputs            -0.009           -0.001           -0.009             -0.001
   setup requirement         scan_in[7:0]          0.000            -0.001           0.000              -0.001
   hold requirement          scan_in[7:0]          -0.009           -0.001           -0.009             -0.001
   latest clock to output    br0_ready, br1_ready  -0.015           -0.003           -0.015             -0.003
   earliest clock to output  br0_ready, br1_ready  -0.001           0.000            -0.001             0.000
   latest clock to output    out_*                 -0.016           0.000            -0.016             0.000
   earliest clock to output  out_*                 0.000            0.000            0.000              0.000
   latest clock to output    AHB outputs           -0.005           -0.001           -0.004             -0.001
   earliest clock to output  AHB outputs           -0.001           0.000            -0.001             0.000
   latest clock to output    scan_out[7:0]         -0.010           -0.002           -0.010             -0.002
   earliest clock to output  scan_out[7:0]         0.000            +0.001           0.000              +0.001
   earliest clock insertion  scan_clk              +0.002           -0.004           +0.002             -0.004
   latest clock insertion    scan_clk              -0.007           +0.001           -0.007             +0.001
   earliest clock insertion  clk_fr                +0.005           -0.005           +0.005             -0.005
   latest clock insertion    clk_fr                +0.001           -0.005           +0.001             -0.005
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
   clk_fr duty cycle    high time 5.546 to 5.632 ns and low time 5.554 to 5.640 ns at the
                        pin (section 5)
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
the scan shift check traces them on the final netlist of the release 1.5
layout. Each chain shifts on SCAN_CLK at 25 MHz with scan_mode at 1 and scan_en
at 1, and captures with scan_en at 0 (section 7). scan_mode is a
static test-mode pin and must not toggle during a test. scan_en is a
dynamic signal of the tester.

.. table:: Scan chains

   ============================  ==================================  =================================
   Chains                        Flops each                          Functional clock
   ============================  ==================================  =================================
   scan_in[5:0], scan_out[5:0]   1373                                core clock (CLK_FR or CLK_HR)
   scan_in[6], scan_out[6]       8                                   CLK_FR
   scan_in[7], scan_out[7]       175 (171 in releases 1.1 to 1.3,    HCLK
                                 170 in release 1.0)
   ============================  ==================================  =================================

Release 1.1 stitched the response register u_ahb/resp_q into the HCLK chain.
Release 1.3.1 joined four spare flip-flops into chain 7, which grew to 175
flops. In release 1.4 the four register bits of the monitor interrupts
(IRQ_STATUS and IRQ_ENABLE bits 7 and 8) come from synthesis as ordinary scan
flops of the HCLK domain, and every chain is stitched again by location with
the lengths of 1.3.1. Release 1.5 adds one core flip-flop (the lookup's read
turn), so every core chain holds 1373 flops, where 1.4 had one of 1372. The
order of the flops along each chain is new in each release, so a top's test
patterns must be generated again for every chain. The spare flip-flops are on
no chain, with their scan input and shift enable tied low. The shift
simulation of the final netlist makes a flush, load and unload of every chain
with the lengths above, and it passed on the 1.5 layout (run r67). The register clock gates are open during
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

No spare is in use in release 1.5. Every group is placed anew with the logic,
and every cell of every group is free. The spare report holds every logic
cell within 200 um of the centre of a group, measured per unit (*TDIC Time
Deinterleaver and Diversity Combiner: Specification*, section 17.2), and the
largest distance in the 1.5 layout is 191.5 um (run r67). The number of
groups follows the layout and is given with the table below.

.. begin generated spares
.. Generated by handoff/note_tables.py from the routed DEF. Edit the generator, not this table.

The 125 spare groups of the routed layout of run r67 are listed below, each by
the lower left corners of its lowest and highest cells. Every group holds the
sixteen cells of the specification's spare group, named after the group.

.. table:: Spare groups

   ==========  =====  ==========  ==========  ===========  ===========
   Group       Cells  x low (um)  y low (um)  x high (um)  y high (um)
   ==========  =====  ==========  ==========  ===========  ===========
   spare_g00   16     1359.36     1035.72     1389.12      1043.28
   spare_g01   16     4076.16     1761.48     4103.52      1772.82
   spare_g02   16     1566.72     1946.70     1598.88      1954.26
   spare_g03   16     1772.16     827.82      1807.20      839.16
   spare_g04   16     1505.76     1791.72     1541.76      1803.06
   spare_g05   16     2114.88     1228.50     2145.12      1232.28
   spare_g06   16     2212.32     1527.12     2244.96      1534.68
   spare_g07   16     2489.76     1787.94     2523.36      1795.50
   spare_g08   16     1407.36     1485.54     1447.68      1500.66
   spare_g09   16     1991.52     967.68      2022.72      979.02
   spare_g10   16     2349.60     1323.00     2380.32      1338.12
   spare_g11   16     1641.12     1591.38     1688.64      1595.16
   spare_g12   16     2026.08     1825.74     2067.36      1837.08
   spare_g13   16     2736.48     1727.46     2764.80      1738.80
   spare_g14   16     1529.76     865.62      1560.96      880.74
   spare_g15   16     2492.16     1523.34     2525.28      1538.46
   spare_g16   16     2091.36     725.76      2121.60      733.32
   spare_g17   16     1491.36     1251.18     1523.04      1258.74
   spare_g18   16     1910.88     1364.58     1943.04      1379.70
   spare_g19   16     1796.64     1806.84     1817.28      1821.96
   spare_g20   16     2274.72     1750.14     2302.56      1753.92
   spare_g21   16     1674.24     1065.96     1701.12      1077.30
   spare_g22   16     2367.36     1171.80     2400.48      1179.36
   spare_g23   16     2511.36     691.74      2544.96      699.30
   spare_g24   16     1556.16     706.86      1586.40      714.42
   spare_g25   16     2307.36     1942.92     2341.44      1961.82
   spare_g26   16     3148.32     687.96      3180.48      703.08
   spare_g27   16     1915.68     1081.08     1940.16      1092.42
   spare_g28   16     1270.56     1288.98     1301.76      1292.76
   spare_g29   16     1671.84     1406.16     1705.44      1413.72
   spare_g30   16     1372.32     1946.70     1399.68      1958.04
   spare_g31   16     2811.36     691.74      2840.16      699.30
   spare_g32   16     3234.24     1806.84     3258.24      1818.18
   spare_g33   16     1326.72     1629.18     1361.76      1640.52
   spare_g34   16     552.96      687.96      583.20       703.08
   spare_g35   16     972.96      687.96      1002.72      699.30
   spare_g36   16     2632.32     1946.70     2661.60      1954.26
   spare_g37   16     1893.12     725.76      1921.92      737.10
   spare_g38   16     3831.84     691.74      3860.64      699.30
   spare_g39   16     3549.60     1950.48     3581.76      1954.26
   spare_g40   16     1275.84     687.96      1302.24      699.30
   spare_g41   16     3953.76     1946.70     3982.56      1954.26
   spare_g42   16     3490.08     691.74      3523.68      699.30
   spare_g43   16     996.96      1946.70     1023.84      1954.26
   spare_g44   16     170.88      1950.48     202.56       1958.04
   spare_g45   16     574.08      1946.70     603.36       1958.04
   spare_g46   16     3014.88     1946.70     3040.80      1958.04
   spare_g47   16     2074.08     1530.90     2104.32      1538.46
   spare_g48   16     2145.12     1047.06     2183.04      1054.62
   spare_g49   16     2473.92     1610.28     2511.36      1617.84
   spare_g50   16     1955.04     1946.70     1980.00      1954.26
   spare_g51   16     1612.32     1973.16     1640.64      1984.50
   spare_g52   16     3252.96     1508.22     3282.72      1515.78
   spare_g53   16     2253.12     687.96      2283.36      699.30
   spare_g54   16     952.32      1368.36     984.00       1372.14
   spare_g55   16     2512.32     1126.44     2543.04      1134.00
   spare_g56   16     169.44      1527.12     196.80       1534.68
   spare_g57   16     2853.60     1765.26     2880.96      1776.60
   spare_g58   16     553.92      1651.86     581.76       1659.42
   spare_g59   16     1030.56     1689.66     1065.12      1693.44
   spare_g60   16     3754.56     1685.88     3780.00      1697.22
   spare_g61   16     2120.64     1791.72     2159.52      1799.28
   spare_g62   16     3969.12     691.74      4003.20      699.30
   spare_g63   16     3453.12     1685.88     3481.44      1697.22
   spare_g64   16     1790.40     1587.60     1821.60      1598.94
   spare_g65   16     3230.40     1946.70     3264.48      1954.26
   spare_g66   16     2773.44     1527.12     2801.28      1534.68
   spare_g67   16     752.64      1349.46     785.76       1357.02
   spare_g68   16     3495.36     1205.82     3521.76      1217.16
   spare_g69   16     1430.40     1168.02     1459.20      1179.36
   spare_g70   16     1754.40     929.88      1781.76      937.44
   spare_g71   16     2576.16     1546.02     2600.64      1557.36
   spare_g72   16     2914.08     691.74      2941.92      699.30
   spare_g73   16     689.28      710.64      718.08       718.20
   spare_g74   16     270.24      1950.48     305.76       1954.26
   spare_g75   16     1133.28     1406.16     1166.40      1413.72
   spare_g76   16     2148.48     1425.06     2182.08      1432.62
   spare_g77   16     2692.80     1946.70     2718.72      1958.04
   spare_g78   16     3648.96     1946.70     3678.24      1954.26
   spare_g79   16     3033.12     1111.32     3062.40      1118.88
   spare_g80   16     4033.92     1905.12     4059.36      1912.68
   spare_g81   16     2952.48     1451.52     2983.68      1455.30
   spare_g82   16     3971.52     1224.72     4004.16      1232.28
   spare_g83   16     251.04      687.96      290.40       695.52
   spare_g84   16     1054.08     1946.70     1083.84      1958.04
   spare_g85   16     1609.92     2604.42     1629.60      2615.76
   spare_g86   16     1751.52     1742.58     1786.56      1757.70
   spare_g87   16     2019.36     1946.70     2041.92      1954.26
   spare_g88   16     2513.28     740.88      2544.96      756.00
   spare_g89   16     2510.88     1307.88     2537.76      1319.22
   spare_g90   16     192.48      1708.56     221.28       1716.12
   spare_g91   16     469.92      1504.44     501.60       1515.78
   spare_g92   16     1615.20     49.14       1638.72      56.70
   spare_g93   16     3533.76     687.96      3564.00      699.30
   spare_g94   16     12.48       687.96      43.20        695.52
   spare_g95   16     711.36      1228.50     740.16       1236.06
   spare_g96   16     2014.08     854.28      2046.72      858.06
   spare_g97   16     2376.00     1946.70     2405.28      1958.04
   spare_g98   16     3512.16     1504.44     3542.88      1515.78
   spare_g99   16     3893.76     1591.38     3921.12      1598.94
   spare_g100  16     693.12      1689.66     722.40       1697.22
   spare_g101  16     1071.84     1088.64     1105.44      1092.42
   spare_g102  16     1254.72     808.92      1280.16      816.48
   spare_g103  16     1414.56     1546.02     1440.96      1557.36
   spare_g104  16     1596.48     687.96      1620.48      703.08
   spare_g105  16     1226.88     1549.80     1258.08      1557.36
   spare_g106  16     1453.44     1307.88     1480.80      1315.44
   spare_g107  16     1609.44     366.66      1629.60      378.00
   spare_g108  16     2894.40     1769.04     2924.16      1772.82
   spare_g109  16     3271.20     1848.42     3300.00      1855.98
   spare_g110  16     254.40      1689.66     282.24       1697.22
   spare_g111  16     355.20      910.98      382.08       918.54
   spare_g112  16     641.76      1946.70     685.92       1954.26
   spare_g113  16     1609.44     226.80      1632.48      238.14
   spare_g114  16     1722.24     1224.72     1765.44      1236.06
   spare_g115  16     1828.32     684.18      1867.20      699.30
   spare_g116  16     1872.48     1666.98     1899.36      1678.32
   spare_g117  16     2232.00     1462.86     2262.72      1477.98
   spare_g118  16     3189.12     744.66      3216.48      752.22
   spare_g119  16     294.24      1750.14     323.04       1753.92
   spare_g120  16     2954.40     1629.18     2983.20      1632.96
   spare_g121  16     3114.24     1111.32     3143.04      1115.10
   spare_g122  16     1609.44     2067.66     1633.44      2079.00
   spare_g123  16     2554.56     1088.64     2583.36      1092.42
   spare_g124  16     2554.56     1368.36     2583.36      1372.14
   ==========  =====  ==========  ==========  ===========  ===========

.. end generated spares

Each bit of the ID register's MAJOR and MINOR fields comes from a tie cell of
its own, with an unconnected tie of the other polarity beside it. A revision
change moves the read logic's connection of each changed bit from the tie to
its partner. The 16 pairs of release 1.5 stand in the polarity of MAJOR 0x01
and MINOR 0x02 (ID 0x7D1C0102). The ties of MINOR bit 1 and MAJOR bit 0 are
tiehi cells, the other fourteen are tielo cells, and each partner is the
opposite cell (*TDIC Time Deinterleaver and Diversity Combiner:
Specification*, section 17.3).

.. begin generated revision
.. Generated by handoff/note_tables.py from the routed DEF. Edit the generator, not this table.

The revision ties and their partners stand as listed below in the routed
layout of run r67, by the lower left corner of each cell.

.. table:: Revision tie pairs

   ======  ====================  ============  ================  ================  ============  ================
   ID bit  Tie                   Cell          Place (um)        Partner           Cell          Place (um)
   ======  ====================  ============  ================  ================  ============  ================
   0       u_ahb/u_rev/u_minor0  sg13g2_tielo  1452.48, 1829.52  spare_rev_minor0  sg13g2_tiehi  1455.84, 1825.74
   1       u_ahb/u_rev/u_minor1  sg13g2_tiehi  1475.04, 1837.08  spare_rev_minor1  sg13g2_tielo  1476.96, 1837.08
   2       u_ahb/u_rev/u_minor2  sg13g2_tielo  1457.76, 1821.96  spare_rev_minor2  sg13g2_tiehi  1458.24, 1829.52
   3       u_ahb/u_rev/u_minor3  sg13g2_tielo  1452.96, 1837.08  spare_rev_minor3  sg13g2_tiehi  1454.88, 1840.86
   4       u_ahb/u_rev/u_minor4  sg13g2_tielo  1462.56, 1825.74  spare_rev_minor4  sg13g2_tiehi  1464.48, 1825.74
   5       u_ahb/u_rev/u_minor5  sg13g2_tielo  1457.28, 1840.86  spare_rev_minor5  sg13g2_tiehi  1459.20, 1840.86
   6       u_ahb/u_rev/u_minor6  sg13g2_tielo  1482.72, 1833.30  spare_rev_minor6  sg13g2_tiehi  1487.04, 1829.52
   7       u_ahb/u_rev/u_minor7  sg13g2_tielo  1475.04, 1829.52  spare_rev_minor7  sg13g2_tiehi  1484.64, 1829.52
   8       u_ahb/u_rev/u_major0  sg13g2_tiehi  1491.84, 1840.86  spare_rev_major0  sg13g2_tielo  1493.76, 1840.86
   9       u_ahb/u_rev/u_major1  sg13g2_tielo  1453.44, 1848.42  spare_rev_major1  sg13g2_tiehi  1452.00, 1844.64
   10      u_ahb/u_rev/u_major2  sg13g2_tielo  1462.08, 1844.64  spare_rev_major2  sg13g2_tiehi  1464.96, 1844.64
   11      u_ahb/u_rev/u_major3  sg13g2_tielo  1449.60, 1855.98  spare_rev_major3  sg13g2_tiehi  1451.52, 1855.98
   12      u_ahb/u_rev/u_major4  sg13g2_tielo  1458.24, 1833.30  spare_rev_major4  sg13g2_tiehi  1460.16, 1833.30
   13      u_ahb/u_rev/u_major5  sg13g2_tielo  1455.36, 1855.98  spare_rev_major5  sg13g2_tiehi  1453.44, 1855.98
   14      u_ahb/u_rev/u_major6  sg13g2_tielo  1447.20, 1844.64  spare_rev_major6  sg13g2_tiehi  1450.56, 1840.86
   15      u_ahb/u_rev/u_major7  sg13g2_tielo  1460.64, 1855.98  spare_rev_major7  sg13g2_tiehi  1457.28, 1855.98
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
                               2.817 ns, 83 ps under the 2.90 ns goal and 183 ps under 3.0 ns,
                               and the shortest phase 5.539 ns, 39 ps over 5.5 ns (run r67),
                               measured on the block alone from an ideal 50% clk_fr (section 5)
   clk_fr duty cycle           no view carries a pulse-width check for the high and low times
                               of section 5; the top must check them
   scan_en tree                the shift-enable tree takes 13.9 ns from the pin to the farthest
                               SE pin at slow, +8.27 ns of slack against the 16 ns budget in
                               scan_capture (run r67); no constraint but the budget shapes it
   resets run at other seeds   the testbench's resets run fails at seed 14 on the 1.5 RTL, a
                               seed no listed run uses: a pair still in the input buffers when
                               an HCLK reset's disable reaches the core is dropped, as the
                               specification allows, and the testbench expects it to leave;
                               the locked testbench keeps the miss
   surviving mutants           six mutants of the draw survive the top-level bench in release
                               1.5; unit tests catch each of them, and the testbench notes give
                               the port traces tried
   mended faults               the three faults that release 1.5 mends are covered by unit
                               tests; the locked top-level bench has no case for them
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
