# TDIC: time deinterleaver and diversity combiner

TDIC is the layer A (partial reception) time deinterleaver and two-branch diversity combiner of an
automotive ISDB-T receiver. It takes the equalized cells of Mode 2 or Mode 3 from two antenna
branches, undoes the time interleaving of each branch in ten 2048x64 SRAMs and combines the two
branches carrier by carrier, weighted by each cell's CSI. It is one flat block on IHP SG13G2 with a
core clock of 89.40 MHz (full rate) or 44.70 MHz (half rate) and an AHB-Lite register slave on a 50 MHz
fabric clock.

![Release 1.5 layout](doc/layout.png)

The release 1.5 layout (run r67): ten SRAMs in two rows with their pin edges toward the logic band,
the north channel for the AHB, clock and reset pins, the south channel for the test pins, the branch
inputs on the west edge, the combined output on the east edge, the standard-cell density and the 125
spare groups, all of them free.

## Status

Release 1.5 (tag `v1.5`, commit e7a7fe6, which records its release runs) mends three faults of
release 1.4 at the ports (Specification, section 20): a branch that sends only tag errors is now
marked lost after the hold time, a refused read of branch 1 takes the next read slot and its turn ends
when the refused beat is written, and a disable during the bank clear keeps both ready outputs low.
`scan_en` is now timed in scan_capture against the 16 ns scan port budget, the held configuration's
crossing has its true reason, and the integration note gives the high and low times of `clk_fr` that
the top must deliver. The ports, registers and ID (0x7D1C0102) are those of 1.4, and the outline, pins
and pin order those of 1.3.

The layout is built in two steps, both in the flow (Specification, section 20.4). The base RTL is the
released RTL with its last change, the lookup's read turn, taken back (`flow/turn_change.patch` in
reverse). The flow synthesizes and routes it, and the routed repair then adds the one gate of that
change (`flow/turn_change.tcl`, `u_lookup/turn_keep`); `flow/turn_change.py` makes the same change on
the synthesized netlist, which the sign-off reads. The sign-off proves the final netlist equal to that
netlist and to the released RTL, and `make equivalence-change` proves the changed synthesized netlist
equal to the RTL. A new layout of the released RTL missed the 0.6 ns skew limit (run r65, below), so
the change is made on the base.

**Release 1.5 is signed off.** `make signoff THREADS=8 SIGNOFF_ARGS=--record` from a fresh clone of
commit 5e78955 with an empty `build/` link and an empty `HOME` (run r67, 77 minutes) built the block from
synthesis to GDS and gave SIGNOFF PASS with 31 checks, among them the locked testbench's runs on the
RTL and the netlists, mutants and coverage, equivalence of the layout with the RTL, crossings, timing in
the four modes at three corners, electrical rules, DRC, LVS, antenna and IR drop, the frozen pins, pin
order and outline, and the goals of placed cells and of hold. The own checks on the same build passed:
the clock report with its goals (2.817 ns of insertion in func_hr and a shortest phase of 5.539 ns in
func_fr, at slow), the power goal (0.748 of 1.1) and ratio (7.2% idle), no TopMetal2 shape, the strict antenna
rules, the spare report (125 free groups, 191.5 um, the 16 revision pairs in the 0x0102 polarity), scan
shift through the eight chains, the four-state reset check, equivalence of the final netlist with the
RTL, the timed rate switch, and the proof of the RTL against 1.3.1 with its planted case. In the same build the release run gave SIGNOFF PASS with 32 checks, all twelve planted faults caught and the record within its bounds (r68).
`make handoff` wrote and checked the views (119 checks, 21 view faults caught, r69), in the checkout's
build, whose final DEF, netlist and GDS equal r67's. The kit's extra DRC rules found no marker on the 1.5 GDS (862 rules, r70, in the same build). `make ci` passed its 12 steps in a fresh clone of commit 5b8289e with an empty `HOME` (23 minutes). The run records r58 to r70 in `runs/`
give the details.

The mended faults are covered by the unit tests of the sequencer (`make unit-ctrl`) and of the lookup
and arbiter (`make unit-core`), whose new cases fail on the RTL before each mend. The locked top-level
testbench has no case of them; it passes its listed runs on the released RTL.

`signoff/pending` holds the insertion of releases 1.3 and 1.3.1 over the target and the resets run at
seed 14 (below). Neither is a check that the sign-off runs, so its verdict on release 1.5 is SIGNOFF
PASS; the resets run at seed 14 is a listed miss of release 1.5 all the same.

The clock report times each corner on the parasitics that the sign-off uses for it and counts latency
from the `clk_fr` pin. On that basis the released layouts of 1.3 and 1.3.1 have 3.029 ns of insertion
in func_hr at the slow corner, 29 ps over the 3.0 ns target (run r50). **Releases 1.3 and 1.3.1
therefore miss the insertion target as a top sees it.** Both misses stand in `signoff/pending` with
their figures, and their tags are kept as released.

How the releases are rebuilt: `git checkout v1.5` (commit e7a7fe6), `make signoff`, the release run and
`make handoff` build and judge release 1.5 as above; `git checkout v1.4` (commit bedb46b) does the same
for release 1.4; `git checkout v1.3.1` (commit aa96f37) and `make signoff` build and judge releases 1.3
and 1.3.1; `git checkout v1.3` (commit 0e1ed5a) and `make signoff` build and judge release 1.3; `git
checkout v1.2` (commit 2b047ea) and `make signoff` build and judge release 1.2; `git checkout v1.1`
(commit 6139a61) and `make signoff` build release 1.0 from synthesis to GDS, then the release 1.1 ECO on
its final database, and run both configurations; `git checkout v1.0` (commit df5cd07) and `make signoff`
build and judge release 1.0 alone. Each tag keeps the commands and records of its own README, and the
clock figures of 1.3.1 and earlier are on the old basis. The scripts and patches of the layout changes
of releases 1.1, 1.3 (trial) and 1.3.1 are kept in `eco/`, outside the build and CI, with the commit at
which each runs (`eco/README.rst`).

The planned size was about 32,000 placed cells. The class table of the pointer lookup alone is about
4,416 flip-flops, so LANES is set to 2, the value that comes nearest the plan. Release 1.5 has 53,203
placed cells, of which 2,000 are spare cells in 125 groups and 16 are revision tie partners, and 37,625
synthesized cells (r67). The design was neither padded nor cut to reach the estimate.

### Changes from release 1.4

| Item | 1.4 | 1.5 |
|---|---|---|
| Branch sending only tag errors | clears its silence timer with every accepted beat, never marked lost | marked lost after the hold time; a tag error does not clear the timer (Specification, 4.6) |
| Branch 1 read meeting branch 0's | waits while branch 0 keeps reading, tens of cycles with LANES 2 | takes the next read slot; its turn ends when the refused beat is written (4.4) |
| Disable during the bank clear | both ready outputs high for one CLK_FR cycle at its end | ready stays low; the sequencer returns to idle (4.7) |
| scan_en | held by case analysis in every mode, never timed | timed in scan_capture against the 16 ns budget, +8.27 ns (r67) |
| clk_fr duty cycle | not stated | high and low times at the pin in the integration note, section 5 |
| Layout | new layout of the 1.4 RTL | new layout of the base RTL with the read turn change made by the routed repair (one gate) |
| Routed repair's restored input buffers | beside the pin | a data input's at its load, a clock input's at the pin |
| Spare groups | 124, 197.9 um | 125, 191.5 um |
| Chains | 1372, 1373 (five), 8, 175 | 1373 (six), 8, 175 |

## Targets and results

The figures of 1.5 come from run r67, `make signoff` from a fresh clone of commit 5e78955, and from
the release run r68 on its build and the hand-off r69 and extra DRC run r70 on a build with the same
layout. Those of 1.4 come from runs r53 to r57 as its README gives them. Each cell names its run (see
`runs/` for the records).

| Target | Limit | 1.4 | 1.5 | Measured by |
|---|---|---|---|---|
| Setup, four modes, slow, typical and fast | no negative slack | +0.837 ns (func_fr, slow); func_hr +2.220; scan modes +0.074 (r53) | +0.768 ns (func_fr, slow); func_hr +1.953; scan modes +0.749 (r67) | sign-off command |
| Hold, four modes, fast | no negative slack; +20 ps in each mode | +0.089 ns in the rate modes, +0.117 ns in the scan modes (r53) | +0.106 ns in each mode (r67) | sign-off command, goals |
| scan_en in scan_capture, slow | 16 ns input budget | not timed | +8.266 ns, the tree 13.9 ns deep (r67) | sign-off command |
| Clock insertion, both rate modes, slow, sign-off basis | 3.0 ns; goal 2.90 ns | 2.682 ns (func_fr), 2.852 ns (func_hr) (r53) | 2.637 ns (func_fr), 2.817 ns (func_hr), 83 ps under the goal (r67) | `make clock-report` |
| Clock skew, same basis | 0.6 ns | 0.417 ns (func_fr), 0.451 ns (func_hr) (r53) | 0.262 ns (func_fr), 0.442 ns (func_hr) (r67) | `make clock-report` |
| Shortest core clock phase, static, same basis | 5.5 ns; goal no worse than 1.3.1 (5.535 ns) | 5.548 ns (func_hr high) (r53) | 5.539 ns (func_fr low), 4 ps over the goal (r67) | `make clock-report` |
| Standard-cell power, load window, typical | at most 0.85 x 39.222 mW (1.1) | 29.729 mW (0.758) (r53) | 29.356 mW (0.748) (r67) | `make power-goal` |
| Idle standard-cell power at full rate | 15% of full load | 7.3% (r53) | 7.2% (r67) | `make power-ratio` |
| Placed cells | at most 57,376 (1.1) | 52,600 (r53) | 53,203, of which 2,016 spare cells (125 groups and 16 revision partners) (r67) | sign-off goals |
| Spare groups | every logic cell within 200 um of a group with a free flip-flop | 197.9 um, every group free (r53) | 191.5 um, every group free, each with its flip-flop (r67) | `make spare-report` |
| Revision ties | 16 pairs in the ID's polarity | 16 in the 0x0102 polarity (r53) | 16 in the 0x0102 polarity (r67) | `make spare-report` |
| Rate switch under traffic | no lost cell, no phase under 5.5 ns | shortest gate phase 5.549 ns, outputs settled 4.605 ns after the edge (slow) (r53) | shortest gate phase 5.557 ns, outputs settled 4.258 ns after the edge (slow) (r67) | testbench, sign-off gatesim, `make timed-rateswitch` |
| Scan chains | every chain shifts | 1372, 1373 (five), 8 and 175 flops (r53) | 1373 (six), 8 and 175 flops; flush, load and unload pass (r67) | `make scan-shift` |
| Layers | Metal1 to TopMetal1 | no TopMetal2 shape (r53) | no TopMetal2 shape (r67) | sign-off routing, `make tm2-check` |
| Static IR drop per rail | 3% (0.5% the block's share) | 0.093% (1.11 mV) (r53) | 0.087% (1.05 mV) (r67) | sign-off command |
| Outline, pins, pin order | those of 1.1 | equal (r53) | equal (r67) | sign-off frozen |
| Macro origins and orientations | those of 1.3 | the ten origins and orientations of 1.3 | the ten origins and orientations of 1.3 (CI at commit 5b8289e) | CI's floorplan check |
| Abstract | the LEF of 1.3, pin for pin | equal but for the antenna figures of 335 pins (r55) | equal in header, obstructions and every pin's shapes, direction and use; antenna figures new on 335 pins (r69) | `make handoff` |
| Latency | 10 core cycles | within 10 on every paced pair (r53) | within 10 on every paced pair (r67) | testbench assertion |
| Throughput | LANES cells every two cycles | 2,001 cells per 1,000 cycles (r53) | 2,001 cells per 1,000 cycles (r67) | testbench figures, sign-off goal |
| Equivalence with the release before | proved or said plainly | 1.3.1: register file, crossing unit and revision ties proved, other files unchanged (r53) | 1.3.1: register file, crossing unit and revision ties proved; 19 files unchanged; the sequencer, the lookup and the top level mended and not compared (r67) | `make eq-fold` |
| Final netlist against the RTL | equivalent | equivalent (r53) | equivalent, and the changed synthesized netlist too (r67) | sign-off equiv and rtl, `make equivalence-netlist`, `make equivalence-change` |
| Mutant score | 85%, control logic 70% | 28 of 30, control 17 of 20 (r53) | 28 of 30 (93.3%), control 16 of 20 (80%) (r67) | sign-off command |
| Coverage | sign-off bars | 99.54% lines, 99.60% branches (r53) | 99.55% lines, 99.61% branches (r67) | sign-off command |
| DRC and LVS | no marker | 0 and clean (r53); extra rules 0 (r56) | 0 and clean (r67); with the kit's extra rules 0 (r70) | sign-off command, `make drc-extra` |
| Antenna rules, a diode counted from the metal that joins it | no marker | 0 markers (r53) | 0 markers (r67) | `make antenna-strict` |

The IR drop figure feeds each rail over all its TopMetal1 pins. The 3% budget is shared with the SoC
grid, whose drop down to those pins adds to it: doc/integration.rst gives the block 0.5% of it.

### Open points

- A new layout of the released RTL (run r65) missed the 0.6 ns skew limit (0.642 ns in func_hr at slow)
  and both clock goals, since the one-gate change moved synthesis and the whole placement. The release
  is therefore the routed base of the first 1.5 RTL with the change made on it. A later release that
  changes the RTL again and is laid out anew meets the same spread, which no flow setting here bounds.
- The clock margins of 1.5 are 83 ps under the 2.90 ns insertion goal and only 4 ps over the 5.535 ns
  phase goal (func_fr low phase, r67). The phases are measured from an ideal 50% `clk_fr`; the top must
  deliver the high and low times of the integration note, section 5, and no view carries a pulse-width
  check for them.
- The shift-enable tree is 13.9 ns deep at slow, +8.27 ns against the 16 ns budget in scan_capture
  (r67). Nothing but the budget constrains it.
- The largest distance from a logic cell to a spare group is 191.5 um, 8.5 um under the 200 um rule.
- The testbench's resets run fails at seed 14, which no listed run uses, on the released RTL as on 1.4
  (class 39, tag 127 missing; run again at commit aafe90d). A pair still in the input buffers when an
  HCLK reset's disable reaches the core is dropped, as the specification allows (sections 4.7 and 11),
  while the run expects it to leave. The locked testbench cannot take the fix (testbench notes, section
  7). Seed 34 passes. The item stands in `signoff/pending`.
- The mended faults are covered by unit tests alone, since the top-level testbench is locked and has
  no case of them.
- Six mutants of the draw survive the top-level bench (19, 32, 103, 104, 106 and 108). Unit tests catch
  all six (tb/README.rst, section 6.6), which the sign-off's score does not count.
- The whole-block equivalence of 1.2 with 1.1 (`make eq-release`) ended undecided and reports FAIL;
  the three changed units are proved one by one (`make eq-units`), with the clock tie between a unit's
  two root gates assumed, not proved (tools/README.rst, section 7).
- The core outputs are timed by sign-off from the registers' mean clock arrival. Their absolute time
  after the CLK_FR edge at the pin is held by the routed repair's output-path sizing and checked only by
  the timed rate-switch run (outputs settled 4.258 ns after the edge at slow, r67).
- hresetn cuts an ERROR response short, so a master that is not reset with it would see an OKAY wait
  state. The integration note states the rule; no test asserts hresetn without the master's reset,
  which the specification forbids.
- The Liberty views carry the block's derates on their check arcs only; the top must derate the
  block's delay arcs as its own cells (doc/integration.rst, section 8).
- CI takes about 23 minutes, 14 of them in the sign-off's function checks.
- Not run: the kit's density rules (the block has no fill, which the top adds), the merged DRC, LVS
  and antenna checks of a top with this GDS, flat timing of the block inside a top, and the SoC grid's
  share of the static drop.

## Documents

| Document | Content |
|---|---|
| doc/specification.rst | the specification: memory organization, pairing, pipeline, arithmetic, clocks, modes, resets, floorplan, margins, releases 1.1, 1.2, 1.3 (spares and revision ties), 1.3.1 (monitor interrupts in metal), 1.4 (the next base, clock budget on the sign-off basis) and 1.5 (the mended faults at the ports, scan_en, the read turn change on the routed base) |
| doc/interface.rst | ports, registers, the ERROR response and the outcome wherever requests meet |
| doc/design_review.rst | review findings, their fixes and the run or test that covers each |
| doc/protocol_model.rst | Murphi model checks of the pairing protocol |
| doc/integration.rst | notes for the SoC top-level owner, the hand-off views and the spare map |
| tb/README.rst | the top-level testbench, its runs and the surviving mutants |
| tests/review/README.rst | counts of the pointer table's gating cases in the bench runs and the bench against the faulty gatings |
| runs/ | the run table (runs.csv), the sign-off figures (signoff.csv) and a record of each run that decided something |
| eco/ | the scripts and patches of the layout changes of releases 1.1, 1.3 and 1.3.1, outside the build |
| tools/README.rst | the tool set, its versions, which program runs each step, and the proofs of each release against the one before |

## Build and test

The project needs the installed tools named in tools/README.rst, OpenROAD-flow-scripts with the
ihp-sg13g2 platform, and the `signoff` command, which is the project's sign-off. Only its verdict
SIGNOFF PASS signs the block off.

| Command | What it does |
|---|---|
| `make ci` | the landing checks (the CI test command): unit tests, reference model, the proof of the RTL against release 1.3.1, the sign-off's function checks, the flow through placement with its floorplan and scan checks and the planted moved macro, equivalence of the placed base with the base RTL and of the changed synthesized netlist with the RTL, the early constraint check, the reset propagation check, the scan shift simulation and the planted spare flip-flop cases of the scan checks |
| `make bench` | the top-level testbench |
| `make unit` | the unit tests (lane arithmetic, clock unit, input stage, monitor, registers, pointer core (lookup and arbiter), bank capture, enable request guard, sequencer) |
| `make model` | the Murphi protocol models (needs Debian's rumur; outside CI) |
| `make frozen-start` | release 1.1 from its commit as far as pin placement, as DEF, the start of the frozen check and the source of the pins |
| `make place`, `make route`, `make final` | the layout flow to placement, routing and GDS: the base RTL synthesized and routed, the read turn change made by the routed repair |
| `make change`, `make equivalence-change` | the synthesized base netlist with the read turn change, which the sign-off reads, and its proof against the RTL |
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
