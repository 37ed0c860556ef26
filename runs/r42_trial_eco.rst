.. ============================================================================
.. r42_trial_eco.rst : trial metal-only change on the 1.3 layout
.. ============================================================================

======================================================
r42: trial metal-only change on the release 1.3 layout
======================================================

1. Change
=========

The trial shows that the spare groups and revision ties of release 1.3 can
carry a change in the metals alone. It is not a release. Three changes were
made on the 1.3 final database, as the flow variant ``trial``:

- MINOR goes from 0x01 to 0x02. The read inputs of bits 0 and 1 move from
  ``u_ahb/u_rev/u_minor0`` and ``u_minor1`` to their partners
  ``spare_rev_minor0`` (tielo) and ``spare_rev_minor1`` (tiehi).
- A spare flip-flop becomes a third stage of the STATUS.CLEARING
  synchronizer (``u_cdc/u_sync_clearing``), clocked, reset and stitched from
  nets of ``u_cdc`` that had room.
- A spare ``sg13g2_buf_4`` drives a far load of an existing net.

``eco/trial_minor_sync.patch`` holds the same change in the RTL, and its
synthesis is the reference for equivalence. ``make trial`` applies the patch
to a copy of the sources, synthesizes it, runs ``flow/trial_eco.tcl`` on the
base ``6_final.odb`` and the flow's final report and GDS steps on the result.
``make trial-signoff`` runs the sign-off checks that such a change can break
with ``signoff/tdic_trial.toml``.

Run r42 was made in the fresh clone of run r38, on the build of r38, with
``make trial-signoff THREADS=4``. The start is the release 1.3 layout of r38
(``6_final.def`` sha256 bb07aac88400), read from its own build folder, which
no other run changed during the trial. The trial's ``6_final.def`` has sha256
56eb1a00177e. The whole command took 36 minutes.

2. Choice of register
=====================

The third stage went on the clearing synchronizer, because its output is a
plain status level that only the STATUS read takes. One more HCLK cycle
there changes no handshake, interrupt or qualified crossing. The other HCLK
synchronizers were passed over for the reasons below:

- ``active_h`` gates the guard of the enable request,
- the lost, skip, tag and configuration error levels feed the interrupt
  edge detection,
- the monitor toggles qualify the copies of the monitor results,
- the rate status has crossing entries of its own in the test modes.

The second stage of the clearing synchronizer drives the scan input of the
next flop in its chain directly. The spare flip-flop therefore takes its data
and scan input from the same net and shifts between those two flops, so the
chain keeps its order and both new hops join flops of ``u_cdc``. The nearest
group, ``spare_g18``, lies 62.0 um from the second stage.

The buffer drives the D input of ``u_arb/u_read_info/g_slice[1].bits[3]``,
571.6 um from its driver ``u_lookup/u_read/g_slice[1].bits[1]``, and 39.5 um
from ``spare_g58_buf4``. The path is a register-to-register transfer with
over 9 ns of setup slack, so the buffer delay is harmless.

3. Connections
==============

The script chose each net by query and printed the lines below.

.. code-block:: text

   trial: MINOR bit 0  net _04573_  u_ahb/u_rev/u_minor0 (sg13g2_tiehi) -> spare_rev_minor0 (sg13g2_tielo), 1 loads, 1.9 um apart
   trial: MINOR bit 1  net _04579_  u_ahb/u_rev/u_minor1 (sg13g2_tielo) -> spare_rev_minor1 (sg13g2_tiehi), 1 loads, 4.8 um apart
   trial: group spare_g18  flip-flop 62.0 um from u_cdc/u_sync_clearing/sync_q$_DFF_PN0_
   trial: clock leaf    clknet_leaf_10__04529_  7 loads before, 8 after, driver clkbuf_leaf_10__04529_/X 79.4 um away
   trial: reset         net3237  7 loads before, 8 after, driver u_rst_h/rebuffer3248/X 29.9 um away
   trial: shift enable  net16379  7 loads before, 8 after, driver fanout16390/X 30.7 um away
   trial: tie spare_g18_lo_0  8 loads before, 3 after
   trial: chain scan_in[7]  u_cdc/u_sync_clearing/sync_q$_DFF_PN0_ (flop 52) -> spare_g18_dff -> u_cdc/u_sync_lost0/sync_q$_DFF_PN0_
   trial: late stage loads  _10597_/A2
   trial: buffer spare_g58_buf4  39.5 um from u_arb/u_read_info/g_slice\[1\].bits\[3\]$_DFF_PN0_/D, net _00036_ ...
   trial: tie spare_g58_lo_0  8 loads before, 7 after
   trial: nets changed  11: _00036_, _04437_, _04573_, _04579_, clknet_leaf_10__04529_, net16379, net3237, ...

The table lists the nets that the spare flip-flop joined, with their loads
before and after the change.

==================  ===========================  ============  ===========
Net                 Role                         Before        After
==================  ===========================  ============  ===========
clknet_leaf_10      HCLK clock leaf of u_cdc     7 sinks       8 sinks
net3237             HCLK domain reset of u_cdc   7 loads       8 loads
net16379            shift enable leaf            7 loads       8 loads
spare_g18_lo_0      tie of the group             8 loads       3 loads
==================  ===========================  ============  ===========

Every other load on the clock leaf and the reset net is a ``u_cdc`` flop.
The shift enable net also reaches five ``u_cdc`` flops and two of
``u_ctrl``. The flip-flop uses all five of its inputs, so none stays on
the tie. Its Q drives the read logic input that the second stage drove
before and the scan input of ``u_sync_lost0/sync_q``. The two old MINOR
ties stay in place without a net.

4. Sign-off
===========

``make trial-signoff`` ran 11 checks at ``-j 4`` and ended with SIGNOFF
PARTIAL, the verdict of a run with ``--only``: all 11 passed. The table gives
the result of each check and the time into the run at which it ended.

============  ========  ============  ==========================================
Check         Result    Ended (s)     Figures
============  ========  ============  ==========================================
structure     PASS      35            7 of 7 items
antenna       PASS      207           1 of 1 item
crossings     PASS      268           18 of 18 items
equiv         PASS      336           6 of 6 items, scan_en held at 0
frozen        PASS      378           base_layers, pins, pin_order, outline
electrical    PASS      538           37 of 37 items
slack         PASS      540           84 of 84 items
routing       PASS      897           6 of 6 items
clocks        PASS      1,139         29 of 29 items
drc           PASS      1,597         3 of 3 items, the main deck, no marker
lvs           PASS      2,008         10 of 10 items
============  ========  ============  ==========================================

The frozen check found no change in the base layers over the 395,740
instances of the start, fill cells included, nor in the pins and the
outline. Its figures are given below.

==============  =====
Figure          Value
==============  =====
cells_added     2
cells_removed   2
cells_resized   0
cells_moved     0
nets_rerouted   13
==============  =====

The instance lists of the two DEFs, with masters and places, are equal line
for line. The only cells that gained or lost every connection are the two
MINOR ties and their partners, which matches the two cells added and two
removed. The router rerouted two nets beside the 11 that the change joined
(``_04644_`` and ``net5008``).

LVS compared 395,740 instances, 53,937 nets and 355 ports. The crossings
check took the three-stage clearing synchronizer under the entry of the core
status levels.

5. Timing
=========

Sign-off's worst hold was +0.103 ns and its worst setup +0.728 ns, in the
slack check above, the same as the base's in run r38. The flow's timer
gave the slack of the changed paths below, on its own extraction of each
layout, one mode and corner a session (``make trial-report``).

============================================  ==========  ==========  ==========
Path                                          Mode        Base (ns)   Trial (ns)
============================================  ==========  ==========  ==========
u_sync_clearing/sync_q to spare SCD, hold     scan_shift  none        +0.168
spare Q to u_sync_lost0/sync_q SCD, hold      scan_shift  +0.213      +0.198
spare D, setup at slow                        func_fr     none        +18.641
spare D, hold at fast                         func_fr     none        +0.170
from spare Q, setup at slow                   func_fr     none        +9.062
from spare Q, hold at fast                    func_fr     none        +0.198
buffered D, setup at slow                     func_fr     +9.436      +9.269
buffered D, hold at fast                      func_fr     +0.279      +0.334
worst of the block, setup at slow             func_fr     +0.739      +0.739
worst of the block, hold at fast              func_fr     +0.105      +0.105
============================================  ==========  ==========  ==========

Hold in scan_shift is at the fast corner. The base figure of the second hop
is the old hop from the second stage straight to ``u_sync_lost0/sync_q``.
Both new hops keep more than the +20 ps aimed for, so no delay cell was
needed.

6. Run times
============

The steps of ``make trial`` and the sign-off took the times below, at four
threads, from the flow's stage times and the sign-off log.

================================  ========
Step                              Time
================================  ========
synthesis of the patched RTL      10 s
change, global and detail route   3 s
final report and GDS              19 s
sign-off checks, 11               33 min
whole command                     36 min
================================  ========

The slack report's own time was not recorded; with the flow's placement
reports that make ran ahead of the trial, it took the rest of the 36 minutes
(about 2 minutes).

7. Failed and not checked
=========================

Before run r42 the trial ran on three development layouts of 1.3. On each,
10 checks passed and crossings failed on the rate status synchronizer
(``u_clocks.sw_hr_q2``: it matched no crossing entry). The same check with
the release configuration on those bases failed with the same line, so the
fault lay in the base and not in the trial: the half-rate switch gate's
enable shared a net with that synchronizer's first stage. The routed repair
stage buffers that enable since commit 92f234d (run r37, layout L9), and the
check passes on the base of r38 and on the trial.

==========  ========================================================
Base        Sign-off of the trial
==========  ========================================================
19:33:44    10 checks passed, crossings failed, nets_rerouted 12
20:02:58    10 checks passed, crossings failed, nets_rerouted 11
21:13:26    10 checks passed, crossings failed, nets_rerouted 13
r38         11 checks passed, nets_rerouted 13 (this record)
==========  ========================================================

A further sign-off on the layout of 20:02:58 was stopped when the newer
layout came.

Two planted inputs made the change stop before it wrote a database: a
synchronizer whose second stage drives no scan input (``TRIAL_SYNC=
u_cdc/u_sync_enable``), and a buffer load on a clock pin.

The following were not run:

- The kit's extra DRC rules, which took over two hours on this die.
- A shift simulation through the new chain hop. The project's chain trace
  now requires every spare flip-flop to be off the chains, so it would
  reject the trial by design.
- The testbench and the unit tests on the patched RTL.
- The other 23 checks of the sign-off command, among them bench, gatesim,
  power and ir.
