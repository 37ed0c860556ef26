# TDIC: time deinterleaver and diversity combiner

TDIC is the layer A (partial reception) time deinterleaver and two-branch diversity combiner of an
automotive ISDB-T receiver. It takes the equalized cells of Mode 2 or Mode 3 from two antenna
branches, undoes the time interleaving of each branch in ten 2048x64 SRAMs and combines the two
branches carrier by carrier, weighted by each cell's CSI. It is one flat block on IHP SG13G2 with a
core clock of 89.40 MHz (full rate) or 44.70 MHz (half rate) and an AHB-Lite register slave on a 50 MHz
fabric clock.

![Release 1.3.1 layout](doc/layout.png)

The release 1.3.1 layout (run r44): ten SRAMs in two rows with their pin edges toward the logic band,
the north channel for the AHB, clock and reset pins, the south channel for the test pins, the branch
inputs on the west edge, the combined output on the east edge, the standard-cell density, the 119
spare groups, and in green the four groups whose cells release 1.3.1 put to use beside the register
file.

## Status

Release 1.3.1 (tag `v1.3.1`, commit aa96f37, which records its release runs) adds one
interrupt per monitor to the register file: IRQ_STATUS bit 7 (MON0) and bit 8 (MON1) are set in the HCLK cycle in which MON0 or
MON1 takes a value, IRQ_ENABLE bits 7 and 8 let them drive `ahb_irq`, and the ID reads 0x7D1C0102
(Interface, section 2). It is made in the metal layers alone on the release 1.3 base layers
(Specification, section 18). `make` rebuilds the 1.3 final layout from the 1.3 files, compares its
395,740 components with the digest of the released 1.3 layout (`eco/base_1.3.digest.gz`), and a
script then connects 24 spare cells of four groups beside the register file, four spare flip-flops
among them, and moves MINOR bits 0 and 1 to their partner ties. The changed nets are routed with
every other net, every clock net among them, held as it was. The RTL and testbench changes are
patches in `eco/` that make applies to a copy.

**Release 1.3.1 is signed off.** `make signoff THREADS=12 SIGNOFF_ARGS=--record` from a fresh clone of
commit 2a47273 with an empty `build/` link (run r44) rebuilt the 1.3 layout, whose final DEF has the
sha256 of the release (bb07aac88400), found all 395,740 components equal to the digest, and made the
change (final DEF sha256 4bc81922f782). The sign-off command gave SIGNOFF PASS for release 1.3 with 31
checks, and every own check on the 1.3 layout passed as in r38. It gave SIGNOFF PASS for release 1.3.1
with 30 checks, among them the patched testbench's twelve runs, mutants and coverage of the patched
design, equivalence of the layout with the patched RTL, the frozen base layers, pins, pin order and
outline, and timing, DRC, LVS, antenna and IR drop. The end of that session stopped r44 during the own
checks of 1.3.1, which then ran in the same clone and build (run r45, commit c9f9cfc, no stage rebuilt)
and passed: the clock goals (insertion +0 ps, phase +2 ps against 1.3), power 0.767 of 1.1 and idle
7.2%, no TopMetal2 shape, the strict antenna rules, the spare report with the change's list, scan
shift with chain 7 at 175, the four-state reset check, equivalence of the final netlist with the
patched RTL, the timed rate switch, the clock wiring and mask comparisons, the proof of the patched
RTL against 1.3 and the planted cases. In the same build, the release runs gave SIGNOFF PASS for 1.3
with 32 checks, its eleven faults caught (r46), and SIGNOFF PASS for 1.3.1 with 32 checks, its six faults caught (r47). `make handoff`
wrote and checked the views of the 1.3.1 layout (119 checks, 21 view faults caught, the LEF equal to
the 1.3 abstract pin for pin, r48), and the kit's extra DRC rules found no marker on the 1.3.1 GDS (r49). `make ci` passed its 14 steps in a fresh clone of
commit e4df5e2 with an empty `HOME` (39 minutes). The run records r44 and r45 to r49 in `runs/` give
the details.

`signoff/pending` is empty.

Release 1.3 (tag `v1.3`, commit 0e1ed5a) is signed off by runs r38 to r41, as its README gives: SIGNOFF
PASS with 31 checks from a fresh clone (r38), the release run with all eleven faults caught (r39),
the hand-off views with 119 checks and 21 faults (r40) and the kit's extra DRC rules clean (r41).

How the releases are rebuilt: `git checkout v1.3.1` (commit aa96f37) and `make signoff` build and judge
releases 1.3 and 1.3.1 as above; `git checkout v1.3` (commit 0e1ed5a) and `make signoff` build and
judge release 1.3; `git checkout v1.2` (commit 2b047ea) and `make signoff` build and judge release
1.2; `git checkout v1.1` (commit 6139a61) and `make signoff` build release 1.0 from synthesis to GDS,
then the release 1.1 ECO on its final database, and run both configurations; `git checkout v1.0`
(commit df5cd07) and `make signoff` build and judge release 1.0 alone. Each tag keeps the commands and
records of its own README.

The planned size was about 32,000 placed cells. The class table of the pointer lookup alone is about
4,416 flip-flops, so LANES is set to 2, the value that comes nearest the plan. Release 1.3.1 has the
53,030 placed cells of 1.3, of which 1,920 are spares (24 of them now in use), and 37,564 synthesized
cells in 1.3 (37,534 for the patched RTL). The design was neither padded nor cut to reach the
estimate.

### Changes from release 1.3

| Item | 1.3 | 1.3.1 |
|---|---|---|
| IRQ_STATUS, IRQ_ENABLE | bits 6:0 | bits 8:0; bit 7 MON0 and bit 8 MON1, set when MONn takes a value, cleared by a write of 1 with the strobe of its byte lane |
| ID | 0x7D1C0101 | 0x7D1C0102, MINOR bits 0 and 1 on their partner ties |
| Spare cells in use | none of 1,920 | 24 in groups 44, 56, 67 and 104 (four flip-flops, eight NAND2, two NOR2, two inverters, three AOI21, three OAI21, two MUX2), and the two MINOR partner ties |
| HCLK scan chain (7) | 171 flops | 175 flops; the other chains unchanged |
| Masks | -- | Metal2 to TopMetal1 and Via1 to TopVia1 new; Metal1 and every layer below it those of 1.3 |
| Cells, places, outline, pins, pin order, clock wiring | -- | those of 1.3, but for the four clock leaves that gain a spare flip-flop |
| Testbench | twelve runs | the same twelve runs on the patched RTL, the config run ending with the directed test of the interrupts |

### Changes of release 1.3 from release 1.2

| Item | 1.2 | 1.3 |
|---|---|---|
| Spare cells | none | 119 groups of 16 cells (a scan flip-flop with reset, two NAND2, two NOR2, two inverters, AOI21, OAI21, MUX2, XOR2, a buffer of drive 4 and four ties), every input tied, no output loaded, none on a chain or in the tree; 110 groups cover the placed logic after global placement and 9 more the tree and repair buffers after the tree |
| ID register's MAJOR and MINOR | a constant folded into the read logic | 16 named tie cells (u_ahb/u_rev), dont_touch from the floorplan's first hook, each with a partner of the other polarity (spare_rev_*) within 20 um |
| Register gates | the placer's slices | the flip-flops of each register with several gates dealt out among them by location after global placement (131 registers, 369 flip-flops moved) |
| Clock tree resizing | by the shortest phase alone | by the sum of all sinks' shortfall, high phase aim 5.59 ns |
| Clock switch | as repaired | the half-rate switch gate's enable buffered off the rate-status synchronizer's net |
| Hand-off views | Liberty of the two rate modes | also of scan_shift and scan_capture at slow and fast; spare map in the integration note |
| Kit's extra DRC rules | in the whole run | a drc run of its own (`make drc-extra`) |
| Outline, macros, pins, pin order; function, ports, registers, ID | release 1.1's; 0x7D1C0101 | unchanged |

## Targets and results

The figures of 1.3 come from run r38, `make signoff` from a fresh clone of commit 7f73412. Those of
1.3.1 come from run r44, `make signoff` from a fresh clone of commit 2a47273, from the own checks r45
and the hand-off r48 in the same build, and, where the release build does not print the figure, from
the development run r43 on the same 1.3.1 layout (the final DEF of both has sha256 4bc81922f782). Each
cell names its run (see `runs/` for the records).

| Target | Limit | 1.3 | 1.3.1 | Measured by |
|---|---|---|---|---|
| Setup, four modes, slow, typical and fast | no negative slack | +0.728 ns (func_fr, slow); func_hr +2.093, scan modes +2.101 | +0.728 ns (func_fr, slow); func_hr +2.095, scan modes +2.100 (r44) | sign-off command |
| Hold, four modes, slow, typical and fast | no negative slack; +20 ps in each mode at fast | +0.103 ns in each of the four modes (fast) | +0.103 ns in each of the four modes (fast) (r44) | sign-off command, goals |
| Base layers, pins, pin order, outline | those of 1.3 for 1.3.1 | -- | equal: 395,740 components equal to the 1.3 digest, 0 cells moved or resized, 2 added and 4 removed as the frozen check counts them (the MINOR ties and the two emptied group ties), LEF equal pin for pin (r44, r48) | `make base-digest`, sign-off frozen and goals, `make handoff` |
| Nets rerouted | at most the change's record | -- | 75 as the frozen check counts them: 73 changed nets and 2 tie nets removed (r44) | sign-off goals |
| Clock nets | wiring of 1.3 | -- | 4,204 of 4,208 equal in pins and wiring; the 4 leaves that gained a spare flip-flop rerouted (r45) | `make mon-irq-clock-wiring` |
| Masks | none below Metal1 changed | -- | Metal2 to TopMetal1 and Via1 to TopVia1 changed, Metal1 and every layer below it equal (r45) | `make mon-irq-mask-list` |
| Standard-cell power, load window, typical | at most 0.85 x 39.222 mW (1.1) | 30.082 mW (0.767), spares counted | 30.091 mW (0.767), the 24 cells in use counted (r45) | `make power-goal` |
| Idle standard-cell power at full rate | 15% of full load | 7.1% (2.151 mW) | 7.2% (r45) | `make power-ratio` |
| Placed cells | at most 57,376 (1.1) | 53,030, of which 1,920 spares | 53,030, of which 1,920 spares and 24 of them in use | sign-off goals |
| Clock insertion delay, both rate modes | 3.0 ns; no worse than 1.2 at slow (2.985 ns) | 2.807 ns (func_fr), 2.967 ns (func_hr), slow | 2.807 ns (func_fr), 2.967 ns (func_hr), slow, +0 ps (r45) | `make clock-report` |
| Clock skew, both rate modes | 0.6 ns | 0.374 ns (func_fr), 0.494 ns (func_hr), slow | 0.368 ns (func_fr), 0.494 ns (func_hr), slow (r45) | `make clock-report` |
| Shortest core clock phase, static | 5.5 ns; no worse than 1.2 at slow (5.532 ns) | 5.538 ns (func_fr low, slow) | 5.540 ns (func_fr low, slow), +2 ps (r45) | `make clock-report` |
| Rate switch under traffic | no lost cell, no phase under 5.5 ns | shortest phase 5.539 ns (slow), outputs settled 4.646 ns after the edge (slow) | shortest gate phase 5.538 ns (slow), outputs settled 4.648 ns after the edge (slow) (r45) | testbench, sign-off gatesim, `make timed-rateswitch` |
| Spare groups | every logic cell within 200 um of a group | 190.7 um, inputs tied, outputs unloaded, off chains and tree | 190.7 um to a group with a free logic cell, 24 listed spares as listed, the rest as in 1.3 (r45); 268.0 um to a free flip-flop (r43) | `make spare-report` with the change's list |
| Scan chains | chain 7 at 175 for 1.3.1, the others as in 1.3 | 8 chains, chain 7 at 171 | 8 chains, chain 7 at 175, flush, load and unload pass (r45) | `make mon-irq-scan-shift` |
| Layers | Metal1 to TopMetal1 | TopMetal1 highest, no TopMetal2 shape | TopMetal1 highest, no TopMetal2 shape (r45) | sign-off routing, `make tm2-check` |
| Static IR drop per rail | 3% (0.5% the block's share) | 0.085% (1.02 mV) | 0.085% (1.02 mV) (r44) | sign-off command |
| Latency | 10 core cycles | within 10 on every paced pair | within 10 on every paced pair | testbench assertion |
| Throughput | LANES cells every two cycles | 2,001 cells per 1,000 cycles against 1,000 (LANES = 2) | 2,001 cells per 1,000 cycles against 1,000 (LANES = 2) | testbench figures, sign-off goal |
| Equivalence with the release before | proved or said plainly | 1.2: the register file proved equal and every other source file unchanged | 1.3: the register file (changed bits masked, from reset) and the crossing unit proved equal, every other source file unchanged, the top level equal but for the two new wires | `make eq-revision`, `make eq-mon-irq` |
| Final netlist against the RTL | equivalent | equivalent to the 1.3 RTL | equivalent to the patched RTL (r44, r45) | sign-off equiv, `make equivalence-netlist` |
| Mutant score | 85%, control logic 70% | 28 of 30 (93.3%), control 17 of 20 (85%) | 28 of 30 (93.3%), control 17 of 20 (85%), on the patched RTL and testbench (r44) | sign-off command |
| Coverage | sign-off bars | 99.54% lines, 99.60% branches | 99.54% lines, 99.60% branches (r44) | sign-off command |
| DRC and LVS | no marker | 0 and clean; with the kit's extra rules 0 (run r41) | 0 and clean (r44, r47); with the kit's extra rules 0 (r49) | sign-off command |
| Antenna rules, a diode counted from the metal that joins it | no marker | 0 markers | 0 markers (r45) | `make antenna-strict` |

The IR drop figure feeds each rail over all its TopMetal1 pins. The 3% budget is shared with the SoC
grid, whose drop down to those pins adds to it: doc/integration.rst gives the block 0.5% of it.

### Open points

- The clock goals pass with little room: the half-rate insertion is 18 ps under 1.2's 2.985 ns (33 ps
  under the 3.0 ns limit) and the shortest phase 8 ps over 1.2's 5.532 ns (40 ps over 5.5 ns), at the
  slow corner. Release 1.3.1 moved them by 0 and +2 ps against 1.3, since every clock net but the four
  leaves that gained a spare flip-flop keeps its wiring.
- After release 1.3.1 a logic cell can be up to 268 um from the nearest group with a free flip-flop
  (`g_bank[6].u_bank/u_sram/hold19649`), because the four groups beside the register file gave their
  flip-flops; every logic cell is still within 190.7 um of a group with free logic cells. The next change
  that needs a flip-flop there must reach farther or use a flip-flop group outside the north channel.
- The spare groups nearest the register file stand 100 to 230 um from the cells they connect, so the
  read-back and interrupt paths of the new bits and their clock leaf branches are long wires (the leaf
  of the enable bit 7 flip-flop grew from 49 to 199 um). They meet timing with margin (read-back
  outputs +8.7 ns of setup, new chain hops +0.169 ns of hold or more at fast, run r43).
- The testbench's resets run fails at seed 34 on the 1.3 RTL, and the patched testbench at seed 14,
  which no listed run uses. A trace of seed 34 showed the cause in the testbench: a pair accepted at
  the ports two core cycles before an HCLK reset was still in the input buffers when the disable
  reached the core, and the core dropped it as the specification allows (sections 4.7 and 11), while
  the `hresetn` sections of the resets run expect every pair completed before the reset to leave. The
  locked testbench of this release cannot take the fix (testbench notes, section 7).
- The placed logic still sits west of the band's centre at up to full local density, with the east
  half of the band nearly empty but for repair and port buffers, as in 1.2 (the picture above). No
  placement with the logic spread over the band was tried. The spare groups follow the cells, so the
  east half holds fewer of them.
- The trial metal-only change of 1.3 (run r42) is not released; release 1.3.1 is the first change on
  the 1.3 base layers.
- The whole-block equivalence of 1.2 with 1.1 (`make eq-release`) ended undecided (exit 2) and reports
  FAIL; the three changed units are proved equal one by one (`make eq-units`), with the clock tie
  between a unit's two root gates assumed, not proved (tools/README.rst, section 7). 1.3 is proved
  against 1.2 by `make eq-revision`, and 1.3.1 against 1.3 by `make eq-mon-irq`, unit by unit.
- Mutants of the draw survive in 1.3 and 1.3.1; tb/README.rst gives the traces tried and why no port
  shows them.
- The core outputs are timed by sign-off from the registers' mean clock arrival. Their absolute time
  after the CLK_FR edge at the pin is held by the routed repair's output-path sizing and checked only by
  the timed rate-switch run (4.648 ns against 5.592 ns at slow on the 1.3.1 layout, run r45).
- hresetn cuts an ERROR response short, so a master that is not reset with it would see an OKAY wait
  state. The integration note states the rule; no test asserts hresetn without the master's reset,
  which the specification forbids.
- The Liberty views carry the block's derates on their check arcs only; the top must derate the
  block's delay arcs as its own cells (doc/integration.rst, section 8).
- Not run: the kit's density rules (the block has no fill, which the top adds), the merged DRC, LVS
  and antenna checks of a top with this GDS, flat timing of the block inside a top, and the SoC grid's
  share of the static drop.

## Documents

| Document | Content |
|---|---|
| doc/specification.rst | the specification: memory organization, pairing, pipeline, arithmetic, clocks, modes, resets, floorplan, margins, releases 1.1, 1.2, 1.3 (spares and revision ties) and 1.3.1 (monitor interrupts in metal) |
| doc/interface.rst | ports, registers, the ERROR response and the outcome wherever requests meet |
| doc/design_review.rst | review findings, their fixes and the run or test that covers each |
| doc/protocol_model.rst | Murphi model checks of the pairing protocol |
| doc/integration.rst | notes for the SoC top-level owner, the hand-off views and the spare map |
| tb/README.rst | the top-level testbench, its runs and the surviving mutants |
| tests/review/README.rst | counts of the pointer table's gating cases in the bench runs and the bench against the faulty gatings |
| runs/ | the run table (runs.csv) and a record of each run that decided something |
| tools/README.rst | the tool set, its versions, which program runs each step, the equivalence of 1.2 with 1.1 and of 1.3 with 1.2 |

## Build and test

The project needs the installed tools named in tools/README.rst, OpenROAD-flow-scripts with the
ihp-sg13g2 platform, and the `signoff` command, which is the project's sign-off. Only its verdict
SIGNOFF PASS signs the block off.

| Command | What it does |
|---|---|
| `make ci` | the landing checks (the CI test command): unit tests, reference model, the revision equivalence with 1.2, the sign-off's function checks, the same for the patched sources of release 1.3.1 with their unit tests, the flow through placement with its floorplan and scan checks, equivalence, the early constraint check, the reset propagation check, the scan shift simulation and the planted spare flip-flop cases of the scan checks |
| `make bench` | the top-level testbench in Verilator |
| `make unit` | the unit tests (lane arithmetic, clock unit, input stage, monitor, registers, pointer core) |
| `make model` | the Murphi protocol models (needs Debian's rumur; outside CI) |
| `make frozen-start` | release 1.1 from its commit as far as pin placement, as DEF, the start of the frozen check and the source of the pins |
| `make place`, `make route`, `make final` | the layout flow to placement, routing and GDS |
| `make signoff` | the 1.3 layout from a clean checkout to GDS, the frozen start, the release 1.3.1 change (`make mon-irq`), then the sign-off command with `signoff/tdic.toml` and the project's own checks on the 1.3 layout (clock report with the goals against 1.2, power ratio and goal, TopMetal2, strict antenna rules, spare report, scan shift, four-state reset, final netlist equivalence, timed rate switch), and the same with `signoff/tdic_mon_irq.toml` and `make signoff-own-mon-irq` on the 1.3.1 layout |
| `make drc-extra` | the drc check alone with the kit's extra rules on the final GDS (about two hours), which the whole run leaves out |
| `make drc-extra-mon-irq` | the same on the release 1.3.1 GDS (`signoff/tdic_mon_irq_extra_drc.toml`) |
| `make spare-report` | the spare groups and revision tie pairs of the final layout against their rules |
| `make flow-gates FLOW_STAGE=3_place` | the register gates of the placed layout by unit: sinks, distance from each gate to its farthest flip-flop and enable slack |
| `make scan-spare-planted` | the chain trace and the floorplan and scan check on copies with a spare flip-flop put on a chain or on scan_en; passes only if both checks fail |
| `make eq-revision` | the 1.3 register file proved equal to release 1.2's, and every other source file unchanged |
| `make trial`, `make trial-signoff` | the trial metal-only change on a flow variant of the final database, and its sign-off run (release 1.3, not released) |
| `make mon-irq` | release 1.3.1: the 1.3 final layout, its digest check (`make base-digest`), the patched RTL's synthesis, the change script, the scratch route around held wiring, and the variant's final report and GDS |
| `make mon-irq-report` | setup and hold of the pins that the change touched, at slow and fast, in func_fr and scan_shift |
| `make mon-irq-bench`, `make mon-irq-unit` | the patched testbench (twelve runs) and the unit tests on the patched RTL |
| `make mon-irq-bench-faults` | the patched bench against three planted RTL faults of the interrupts; passes only if the config run fails on each |
| `make signoff-own-mon-irq` | the own checks on the 1.3.1 layout (as for 1.3, with the change's list and chain 7 at 175), the clock wiring and mask comparisons with 1.3 (`make mon-irq-clock-wiring`, `make mon-irq-mask-list`) and the planted cases of the checks that read the list (`make mon-irq-planted`) |
| `make mon-irq-picture` | redraws `doc/layout.png` from the 1.3.1 DEF with the spare groups in use marked |
| `make power-ratio`, `make power-goal` | idle against load power and the load window against 0.85 times release 1.1's, with the breakdown by unit and group |
| `make eq-units`, `make eq-release` | equivalence of the changed units, and of the block, with the release 1.1 RTL |
| `make review-counts`, `make review-mutants` | the gating cases in the bench runs, and the bench against the three faulty gatings |
| `make handoff` | GDS, LEF, Liberty per rate mode and corner and of the two scan modes at the slow and fast corners, netlist, SPEF and the SDC of each of the four modes of the release 1.3.1 layout, built into `build/handoff-mon_irq/` and checked, with the LEF compared pin by pin with the one written from the 1.3 layout (`make handoff-faults` plants the view faults; `HANDOFF_RESULTS=build/flow/results/ihp-sg13g2/tdic/base HANDOFF_SIGNOFF=signoff/tdic.toml` gives the 1.3 views in `build/handoff/`) |
| `make antenna-strict` | the kit's antenna rules on the final GDS, with a diode counted only from the metal that joins it to the gate (about 20 minutes) |
| `make timed-rateswitch` | the rate switch case on the final netlist with SDF delays at the slow and fast corners |
| `make layout-picture LAYOUT_DEF=...` | redraws `doc/layout.png` from a final DEF |

`build/` is a link to a folder outside the checkout; `make` creates it if it is missing. A release is
built from a fresh clone with an empty `build/` link by `make signoff`, then
`signoff run signoff/tdic.toml --release --out build/signoff/release` and
`signoff run signoff/tdic_mon_irq.toml --release --out build/signoff/release_mon_irq`, then
`make handoff`. The views are built, never committed.
