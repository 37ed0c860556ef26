.. ============================================================================
.. r01_place_wirelength.rst : first placement of the full RTL
.. ============================================================================

=========================================
r01: first placement of the full RTL
=========================================

1. Setup
========

The full RTL (design.json file list plus ``rtl/tdic_class_table.v``, which the
lookup instantiates and the list did not yet name) was synthesized and
placed through detailed placement with wirelength-driven global placement
(``GPL_TIMING_DRIVEN = 0``) and a placement density of 0.60. The lookup,
arbiter, write queue and class table sources were still uncommitted working
copies when they were read.

2. Result
=========

Synthesis gave 48,840 cells (8,142 registers) and 770,396 um2 of standard
cells. The die came out at 4353.12 x 2547.72 um (aspect 1.71) for a start
utilization of 51.98%. After the scan swap and repair, 937,403 um2 of cells
were placed.

The slow corner missed badly in the CLK_FR modes, while CLK_HR met:

.. code-block:: text

   tdic_func_fr     slow  setup_wns   -4.759 setup_tns  -14676.753
   tdic_func_hr     slow  setup_wns    0.817 setup_tns      0.000

The worst path runs from ``u_in1/read_ptr`` through the lookup's pairing
decision and back to the same register, about 30 levels of logic. Several
gates on it carry 0.8 to 1.5 ns, the mark of long wires between the input
stage near the west pins and the lookup in the middle of the band. The
trial global route left 1,385 overflowed tracks in the lookup cluster,
mostly on Metal3.

3. Cause and fix
================

The placer spread the lookup by wirelength alone. A density of 0.75 on the
same netlist gained only 0.35 ns (-4.41 ns), so density was left at 0.60.
Timing-driven placement was tried next (r02).
