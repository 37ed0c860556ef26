.. ============================================================================
.. r14_repair_cells.rst : repair cells counted by cause and trimmed
.. ============================================================================

==============================================
r14: repair cells counted by cause and trimmed
==============================================

1. Census
=========

The routed layout of r12 held 14,408 timing repair buffers and inverters by
the final report, a quarter of the placed cells, with 0.76 ns of setup slack
to spare. The baseline run of this record rebuilt that layout from the same
flow files and read the same sign-off slacks. ``make flow-census``
(``flow/repair_census.tcl``) now counts every buffer, inverter and delay cell
that the flow added to the synthesized netlist, at 3_place, 4_cts, 5_route
and 6_final, and gives each one cause. The name of a cell
tells the step that added it (``hold``, ``input``, ``output``, ``clkbuf``,
``fanout``, ``load_slew``, ``max_cap``, ``rebuffer``, ``remap``). Where two
steps use one name, the stage at which the cell first appears decides, and
on global routes the log's count of limit repairs splits the counter range
between limit and setup repair. Cells of the placer's buffering and of the
limit repairs are then sorted by the net that their tree replaces: the scan
enable and chains, nets into SRAM pins, nets from the SRAMs, capture
registers and column select, reset nets, nets of more than eight loads
(fanout limit) and the rest (slew and capacitance). The census also prints
each repair step's figures from its log, and it stops on a repair line that
it cannot read, on a missing log and on a missing census of the stage
before. Both were seen to fail once (a planted ``Inserted 12 buffers`` line
in the clock tree log, and a census of 4_cts run without that of 3_place).

Both runs below start from one synthesized netlist. Synthesis gave a
different netlist on each run here (the trial with the crosstalk cures off
was synthesized again and came out 613 lines shorter), so the run after the
change reused the netlist of the run before it (``SYNTH_RUN=true``).

2. Cause
========

The logs of the flow as it stood (flow files of c538408) show three repairs
that no limit asks for.

* The limit repair after placement found 32 violations of slew, capacitance
  and fanout and buffered 724 nets. Besides the violations it cured 107 nets
  ahead of reset pins or into the SRAMs against crosstalk, and sharpened 74
  nets into or over the SRAMs. On global routes it cured 66 more. Run alone
  on the same placement with the cures off, it buffered 589 nets instead of
  724, and 159 fewer of its cells were slew repairs.
* The limit repair on global routes buffered 418 nets for one fanout
  violation. Run alone on the tree stage's layout of the trial with the cures
  off, it buffered 1,378 nets for two violations, 980 of them nets of exactly
  eight loads and 352 of seven, which meet the fanout limit of eight. On
  placement estimates the same call buffered 71.
* The setup repair on global routes found no violation (worst slack
  +0.764 ns) and still added 958 buffers and resized 1,093 cells.

.. code-block:: text

   [INFO RSZ-0038] Inserted 747 buffers in 724 nets.
   [INFO RSZ-0035] Found 1 fanout violations.
   [INFO RSZ-0038] Inserted 420 buffers in 418 nets.
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0040] Inserted 958 buffers.

3. Fix
======

The crosstalk cures are turned off by the layout program's settings hook,
read ahead of global placement (``tools/pnr_settings.tcl``). The incremental
repair on global routes is skipped (``SKIP_INCREMENTAL_REPAIR = 1``), and
``flow/antenna.tcl`` repairs hold there alone, with the same 0.1 ns margin.
The repair stage on the routed layout already repairs the limits on
extracted wires with a 20% margin.

A first trial with the cures off alone failed sign-off's electrical check on
one SRAM data pin.

.. code-block:: text

   fail slew/func_fr/slow_1p08V_125C: 1 pins over; worst g_bank[6].u_bank/u_sram/u_macro/A_DIN[11] 0.6507 ns (at most 0.5952)

The net is driven by a ``sg13g2_dlygate4sd1_1``. It read 40 fF and 0.42 ns
on the extraction that the repair stage judged, and 60 fF and 0.58 ns after
that stage's reroute. The repair stage now extracts again after its last
route, repairs the limits once more and routes only the nets that this
changes (``flow/eco.tcl``). On the final layout that pass changed no net.

4. Result
=========

The census of the final layout before and after the change is given below
(``make final FLOW_WORK=build/flow-rep FLOW_CORES=4 FLOW_ROUTE_CORES=4``).

============================  ======  ======  ======
Cause                         Before  After   Change
============================  ======  ======  ======
clock tree                     1,682   1,507    -175
scan enable and chains         1,556   1,432    -124
ports                            227     228      +1
hold                           1,267   1,341     +74
setup                          1,937     867  -1,070
SRAM inputs                    1,120     972    -148
SRAM read and column select    1,266   1,241     -25
reset trees                    1,914   1,529    -385
fanout limit                   4,248   4,108    -140
slew and capacitance             873     818     -55
total                         16,090  14,043  -2,047
============================  ======  ======  ======

The totals at each stage are listed below.

=========  ======  ======
Stage      Before  After
=========  ======  ======
3_place    12,351  11,873
4_cts      14,124  13,297
5_route    15,943  13,757
6_final    16,090  14,043
=========  ======  ======

By the final report's cell types, the timing repair buffers and inverters
fell from 14,408 to 12,536 and their area from 111,918 to 94,499 um2, and
the clock buffers and inverters from 1,678 to 1,503. The clock tree changed
with the placement, since the builder's input did. Hold repair added 601,
460 and 280 cells at the tree, global route and repair stages against 684,
441 and 142. The repair stage started from 0.004 ns of hold instead of
0.047 ns.

The sign-off command was run with ``--only slack,electrical,clocks -j 4`` on
the final DEF of each run (``-D results=...``). Its figures are listed below.

==============================================  ===============  ===============
Figure                                          Before           After
==============================================  ===============  ===============
setup, func_fr slow (ns)                        +0.763           +0.887
setup, func_hr slow (ns)                        +1.358           +2.263
setup, scan_shift slow (ns)                     +0.989           +1.049
hold, func_fr fast (ns)                         +0.055           +0.109
hold, func_hr fast (ns)                         +0.046           +0.109
hold, scan_shift fast (ns)                      +0.112           +0.110
worst slew, slow (ns, limit 0.5952 at SRAMs)    0.2685 A_ADDR    0.5118 A_DIN
worst capacitance, slow (fF, limit 300)         256.6            260.8
worst fanout (limit 8)                          8                8
clock skew (ns)                                 0.235            0.392
port skew (ns)                                  0.134            0.213
clock latency (ns)                              2.316            2.295
electrical, slack, clocks                       37, 84, 29 pass  37, 84, 29 pass
==============================================  ===============  ===============

The project's clock report (``make clock-report``) on the two layouts gives
the figures below at the slow corner.

==================================  ======  ======  =====
Figure                              Before  After   Limit
==================================  ======  ======  =====
insertion, func_fr / func_hr (ns)   2.411   2.512   3.0
                                    2.536   2.595
skew, func_fr / func_hr (ns)        0.260   0.416   0.6
                                    0.238   0.416
shortest core clock phase (ns)      5.505   5.502   5.5
==================================  ======  ======  =====

The trial with the cures off alone read the same skew (0.427 ns), so the
skew follows from turning the cures off and not from the repair on global
routes. Its
tree builder made 1,109 leaf buffers against 1,230 and reported a largest
register slew of 98 ps against 80 ps.

5. Groups that stay
===================

The remaining groups each serve a limit, as listed below.

============================  ==================================================
Group                         Reason
============================  ==================================================
clock tree                    fanout limit of eight on clock nets, skew bound
scan enable and chains        8,435 SCE pins under the fanout limit of eight
ports                         sign-off wants a buffer at each port that switches
hold                          each stage finds new misses (368, 368 and 23 ends);
                              on r12 the flow read hold 75 ps above sign-off
setup                         tree stage only; it removed 1,628 buffers and
                              added 848
SRAM inputs                   hold at A_DIN (0.40 ns needed, fast) and the pins'
                              0.595 ns slew limit
SRAM read and column select   capacitance on the wires from the capture
                              registers across the band to the column select
reset trees                   8,235 RESET_B pins under the fanout limit
fanout limit                  nets of more than eight loads
slew and capacitance          the limit violations that the repairs found
============================  ==================================================

6. Not checked
==============

Only the slack, electrical and clocks checks of the sign-off command were
run. Routing, antenna, DRC, LVS, IR drop, power, gate-level simulation and
equivalence were not run on the new layout. The worst slew at an SRAM pin
now stands at 0.512 ns against 0.595 ns, where the crosstalk cures had kept
it at 0.269 ns. The shortest core clock phase keeps 2 ps to its limit, down
from 5 ps, and the clock skew rose by 0.16 ns. The reset tree (1,497 cells
for 8,235 RESET_B pins) and the scan enable tree (1,481 cells for 8,435 SCE
pins) hold about 320 and 275 cells more than a tree of eight loads a buffer
would need, which was not looked into. The hold margins of the tree, global
route and repair stages (0.1, 0.1 and 0.08 ns) were not changed. The
sign-off figures after the change were read on the trial folder's DEF, which
is byte for byte the DEF of ``make final`` in ``build/flow-rep``.
