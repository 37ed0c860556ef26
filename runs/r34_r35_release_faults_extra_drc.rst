.. ============================================================================
.. r34_r35_release_faults_extra_drc.rst : release run with the antenna fault,
..                                        and the kit's extra DRC rules
.. ============================================================================

================================================================
r34 and r35: the antenna fault at a release, and extra DRC rules
================================================================

1. Runs
=======

Both runs read the build of run r29 (release 1.2, commit 08c263a) in its
fresh clone. Run r35 started with the clone at commit 22a34e4. Run r34 started
after the clone was brought to commit 93faca8, which adds the strict antenna
check and its planted fault and changes no flow input, so every stage was up
to date and the layout is that of r29.

.. table:: Runs of this record

   =====  ===========================================  ========  ============================================
   Run    Command                                      Time      Result
   =====  ===========================================  ========  ============================================
   r34    ``signoff run signoff/tdic.toml --release``  64 min    SIGNOFF PASS, 32 checks; all ten faults
          ``-j 8``                                               caught, the new ``antenna_gate`` among them
   r35    ``signoff run`` with ``--only drc -j 8`` on  124 min   drc passed: 862 KLayout rules, no marker;
          the configuration with ``extra_rules =``               SIGNOFF PARTIAL, since only drc ran
          ``true``
   =====  ===========================================  ========  ============================================

2. r34: release run
===================

The sign-off command printed, in part::

   PASS  drc          3 of 3 items passed, 1191 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  lvs          10 of 10 items passed, 1301 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       10 of 10 items passed, 2479 s
           note: the project is over 3 GB, so its copies lack 106 built files of over 1 MB; a fault's needs = [paths] adds some
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS tdic: 32 passed; not applicable: rebuilt, levels

and for the new fault, in its report: ``the command exited with 2 and
printed 'antenna-strict: FAIL'``. Its figures equal those of r29 and r32
(setup +0.717 ns, hold +0.106 ns, 37,696 synthesized cells), since the
layout is the same. The same five mutants survived as in r29.

3. r35: the kit's extra DRC rules
=================================

A release leaves the kit's extra DRC rules out at this size, and so did
every whole run before, with ``extra_rules = false``. Run r35 ran the drc
check alone with ``extra_rules = true`` from a copy of the configuration of
commit 22a34e4 that differed from it in that line only; the drc check reads
nothing that commit 93faca8 changed. The sign-off command printed::

   PASS  drc          3 of 3 items passed, 7463 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_2048x64_c2_bm_bist (the kit's)
           note: density was not checked
   SIGNOFF PARTIAL tdic_extra (not signed off): 1 passed; not run: lock, design, ...

The check ran 862 rules against 590 in the release run r34. Of its parts,
the longest, which runs the maximal rule set on one thread in flat mode,
took 6,990 s, and each part printed ``Number of DRC errors for maximum rule
set: 0``. With this result the configuration now sets ``extra_rules =
true``, so that every whole run but a release includes them.

4. Not run
==========

The kit's density rules (``density``) were not run: the block's GDS holds no
fill, which the top adds to the merged GDS (TDIC Integration: Views and
Requirements, section 9). Run r35 ran the drc check alone; the whole run r36
then ran it with every other check.
