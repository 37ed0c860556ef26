# TDIC: time deinterleaver and diversity combiner

TDIC is the layer A (partial reception) time deinterleaver and two-branch diversity combiner of an
automotive ISDB-T receiver. It takes the equalized cells of Mode 2 or Mode 3 from two antenna
branches, undoes the time interleaving of each branch in ten 2048x64 SRAMs and combines the two
branches carrier by carrier, weighted by each cell's CSI. It is one flat block on IHP SG13G2 with a
core clock of 89.40 MHz (full rate) or 44.70 MHz (half rate) and an AHB-Lite register slave on a 50 MHz
fabric clock.

![Routed layout](doc/layout.png)

## Status

STATUS_PARAGRAPH

## Targets and results

TARGET_TABLE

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
