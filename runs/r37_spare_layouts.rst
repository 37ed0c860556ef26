.. ============================================================================
.. r37_spare_layouts.rst : development layouts of release 1.3
.. ============================================================================

==============================================
r37: development layouts of release 1.3
==============================================

1. Runs
=======

Release 1.3 adds spare groups and revision tie partners to the 1.2 design
after global placement, and regroups the flip-flops of each gated register
among its gates (Specification, section 17). Run r37 is the series of layouts
that brought these in, each built with ``make final`` in the working checkout
and judged by ``make clock-report`` and ``make spare-report``. The sign-off
command was run on the last one only, with ``--only slack,electrical,structure,
placement,goals``. Each layout took about 10 minutes, 4 of them in the clock
tree stage with its resizing.

The clock goals are release 1.2's figures at the slow corner: the largest
insertion of both rate modes at most 2.985 ns and the shortest phase at least
5.532 ns. The spare report allows 200 um from any logic cell to the nearest
group.

.. table:: Layouts of this record

   ======  ============================================================  =========  ========  ===============================
   Layout  Change                                                        Insertion  Phase     Spare report
                                                                         (ns)       (ns)
   ======  ============================================================  =========  ========  ===============================
   L1      first 1.3 layout: 110 groups, registers regrouped             2.929      5.521     fails: 333 um, one pair 24 um
   L2      as L1 without the spares                                      2.928      5.512     --
   L3      as L1 without the regrouping                                  3.022      5.503     --
   L4      phase resizing scored by the sum of shortfalls                2.849      5.528     not run
   L5      every gate moved to its flip-flops' centre, high aim 5.59 ns  3.072      5.534     not run
   L6      L4's tree, high aim 5.59 ns, groups after the tree (121)      2.860      5.535     fails: 227 um
   L7      sites inside the core                                         2.843      5.534     fails: 227 um
   L8      each group kept in the row segment at its site (119 groups)   2.964      5.538     passes: 190.7 um
   L9      L8 with the switch gate's enable buffered in the ECO stage    2.967      5.538     passes: 190.7 um
   ======  ============================================================  =========  ========  ===============================

2. Spares that cost clock margin
================================

L1 met the insertion goal but not the phase goal. The shortest phase was the
low phase of a bank 9 capture flip-flop at full rate, 5.521 ns against 1.2's
5.532 ns. L2 and L3 were built beside it to find the cause: without the spares
the shortest phase was 5.512 ns, and without the regrouping the insertion rose
to 3.022 ns, over its 3.0 ns limit. The regrouping is therefore what holds the
insertion, and the phase moves by 15 to 30 ps between layouts whatever the
spares do. The flow's resizing after the tree stopped at a low phase of
5.519 ns in its own estimate, because it scored a change by the shortest phase
alone and several capture row branches sat within a few ps of it.

Drawing every flip-flop of a gate's slice to within 40 um of the slice's
centre was tried first and dropped: the tree's estimate before resizing was
2.987 ns and 5.483 ns, no better than L1's. Scoring each resizing by the sum of
all sinks' shortfall under the aim, and trying the paths of the eight shortest
sinks in turn, took the low phase of that tree from 5.483 to 5.542 ns in the
flow's estimate, where the old score stopped at 5.495 ns (L4). L4 then held
the half-rate high phase at 5.528 ns, 42 ps under the full-rate high phase
that the flow aims at, so the aim of the high phase was raised from 5.57 to
5.59 ns.

L5 placed every register gate at the centre of its flip-flops, the gates of
a single-gate register too, and took the centre of a regrouped gate before
the register's other slices had left it. The tree's insertion before resizing
rose to 3.175 ns in the flow's estimate and 3.072 ns at sign-off, over the
limit. With the centre taken after all slices have moved, and single-gate
registers left where the placer put them, the tree of L4 came back exactly.

A tree chain of four cells between the core scan multiplexer and the root
buffers (about 0.4 ns) was also taken out in a trial: the multiplexer then
drove the five root buffers 0.4 ns slower and the tree builder had already
buffered the root buffers' own nets, so the insertion stayed at 3.14 ns and
the skew rose to 1.28 ns. The trial was not kept.

Placement and the tree differ between thread counts (L4 was built at eight
threads, L5 at four), so the flow stamps now count the thread counts, and the
release is built at eight.

3. Spares out of reach
======================

L1's spare report failed on distance. The sites were a cover of the cells of
global placement, but the tree and its repair add about 1,000 buffers, some of
them in the empty parts of the band between the main area and the far capture
rows, up to 333 um from a group. Thirteen groups had also piled into the north
channel, because the row for a group was chosen by height only and the rows
beside the macros hold only the channel. From L6 on, the rows are chosen at the
group's place, the capture rows and their neighbours hold no spares, and every
cell farther than 195 um from all groups after the tree's repair gets a group
of its own cover.

L6 and L7 failed on the scan clock's root buffer (clkbuf_0_scan_clk), 227 um
from the nearest group. Its group was sited at the foot of the south channel,
first outside the core (L6) and then at the channel's west edge (L7), and its
cells were placed by their own x, so those west of the channel fell into a row
of the band 660 um away. From L8 the cells of a group are packed into the row
segment at the group's site.

4. Result
=========

L8 passed both clock goals and the spare report.

.. code-block:: text

   func_fr   slow      8260     10   2.806    0.374    5.582   5.538  PASS
   func_hr   slow      8260     10   2.964    0.492    5.553   5.597  PASS
   Goal at slow: insertion 2.964 ns against 2.985 ns  PASS
   Goal at slow: shortest phase 5.538 ns against 5.532 ns  PASS
   PASS  counts     119 groups holding 1904 cells, 0 incomplete, 16 of 16 revision partners
   PASS  distance   largest 190.7 um (output1240) over 51031 logic cells, limit 200 um
   PASS  revision   16 of 16 pairs in order

The sign-off command's slack, electrical, structure and placement checks
passed on it (setup +0.728 ns, hold +0.103 ns in each mode at the fast corner,
53,032 placed cells). Its goals check could not judge the throughput goal,
since the bench was not part of that run.

A first fresh-clone build of commit 4c23f64, which made L8 again, passed every
check of the sign-off command but crossings. The half-rate switch gate's enable
shared its net with the first stage of the rate status synchronizer
(``u_clocks.sw_hr_q2``), and the crossings check found no entry for that first
stage. From commit 92f234d the routed repair (ECO) stage buffers the gate's
enable off that net (L9). The power breakdown and the equivalence of layout
netlists were mended for the spares and the regrouped register gates in the
same series (commits 39c1129 and db16f66). L9 is the layout that run r38
rebuilt from a fresh clone, with the same final DEF.

The insertion is 21 ps and the phase 6 ps inside release 1.2's figures. Both
moved by tens of ps between layouts that differed only in the place of a few
spare cells, so the margin holds for this layout, not for the method.
