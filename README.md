# Frondelite-SF

Frondelite-SF is one slice of the CXL.mem back-invalidate security filter of a
memory expander. It sits between the link layer (west) and the memory
controller front end (east). Host Req and RwD messages are looked up in an
8-bank ownership table and forwarded east after a fixed 7 cycles, write-backs
from a host that does not own the line are dropped, and back-invalidate
requests from the memory side are sent to the host as BISnp and tracked in a
16-entry tracker until a matching BIRsp arrives. Requests that meet a line
with a back-invalidate in flight are parked in a 64-entry serializer and
replayed in order. The block is implemented flat on ASAP7, with 16
`fakeram_256x64` way macros (two per bank) and 2 `fakeram7_64x256`
replay-buffer macros, and is released in two speed grades from one layout:
900 MHz and 1.0 GHz at SS, 0.63 V, 100 C.

![Layout of frondelite_sf, release 1.2](doc/figures/frondelite_sf_routed.png)

The picture shows the final layout F13 of release 1.2 (`make picture`) as placement density,
without its wiring: four bank tiles of two way macros and a replay macro in
each of the north and south bands, the lane in the central band, the link
layer's pins on the west edge, the memory controller's on the east edge,
and the register port and scan pins on the north edge.

## Status

The block is signed off at both grades. Release 1.2 is commit 5eaad15
(local tag `release-1.2`). `make signoff RECORD=1` from a clean checkout of
commit d321825 (run SO9, 98 minutes on 8 threads) rebuilt layout F13 from
synthesis to GDS, passed every project check at both grades, and gave
SIGNOFF PASS for `frondelite_sf` and for `frondelite_sf_1ghz`, each with 28
checks passed and 6 not applicable (frozen, antenna, rebuilt, levels,
faults, record); it wrote the record in [runs/signoff.csv](runs/signoff.csv).
Between d321825 and the release commit only documents, the layout picture
and that record changed. `make signoff` from a clean checkout of the release
commit (run SO10, 99 minutes on 8 threads) rebuilt the same layout,
byte for byte, passed every project check at both grades, and gave SIGNOFF
PASS for both configurations, with 29 checks passed and 5 not applicable
(frozen, antenna, rebuilt, levels, faults), its figures matching the record
in 20 of 20 items at 900 MHz and 20 of 20 at 1.0 GHz. Nothing is open:
[signoff/pending](signoff/pending) is empty. Later commits change only
documents and the class-counting script, which `make signoff` does not run.

Release 1.2 adds the 1.0 GHz speed grade. Both grades share the RTL, the
outline and the routed layout, which is built with the 1.0 GHz constraints
and signed off at both grades (Frondelite-SF Specification, section 16).
It differs from release 1.1 in the following:

* The constraints of both grades come from one source, with the `core_clk`
  period and the bounds of the register-port crossing and the raw resets
  set by the grade (`CORE_PERIOD`). `signoff/frondelite_sf_1ghz.toml` signs
  off the 1.0 GHz grade with its own design description at 1.000 ns, and
  `make signoff` signs off both configurations and runs each project check
  that depends on the period at both grades.
* No RTL changed. The Req and RwD credit counters are fenced beside the
  west valid pins, every input has its port buffer at its pin, the port
  buffers and their pin nets are held, and the clock tree is built to a
  25 ps skew bound. Release 1.1's layout missed 1.0 GHz by 25.1 ps (run
  G1); the release 1.2 layout meets it with 18.5 ps of setup slack at SS.
* The structures run's set-up guard is bounded by the 256-cycle sweep
  instead of 200 cycles, so it holds at both periods (review finding SG-5).
* A second testbench runs the east channels at exactly 12 credits per
  class, each returned as late as full rate allows, and shows full rate at
  both grades; `make credit-rate-fails` sees it fall to 11/12 of the rate
  on a copy whose credits reach their counter one edge late.
* `make check-slvt` counts the SLVT share on the final layout, and
  `make timing-classes` sorts the ends below a slack into the path classes
  of the specification.
* The views check takes an output's earliest and latest arrival over its
  paths, so an output that several registers launch is compared fairly.

Release 1.1 remains commit 6f2d463 (run SO7, layout F6) and release 1.0
commit 195245e (run SO5, layout F5). Both still build: `make gds` on 8
threads from a clean checkout of each (runs RB1 and RB2) rebuilt its layout
from synthesis in under three minutes, release 1.1's with the same final
DEF and netlist as SO7, and sign-off's slack check on each gave the setup
and hold slack of its release run (+84.1 and +7.5 ps; +85.9 and +9.5 ps).
A whole sign-off run of either commit now stops at its lock check, since the
locked limits are those of release 1.2. The runs of release 1.2 are
recorded in [runs/r12_release_1_2.rst](runs/r12_release_1_2.rst).

RTL freeze stands at commit 357e17a, which set the write buffer to two
entries after the freeze of commit 8895b2d, for the reason given in review
finding T1. At 53% starting utilization the core is 314.28 x 157.14 um
(53.08% with the 1.0 GHz synthesis) in a die of 318.60 x 161.46 um.

Figures that rest on the SRAMs' typical-only views (the SRAM paths, the macro
power and the drop that follows from it) are estimates.

The table below gives each target of the specification at both grades
against the figure measured on release 1.2 (layout F13), with the run that
made it. Where one figure is given, it holds at both grades.

| Target | Specification | 900 MHz | 1.0 GHz | Run |
|---|---|---|---|---|
| core_clk setup, func and shift, SS/TT/FF | WNS >= 0 at 1.111 / 1.000 ns | +129.5 ps | +18.5 ps | SO9 |
| Worst setup path | | func, SS, from `w_rwd_data[449]` to the RwD skid head register | the same | SO9 |
| Hold, func and shift, SS/TT/FF | >= 0 | +6.0 ps (FF, scan path from an RwD skid register to a serializer slot) | the same | SO9 |
| Port budgets (west 500 ps, east 390 ps, register port 4 ns) | met | met in every mode and corner | met in every mode and corner | SO9 |
| Register-port crossing and raw resets | <= one core_clk period | 1.111 ns bound | 1.000 ns bound | SO9 |
| Clock skew over every sink | <= 80 ps | core_clk 38.0 ps at SS, 29.4 at TT, 28.0 at FF, from a checker register to a way macro of bank 0 at SS; reg_clk 1.7 ps at most; both modes (own check) | the same | SO9 |
| West-east port-register skew | <= 80 ps | 24.5 ps at SS, 21.1 ps at FF (own check); 13.3 ps in sign-off | the same | SO9 |
| Clock-pin slew | <= 60 ps | 30.5 ps at TT, 0 of 22,640 pins over | the same | SO9 |
| West-to-east latency, hits and misses | exactly 7 cycles | 7 and 7 on every sample (7.78 ns) | 7 and 7 (7.00 ns) | SO9, test=latency |
| BI request to BISnp | <= 6 cycles | 4 | 4 | SO9, test=latency |
| Sustained write throughput | >= 57.6 / 64.0 GB/s | 57.61 GB/s | 64.00 GB/s | SO9, test=workload |
| Full rate on 12 credits per class | full rate | 2,000 messages in 2,000 cycles, 57.61 GB/s | 2,000 in 2,000, 64.00 GB/s | SO9, credit-rate |
| Static IR drop per rail | <= 3% | 1.25% on VDD, 0.89% on VSS (estimate) | 1.39%, 0.98% (estimate) | SO9 |
| Power at TT, workload | computed | 99.6 mW, 69.1 mW of it in the macros (estimate) | 110.3 mW, 76.7 mW in the macros (estimate) | SO9 |
| DRC | no class beyond a stock block's | 0 (62,469 markers in 14 stock classes) | the same | SO9 |
| LVS, equivalence, crossings, electrical | clean | pass | pass | SO9 |
| Die area | <= 55,000 um2 | 51,441 um2 | the same | SO9 |
| Starting utilization | 53% | 53.08% | the same | floorplan check, SO9 |
| SLVT share | <= 35% of cells | 2.0% of the final layout's 94,366 cells | the same | check-slvt, SO9 |
| Cells | synthesized cells <= 150,000 (1.5 x 100,000) | 67,069 synthesized; 101,344 routed instances without fill | the same | SO9 |
| Mutants | 85% of 30, 70% of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | SO9 |
| Coverage | 90% lines and branches | 100% lines, 99.5% branches | the same | SO9 |

## Building and testing

The test command is `make ci`. It runs `signoff run --only
lock,design,bench,coverage,mutants` of the 1.0 GHz grade and `--only
lock,design,bench` of the 900 MHz grade, the credit-rate testbench at both
periods and its failing copy, the bound assertions and their failing
copies, the proof of the write buffer's bound and its failing copies, the
four-state simulation, synthesis, the floorplan and its west-column check,
placement with scan, the equivalence proof of the placed netlist against
the RTL, the floorplan and scan check, the scan shift through every chain,
the check that no `fakeram_256x128` reaches a netlist or layout (each check
also shown failing on a bad input), and `signoff run --early` of both grades
on the placed DEF. It took 12 minutes on 8 threads from a clean clone of commit 6b42fd4,
on a machine busy with a whole sign-off run.

`GRADE=900mhz` or `GRADE=1ghz` (the default) selects the grade of a check
or a sign-off run. The flow always builds the layout with the 1.0 GHz
constraints.

| Target | What it does |
|---|---|
| `make ci` | the checks above |
| `make place` | synthesis through placement with scan, into `build/flow` |
| `make gds` | clock tree, routing, the ECO stage, final files and GDS |
| `make views` | the hand-off views of the grade into `build/views/GRADE`; `make views-check` reads them back |
| `make bench` | the testbench at both periods |
| `make credit-rate` | full east rate on 12 credits at both periods; `make credit-rate-fails` shows it failing |
| `make timing-classes` | the ends below `CLASS_SLACK` ps by path class, in each mode and corner of the grade |
| `make check-slvt` | the SLVT share of the final layout; `make check-slvt-fails` shows it failing |
| `make bank-mapping` | the macro placement table of [doc/bank_mapping.rst](doc/bank_mapping.rst), compared with the final DEF |
| `make signoff` | everything to GDS, the project's own checks and the whole sign-off run of both grades (`RECORD=1` renews `runs/signoff.csv`) |
| `make proof` | the proof of the write buffer's bound; `make proof-fails` shows it failing |
| `make model` | the two protocol models in rumur (outside CI) |
| `make picture` | redraws the layout picture above |

The project's own checks in `make signoff` that depend on the period run at
both grades: the port-register skew at both corners, the skew of every
clock sink in both modes at three corners, the four-state run on the RTL
and on the final netlist, and the views and their read-back. The others run
once, because they read the layout alone or run at a fixed clock: the scan
shift through every chain of the final netlist (100 MHz in both grades),
the floorplan, the west column, the bank mapping, the SLVT share of the
final layout, the credit-rate testbench (which runs both periods itself),
and the 256x128 check on the final netlist, DEF and GDS. Each is also shown
failing on a bad input. Every stage is redone when the content of its inputs
changes. `build/` holds everything that is built and is never committed.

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
