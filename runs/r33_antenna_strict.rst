.. ============================================================================
.. r33_antenna_strict.rst : the release 1.2 GDS under the strict antenna rules
.. ============================================================================

===================================================
r33: the release 1.2 GDS under strict antenna rules
===================================================

1. Why
======

The kit's KLayout antenna deck decides whether a gate has a protection diode
from its whole net. A driver's drain diffusion that only a higher metal joins
to the gate therefore protects the gate on the lower metals too, although
the charge on those metals builds up before the higher metal is made. The
sign-off command's antenna check passed on this GDS (run r29); how it counts
such a diode was not examined here. An
OpenROAD abstract of a hardened block carries no antenna figures, so at a top
it is the nets across the block's edge that are exposed; inside this block
every net is the flow's, and this run checks them.

2. Check
========

``make antenna-strict`` (signoff/checks.mk) runs signoff/scripts/
antenna_strict.py on the final GDS. The script writes a deck into the build
folder from the kit's ``antenna.drc`` with three edits, and demands that each
edit matches exactly once, so a changed kit deck fails the check:

- each layer's ratio is 0 where a diode of more than 0.16 um2 is on the net
  as connected up to that layer, and the layer's area over the gate area
  otherwise;
- the whole-net diode flag is 0, so every cumulative ratio is held to the
  limits without a diode (Ant.b 200 for metal, Ant.d 20 for vias);
- the deck reads its rule values from the kit's folder.

The deck is not committed. KLayout must end with exit 0, and the report must
hold all 31 rules of the kit's deck; the check passes with no marker in any.
The planted fault ``antenna_gate`` (tests/faults/antenna_gate.py, listed
under the planted faults of the sign-off configuration, release only) places
two inverters 100 um right of the outline, the input of one on a 300 x
0.33 um Metal1 strip whose far end a Metal2 bar joins to the other's output.

3. Runs
=======

All runs read the final GDS of run r29 (commit 08c263a, the release 1.2
layout; byte for byte the ``tdic.gds`` of the hand-off run r31) from the
release build folder, on one KLayout thread each (the deck's tiling did not
use more).

.. table:: Runs of this record

   =========================  ===========  ========  ===============================================
   Input                      Deck         Minutes   Result
   =========================  ===========  ========  ===============================================
   release 1.2 GDS            strict       19        0 markers; a first run with the edits typed at
                                                     the shell, before the script existed
   release 1.2 GDS            strict       21        ``make antenna-strict``: 31 rules read, 0
                                                     markers, PASS
   release 1.2 GDS, planted   strict       21        31 rules read, 14 markers, FAIL
   planted pair alone         strict       < 1       14 markers, FAIL
   planted pair alone         kit's        < 1       0 markers
   one inverter alone         strict       < 1       0 markers, PASS
   =========================  ===========  ========  ===============================================

The check printed on the release 1.2 GDS::

   antenna-strict: 31 rules read, 0 markers in .../6_final.gds (tdic)
   antenna-strict: PASS

and on the planted copy::

   antenna-strict: Ant.b_Metal1 2 markers
   antenna-strict: Ant.b_Metal2 2 markers
   antenna-strict: Ant.b_Metal3 2 markers
   antenna-strict: Ant.b_Metal4 2 markers
   antenna-strict: Ant.b_Metal5 2 markers
   antenna-strict: Ant.b_TopMetal1 2 markers
   antenna-strict: Ant.b_TopMetal2 2 markers
   antenna-strict: 31 rules read, 14 markers in .../planted.gds (tdic)
   antenna-strict: FAIL 14 antenna markers, see .../antenna.lyrdb

Each rule marks the two gates of the planted inverter (n and p). The ratio
on Metal1, about 400, stays in every cumulative sum above it, so each higher
metal is marked as well. The kit's deck passes the same pair, since it takes
the driver that Metal2 joins as the gate's diode on every layer.

4. Not run
==========

The fault was first planted by hand in a copy of the GDS, through the same
script and make target as its entry in the sign-off configuration; the
release run r34 then planted it with the other nine faults and caught it. The
strict deck was not run on a top
with this GDS merged, which is where nets across the block's edge are
judged.
