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

![Routed frondelite_sf](doc/figures/frondelite_sf_routed.png)

The picture shows the routed block (layout F4 of commit 68d51ab, RTL of
commit 13de2ec): four bank tiles and a replay macro in each of the north and
south bands, the lane in the central band, and the M8/M9 mesh.

## Status

The block is not signed off. It is synthesized, placed with scan, clock-tree
synthesized, routed with no router violation, and streamed to GDS. One whole
sign-off run (SO1) and a partial run on the mended layout (SO2) have been
made; DRC in the power grid, the static drop and the record of a whole run
are open, and every open item stands in [signoff/pending](signoff/pending).
RTL freeze is declared at commit 13de2ec: 85,541 logic cells and 18 macros at
synthesis, 26,553 um2 of cells and macros (12,205 um2 of standard cells before
scan), and at 53% starting utilization a core of 329.40 x 164.70 um in a die
of 333.72 x 169.02 um. After the freeze an RTL change needs a reason from a
report, a review or a failing test.

The table below gives each target against the latest measured figure, with
the run that made it. Runs SO1 and SO2 are recorded in
[runs/r08_first_signoff.rst](runs/r08_first_signoff.rst); CI is the run of
commit e0efe72.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core_clk setup at SS, func and shift | WNS >= 0 at 1.111 ns | +78.1 ps, extracted, every mode and corner | SO2 (slack 42 of 42) |
| Hold at FF, func and shift | >= 0 | +9.3 ps | SO2 |
| Port budgets (west 500 ps, east 390 ps, register port 4 ns) | met | met in every mode and corner | SO2 (slack, sdc in SO1) |
| West-east port-register skew | <= 80 ps | 32.8 ps at SS, 23.4 ps at FF | own check, layout F4 |
| West-to-east latency, hits and misses | exactly 7 cycles | 7 and 7 on every uncontended sample | bench, test=latency |
| BI request to BISnp | <= 6 cycles | 4 | bench, test=latency |
| Sustained write throughput | >= 57.6 GB/s | 57.61 GB/s | bench, test=workload |
| Static IR drop per rail | <= 3% | 3.76% on VDD (open) | partial run on layout F3 |
| SLVT share | <= 35% of cells | 7.6% of placed cells | floorplan check, CI |
| Starting utilization | 53% | 53.04% | floorplan check, CI |
| Cells | about 50,000 planned, ceiling 100,000 | 85,541 at synthesis; 124,285 instances routed, taps and macros included | synthesis; layout F4 |
| Mutants and coverage | 85% of 30, 70% of 20; 90% lines and branches | 26 of 30, 18 of 20; 99.0% and 95.6% | CI |
| DRC | no class beyond a stock block's | 114 M6.W.2 and 10 V7.M7.EN.1 markers at the grid's via stacks (open) | SO2 |
| LVS, equivalence, electrical | clean | pass | SO2 |

The cell count is well above the plan's 50,000, because registers (26,290)
dominate; a tracker of 16 entries still gives 75,398 cells, so the tracker
stays at 32 entries. See [runs/runs.rst](runs/runs.rst).

## Building and testing

The test command is `make ci`. It runs `signoff run --only lock,design,bench`,
coverage and the mutant check, the four-state simulation, synthesis, the floorplan, placement with scan, the
equivalence proof of the placed netlist against the RTL, the floorplan and
scan check, the scan shift through every chain, the check that no `fakeram_256x128` reaches a netlist or layout
(each check also shown failing on a bad input), and `signoff run --early` on
the placed DEF. It takes about 12 minutes on 8 threads.

| Target | What it does |
|---|---|
| `make ci` | the checks above |
| `make place` | synthesis through placement with scan, into `build/flow` |
| `make model` | the two protocol models in rumur (outside CI) |
| `make gds` | clock tree, routing, final views and GDS |
| `make picture` | redraws the layout picture above |
| `make signoff` | everything to GDS, the project's own checks (port skew, scan shift, four-state, floorplan, 256x128) and the whole sign-off run |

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
