.. ============================================================================
.. README.rst : layout changes that later layouts no longer need
.. ============================================================================

=============================
TDIC Earlier Layout Changes
=============================

1. Content
==========

The scripts and patches of the layout changes made on a routed database of
an earlier release are kept here, each set below the folder named in the
table. Every later release writes the change into the RTL and is laid out
anew, so neither the build nor CI reads these files. Each set runs at the
commit given, from the project's root of that commit, where its files stand
at the paths that they have inside its folder here.

.. table:: Layout changes

   ===============  ==================================  =================  ==========================
   Folder           Change                              Commit             Commands there
   ===============  ==================================  =================  ==========================
   release_1.1      the AHB ERROR response and its      6139a61 (v1.1)     ``make signoff``
                    register, made on the 1.0 layout
   trial_1.3        trial of a metal-only change on     0e1ed5a (v1.3)     ``make trial``,
                    the 1.3 layout (run r42)                               ``make trial-signoff``
   release_1.3.1    the monitor interrupts, made in     aa96f37 (v1.3.1)   ``make signoff``
                    the metal layers of release 1.3
   ===============  ==================================  =================  ==========================

Release 1.5 needs one change of this kind, of the lookup's read turn, and
its layout is built with it: the patch and scripts stand in the flow
(``flow/turn_change.patch``, ``flow/turn_change.tcl`` and
``flow/turn_change.py``), which the build and CI read, and not here
(*TDIC Time Deinterleaver and Diversity Combiner: Specification*, section
20.4).
