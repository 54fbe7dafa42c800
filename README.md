# Frondelite-SF

Frondelite-SF is one slice of the CXL.mem back-invalidate security filter of a
memory expander. It sits between the link layer (west) and the memory
controller front end (east). Host Req and RwD messages are looked up in an
8-bank ownership table and forwarded east after a fixed 7 cycles, write-backs
from a host that does not own the line are dropped, and back-invalidate
requests from the memory side are sent to the host as BISnp and tracked in a
32-entry tracker until a matching BIRsp arrives. Requests that meet a line
with a back-invalidate in flight are parked in a 64-entry serializer and
replayed in order. The block is implemented flat on ASAP7 at 900 MHz, with
16 `fakeram_256x64` way macros and 2 `fakeram7_64x256` replay-buffer macros.

![Placed frondelite_sf](doc/figures/frondelite_sf_placed.png)

The picture shows the placed block of the first placement in CI (commit
fdd03aa): four bank tiles and a replay macro in each of the north and south
bands, the lane in the central band, and the M8/M9 mesh.

## Status

The block is not signed off. It has been synthesized, floorplanned, placed
with scan and proved equivalent to the RTL; clock tree, routing, GDS and the
whole sign-off run are open. The RTL is not frozen. Open items stand in
[signoff/pending](signoff/pending).

The table below gives each target against the latest measured figure. Every
figure comes from the CI run of commit fdd03aa, unless the row names another
run.

| Target | Specification | Measured | Source |
|---|---|---|---|
| core_clk setup at SS, func | 1.111 ns, WNS >= 0 | +38.6 ps after placement repair, ideal clock, estimated wires | placement, CI |
| core_clk hold at FF, func and shift | >= 0 | not measured (no clock tree yet) | |
| Port budgets (west 500 ps, east 390 ps, register port 4 ns) | met | constrained and accepted by `signoff --early`; slack not yet judged on a layout | early sign-off, CI |
| Port-register skew | <= 80 ps | not measured (no clock tree yet) | |
| West-to-east latency, hits and misses | exactly 7 cycles | 7 and 7 on every uncontended sample | bench, test=latency |
| BI request to BISnp | <= 6 cycles | 4 | bench, test=latency |
| Sustained write throughput | >= 57.6 GB/s | 57.61 GB/s | bench, test=workload |
| Static IR drop per rail | <= 3% | not measured | |
| SLVT share | <= 35% of cells | 6.3% at synthesis, 7.6% placed | synthesis, floorplan check |
| Starting utilization | 53% | 53.04% (core 329.40 x 164.70 um, die 333.72 x 169.02 um) | floorplan check |
| Cells | about 50,000 planned, at most 100,000 | 85,541 logic cells and 18 macros at synthesis | synthesis |
| Mutants | 85% of 30, 70% of 20 | 15 of 30, 8 of 20 | signoff mutants, CI |
| DRC and LVS | no class beyond a stock block's | not run (no GDS yet) | |

The cell count is well above the plan's 50,000, because registers (26,290)
dominate; a tracker of 16 entries still gives 75,398 cells, so the tracker
stays at 32 entries. See [runs/runs.rst](runs/runs.rst).

## Building and testing

The test command is `make ci`. It runs `signoff run --only lock,design,bench`,
the mutant check, synthesis, the floorplan, placement with scan, the
equivalence proof of the placed netlist against the RTL, the floorplan and
scan check, the check that no `fakeram_256x128` reaches a netlist or layout
(each check also shown failing on a bad input), and `signoff run --early` on
the placed DEF. It takes about 15 minutes on 8 threads.

| Target | What it does |
|---|---|
| `make ci` | the checks above |
| `make place` | synthesis through placement with scan, into `build/flow` |
| `make model` | the two protocol models in rumur (outside CI) |
| `make picture-placed` | redraws the layout picture above |
| `make signoff` | the whole sign-off run |

Every stage is redone when the content of its inputs changes. `build/` holds
everything that is built and is never committed.

## Tools

The project needs the sign-off command `signoff` (version 1.6d was used), the
ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`, OpenROAD (for the
layout picture), KLayout's Python module at `$PYTHON_EXE`, Verilator and
rumur (`make model` installs it from the distribution). The team's synthesis,
place-and-route, simulation and equivalence tools, their versions and the
step that each runs are listed in [tools/README.rst](tools/README.rst).

## Documents

| Document | Contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | the specification: pipeline, tracker, decision rules, resets, floorplan, clocking and the derived sizes |
| [doc/interface.rst](doc/interface.rst) | ports, registers, message fields, and the outcome wherever requests meet |
| [doc/design_review.rst](doc/design_review.rst) | review findings with their fixes and tests |
| [doc/protocol_model.rst](doc/protocol_model.rst) | the two protocol models and what they found |
| [runs/runs.rst](runs/runs.rst) | the run table and the records of runs that decided something |
