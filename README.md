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

![Layout of frondelite_sf, release 1.1](doc/figures/frondelite_sf_routed.png)

The picture shows the final layout F6 of release 1.1 as placement density,
without its wiring: four bank tiles of two way macros and a replay macro in
each of the north and south bands, the lane in the central band, the link
layer's pins on the west edge, the memory controller's on the east edge,
and the register port and scan pins on the north edge.

## Status

The block is signed off. Release 1.1 is commit 6f2d463 (local tag
`release-1.1`): `make signoff` from a clean checkout of that commit (run
SO7, 54 minutes on 8 threads) rebuilt layout F6 from synthesis to GDS, passed every project check, and gave
SIGNOFF PASS with 29 checks passed and 5 not applicable (frozen, antenna,
rebuilt, levels, faults), its figures matching in 20 of 20 items the record
in [runs/signoff.csv](runs/signoff.csv) that SO6 wrote. Nothing is open:
[signoff/pending](signoff/pending) is empty. A whole run took 48 to 80
minutes on 8 threads on machines of the same kind, so the time depends on
the machine. Later commits change only documents.

Release 1.1 is the block's first ECO. It differs from release 1.0 in the
following:

* The write buffer of every bank has two entries, the most that its
  admission rule can fill, which is proved by `make proof`
  (Frondelite-SF Specification, section 15.10). Synthesis gives 66,610
  logic cells (was 75,422), 22,640 registers (was 24,576) and 24,234.7 um2
  with the macros (was 25,339.3), and the die shrinks to 51,441 um2 (was
  53,895).
* The order of superseded replays (review finding F2) has a directed test.
* `make check-clock-skew` measures the skew of each clock over every register
  and SRAM clock pin, in both modes at SS, TT and FF.
* The ECO stage repairs only the ends that fail, within a bound of 100 cells,
  and lists every cell that it adds or resizes.
* The hand-off constraints are written once for each mode and corner, and
  each is read back against the project's constraints.
* The four-state run samples the `reg_clk` scan chain's output at `reg_clk`
  edges.

Release 1.0 remains commit 195245e (run SO5, layout F5), and it still builds
from its own checkout. The runs of release 1.1 are recorded in
[runs/r11_release_1_1.rst](runs/r11_release_1_1.rst).

RTL freeze stands at commit 357e17a, which set the write buffer to two
entries after the freeze of commit 8895b2d, for the reason given in review
finding T1. At 53% starting utilization the core is 314.28 x 157.14 um
(53.03%) in a die of 318.60 x 161.46 um.

Figures that rest on the SRAMs' typical-only views (the SRAM paths, the macro
power and the drop that follows from it) are estimates.

The table below gives each target of the specification against the figure
measured on release 1.1, with the run that made it. SO6 gave the same
figures, apart from coverage, which it measured on the testbench before its
last cases.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core_clk setup, func and shift, SS/TT/FF | WNS >= 0 at 1.111 ns | +85.9 ps (func, SS, from `w_rwd_valid` to the egress credit count); 42 of 42 slack items | SO7 |
| Hold, func and shift, SS/TT/FF | >= 0 | +9.5 ps (FF, from an RwD skid register to the checker's L2 header) | SO7 |
| Port budgets (west 500 ps, east 390 ps, register port 4 ns) | met | met in every mode and corner | SO7 |
| Clock skew over every sink | <= 80 ps | core_clk 33.2 ps at SS, 24.4 at TT, 22.7 at FF, from a checker register to a way macro of bank 1 at SS; reg_clk 0.7 ps at most; both modes (own check) | SO7 |
| West-east port-register skew | <= 80 ps | 25.3 ps at SS, 18.8 ps at FF (own check); 13.0 ps in sign-off | SO7 |
| Clock-pin slew | <= 60 ps | 32.9 ps at TT, 0 of 22,640 pins over | SO7 |
| West-to-east latency, hits and misses | exactly 7 cycles | 7 and 7 on every sample | SO7, test=latency |
| BI request to BISnp | <= 6 cycles | 4 | SO7, test=latency |
| Sustained write throughput | >= 57.6 GB/s | 57.61 GB/s | SO7, test=workload |
| Static IR drop per rail | <= 3% | 1.23% on VDD, 0.88% on VSS (estimate) | SO7 |
| Power at TT, workload | computed | 99.2 mW, 69.1 mW of it in the macros (estimate) | SO7 |
| DRC | no class beyond a stock block's | 0 (59,899 markers in the 15 stock classes) | SO7 |
| LVS, equivalence, crossings, electrical | clean | pass | SO7 |
| Die area | <= 55,000 um2 | 51,441 um2 | SO7 |
| Starting utilization | 53% | 53.03% | floorplan check, SO7 |
| SLVT share | <= 35% of cells | 5.3% of placed cells | floorplan check, SO7 |
| Cells | synthesized cells <= 150,000 (1.5 x 100,000) | 66,610 synthesized; 99,862 routed instances without fill, taps and buffers included | SO7; F6 |
| Mutants | 85% of 30, 70% of 20 | 29 of 30, 20 of 20 | SO7 |
| Coverage | 90% lines and branches | 100% lines, 99.5% branches | SO7 |

## Building and testing

The test command is `make ci`. It runs `signoff run --only
lock,design,bench,coverage,mutants`, the bound assertions and their failing
copies, the proof of the write buffer's bound and its failing copies, the
four-state simulation, synthesis, the floorplan and its west-column
check, placement with scan, the equivalence proof of the placed netlist
against the RTL, the floorplan and scan check, the scan shift through every
chain, the check that no `fakeram_256x128` reaches a netlist or layout (each
check also shown failing on a bad input), and `signoff run --early` on the
placed DEF. It took 9.0 minutes on 8 threads from a clean clone.

| Target | What it does |
|---|---|
| `make ci` | the checks above |
| `make place` | synthesis through placement with scan, into `build/flow` |
| `make gds` | clock tree, routing, the ECO stage, final files and GDS |
| `make views` | the hand-off views into `build/views`; `make views-check` reads them back |
| `make bank-mapping` | the macro placement table of [doc/bank_mapping.rst](doc/bank_mapping.rst), compared with the final DEF |
| `make signoff` | everything to GDS, the project's own checks and the whole sign-off run (`RECORD=1` renews `runs/signoff.csv`) |
| `make proof` | the proof of the write buffer's bound; `make proof-fails` shows it failing |
| `make model` | the two protocol models in rumur (outside CI) |
| `make picture` | redraws the layout picture above |

The project's own checks in `make signoff` are the port-register skew at both
corners, the skew of every clock sink in both modes at three corners, the
four-state run on the RTL and on the final netlist, the scan
shift through every chain of the final netlist, the floorplan, the west
column, the views and their read-back, the bank mapping, and the 256x128
check on the final netlist, DEF and GDS; each is also shown failing on a bad
input. Every stage is redone when the content of its inputs changes.
`build/` holds everything that is built and is never committed.

## Tools

The project needs the sign-off command `signoff` (version 1.6d), which is
the project's sign-off, the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME`, OpenROAD (for the layout picture), KLayout's Python module at
`$PYTHON_EXE`, Verilator, SymbiYosys with Yosys, ABC and Z3 (`make proof`),
and rumur (`make model` installs it from the distribution). The team's synthesis, place-and-route, simulation and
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
