.. ============================================================================
.. r51_clock_layouts.rst : development layouts of the 1.4 clock tree
.. ============================================================================

=========================================
r51: development layouts of the 1.4 tree
=========================================

1. Cause
========

On the sign-off basis the 1.3.1 layout has 3.029 ns of insertion in func_hr
at slow (run r50). Its stage table shows 1.12 ns up to the root buffer's
output, 0.55 ns of tree buffers that the tree builder put on the column
unit's root net to balance it against deeper branches, and 1.18 ns in the tree
below the root gate. The root gates' outputs spread from 1.31 to 2.25 ns. The
tree builder and the resizing after it priced every clock wire with the
platform's single wire values, which hold 2.49 ohm/um for a clock wire, about
3.6 times the resistance of Metal5, so that the balance it built came apart
in extraction.

2. Judged at the tree
=====================

Each idea was first timed on the tree alone: the placed database of the 1.3
RTL, the clock root of the flow, the tree builder, legalization, then the
estimate from the kit's extraction rules with the constraints of func_hr at
slow. The figures below are that estimate (with the port's driving cell), not
the sign-off basis.

.. table:: Trees on the 1.3 placement, estimate at slow, func_hr

   ==============================================================  =========  ======  ==========
   Tree                                                            Insertion  Skew    Shortest
                                                                   (ns)       (ns)    phase (ns)
   ==============================================================  =========  ======  ==========
   flow of 1.3.1                                                   2.859      0.352   5.436
   drive 2 scan mux and drive 1 OR                                 2.862      0.434   5.481
   as above, the builder on the kit's extraction rules             2.491      0.163   5.478
   ==============================================================  =========  ======  ==========

On the platform's wire values, a longer spacing between tree cells (400 um),
a lower load ratio (0.4) and a tree of buffers without inverters came out at
3.32 to 3.51 ns against 3.31 ns for the flow of 1.3.1 in the same estimate, and
a sharper slew aim (0.15 ns) and tree cells of drive 4 and up, each built
through the tree stage of the flow, came out 65 and 137 ps later than the flow.
A tree of inverters alone did not reach its root (the builder stopped). None
was kept.

3. Layouts
==========

Each layout was built from the placement to the final database (about 7
minutes at eight threads) and judged by the project's clock report on the
sign-off basis. L1 to L8 used the 1.3 RTL, and L9 to L12 the 1.4 RTL with the 1.3.1
function.

.. table:: Development layouts, clock report at slow on the sign-off basis

   ======  ==================================================================  =========  ======  ==========
   Layout  Change                                                              Insertion  Skew    Shortest
                                                                               (ns)       (ns)    phase (ns)
   ======  ==================================================================  =========  ======  ==========
   --      release 1.3.1 (run r50)                                             3.029      0.549   5.535
   L1      drive 2 mux, drive 1 OR, tree on Metal5's wire values               3.170      0.762   5.536
   L2      L1 on the platform's values, upper tree nets with wider wires       3.142      0.744   5.533
   L3      drive 2 mux, drive 1 OR, builder and resizing on extraction rules   2.985      0.626   5.526
   L4      L3 with wider upper tree nets                                       2.981      0.627   5.524
   L5      L3 with the RTL's cells (drive 2 mux and OR), resizing bounded by   2.841      0.449   5.532
           the tree's own latest sink and a skew of 0.30 ns
   L6      L5 with the bounds at 2.40 and 0.35 ns                              2.878      0.468   5.533
   L7      L5 with phase aims of 5.62 and 5.52 ns                              2.883      0.479   5.524
   L8      L7 with wider upper tree nets                                       2.869      0.490   5.531
   L9      1.4 RTL, aims 5.60 and 5.53 ns, 40 rounds                           2.850      0.398   5.534
   L10     L9 with wider upper tree nets                                       2.833      0.412   5.536
   L11     L10 with a high phase aim of 5.61 ns                                2.852      0.451   5.548
   L12     L10 with a high phase aim of 5.62 ns                                2.863      0.432   5.546
   ======  ==================================================================  =========  ======  ==========

L1 and L2 show that the drive 2 mux alone does not cut the insertion when the
builder keeps its wire values: it balanced the tree to a later point, and the
skew rose over its limit. With the extraction rules (L3) the tree before the
resizing was 0.56 ns earlier in the resizing's own estimate, but the resizing
then took the insertion back up to its old bound of 2.7 ns in that estimate
(the latest sink rose from 2.32 to 2.47 ns) to widen the phases. From L5 the
resizing may make no sink later than the tree's latest, which kept the tree's
gain. The structure cells were timed as a set on L1's layout (Specification,
section 19.4), and the RTL's cells kept the best shortest phase, so from L5
the flow swaps none. The remaining shortfall was the half-rate high phase,
which the CLK_HR gate shortens by about 30 ps: L11 raised the resizing's high
phase aim from 5.60 to 5.61 ns and passed both goals.

.. code-block:: text

   L11  func_fr   slow      8260     10   2.682    0.417    5.580   5.554  PASS
   L11  func_hr   slow      8260     10   2.852    0.451    5.548   5.599  PASS
        Goal at slow: insertion 2.852 ns against 2.900 ns  PASS
        Goal at slow: shortest phase 5.548 ns against 5.535 ns  PASS

L11 is the flow of commit 82d0da9. Its spare report passed on the same
database (124 groups of 16 cells, the largest distance 197.9 um, the 16
revision pairs in order for MAJOR 0x01 and MINOR 0x02). Its final DEF has the
sha256 401cd4781a2b.

4. Stages before and after
==========================

.. table:: Latest sink's path in func_hr at slow (ns)

   ==================================================  ==========  ==========
   Stage                                               1.3.1       L11
   ==================================================  ==========  ==========
   pin to the clock structure                          0.284       0.262
   CLK_HR gate                                         0.168       0.229
   switch gate and OR                                  0.286       0.283
   scan mux                                            0.222       0.240
   root buffer                                         0.159       0.156
   tree buffers on the root net                        0.550       --
   root gate                                           0.178       0.209
   tree below the root gate                            1.182       1.473
   total                                               3.029       2.852
   ==================================================  ==========  ==========

The latest path of L11 runs through the arbiter's register gates: four tree
levels to the register gate (0.696 ns), the gate (0.245 ns), an inverter, a
buffer of drive 8 over 885 um and a leaf inverter (0.532 ns). The east leg to
bank 4's last capture flip-flop has seven levels below its root gate in L11
against nine in 1.3.1, in 1.07 ns in both, and arrives at 2.726 ns.

5. Not tried or not kept
========================

A stronger port buffer on ``clk_fr`` was not tried: the routed repair puts a
drive 4 buffer at the pin, whose slow edge at the CLK_HR gate costs about
60 ps against 1.3.1. The resizing's aims were set by hand from the layouts
above, one change at a time, and not searched further.
