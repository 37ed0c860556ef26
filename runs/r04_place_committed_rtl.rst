.. ============================================================================
.. r04_place_committed_rtl.rst : placement of the committed RTL
.. ============================================================================

=========================================
r04: placement of the committed RTL
=========================================

1. Setup
========

The committed RTL (last change to ``rtl/`` in 2831da9) and the committed
``constraints/tdic_flow.sdc`` ran through ``make place`` with the settings
of r03 and no override.

2. Size
=======

Synthesis gave 49,857 cells, 8,446 of them registers, and 791,137 um2 of
standard cells. The table lists the units, with the logic that synthesis
moved across module borders counted under the top.

==============  ======  =====  ===========
Unit             Cells  Flops   Area (um2)
==============  ======  =====  ===========
(top)            3,363      0       30,244
g_bank (10)      2,480    650       46,995
u_ahb              207     62        4,302
u_arb            7,582  1,586      134,414
u_cdc              303    110        6,984
u_clocks            74      6        1,441
u_col            1,913    461       36,880
u_comb           2,676    136       30,997
u_ctrl             141     36        2,642
u_in0, u_in1     1,114    328       22,736
u_lookup        22,576  4,734      390,207
u_mon0, u_mon1   1,320    250       21,836
u_out            6,099     81       61,105
u_rst_*              9      6          354
==============  ======  =====  ===========

The die is 4353.12 x 2559.06 um (aspect 1.70), the core 4332.96 x
2536.38 um, for a start utilization of 51.93%. After the scan swap (8,441
flops, 5 kept plain), timing-driven placement and repair, 59,974 instances
with 941,512 um2 of cells were placed (53.7% with the macros).

3. Result
=========

The placed slack per mode, ideal clocks, is given below.

============  ===========  ===========  ==========  ==========
Mode          setup slow   setup fast   hold slow   hold fast
============  ===========  ===========  ==========  ==========
tdic_flow     +0.539       +3.750       -0.588      -0.243
func_fr       +0.742       +3.750       -0.588      -0.243
func_hr       +1.863       +3.750       -0.588      -0.243
scan_shift    -2.363       -1.636       +0.230      +0.069
============  ===========  ===========  ==========  ==========

The trial global route left 29 overflowed tracks, the tightest gcell at 103%
near (2495, 1411) um, and 7.05 m of wire. The floorplan check passed 12 of
12 items and the CI check 6 of 6.

``make equiv`` proved the synthesized netlist equal to the RTL (mode
replace) and the placed scan netlist equal to the synthesized one, register
by register, both with scan_en held at 0, in 21 s.

The stages took 13 s (synthesis), 9 s (floorplan), 17 s (placement through
global placement) and 9 s (resize and detailed placement) on four threads.

4. Open
=======

The scan_shift miss is the CLK_FR port-register crossing of r02. Hold is
read with ideal clocks, so it is only a warning here, but its worst ends
are the SRAM A_DIN pins, whose hold requirement is 0.40 ns at the fast
corner and 0.95 ns at the slow one:

.. code-block:: text

   g_bank[6].u_bank/u_sram/u_macro/A_DIN[62]   0.40   0.16   -0.24 (VIOLATED)   fast
   g_bank[6].u_bank/u_sram/u_macro/A_DIN[62]   0.95   0.36   -0.59 (VIOLATED)   slow

Timing-driven placement put the arbiter's SRAM input registers next to the
banks, so hold repair after the clock tree will have to add up to 0.6 ns
on each of the 640 data and 110 address pins. No routing was run, so no DRC
count exists.
