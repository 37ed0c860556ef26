# TDIC: time deinterleaver and diversity combiner

TDIC is the layer A (partial reception) time deinterleaver and two-branch diversity combiner of an
automotive ISDB-T receiver. It takes the equalized cells of Mode 2 or Mode 3 from two antenna
branches, undoes the time interleaving of each branch in ten 2048x64 SRAMs and combines the two
branches carrier by carrier, weighted by each cell's CSI. It is one flat block on IHP SG13G2 with a
core clock of 89.40 MHz (full rate) or 44.70 MHz (half rate) and an AHB-Lite register slave on a 50 MHz
fabric clock.

![Routed layout](doc/layout.png)

## Status

Release 1.0 (tag `v1.0`, the commit that records its runs) is signed off. One `make signoff` from a
fresh clone of commit ef8aa11, with an empty `build/` link, ran synthesis to GDS and the ECO stage,
then the sign-off command, whose verdict was **SIGNOFF PASS** (run r18, 30 checks passed, the record
among them), then the project's own checks, which all passed. The release run of the sign-off
command (`--release`, run r19) and the hand-off views were then built from the same checkout. The
release run also ended in SIGNOFF PASS, with all nine planted faults of the project's own checks
caught, and the hand-off view checks passed (80 checks, 17 planted view faults caught, every Liberty
view within 0.014 ns of the flat block).
`runs/r17_r19_release.rst` holds the check lists as printed and the own and hand-off checks.

`signoff/pending` is empty. What was measured close to its limit, and what was not measured, is listed
under Open points below.

The RTL is frozen at commit be719f7 (the last change to `rtl/`). From here an RTL change needs a reason
from a report or a failing test, given in its commit message.

The planned size was about 32,000 placed cells. The class table of the pointer lookup alone is about
22,500 cells in flip-flops, so LANES is set to 2, the value that comes nearest the plan. The block then
has 45,806 synthesized and 57,366 placed cells; the specification records the corrected size. The
design was neither padded nor cut to reach the estimate.

## Targets and results

The figures come from sign-off run r18 and the project's own checks in the same run, on the layout
built from commit ef8aa11 (see `runs/` for the records).

| Target | Limit | Result | Measured by |
|---|---|---|---|
| Setup, four modes, slow, typical and fast | no negative slack | +0.867 ns worst (func_fr, slow); func_hr +2.46, scan_shift and scan_capture +2.363 | sign-off command |
| Hold, four modes, slow, typical and fast | no negative slack | +0.006 ns worst (func_hr, fast, `scan_in[5]` to a scan input); func_fr +0.081, scan modes +0.092 | sign-off command |
| Clock insertion delay, both rate modes | 3.0 ns | 2.578 ns (func_fr), 2.671 ns (func_hr), slow | `make clock-report` |
| Clock skew, both rate modes | 0.6 ns | 0.404 ns (func_fr and func_hr), slow | `make clock-report` |
| Shortest core clock phase, static | 5.5 ns | 5.519 ns (func_fr low, slow), 5.544 ns (func_hr high, slow) | `make clock-report` |
| Rate switch under traffic | no lost cell, no phase under 5.5 ns | passes on RTL and the synthesized netlist; on the final netlist with SDF, shortest phase 5.533 ns (slow) and 5.570 ns (fast) | testbench, sign-off gatesim, `make timed-rateswitch` |
| Idle standard-cell power at full rate | 15% of full load | 5.4% (2.11 mW against 39.22 mW, typical corner) | `make power-ratio` |
| Outline | 10.95 to 11.10 mm2, 1.5 to 1.7:1 | 4,173.12 x 2,649.78 um, 11.06 mm2, 1.575:1, 51.99% at the start, 53.9% placed | sign-off goals |
| Layers | Metal1 to TopMetal1 | TopMetal1 highest, no TopMetal2 shape | sign-off routing, `make tm2-check` |
| Static IR drop per rail | 3% (0.5% the block's share) | 0.096% (1.15 mV) | sign-off command |
| Latency | 10 core cycles | within 10 on every paced pair | testbench assertion |
| Throughput | LANES cells every two cycles | 2,001 cells per 1,000 cycles against 1,000 (LANES = 2) | testbench figures, sign-off goal |
| Mutant score | 85%, control logic 70% | 27 of 30 (90%), control 19 of 20 (95%) | sign-off command |
| Coverage | sign-off bars | 99.58% lines, 99.61% branches | sign-off command |
| DRC and LVS | no marker | 0 and clean | sign-off command |

The IR drop figure feeds each rail over all its TopMetal1 pins. The 3% budget is shared with the SoC
grid, whose drop down to those pins adds to it: doc/integration.rst gives the block 0.5% of it.

### Open points

- The worst hold slack is 6 ps, on the scan inputs into the arbiter's SRAM data registers in func_hr
  at the fast corner. The flow repairs hold at full rate only, and the CLK_HR gate delays the capture
  clock at half rate by about 75 ps more than the port budget's mean arrival assumes.
- The shortest static core clock phase is 19 ps above its limit. The switch OR and the core scan mux
  fall slower than they rise; the core scan mux is sized down to the more balanced cell at the clock
  root, which moved the full-rate low phase from 5.503 to 5.519 ns.
- Three mutants survive (a bank capture register's reset, an input stage clock gate held open, a
  duplicate queue push). tb/README.rst gives the traces tried and why no port shows them.
- The Liberty views carry the block's derates on their check arcs only; the top must derate the
  block's delay arcs as its own cells (doc/integration.rst, section 8).
- Not run: the merged DRC, LVS and antenna checks of a top with this GDS, flat timing of the block
  inside a top, the SoC grid's share of the static drop, and Liberty views of the two scan modes.

## Documents

| Document | Content |
|---|---|
| doc/specification.rst | the specification: memory organization, pairing, pipeline, arithmetic, clocks, modes, resets, floorplan, margins |
| doc/interface.rst | ports, registers and the outcome wherever requests meet |
| doc/design_review.rst | review findings, their fixes and the run or test that covers each |
| doc/protocol_model.rst | Murphi model checks of the pairing protocol |
| doc/integration.rst | notes for the SoC top-level owner and the hand-off views |
| tb/README.rst | the top-level testbench and its runs |
| runs/ | the run table (runs.csv) and a record of each run that decided something |
| tools/README.rst | the tool set, its versions and which program runs each step |

## Build and test

The project needs the installed tools named in tools/README.rst, OpenROAD-flow-scripts with the
ihp-sg13g2 platform, and the `signoff` command, which is the project's sign-off. Only its verdict
SIGNOFF PASS signs the block off.

| Command | What it does |
|---|---|
| `make ci` | the landing checks (the CI test command): unit tests, reference model, the sign-off's function checks, the flow through global placement with its floorplan and scan checks, equivalence, the early constraint check, the reset propagation check and the scan shift simulation |
| `make bench` | the top-level testbench in Verilator |
| `make unit` | the unit tests (lane arithmetic, clock unit, input stage, monitor, registers, pointer core) |
| `make model` | the Murphi protocol models (needs Debian's rumur; outside CI) |
| `make place`, `make route`, `make final` | the layout flow to placement, routing and GDS |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command and the project's own checks |
| `make handoff` | GDS, LEF, Liberty per rate mode and corner, netlist, SPEF and the SDC of each of the four modes, built into `build/handoff/` from the final layout and checked (`make handoff-faults` plants the view faults) |
| `make timed-rateswitch` | the rate switch case on the final netlist with SDF delays at the slow and fast corners |
| `make layout-picture` | redraws `doc/layout.png` from the final layout |

`build/` is a link to a folder outside the checkout; `make` creates it if it is missing. A release is
built from a fresh clone with an empty `build/` link by `make signoff`, then
`signoff run signoff/tdic.toml --release --out build/signoff/release`, then `make handoff`. The
views are built, never committed.
