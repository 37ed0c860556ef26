# TDIC: time deinterleaver and diversity combiner

TDIC is the layer A (partial reception) time deinterleaver and two-branch diversity combiner of an
automotive ISDB-T receiver. It takes the equalized cells of Mode 2 or Mode 3 from two antenna
branches, undoes the time interleaving of each branch in ten 2048x64 SRAMs and combines the two
branches carrier by carrier, weighted by each cell's CSI. It is one flat block on IHP SG13G2 with a
core clock of 89.40 MHz (full rate) or 44.70 MHz (half rate) and an AHB-Lite register slave on a 50 MHz
fabric clock.

![Release 1.4 layout](doc/layout.png)

The release 1.4 layout (run r53): ten SRAMs in two rows with their pin edges toward the logic band,
the north channel for the AHB, clock and reset pins, the south channel for the test pins, the branch
inputs on the west edge, the combined output on the east edge, the standard-cell density and the 124
spare groups, all of them free.

## Status

Release 1.4 (tag `v1.4`, commit bedb46b, which records its release runs) is the base for the next
full mask set. It writes the monitor interrupts of release 1.3.1
into the RTL (IRQ_STATUS and IRQ_ENABLE bits 7 and 8, ID 0x7D1C0102; Interface, section 2), is laid
out anew in the outline, pins and pin order of release 1.3 with every spare free, and brings the
latest clock sink inside the 3.0 ns target on the sign-off basis with room (Specification, section 19).
The register file and the crossing unit are proved equal to those of 1.3.1 from reset and every other
source file is unchanged (`make eq-fold`). The testbench and the register file's unit test are the
locked 1.3.1 files.

**Release 1.4 is signed off.** `make signoff THREADS=8 SIGNOFF_ARGS=--record` from a fresh clone of
commit f562e0e with an empty `build/` link (run r53) built the block from synthesis to GDS and gave
SIGNOFF PASS with 31 checks, among them the locked testbench's twelve runs on the RTL and the netlists,
mutants and coverage, equivalence of the layout with the RTL, crossings, timing in the four modes at
three corners, electrical rules, DRC, LVS, antenna and IR drop, the frozen pins, pin order and outline,
and the goals of placed cells and of hold in each mode at fast. The own checks on the same build
passed: the clock report with the 2.90 ns goal (2.852 ns in func_hr at slow), the power goal (0.758 of
1.1) and ratio (7.3% idle, after a fix of its breakdown, see below), no TopMetal2 shape, the strict
antenna rules, the spare report (124 free groups, 197.9 um, the 16 revision pairs in the 0x0102
polarity), scan shift through the eight chains, the four-state reset check, equivalence of the final
netlist with the RTL, the timed rate switch, and the proof of the RTL against 1.3.1 with its planted
case. In the same build the release run gave SIGNOFF PASS with 32 checks and all twelve planted faults
caught (r57), after a first release run whose idle power fault failed on its clean copy for the
breakdown fixed below (r54). `make handoff` wrote and checked the views (119 checks, 21 view faults
caught, r55), and the kit's extra DRC rules found no marker on the 1.4 GDS (862 rules, r56, on a
development build with the same GDS). `make ci` passed its 11 steps in a fresh clone of commit 8e4d30e
with an empty `HOME` (19 minutes). The run records r50 to r57 in `runs/` give the details.

The first fresh build (run r52, commit 82d0da9) failed the sign-off's port buffer rule on 11 AHB read
data outputs whose buffers the repair had folded into logic gates. The routed repair now puts a
buffer back beside such a port (commit f562e0e), as it already did for inputs. In r53 the power
breakdown of the own checks then failed on those 11 buffers, which belonged to no row of its table,
while the ratio itself passed. Commit 6627932 counts them as port buffers, and `make power-ratio` was
run again in the same build (PASS: 7.3% idle, the 27 rows of the breakdown agreeing with the timer).

`signoff/pending` holds the insertion of releases 1.3 and 1.3.1 over the target (below) and nothing of
release 1.4.

The clock report now times each corner on the parasitics that the sign-off uses for it and counts
latency from the `clk_fr` pin (run r50). On that basis the released layouts of 1.3 and 1.3.1 have
3.029 ns of insertion in func_hr at the slow corner, 29 ps over the 3.0 ns target, where their READMEs
gave 2.967 ns on the kit's nominal extraction. **Releases 1.3 and 1.3.1 therefore miss the insertion
target as a top sees it.** Both misses stand in `signoff/pending` with their figures, and their tags
are kept as released. Every other figure of those releases is unchanged.

How the releases are rebuilt: `git checkout v1.4` (commit bedb46b), `make signoff`, the release run and
`make handoff` build and judge release 1.4 as above; `git checkout v1.3.1` (commit aa96f37) and `make signoff` build and judge
releases 1.3 and 1.3.1; `git checkout v1.3` (commit 0e1ed5a) and `make signoff` build and judge
release 1.3; `git checkout v1.2` (commit 2b047ea) and `make signoff` build and judge release 1.2;
`git checkout v1.1` (commit 6139a61) and `make signoff` build release 1.0 from synthesis to GDS, then
the release 1.1 ECO on its final database, and run both configurations; `git checkout v1.0` (commit
df5cd07) and `make signoff` build and judge release 1.0 alone. Each tag keeps the commands and records
of its own README, and their clock figures are on the old basis.

The planned size was about 32,000 placed cells. The class table of the pointer lookup alone is about
4,416 flip-flops, so LANES is set to 2, the value that comes nearest the plan. Release 1.4 has
52,600 placed cells, of which 1,984 are spare cells in 124 groups and 16 are revision tie partners,
and 37,534 synthesized cells. The design was neither padded nor cut to reach the estimate.

### Changes from release 1.3.1

| Item | 1.3.1 | 1.4 |
|---|---|---|
| Monitor interrupts | spare cells of four groups, wired in metal; RTL and testbench as patches | in the RTL, synthesized with the rest; the locked testbench and unit test |
| Masks | Metal2 to TopMetal1 and their vias new on the 1.3 base layers | every mask new; outline, pins, pin order and macro origins those of 1.3 |
| Spare cells | 119 groups, 24 cells and four flip-flops in use; 268 um to a free flip-flop | 124 groups, all free; every logic cell within 197.9 um of a group |
| Revision ties | MINOR bits 0 and 1 moved to their partners in metal | 16 pairs in the 0x0102 polarity, the ties from the RTL and their partners from the flow; the spare report reads the expected polarity from the RTL |
| HCLK scan chain (7) | 175 flops, four of them spares | 175 flops from the stitch; chains of 1372, 1373 (five) and 8 flops |
| Clock tree | estimates from the platform's wire values; drive 1 scan mux swapped in by the flow | estimates from the kit's extraction rules; the RTL's drive 2 mux and OR; wider wires on the upper half of the tree; resizing bounded by the tree's latest sink |
| Output ports | buffered | buffered, with the routed repair restoring a port buffer that repair folded into a gate |
| Clock report | nominal extraction at every corner | the sign-off's parasitics per corner, latency from the pin, stage table of the latest sink |

## Targets and results

The figures of 1.4 come from run r53, `make signoff` from a fresh clone of commit f562e0e, and
from the release run r57 and the hand-off r55 in the same build. Those of 1.3.1 come from runs r44,
r45 and r48 as its README gives them, and its clock figures from the clock report on the sign-off
basis (run r50). Each cell names its run (see `runs/` for the records).

| Target | Limit | 1.3.1 | 1.4 | Measured by |
|---|---|---|---|---|
| Setup, four modes, slow, typical and fast | no negative slack | +0.728 ns (func_fr, slow) (r44) | +0.837 ns (func_fr, slow); func_hr +2.220; scan modes +0.074, the rate switch enable (r53) | sign-off command |
| Hold, four modes, fast | no negative slack; +20 ps in each mode | +0.103 ns in each mode (r44) | +0.089 ns in func_fr and func_hr, +0.117 ns in the scan modes (r53) | sign-off command, goals |
| Clock insertion, both rate modes, slow, sign-off basis | 3.0 ns; goal 2.90 ns | 2.869 ns (func_fr), **3.029 ns (func_hr), over the target** (r50) | 2.682 ns (func_fr), 2.852 ns (func_hr), 48 ps under the goal (r53) | `make clock-report` |
| Clock skew, same basis | 0.6 ns | 0.389 ns (func_fr), 0.549 ns (func_hr) (r50) | 0.417 ns (func_fr), 0.451 ns (func_hr) (r53) | `make clock-report` |
| Shortest core clock phase, static, same basis | 5.5 ns; no worse than 1.3.1 (5.535 ns) | 5.535 ns (func_fr low) (r50) | 5.548 ns (func_hr high), +13 ps against 1.3.1 (r53) | `make clock-report` |
| Standard-cell power, load window, typical | at most 0.85 x 39.222 mW (1.1) | 30.091 mW (0.767) (r45) | 29.729 mW (0.758) (r53) | `make power-goal` |
| Idle standard-cell power at full rate | 15% of full load | 7.2% (r45) | 7.3% (r53) | `make power-ratio` |
| Placed cells | at most 57,376 (1.1) | 53,030, of which 1,920 spares and 24 in use (r44) | 52,600, of which 2,000 spare cells (124 groups and 16 revision partners) (r53) | sign-off goals |
| Spare groups | every logic cell within 200 um of a group with a free flip-flop | 190.7 um to a free logic cell, 268 um to a free flip-flop (r43, r45) | 197.9 um to a group, every group free, each with its flip-flop (r53) | `make spare-report` |
| Revision ties | 16 pairs in the ID's polarity | 16, MINOR bits 0 and 1 on their partners (r45) | 16 in the 0x0102 polarity, read from the RTL (r53) | `make spare-report` |
| Rate switch under traffic | no lost cell, no phase under 5.5 ns | shortest gate phase 5.538 ns, outputs settled 4.648 ns after the edge (slow) (r45) | shortest gate phase 5.549 ns, outputs settled 4.605 ns after the edge (slow) (r53) | testbench, sign-off gatesim, `make timed-rateswitch` |
| Scan chains | every chain shifts | 8 chains, chain 7 at 175 (r45) | 8 chains of 1372, 1373 (five), 8 and 175 flops; flush, load and unload pass (r53) | `make scan-shift` |
| Layers | Metal1 to TopMetal1 | no TopMetal2 shape (r45) | no TopMetal2 shape (r53) | sign-off routing, `make tm2-check` |
| Static IR drop per rail | 3% (0.5% the block's share) | 0.085% (1.02 mV) (r44) | 0.093% (1.11 mV) (r53) | sign-off command |
| Outline, pins, pin order | those of 1.1 | equal (r44) | equal (r53) | sign-off frozen |
| Macro origins and orientations | those of 1.3 | equal (base layers of 1.3) | the ten origins and orientations of 1.3 (CI at commit 6ef4229) | CI's floorplan check |
| Abstract | the LEF of 1.3, pin for pin | equal, 355 pins (r48) | equal in header, obstructions and every pin's shapes, direction and use; antenna figures new on 335 pins (r55) | `make handoff` |
| Latency | 10 core cycles | within 10 on every paced pair | within 10 on every paced pair (r53) | testbench assertion |
| Throughput | LANES cells every two cycles | 2,001 cells per 1,000 cycles (r44) | 2,001 cells per 1,000 cycles (r53) | testbench figures, sign-off goal |
| Equivalence with the release before | proved or said plainly | 1.3: register file and crossing unit proved, other files unchanged | 1.3.1: register file, crossing unit and revision ties proved, other files unchanged (r53) | `make eq-fold` |
| Final netlist against the RTL | equivalent | equivalent to the patched RTL (r44, r45) | equivalent (r53) | sign-off equiv, `make equivalence-netlist` |
| Mutant score | 85%, control logic 70% | 28 of 30 (93.3%), control 17 of 20 (85%) (r44) | 28 of 30 (93.3%), control 17 of 20 (85%) (r53) | sign-off command |
| Coverage | sign-off bars | 99.54% lines, 99.60% branches (r44) | 99.54% lines, 99.60% branches (r53) | sign-off command |
| DRC and LVS | no marker | 0 and clean (r44, r47); extra rules 0 (r49) | 0 and clean (r53); with the kit's extra rules 0 (r56) | sign-off command, `make drc-extra` |
| Antenna rules, a diode counted from the metal that joins it | no marker | 0 markers (r45) | 0 markers (r53) | `make antenna-strict` |

The IR drop figure feeds each rail over all its TopMetal1 pins. The 3% budget is shared with the SoC
grid, whose drop down to those pins adds to it: doc/integration.rst gives the block 0.5% of it.

### Open points

- Releases 1.3 and 1.3.1 are 29 ps over the 3.0 ns insertion target on the sign-off basis (run r50)
  and are listed in `signoff/pending`. A top that keeps a 1.3 or 1.3.1 block must budget 3.01 ns of
  latency from its views, which count from an edge of zero slew, and more for a slower edge. Their tags are kept as released.
- The clock margins of 1.4 are 48 ps under the 2.90 ns goal in func_hr at slow and 13 ps over
  1.3.1's shortest phase. The development layouts on the 1.4 RTL spread over 30 ps with small changes
  of the resizing's aims (run r51). The routed repair's port buffer on `clk_fr` is of drive 4, and its
  slow edge costs the CLK_HR gate about 60 ps against 1.3.1; a stronger port buffer was not tried.
- The full-rate switch gate's enable has +74 ps of setup in the scan modes at slow (run r53), against
  +2.100 ns in 1.3.1, because the placer put the gate's enable inverter about 970 um from the gate and
  its flop. It passes the sign-off in every mode and corner; moving the inverter beside its gate needs
  a new layout, which was not made for this release.
- The largest distance from a logic cell to a spare group is 197.9 um, 2.1 um under the 200 um rule.
- The testbench's resets run fails at seed 14, which no listed run uses. The cause traced at seed 34
  in release 1.3.1 is in the testbench: a pair still in the input buffers when an HCLK reset's
  disable reaches the core is dropped, as the specification allows (sections 4.7 and 11), while the
  `hresetn` sections of the run expect it to leave. The locked testbench cannot take the fix
  (testbench notes, section 7). Seed 34 passes on the 1.4 RTL.
- Five mutants of the draw survive the top-level bench (19, 31, 104, 107 and 109). Unit tests catch
  all five (the core unit test 31 and 104, the bank and crossing unit tests 19, 107 and 109), which the
  sign-off's score does not count; tb/README.rst gives why no port of the bench shows them.
- The whole-block equivalence of 1.2 with 1.1 (`make eq-release`) ended undecided and reports FAIL;
  the three changed units are proved one by one (`make eq-units`), with the clock tie between a unit's
  two root gates assumed, not proved (tools/README.rst, section 7).
- The core outputs are timed by sign-off from the registers' mean clock arrival. Their absolute time
  after the CLK_FR edge at the pin is held by the routed repair's output-path sizing and checked only by
  the timed rate-switch run (shortest gate phase 5.549 ns, outputs settled 4.605 ns after the edge (slow) (r53)OUT).
- hresetn cuts an ERROR response short, so a master that is not reset with it would see an OKAY wait
  state. The integration note states the rule; no test asserts hresetn without the master's reset,
  which the specification forbids.
- The Liberty views carry the block's derates on their check arcs only; the top must derate the
  block's delay arcs as its own cells (doc/integration.rst, section 8).
- CI takes about 20 minutes, 13 of them in the sign-off's function checks.
- Not run: the kit's density rules (the block has no fill, which the top adds), the merged DRC, LVS
  and antenna checks of a top with this GDS, flat timing of the block inside a top, and the SoC grid's
  share of the static drop.

## Documents

| Document | Content |
|---|---|
| doc/specification.rst | the specification: memory organization, pairing, pipeline, arithmetic, clocks, modes, resets, floorplan, margins, releases 1.1, 1.2, 1.3 (spares and revision ties), 1.3.1 (monitor interrupts in metal) and 1.4 (the next base, clock budget on the sign-off basis) |
| doc/interface.rst | ports, registers, the ERROR response and the outcome wherever requests meet |
| doc/design_review.rst | review findings, their fixes and the run or test that covers each |
| doc/protocol_model.rst | Murphi model checks of the pairing protocol |
| doc/integration.rst | notes for the SoC top-level owner, the hand-off views and the spare map |
| tb/README.rst | the top-level testbench, its runs and the surviving mutants |
| tests/review/README.rst | counts of the pointer table's gating cases in the bench runs and the bench against the faulty gatings |
| runs/ | the run table (runs.csv) and a record of each run that decided something |
| tools/README.rst | the tool set, its versions, which program runs each step, and the proofs of each release against the one before |

## Build and test

The project needs the installed tools named in tools/README.rst, OpenROAD-flow-scripts with the
ihp-sg13g2 platform, and the `signoff` command, which is the project's sign-off. Only its verdict
SIGNOFF PASS signs the block off.

| Command | What it does |
|---|---|
| `make ci` | the landing checks (the CI test command): unit tests, reference model, the proof of the RTL against release 1.3.1, the sign-off's function checks, the flow through placement with its floorplan and scan checks and the planted moved macro, equivalence, the early constraint check, the reset propagation check, the scan shift simulation and the planted spare flip-flop cases of the scan checks |
| `make bench` | the top-level testbench |
| `make unit` | the unit tests (lane arithmetic, clock unit, input stage, monitor, registers, pointer core, bank capture, enable request guard) |
| `make model` | the Murphi protocol models (needs Debian's rumur; outside CI) |
| `make frozen-start` | release 1.1 from its commit as far as pin placement, as DEF, the start of the frozen check and the source of the pins |
| `make place`, `make route`, `make final` | the layout flow to placement, routing and GDS |
| `make signoff` | the layout from a clean checkout to GDS and the frozen start, then the sign-off command with `signoff/tdic.toml` and the project's own checks (clock report with the goals, power ratio and goal, TopMetal2, strict antenna rules, spare report, scan shift, four-state reset, final netlist equivalence, timed rate switch, the proof of the RTL against 1.3.1 and its planted case) |
| `make drc-extra` | the drc check alone with the kit's extra rules on the final GDS (about two and a half hours), which the whole run leaves out |
| `make clock-report` | insertion, skew and phases of both rate modes at every corner on the sign-off basis, with the stages of the latest sink's path |
| `make spare-report`, `make spare-pair-planted` | the spare groups and revision tie pairs of the final layout against their rules, and the report on a copy with one pair of equal polarity |
| `make ci-flow-planted` | CI's floorplan check on a placed copy with one SRAM moved by one site; passes only if the macro origin comparison fails |
| `make flow-gates FLOW_STAGE=3_place` | the register gates of the placed layout by unit: sinks, distance from each gate to its farthest flip-flop and enable slack |
| `make scan-spare-planted` | the chain trace and the floorplan and scan check on copies with a spare flip-flop put on a chain or on scan_en; passes only if both checks fail |
| `make eq-fold`, `make eq-fold-planted` | the register file, the crossing unit and the revision ties proved equal to release 1.3.1 and every other source file unchanged, and the same proof on a copy with a planted clear leak |
| `make power-ratio`, `make power-goal` | idle against load power and the load window against 0.85 times release 1.1's, with the breakdown by unit and group |
| `make eq-units`, `make eq-release` | equivalence of the units changed in 1.2, and of the block, with the release 1.1 RTL |
| `make review-counts`, `make review-mutants` | the gating cases in the bench runs, and the bench against the three faulty gatings |
| `make handoff` | GDS, LEF, Liberty per rate mode and corner and of the two scan modes at the slow and fast corners, netlist, SPEF and the SDC of each of the four modes, built into `build/handoff/` and checked, with the LEF compared pin by pin with the committed abstract of the 1.3 layout (`make handoff-faults` plants the view faults) |
| `make antenna-strict` | the kit's antenna rules on the final GDS, with a diode counted only from the metal that joins it to the gate (about 20 minutes) |
| `make timed-rateswitch` | the rate switch case on the final netlist with SDF delays at the slow and fast corners |
| `make layout-picture LAYOUT_DEF=...` | redraws `doc/layout.png` from a final DEF |

`build/` is a link to a folder outside the checkout; `make` creates it if it is missing. A release is
built from a fresh clone with an empty `build/` link by `make signoff`, then
`signoff run signoff/tdic.toml --release --out build/signoff/release`, then `make handoff`. The views
are built, never committed.
