# TDIC: time deinterleaver and diversity combiner

TDIC is the layer A (partial reception) time deinterleaver and two-branch diversity combiner of an
automotive ISDB-T receiver. It takes the equalized cells of Mode 2 or Mode 3 from two antenna
branches, undoes the time interleaving of each branch in ten 2048x64 SRAMs and combines the two
branches carrier by carrier, weighted by each cell's CSI. It is one flat block on IHP SG13G2 with a
core clock of 89.40 MHz (full rate) or 44.70 MHz (half rate) and an AHB-Lite register slave on a 50 MHz
fabric clock.

![Routed layout](doc/layout.png)

## Status

The block is **not signed off**. The last whole run of the sign-off command (run r12, on the layout
built from commit 43f917e) ends in SIGNOFF OPEN with 28 checks passing. Every check of timing, layout, DRC, LVS, IR drop, power,
equivalence, crossings, gate-level simulation and coverage passes. What stays open is listed in
`signoff/pending`:

| Item | Figure | Reason |
|---|---|---|
| mutants | 24 of 30 caught, 26 needed | the six survivors change nothing at the ports that the specification defines, and no port test has been found for them |
| scan capture timing | not run | no capture mode (scan_mode 1, scan_en 0, SCAN_CLK in every domain) is timed yet, so hold between the HCLK and core trees in capture is unchecked |

`make signoff` has not yet been run as one command from a clean checkout. Run r12 read the results of
`make final` (built stage by stage from committed files with content-hashed stages), and the project's
own checks (`make own-checks`, the scan shift and reset propagation checks on the final netlist) ran on
the same layout and pass.

The RTL is frozen at commit be719f7 (the last change to `rtl/`). From here an RTL change needs a reason
from a report, a review or a failing test, given in its commit message.

The planned size was about 32,000 placed cells. The class table of the pointer lookup alone is about
22,500 cells in flip-flops, so LANES is set to 2, the value that comes nearest the plan. The block then
has 45,931 synthesized and 59,342 placed cells; the specification records the corrected size. The
design was neither padded nor cut to reach the estimate.

## Targets and results

The figures come from sign-off run r12 and the project's own checks on the same layout, built
from commit 43f917e (see `runs/` for the run records).

| Target | Limit | Result | Measured by |
|---|---|---|---|
| Setup, three modes, slow and fast corners | no negative slack | +0.763 ns worst (func_fr, slow); func_hr +1.358, scan_shift +0.989 | sign-off command |
| Hold, three modes, slow and fast corners | no negative slack | +0.046 ns worst (func_hr, fast) | sign-off command |
| Clock insertion delay, both rate modes | 3.0 ns | 2.41 ns (func_fr), 2.54 ns (func_hr), slow | `make clock-report` |
| Clock skew, both rate modes | 0.6 ns | 0.26 ns (func_fr), 0.24 ns (func_hr), slow | `make clock-report` |
| Shortest core clock phase | 5.5 ns | 5.505 ns (slow), 5.528 ns (typical), 5.555 ns (fast) | `make clock-report` |
| Rate switch under traffic, RTL and netlist | no lost cell, no short phase | passes (bench run rateswitch on RTL, synthesized and final netlists) | testbench, sign-off gatesim |
| Idle standard-cell power at full rate | 15% of full load | 5.4% (2.20 mW against 40.65 mW, typical corner) | `make power-ratio` |
| Outline and starting utilization | about 1.6:1, 52% | die 4,173 x 2,650 um, 1.57:1, 51.99% at the start, 54.1% placed | floorplan check |
| Layers | Metal1 to TopMetal1 | TopMetal1 highest, no TopMetal2 shape | sign-off routing, `make tm2-check` |
| Static IR drop per rail | 3% (0.5% the block's share) | 0.095% (1.14 mV) | sign-off command |
| Latency | 10 core cycles | within 10 on every paced pair | testbench assertion |
| Throughput | LANES cells every two cycles | 2,001 cells per 1,000 cycles against 1,000 (LANES = 2) | testbench figures, sign-off goal |
| DRC and LVS | no marker | 0 and clean | sign-off command |

The IR drop figure feeds each rail over all its TopMetal1 pins. The 3% budget is shared with the SoC
grid, whose drop down to those pins adds to it: doc/integration.rst gives the block 0.5% of it. The toggle and rate switch registers, which
run on CLK_FR and CLK_HR ahead of the switch, see phases of 5.483 ns and 5.496 ns at the slow corner;
they are not on the core clock and are held to their cells' pulse-width limits by the sign-off timing.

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
| `make handoff` | GDS, LEF, Liberty per rate mode and corner, netlist, SPEF and SDC for chip integration |

`build/` is a link to a folder outside the checkout; `make` creates it if it is missing.
