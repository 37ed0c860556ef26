.. ============================================================================
.. r08_clock_skew.rst : clock skew over the target and its repair
.. ============================================================================

=========================================
r08: clock skew back under the target
=========================================

1. Cause
========

The committed RTL at 43d6815 changed 373 um2 of logic. The layout of r07
rerun on it met timing, but its clock skew at the slow corner rose from
0.508 to 0.604 ns, over the 0.6 ns target. The skew limit of 0.4 ns given
to the tree builder left it room to spend skew on timing, and the latest
sinks were capture registers of the far banks, 2.5 mm from the root gates.

.. code-block:: text

   tdic_func_fr     slow  sinks  8254 insertion  1.777 to  2.381 skew  0.604 registers  2.057 to  2.381 sram  1.777 to  2.026
   tdic_func_hr     slow  sinks  8254 insertion  1.942 to  2.546 skew  0.604 registers  2.222 to  2.546 sram  1.942 to  2.191

2. Trials
=========

Each trial ran the clock tree stage on the same placement, in a separate
build folder. Skew is the flow's clock report at the clock tree stage, on
placement estimates, which reads higher than the routed layout.

=========================================  ==========  ==========
Trial                                      slow (ns)   fast (ns)
=========================================  ==========  ==========
skew limit 0.4 ns (r07 settings)           0.706       0.572
own trunk, builder on the leaf nets only   1.632       -
skew limit 0.25 ns                         0.531       0.474
skew limit 0.15 ns                         0.457       0.512
=========================================  ==========  ==========

The own trunk kept the root buffer level exactly as placed and gave the
builder the nets below it, but the builder does not balance separate nets
against each other, so each root gate's tree came out at its own latency
(0.17 to 1.30 ns). It was dropped.

3. Fix
======

Commit 3725bd4 sets the skew limit to 0.15 ns. The trial routed to GDS in
2 min 6 s gave the following.

=====================  ==========  ==========
Figure                 0.4 ns      0.15 ns
=====================  ==========  ==========
skew, slow (ns)        0.604       0.313
skew, fast (ns)        0.257       0.120
insertion, slow (ns)   2.546       2.508
func_fr setup (ns)     +1.030      +0.764
hold, fast (ns)        +0.115      +0.121
hold buffers (ECO)     -           244
global route overflow  0           5
router violations      0           0
=====================  ==========  ==========

The tighter limit costs 0.27 ns of setup on the SRAM read path, because the
SRAM clock pins no longer arrive well ahead of the capture registers.

4. Not checked
==============

The sign-off command was not run on the trial. The five overflowed tracks
of its global route lie at the clock root, near (1670, 1872) um, and the
detailed router cleared them.
