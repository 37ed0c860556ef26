# TDIC: time deinterleaver and diversity combiner

TDIC is the layer A (partial reception) time deinterleaver and two-branch diversity combiner of an
automotive ISDB-T receiver. It takes the equalized cells of Mode 2 or Mode 3 from two antenna
branches, undoes the time interleaving of each branch in ten 2048x64 SRAMs and combines the two
branches carrier by carrier, weighted by each cell's CSI. It is one flat block on IHP SG13G2 with a
core clock of 89.40 MHz (full rate) or 44.70 MHz (half rate) and an AHB-Lite register slave on a 50 MHz
fabric clock.

![Release 1.1 layout](doc/layout.png)

The release 1.1 layout (run r22): ten SRAMs in two rows with their pin edges toward the logic band,
the north channel for the AHB, clock and reset pins, the south channel for the test pins, the branch
inputs on the west edge, the combined output on the east edge, and the standard-cell density.

## Status

Release 1.1 (tag `v1.1`, the commit that records its runs) adds the AHB-Lite ERROR response to the
register slave, built as an ECO on the signed-off routed database of release 1.0. One `make signoff`
from a fresh clone of commit 479fe58, with an empty `build/` link, built 1.0 from synthesis to GDS, then
the ECO on its final database, then ran the sign-off command on both configurations. Both verdicts were
**SIGNOFF PASS** (run r22, 29 checks passed in each: `signoff/tdic.toml` for 1.0 and
`signoff/tdic_eco.toml` for 1.1). The project's own checks on the ECO layout then all passed. The
release runs of the sign-off command (`--release`) on that build gave SIGNOFF PASS for 1.0 (run r23, 31
checks, its nine planted faults caught) and for 1.1 (run r25, 32 checks, the ECO's two planted
faults caught; the first try, r24, failed its faults check because one fault's clean copy lacked the ECO
netlist), and the hand-off views of the ECO layout passed their checks (`make handoff`, 87 checks passed
and 18 planted view faults caught). `runs/r22_r25_release.rst` holds the check lists as printed, the own
checks and the ECO's figures against 1.0.

`signoff/pending` is empty. What was measured close to its limit, and what was not measured, is listed
under Open points below.

The 1.0 RTL is frozen at commit be719f7, and the files that build the 1.0 database (`rtl/`, the
testbench, the bench's case file, `design.json`, the constraints, the synthesis script and the layout
scripts) are unchanged since release 1.0. `make` therefore rebuilds the 1.0 database byte for byte, and
`git checkout v1.0` gives release 1.0 as it was released.

The planned size was about 32,000 placed cells. The class table of the pointer lookup alone is about
22,500 cells in flip-flops, so LANES is set to 2, the value that comes nearest the plan. The block then
has 45,806 synthesized and 57,366 placed cells in 1.0 and 57,376 in 1.1; the specification records the
corrected size. The design was neither padded nor cut to reach the estimate.

### Changes from release 1.0

| Item | 1.0 | 1.1 |
|---|---|---|
| Access to offsets 0x020 to 0xFFC, write of ID, STATUS, MON0 or MON1 | OKAY, zero wait states | two-cycle ERROR, read data zero, no register change (doc/interface.rst, section 1.3.1) |
| `ahb_hresp` | tied low | HCLK register `u_ahb/resp_q` through a port buffer, 9.0 ns output budget |
| ID register | 0x7D1C0100 | 0x7D1C0101 (MINOR revision field 1) |
| HCLK scan chain 7 | 170 flops | 171 flops |
| Layout | routed database of r18 | 12 cells added on free sites beside the AHB slave, 2 tie cells removed, no 1.0 cell moved, 36 nets rerouted |

The ECO is kept as patches and a script: `eco/rtl.patch` and `eco/tb.patch` are applied to a copy under
`build/eco/`, the patched RTL is synthesized with the 1.0 settings as the reference for equivalence, and
`eco/ahb_error.tcl` edits the 1.0 final database. Its sign-off configuration is `signoff/tdic_eco.toml`,
which includes the same locked limits, freezes the 1.0 pins, pin order, outline and placement, and
bounds the cells and nets that the change may touch.

## Targets and results

The figures come from sign-off run r22 on commit 479fe58: the ECO configuration, its own checks on the
ECO layout, and `make eco-compare` (see `runs/` for the records). Every figure that the ECO does not
touch equals 1.0's in the same run.

| Target | Limit | Result | Measured by |
|---|---|---|---|
| Setup, four modes, slow, typical and fast | no negative slack | +0.867 ns worst (func_fr, slow); func_hr +2.459, scan_shift and scan_capture +2.363 | sign-off command |
| Hold, four modes, slow, typical and fast | no negative slack | +0.006 ns worst (func_hr, fast, `scan_in[5]` to a scan input); func_fr +0.081, scan modes +0.092 | sign-off command |
| Clock insertion delay, both rate modes | 3.0 ns | 2.578 ns (func_fr), 2.671 ns (func_hr), slow | `make clock-report` |
| Clock skew, both rate modes | 0.6 ns | 0.404 ns (func_fr and func_hr), slow | `make clock-report` |
| Shortest core clock phase, static | 5.5 ns | 5.519 ns (func_fr low, slow), 5.544 ns (func_hr high, slow) | `make clock-report` |
| Rate switch under traffic | no lost cell, no phase under 5.5 ns | passes on RTL and the synthesized netlist; on the final netlist with SDF, shortest phase 5.533 ns (slow) and 5.570 ns (fast) | testbench, sign-off gatesim, `make timed-rateswitch` |
| Idle standard-cell power at full rate | 15% of full load | 5.4% (typical corner) | `make power-ratio` |
| Outline | 10.95 to 11.10 mm2, 1.5 to 1.7:1 | 4,173.12 x 2,649.78 um, 11.06 mm2, 1.575:1, 51.99% at the start | sign-off goals |
| Layers | Metal1 to TopMetal1 | TopMetal1 highest, no TopMetal2 shape | sign-off routing, `make tm2-check` |
| Static IR drop per rail | 3% (0.5% the block's share) | 0.096% (1.15 mV, VSS) | sign-off command |
| Latency | 10 core cycles | within 10 on every paced pair | testbench assertion |
| Throughput | LANES cells every two cycles | 2,001 cells per 1,000 cycles against 1,000 (LANES = 2) | testbench figures, sign-off goal |
| ERROR response | AHB-Lite two-cycle ERROR for every refused access | every row of the ERROR table, hresetn in each ERROR cycle, protocol monitor in every run | testbench (ECO patch), sign-off bench and gatesim |
| `ahb_hresp` output, HCLK tree | 9.0 ns output budget against HCLK | setup +9.561 ns (slow), hold +0.215 ns (fast); HCLK insertion 0.910 to 1.041 ns and skew 0.131 ns (slow), as in 1.0 | `make eco-compare`, sign-off command |
| ECO size | goals of the ECO configuration | 12 cells added (16), 2 removed (2), 0 moved (0), 36 nets rerouted (37) | sign-off frozen and goals |
| Mutant score | 85%, control logic 70% | 1.1 draw on the patched RTL: 27 of 30 (90%), control 19 of 20 (95%) | sign-off command |
| Coverage | sign-off bars | 99.58% lines, 99.61% branches (patched RTL) | sign-off command |
| DRC and LVS | no marker | 0 and clean | sign-off command |

The IR drop figure feeds each rail over all its TopMetal1 pins. The 3% budget is shared with the SoC
grid, whose drop down to those pins adds to it: doc/integration.rst gives the block 0.5% of it.

### Open points

- The worst hold slack is 6 ps, on the scan inputs into the arbiter's SRAM data registers in func_hr
  at the fast corner. The flow repairs hold at full rate only, and the CLK_HR gate delays the capture
  clock at half rate by about 75 ps more than the port budget's mean arrival assumes. The ECO does not
  touch these paths.
- The shortest static core clock phase is 19 ps above its limit. The switch OR and the core scan mux
  fall slower than they rise; the core scan mux is sized down to the more balanced cell at the clock
  root, which moved the full-rate low phase from 5.503 to 5.519 ns.
- Four mutants of the 1.1 draw survive (a write queue entry that no traffic fills, an input stage clock
  gate held open, a duplicate queue push, and in control logic a bank capture flag). tb/README.rst gives
  the traces tried and why no port shows them.
- hresetn cuts an ERROR response short, so a master that is not reset with it would see an OKAY wait
  state. The integration note states the rule; no test asserts hresetn without the master's reset,
  which the specification forbids.
- The Liberty views carry the block's derates on their check arcs only; the top must derate the
  block's delay arcs as its own cells (doc/integration.rst, section 8).
- The sign-off command reads the 1.0 start of the ECO's frozen check as DEF, because its reader can't
  open the database schema that the layout program writes.
- Not run: the merged DRC, LVS and antenna checks of a top with this GDS, flat timing of the block
  inside a top, the SoC grid's share of the static drop, and Liberty views of the two scan modes.

## Documents

| Document | Content |
|---|---|
| doc/specification.rst | the specification: memory organization, pairing, pipeline, arithmetic, clocks, modes, resets, floorplan, margins |
| doc/interface.rst | ports, registers, the ERROR response of 1.1 and the outcome wherever requests meet |
| doc/design_review.rst | review findings, their fixes and the run or test that covers each |
| doc/protocol_model.rst | Murphi model checks of the pairing protocol |
| doc/integration.rst | notes for the SoC top-level owner and the hand-off views |
| tb/README.rst | the top-level testbench and its runs |
| eco/ | the release 1.1 ECO: the RTL and testbench patches, the ECO script on the 1.0 database and its make stages |
| runs/ | the run table (runs.csv) and a record of each run that decided something |
| tools/README.rst | the tool set, its versions and which program runs each step |

## Build and test

The project needs the installed tools named in tools/README.rst, OpenROAD-flow-scripts with the
ihp-sg13g2 platform, and the `signoff` command, which is the project's sign-off. Only its verdict
SIGNOFF PASS signs the block off.

| Command | What it does |
|---|---|
| `make ci` | the landing checks (the CI test command): unit tests, reference model, the sign-off's function checks of 1.0 and of the ECO's patched copy, the flow through global placement with its floorplan and scan checks, equivalence, the early constraint check, the reset propagation check and the scan shift simulation |
| `make bench` | the top-level testbench in Verilator (`DESIGN_JSON=build/eco/design.json` for the patched copy) |
| `make unit` | the unit tests (lane arithmetic, clock unit, input stage, monitor, registers, pointer core) |
| `make model` | the Murphi protocol models (needs Debian's rumur; outside CI) |
| `make place`, `make route`, `make final` | the 1.0 layout flow to placement, routing and GDS |
| `make eco-final` | the release 1.1 ECO: patched copy, its synthesis, the ECO script on the 1.0 final database, incremental route, hold in four modes on the touched paths, final database, DEF, netlist, SPEF and GDS |
| `make signoff` | 1.0 and the ECO from a clean checkout to GDS, the sign-off command on both configurations, the project's own checks on the ECO layout, and `make eco-compare` |
| `make eco-compare` | HCLK insertion and skew and the AHB output slack of the 1.0 and ECO layouts |
| `make handoff` | GDS, LEF, Liberty per rate mode and corner, netlist, SPEF and the SDC of each of the four modes, built into `build/handoff-eco/` from the ECO layout and checked (`make handoff-faults` plants the view faults) |
| `make timed-rateswitch` | the rate switch case on the final netlist with SDF delays at the slow and fast corners |
| `make layout-picture LAYOUT_DEF=...` | redraws `doc/layout.png` from a final DEF |

`build/` is a link to a folder outside the checkout; `make` creates it if it is missing. A release is
built from a fresh clone with an empty `build/` link by `make signoff`, then
`signoff run signoff/tdic.toml --release --out build/signoff/release` and
`signoff run signoff/tdic_eco.toml --release --out build/signoff/release_eco`, then `make handoff`. The
views are built, never committed. Release 1.0 is rebuilt from `git checkout v1.0` by the same commands
(its `make handoff` wrote `build/handoff/`).
