# Frondelite-SF

Frondelite-SF is one slice of the CXL.mem back-invalidate security filter of a
memory expander. It sits between the link layer (west) and the memory
controller front end (east). Host Req and RwD messages are looked up in an
8-bank ownership table and forwarded east after a fixed 7 cycles, write-backs
from a host that does not own the line are dropped, and back-invalidate
requests from the memory side are sent to the host as BISnp and tracked in a
16-entry tracker until a matching BIRsp arrives. Requests that meet a line
with a back-invalidate in flight are parked in a 64-entry serializer and
replayed in order. The block is implemented flat on ASAP7 at 900 MHz, with
16 `fakeram_256x64` way macros (two per bank) and 2 `fakeram7_64x256`
replay-buffer macros.

![Routed frondelite_sf](doc/figures/frondelite_sf_routed.png)

The picture shows the final layout F5 (commit 22a0140) without its
M8 and M9 supply mesh: four bank tiles and a replay macro in each of the
north and south bands, and the lane in the central band.

## Status

The block is signed off. Release 1.0 is commit 195245e: `make signoff` from a
clean checkout of that commit (run SO5, 48 minutes on 8 threads) rebuilt
layout F5 from synthesis to GDS, passed every project check, and gave
SIGNOFF PASS with 29 checks passed and 5 not applicable (frozen, antenna,
rebuilt, levels, faults), its figures matching the record in
[runs/signoff.csv](runs/signoff.csv) that SO4 wrote. Nothing is open:
[signoff/pending](signoff/pending) is empty. Later commits change only
documents and CI set-up, and the design stays buildable.

RTL freeze stands at commit 8895b2d, which set the tracker to 16 entries:
75,422 logic cells and 18 macros at synthesis, 25,339.3 um2 of cells and
macros, and at 53% starting utilization a core of 321.84 x 160.92 um
(52.97%) in a die of 326.16 x 165.24 um (53,895 um2). After the freeze an
RTL change needs a reason from a report, a review or a failing test.

Figures that rest on the SRAMs' typical-only views (the SRAM paths, the macro
power and the drop that follows from it) are estimates.

The table below gives each target of the specification against the figure
measured on release 1.0, with the run that made it. SO4 and SO5 are recorded
in [runs/r10_whole_signoff.rst](runs/r10_whole_signoff.rst), and the layout
F5 in [runs/r09_depth16_layout.rst](runs/r09_depth16_layout.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| core_clk setup, func and shift, SS/TT/FF | WNS >= 0 at 1.111 ns | +84.1 ps (func, SS); 42 of 42 slack items | SO5 |
| Hold, func and shift, SS/TT/FF | >= 0 | +7.5 ps (FF, into a way macro, estimate) | SO5 |
| Port budgets (west 500 ps, east 390 ps, register port 4 ns) | met | met in every mode and corner | SO5 |
| West-east port-register skew | <= 80 ps | 27.0 ps at SS, 19.9 ps at FF (own check); 13.5 ps in sign-off | SO5 |
| Clock-pin slew | <= 60 ps | 32.5 ps at TT, 0 of 24,576 pins over | SO5 |
| West-to-east latency, hits and misses | exactly 7 cycles | 7 and 7 on every sample | SO5, test=latency |
| BI request to BISnp | <= 6 cycles | 4 | SO5, test=latency |
| Sustained write throughput | >= 57.6 GB/s | 57.61 GB/s | SO5, test=workload |
| Static IR drop per rail | <= 3% | 1.23% on VDD, 0.80% on VSS (estimate) | SO5 |
| Power at TT, workload | computed | 102.5 mW, 69.1 mW of it in the macros (estimate) | SO5 |
| DRC | no class beyond a stock block's | 0 (64,666 markers in stock classes) | SO5 |
| LVS, equivalence, crossings, electrical | clean | pass | SO5 |
| Die area | <= 55,000 um2 | 53,895 um2 | SO5 |
| Starting utilization | 53% | 52.97% | floorplan check, SO5 |
| SLVT share | <= 35% of cells | 4.4% of placed cells | floorplan check, SO5 |
| Cells | synthesized cells <= 150,000 (1.5 x 100,000) | 75,422 synthesized; 110,819 routed instances without fill, taps and buffers included | SO5; F5 |
| Mutants | 85% of 30, 70% of 20 | 28 of 30, 20 of 20 | SO5 |
| Coverage | 90% lines and branches | 99.5% lines, 96.3% branches | SO5 |

## Building and testing

The test command is `make ci`. It runs `signoff run --only
lock,design,bench,coverage,mutants`, the bound assertions and their failing
copy, the four-state simulation, synthesis, the floorplan and its west-column
check, placement with scan, the equivalence proof of the placed netlist
against the RTL, the floorplan and scan check, the scan shift through every
chain, the check that no `fakeram_256x128` reaches a netlist or layout (each
check also shown failing on a bad input), and `signoff run --early` on the
placed DEF. It took 8.4 minutes on 8 threads from a clean clone.

| Target | What it does |
|---|---|
| `make ci` | the checks above |
| `make place` | synthesis through placement with scan, into `build/flow` |
| `make gds` | clock tree, routing, the ECO stage, final files and GDS |
| `make views` | the hand-off views into `build/views`; `make views-check` reads them back |
| `make bank-mapping` | the macro placement table of [doc/bank_mapping.rst](doc/bank_mapping.rst), compared with the final DEF |
| `make signoff` | everything to GDS, the project's own checks and the whole sign-off run (`RECORD=1` renews `runs/signoff.csv`) |
| `make model` | the two protocol models in rumur (outside CI) |
| `make picture` | redraws the layout picture above |

The project's own checks in `make signoff` are the port-register skew at both
corners, the four-state run on the RTL and on the final netlist, the scan
shift through every chain of the final netlist, the floorplan, the west
column, the views and their read-back, the bank mapping, and the 256x128
check on the final netlist, DEF and GDS; each is also shown failing on a bad
input. Every stage is redone when the content of its inputs changes.
`build/` holds everything that is built and is never committed.

## Tools

The project needs the sign-off command `signoff` (version 1.6d), which is
the project's sign-off, the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME`, OpenROAD (for the layout picture), KLayout's Python module at
`$PYTHON_EXE`, Verilator and rumur (`make model` installs it from the
distribution). The team's synthesis, place-and-route, simulation and
equivalence tools, their versions and the step that each runs are listed in
[tools/README.rst](tools/README.rst).

## Documents

| Document | Contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | the specification: pipeline, tracker, decision rules, resets, floorplan, clocking, power grid and the derived sizes |
| [doc/interface.rst](doc/interface.rst) | ports, registers, message fields, and the outcome wherever requests meet |
| [doc/integration.rst](doc/integration.rst) | what an integrator needs: pins, supplies, clocks, resets, credits, scan, budgets and views |
| [doc/bank_mapping.rst](doc/bank_mapping.rst) | the old banks mapped to their macro pairs, and their placement |
| [doc/design_review.rst](doc/design_review.rst) | review findings with their fixes and tests |
| [doc/protocol_model.rst](doc/protocol_model.rst) | the two protocol models and what they found |
| [tb/survivors.rst](tb/survivors.rst) | surviving mutants and the tests or assertions that answer them |
| [runs/runs.rst](runs/runs.rst) | the run table and the records of runs that decided something |
