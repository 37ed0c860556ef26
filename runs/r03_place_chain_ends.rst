.. ============================================================================
.. r03_place_chain_ends.rst : scan chains ending near the test pins
.. ============================================================================

=========================================
r03: chain ends near the test pins
=========================================

1. Change
=========

Each chain is now walked up the west half of its strip and down the east
half, in serpentine rows of 40 um, so that both of its ends lie on the south
side of the band near the scan pins in the south channel.

2. Result
=========

The table compares the placed result with r02 on the committed flow.

=====================  ==========  ==========
Figure                 r02         r03
=====================  ==========  ==========
func_fr setup (ns)     -0.530      -0.006
func_fr TNS (ns)       -0.530      -0.035
hold, fast (ns)        -0.240      -0.252
trial route overflow   -           2
wirelength (m)         -           6.64
=====================  ==========  ==========

The floorplan check passes all twelve items on the placed design:

.. code-block:: text

   PASS scan_chains: 8 chains, lengths 1326 1327 1326 1327 1326 1327 8 170
   PASS scan_enable_tree: 8137 of 8137 scan flops reached, 0 inverted, at most 8 loads a net
   12 passed, 0 failed

The trial global route, with adjustments of 0.65, 0.5 and 0.15 on Metal2,
Metal3 and Metal4 to Metal5, left 2 overflowed tracks (1,385 in r01). The
SRAM read path into the capture registers keeps 0.73 ns at ideal clocks.

3. Not checked
==============

Hold is read before the clock tree, with ideal clocks, and is not judged
here. Nothing was routed, so no DRC count exists. The scan_shift miss of r02
is unchanged (-2.44 ns).
