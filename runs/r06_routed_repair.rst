.. ============================================================================
.. r06_routed_repair.rst : repair on the routed layout
.. ============================================================================

=========================================
r06: repair on the routed layout
=========================================

1. Cause
========

r05 met timing at sign-off with 34 ps of hold at an SRAM A_DIN pin, and its
own reports showed up to -0.67 ns of hold on the same layout. The reports
were wrong: the router's ``extract_parasitics`` gives the timer nothing until
the parasitics are written and read back as SPEF, so the routed layout was
timed without wires. Read so, the hold repair at global routing also looked
better than it was, because the global-route estimate gave the long SRAM
data nets about twice their extracted capacitance (0.14 pF against 0.09 pF
on ``u_arb/sram_din[400]``).

2. Fix
======

Commit 24afc75 reads the extraction through SPEF in every report and adds a
scripted repair stage, ``make eco`` (``flow/eco.tcl``), between the routed
database and the final report. It removes the fill cells, extracts, repairs
hold to a margin of 0.08 ns, repairs setup only where it fails, puts back a
buffer at any input port that drives logic directly, routes the changed nets
again and places the fill cells. The first try also ran a setup pass on a
layout that met setup, which resized 2,825 cells. Setup repair now runs only
on a miss. Each timing report now loads one corner, as the sign-off does.

3. Result
=========

The repair stage took 18 s on eight threads and routed 979 nets again with
no violation.

.. code-block:: text

   ECO before: setup 0.999 ns, hold 0.019 ns
   [INFO RSZ-0032] Inserted 402 hold buffers.
   ECO: 979 nets routed again
   [INFO DRT-0199]   Number of violations = 0.
   ECO after: setup 0.995 ns, hold 0.110 ns

The table gives the flow's own figures for the final layout, extracted, at
the slow corner for setup and the fast corner for hold.

=====================  ===============  ===============
Figure                 r05              r06
=====================  ===============  ===============
func_fr setup (ns)     +1.008           +0.995
func_hr setup (ns)     +3.267           +1.859
hold, fast (ns)        -0.267           +0.110
scan_shift hold (ns)   -0.065           -0.002
clock skew, slow (ns)  0.694 (at CTS)   0.508
=====================  ===============  ===============

The r05 column is the report without parasitics. With them, r05 read +0.608
ns of setup and +0.031 ns of hold, within 20 ps of the sign-off command.

4. Not checked
==============

The sign-off command was not run on this layout. The repair counted every
input port that reaches an antenna diode as unbuffered and buffered 82 of
them, which is harmless but not intended. Commit 24afc75 already skips the
diodes. The -2 ps of hold in scan_shift is a removal check from
``core_rst_n`` into ``u_rst_core/meta_q``, which the merged flow constraints
leave out.
