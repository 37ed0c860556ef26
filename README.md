# TDIC: time deinterleaver and diversity combiner

TDIC is the layer A (partial reception) time deinterleaver and two-branch diversity combiner of an
automotive ISDB-T receiver. It takes the equalized cells of Mode 2 or Mode 3 from two antenna
branches, undoes the time interleaving of each branch in ten 2048x64 SRAMs and combines the two
branches carrier by carrier, weighted by each cell's CSI. It is one flat block on IHP SG13G2 with a
core clock of 89.40 MHz (full rate) or 44.70 MHz (half rate) and an AHB-Lite register slave on a 50 MHz
fabric clock.

![Release 1.2 layout](doc/layout.png)

The release 1.2 layout (run r29): ten SRAMs in two rows with their pin edges toward the logic band,
the north channel for the AHB, clock and reset pins, the south channel for the test pins, the branch
inputs on the west edge, the combined output on the east edge, and the standard-cell density.

## Status

Release 1.2 (tag `v1.2`, the commit that records its runs) recovers standard-cell power by clock-gating
the held registers of the lookup and the arbiter, and replaces release 1.1 in its outline, macro
placement, pins and pin order. One `make signoff` from a fresh clone of commit 08c263a, with an empty
`build/` link, built release 1.1's placed pins from its commit, built 1.2 from synthesis to GDS and ran
the sign-off command on `signoff/tdic.toml`: **SIGNOFF PASS** (run r29, 31 checks passed, with
`--record`). The project's own checks then all passed. The release runs of the sign-off command
(`--release`) on that build first failed the idle-power fault, which this release had widened to hold
the register gates open too (run r30); with the fault back on the root gates the release run gave
**SIGNOFF PASS** (run r32, 32 checks, all nine faults caught). The hand-off views passed their checks
(`make handoff`, 87 checks passed and 18 planted view faults caught, run r31).
`runs/r29_r32_release.rst` holds the check lists as printed and the figures of 1.1 and 1.2 side by side,
and `runs/r27_r28_gated_layouts.rst` the first two layouts and what each fix changed.

The commits after 08c263a change only the sign-off figures' record, the idle-power fault, the register
file unit test's expected ID (which a CI run of a fresh clone found still at 1.0's value), the
documents and, after the tag, one more own check and the kit's extra DRC rules in the
configuration, so the layout built and signed off is that of 08c263a. The added check, `make antenna-strict`, runs the kit's antenna rules with a driver that
only a higher metal joins counted as no diode on the lower metals, which the kit's deck takes as
protected; on the release 1.2 GDS it found no marker, and its planted fault was caught (run r33),
also by a release run of the sign-off command on the 1.2 build at that commit (run r34: **SIGNOFF
PASS**, 32 checks, all ten faults caught). The same GDS passed the kit's extra DRC rules, which a
release leaves out at this size (run r35, the drc check alone: 862 rules, no marker), and the
configuration now runs them in every whole run but a release. The whole sign-off of commit e54d5b5
on that build, with those rules, gave **SIGNOFF PASS** (run r36, 32 checks, 139 minutes), and the
own checks, the strict antenna check among them, all passed.

`signoff/pending` is empty. What was measured close to its limit, and what was not measured, is listed
under Open points below.

How the earlier releases are rebuilt: `git checkout v1.1` and `make signoff` build release 1.0 from
synthesis to GDS, then the release 1.1 ECO on its final database, and run both configurations;
`git checkout v1.0` and `make signoff` build and judge release 1.0 alone. Each tag keeps the
commands and records of its own README.

The planned size was about 32,000 placed cells. The class table of the pointer lookup alone is about
4,416 flip-flops, so LANES is set to 2, the value that comes nearest the plan. Release 1.2 has 37,696
synthesized and 50,516 placed cells, against 45,806 and 57,376 in release 1.1, since its clock gates
replace about 6,000 hold multiplexers. The design was neither padded nor cut to reach the estimate.

### Changes from release 1.1

| Item | 1.1 | 1.2 |
|---|---|---|
| Held registers of the lookup and the arbiter (pointer table, write queues, SRAM input registers, E1 and E2 registers, 6,157 flip-flops) | hold multiplexer, clocked on every edge of the unit clock | 1,072 clock gates of at most six flip-flops each, opened by the register's load condition (doc/specification.rst, section 16) |
| Clock structure | 19 root gates | 21: a second root gate for the register gates of the lookup and of the arbiter, with the unit's enable |
| Clock tree | as built | tree cells on the worst phase and insertion paths resized after the tree (flow/clock_duty.tcl) |
| Hold repair | full rate only | every mode at the fast corner, four modes as scenes on the routed layout |
| RTL and testbench | the 1.0 source with the ECO patches applied in `build/eco/` | the patches folded into `rtl/` and `tb/`; the ECO stage and its configuration left main |
| Outline, macros, pins, pin order | release 1.1 | unchanged, held by the frozen check against 1.1's placed pins built from its tag |
| Function, ports, registers, ID | 0x7D1C0101 | unchanged |

## Targets and results

The figures of 1.2 come from run r29 on commit 08c263a (see `runs/` for the records). Those of 1.1 come
from its run r22, and its load-window power from run r26 on its layout rebuilt from the tag.

| Target | Limit | 1.1 | 1.2 | Measured by |
|---|---|---|---|---|
| Setup, four modes, slow, typical and fast | no negative slack | +0.867 ns (func_fr, slow) | +0.717 ns (func_fr, slow); func_hr +1.914, scan modes +2.171 | sign-off command |
| Hold, four modes, slow, typical and fast | no negative slack; from 1.2 +20 ps in each mode at fast | +0.006 ns (func_hr, fast) | +0.106 ns in each of the four modes (fast) | sign-off command, goals |
| Standard-cell power, load window, typical | from 1.2 at most 0.85 x 39.222 mW | 39.222 mW | 30.380 mW (0.775) | `make power-goal` |
| Idle standard-cell power at full rate | 15% of full load | 5.4% | 7.0% (2.120 mW) | `make power-ratio` |
| Placed cells | from 1.2 at most 57,376 | 57,376 | 50,516 | sign-off goals |
| Clock insertion delay, both rate modes | 3.0 ns | 2.578 ns (func_fr), 2.671 ns (func_hr), slow | 2.788 ns (func_fr), 2.985 ns (func_hr), slow | `make clock-report` |
| Clock skew, both rate modes | 0.6 ns | 0.404 ns, slow | 0.395 ns (func_fr), 0.489 ns (func_hr), slow | `make clock-report` |
| Shortest core clock phase, static | 5.5 ns | 5.519 ns (func_fr low, slow) | 5.532 ns (func_hr high, slow) | `make clock-report` |
| Rate switch under traffic | no lost cell, no phase under 5.5 ns | shortest phase 5.533 ns (slow) | passes on RTL and the synthesized netlist; on the final netlist with SDF, shortest phase 5.530 ns (slow), 5.562 ns (fast), outputs settled 5.080 ns after the edge (slow) | testbench, sign-off gatesim, `make timed-rateswitch` |
| Outline, macros, pins, pin order | those of 1.1 from 1.2 | 4,173.12 x 2,649.78 um, 1.575:1 | unchanged; 51.49% at the start (1.1: 51.93% by the same step) | sign-off frozen and goals |
| Layers | Metal1 to TopMetal1 | TopMetal1 highest | TopMetal1 highest, no TopMetal2 shape | sign-off routing, `make tm2-check` |
| Static IR drop per rail | 3% (0.5% the block's share) | 0.096% | 0.087% (1.05 mV) | sign-off command |
| Latency | 10 core cycles | within 10 | within 10 on every paced pair | testbench assertion |
| Throughput | LANES cells every two cycles | 2,001 per 1,000 cycles | 2,001 cells per 1,000 cycles against 1,000 (LANES = 2) | testbench figures, sign-off goal |
| Equivalence of 1.2 with 1.1 | proved or said plainly | -- | proved unit by unit for the three changed units; the whole-block proof ended undecided | `make eq-units`, `make eq-release` |
| Mutant score | 85%, control logic 70% | 90%, 95% | 28 of 30 (93.3%), control 17 of 20 (85%) | sign-off command |
| Coverage | sign-off bars | 99.58% lines, 99.61% branches | 99.54% lines, 99.60% branches | sign-off command |
| DRC and LVS | no marker | 0 and clean | 0 and clean; with the kit's extra rules 0 (runs r35, r36) | sign-off command |
| Antenna rules, a diode counted from the metal that joins it | no marker | not run | 0 markers (runs r33, r36) | `make antenna-strict` |

The IR drop figure feeds each rail over all its TopMetal1 pins. The 3% budget is shared with the SoC
grid, whose drop down to those pins adds to it: doc/integration.rst gives the block 0.5% of it.

### Open points

- The half-rate clock insertion delay is 15 ps under its 3.0 ns limit at the slow corner. The register
  gates add a second gate level to the gated registers' clock path, and the tree builder balances the
  rest of the tree against it. The flow resizes the tree's cells on the latest path after the tree,
  which took 57 ps off in the flow's estimate, and it stops where no single change gains more.
- The shortest static core clock phase is 32 ps above its limit (func_hr high phase at the slow corner),
  after the same resizing; 1.1 had 19 ps.
- The flip-flops of a register gate's slice belong to different bits and are spread by the placer: the
  farthest lies a mean of 96 um from its gate in the lookup and 55 um in the arbiter (at most 461 and
  587 um). The tree builder adds two inverter levels below each gate to keep the clock slew.
- The whole-block equivalence of 1.2 with 1.1 (`make eq-release`) ended undecided (exit 2) and reports
  FAIL; the three changed units are proved equal one by one (`make eq-units`), with the clock tie
  between a unit's two root gates assumed, not proved (tools/README.rst, section 7).
- Five mutants of the 1.2 draw survive (two of 30, three of 20 in control logic). tb/README.rst gives the
  traces tried and why no port shows them; a new core unit check catches one and the core unit test
  another.
- The core outputs are timed by sign-off from the registers' mean clock arrival. Their absolute time
  after the CLK_FR edge at the pin is held by the routed repair's output-path sizing and checked only by
  the timed rate-switch run (5.080 ns against 5.592 ns at slow).
- hresetn cuts an ERROR response short, so a master that is not reset with it would see an OKAY wait
  state. The integration note states the rule; no test asserts hresetn without the master's reset,
  which the specification forbids.
- The Liberty views carry the block's derates on their check arcs only; the top must derate the
  block's delay arcs as its own cells (doc/integration.rst, section 8).
- Not run: the kit's density rules (the block has no fill, which the top adds), the merged DRC, LVS
  and antenna checks of a top with this GDS, flat timing of the block inside a top, the SoC grid's share
  of the static drop, and Liberty views of the two scan modes.

## Documents

| Document | Content |
|---|---|
| doc/specification.rst | the specification: memory organization, pairing, pipeline, arithmetic, clocks, modes, resets, floorplan, margins, releases 1.1 and 1.2 |
| doc/interface.rst | ports, registers, the ERROR response and the outcome wherever requests meet |
| doc/design_review.rst | review findings, their fixes and the run or test that covers each |
| doc/protocol_model.rst | Murphi model checks of the pairing protocol |
| doc/integration.rst | notes for the SoC top-level owner and the hand-off views |
| tb/README.rst | the top-level testbench, its runs and the surviving mutants |
| tests/review/README.rst | counts of the pointer table's gating cases in the bench runs and the bench against the faulty gatings |
| runs/ | the run table (runs.csv) and a record of each run that decided something |
| tools/README.rst | the tool set, its versions, which program runs each step, and the equivalence of 1.2 with 1.1 |

## Build and test

The project needs the installed tools named in tools/README.rst, OpenROAD-flow-scripts with the
ihp-sg13g2 platform, and the `signoff` command, which is the project's sign-off. Only its verdict
SIGNOFF PASS signs the block off.

| Command | What it does |
|---|---|
| `make ci` | the landing checks (the CI test command): unit tests, reference model, the sign-off's function checks, the flow through placement with its floorplan and scan checks, equivalence, the early constraint check, the reset propagation check and the scan shift simulation |
| `make bench` | the top-level testbench in Verilator |
| `make unit` | the unit tests (lane arithmetic, clock unit, input stage, monitor, registers, pointer core) |
| `make model` | the Murphi protocol models (needs Debian's rumur; outside CI) |
| `make frozen-start` | release 1.1 from its commit as far as pin placement, as DEF, the start of the frozen check and the source of the pins |
| `make place`, `make route`, `make final` | the layout flow to placement, routing and GDS |
| `make signoff` | the layout from a clean checkout to GDS, the frozen start, the sign-off command and the project's own checks (clock report, power ratio and goal, TopMetal2, strict antenna rules, scan shift, four-state reset, final netlist equivalence, timed rate switch); the kit's extra DRC rules make the drc check about two hours at `-j 8` |
| `make power-ratio`, `make power-goal` | idle against load power and the load window against 0.85 times release 1.1's, with the breakdown by unit and group |
| `make eq-units`, `make eq-release` | equivalence of the changed units, and of the block, with the release 1.1 RTL |
| `make review-counts`, `make review-mutants` | the gating cases in the bench runs, and the bench against the three faulty gatings |
| `make handoff` | GDS, LEF, Liberty per rate mode and corner, netlist, SPEF and the SDC of each of the four modes, built into `build/handoff/` and checked (`make handoff-faults` plants the view faults) |
| `make antenna-strict` | the kit's antenna rules on the final GDS, with a diode counted only from the metal that joins it to the gate (about 20 minutes) |
| `make timed-rateswitch` | the rate switch case on the final netlist with SDF delays at the slow and fast corners |
| `make layout-picture LAYOUT_DEF=...` | redraws `doc/layout.png` from a final DEF |

`build/` is a link to a folder outside the checkout; `make` creates it if it is missing. A release is
built from a fresh clone with an empty `build/` link by `make signoff`, then
`signoff run signoff/tdic.toml --release --out build/signoff/release`, then `make handoff`. The
views are built, never committed.
