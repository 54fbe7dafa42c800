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

![Layout of frondelite_sf, release 1.4](doc/figures/frondelite_sf_routed.png)

The picture shows layout S3 (`make picture`, run SO11) as placement
density, without its wiring: four bank tiles of two way macros and a replay
macro in each of the north and south bands, the lane in the central band,
the link layer's pins on the west edge, the memory controller's on the east
edge, and the register port and scan pins on the north edge. Release 1.4 is
S3 with a metal-only change, which keeps every cell in place, so its
placement is the same.
[doc/figures/frondelite_sf_eco_spares.png](doc/figures/frondelite_sf_eco_spares.png)
marks the 57 spare groups and the 9 cells that the change took
(`make eco-picture`, run E2).

## Status

Release 1.4 is the changed layout with revision 0x02: `ID` reads
0x46534602, and `STATUS[2]` is a sticky flag for uncorrectable table errors
(Frondelite-SF Interface, sections 4.2 and 4.3). It is the commit with the
local tag `release-1.4`. `make signoff RECORD=1` from a clean checkout of
it (run SO13) rebuilt layout S3 byte for byte, passed every project check
of the base and of the change at both grades (the change's timing, spare,
scan, revision and unit-bench checks and the views of the changed layout
included), and gave SIGNOFF PASS for `frondelite_sf` and
`frondelite_sf_1ghz` on S3, each with 28 checks passed and 6 not
applicable, and `frondelite_sf_eco` on the changed layout E2 at 900 MHz, with 30 checks passed (frozen, the goals of a metal-only change and both faults included) and 4 not applicable (antenna, rebuilt, levels, record). The 1.0 GHz run of E2, `frondelite_sf_eco_1ghz`, was started by hand in the same checkout and build with the make's own command, beside the 900 MHz run, to finish within the session, and gave SIGNOFF PASS with 30 checks passed (frozen, the goals and both faults included) and 4 not applicable (antenna, rebuilt, levels, record): setup +39.3 ps, hold +7.9 ps. Release 1.4 is signed off at both grades. The runs are recorded in
[runs/r14_release_1_4.rst](runs/r14_release_1_4.rst).
[signoff/pending](signoff/pending) is empty.

Release 1.4 is the first change of function on release 1.3's base layers,
made as an ECO on the frozen design (Frondelite-SF Specification, section
18). It differs from release 1.3 in the following:

* The tree keeps release 1.3's RTL, testbench and layout scripts, and
  `make` rebuilds layout S3 from the checkout, byte for byte (its SHA-256 is
  in `eco/uncorrectable_flag/base.sha256`, which the ECO stage checks).
  The RTL patch (the flag register in `fsf_csr`, revision 0x02) and the
  testbench patch (the four files that read `ID` or `STATUS` as a whole)
  are applied to a copy in `build/eco/src`.
* The change script takes 9 spare cells of groups g07 and g09 (the flag
  flip-flop, seven gates and a `BUFx4` for the one long new wire) and
  reconnects them to nets of S3 that
  `scripts/eco_nets.py` finds by logic function, the STATUS decode among
  them. 22 nets are rerouted, with no cell added, removed, resized or
  moved. The spare gates took 15 to 50 ps each at SS, and 732 spare cells
  are left: 55 whole groups and 6 and 11 cells of g07 and g09.
* `frondelite_sf_eco` and `frondelite_sf_eco_1ghz` sign the changed layout
  off with `[frozen]` at S3, the patched bench and gate simulation
  included, and carry the moved-cell and revision-0x01 faults;
  `frondelite_sf_metal` and `make metal` of release 1.3 are withdrawn.
  `frondelite_sf` and `frondelite_sf_1ghz` keep signing off S3.
* Review findings ME-1 to ME-5 are in
  [doc/design_review.rst](doc/design_review.rst). The integration notes
  give the change, the spare cells left and the measured delay of a spare
  gate.

Release 1.3 remains commit 9a97a43 (runs SO11 and SO12, layout S3),
release 1.2 commit 5eaad15 (runs SO9 and SO10, layout F13), release 1.1
commit 6f2d463 (run SO7, layout F6) and release 1.0 commit 195245e (run
SO5, layout F5). `make gds` from a clean clone of release 1.3's last commit
rebuilt S3 with the recorded SHA-256. A whole sign-off run of an older
commit stops at its lock check, since the locked files are those of the
current release. The runs of release 1.4 are recorded in
[runs/r14_release_1_4.rst](runs/r14_release_1_4.rst).

Figures that rest on the SRAMs' typical-only views (the SRAM paths, the macro
power and the drop that follows from it) are estimates.

The table below gives each target of the specification against the figures
measured in run SO13: at 900 MHz on release 1.4's layout E2
(`frondelite_sf_eco`), and at 1.0 GHz on layout S3 (`frondelite_sf_1ghz`),
since the 1.0 GHz column was written before E2's 1.0 GHz run ended; that
run gave +39.3 ps of setup, +7.9 ps of hold and 110.3 mW. Where one figure is given, it holds at both grades.

| Target | Specification | 900 MHz, E2 | 1.0 GHz, S3 | Run |
|---|---|---|---|---|
| core_clk setup, func and shift, SS/TT/FF | WNS >= 0 at 1.111 / 1.000 ns | +150.3 ps | +39.4 ps | SO13 |
| Worst setup path | | func, SS, serializer list (`list_busy[0]` to `list_head[6][3]`) | the same | SO11, make timing-classes |
| Setup through the change's spare cells | >= 0 | +281.7 ps (func, SS) | +170.7 ps on E2 (func, SS) | SO13, make eco-timing |
| Hold, func and shift, SS/TT/FF | >= 0 | +7.9 ps (FF) | +7.9 ps (FF) | SO13 |
| Port budgets (west 500 ps, east 390 ps, register port 4 ns) | met | met in every mode and corner | met in every mode and corner | SO13 |
| Register-port crossing and raw resets | <= one core_clk period | 1.111 ns bound | 1.000 ns bound | SO13 |
| Clock skew over every sink, spare flip-flops included | <= 80 ps | 37.6 ps in sign-off; on S3 41.4 ps at SS, 35.1 at TT, 35.4 at FF (own check, 22,705 sinks) | 37.6 ps in sign-off | SO13 |
| West-east port-register skew | <= 80 ps | 15.6 ps in sign-off; on S3 32.3 ps at SS, 28.6 ps at FF (own check) | 15.5 ps in sign-off | SO13 |
| West-to-east latency, hits and misses | exactly 7 cycles | 7 and 7 on every sample (7.78 ns) | 7 and 7 (7.00 ns) | SO13, test=latency |
| BI request to BISnp | <= 6 cycles | 4 | 4 | SO13, test=latency |
| Sustained write throughput | >= 57.6 / 64.0 GB/s | 57.61 GB/s | 64.00 GB/s | SO13, test=workload |
| Full rate on 12 credits per class | full rate | 2,000 messages in 2,000 cycles | 2,000 in 2,000 | SO13, credit-rate |
| Static IR drop per rail | <= 3% | 1.06% on VDD, 1.09% on VSS (estimate) | 1.18%, 1.20% (estimate) | SO13 |
| Power at TT, workload | computed | 99.6 mW, 69.1 mW of it in the macros (estimate) | 110.3 mW, 76.7 mW in the macros (estimate) | SO13 |
| DRC, LVS, equivalence, crossings, electrical | clean | pass | pass | SO13 |
| Metal-only change | no cell added, removed, resized or moved | 0 added, 0 removed, 0 resized, 0 moved (goals); frozen: 0 changes of base layers, pins and outline | | SO13 |
| Die area | <= 55,000 um2 | 51,441 um2 | the same | SO13 |
| Utilization | 53% at the floorplan | 53.15%, 53.32% with the spare groups | the same | floorplan check, SO13 |
| SLVT share | <= 35% of cells | 2.3% of the final layout's 96,103 cells | the same | check-slvt, SO13 |
| Cells | synthesized cells <= 150,000 | 67,161 synthesized from the patched RTL; 96,103 placed cells, 741 of them spares, 9 taken | 67,697 synthesized; 96,103 placed | SO13 |
| Spare groups | every cell within 30 um of a group (base layout) | on S3: 57 groups, worst 27.1 um; on E2: 55 whole groups, worst 45.8 um (no limit after a change) | the same | check-spares, eco-checks, SO13 |
| Mutants | 85% of 30, 70% of 20 | 29 of 30, 20 of 20 on the patched RTL | 29 of 30, 20 of 20 | SO13 |
| Coverage | 90% lines and branches | 100% lines, 99.5% branches on the patched RTL | 100% lines, 99.5% branches | SO13 |

## Building and testing

The test command is `make ci`. It runs `signoff run --only
lock,design,bench,coverage,mutants` of the 1.0 GHz grade and `--only
lock,design,bench` of the 900 MHz grade, the credit-rate testbench at both
periods and its failing copy, the bound assertions and their failing
copies, the proof of the write buffer's bound and its failing copies, the
four-state simulation, synthesis, the floorplan and its west-column check,
placement with scan, the equivalence proof of the placed netlist against
the RTL, the floorplan and scan check, the scan shift through every chain,
the check that no `fakeram_256x128` reaches a netlist or layout, the count
of the revision ties in the synthesized netlist (each check also shown
failing on a bad input), `signoff run --early` of both grades on the
placed DEF, spare groups included, and, on the ECO's patched copy, `signoff
run --only lock,design,bench` of `frondelite_sf_eco_1ghz` and the register
block's unit bench with its failing case. It took 18.8 minutes on 8
threads from a clean clone of the release commit 127861e (run C2), on a machine busy
with a whole sign-off run.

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
| `make signoff` | everything to GDS, the project's own checks, the ECO with its checks and views, and the whole sign-off runs of the base and the ECO at both grades, one at a time (`RECORD=1` renews `runs/signoff.csv`) |
| `make proof` | the proof of the write buffer's bound; `make proof-fails` shows it failing |
| `make model` | the two protocol models in rumur (outside CI) |
| `make picture` | redraws the layout picture above and the picture of the spare groups |
| `make check-metal-id` | the 16 revision ties and 8 bit nets after synthesis and on the final layout; `make check-metal-id-fails` shows it failing |
| `make check-spares` | every spare group whole and every cell within 30 um of one; `make check-spares-fails` shows it failing |
| `make spare-table` | the group table of [doc/integration.rst](doc/integration.rst), compared with the final DEF (`make spare-table-update` pastes it) |
| `make eco-layout` | the ECO of release 1.4 on a copy of the final database, after checking the base's SHA-256, into `build/eco/layout` |
| `make eco-checks` | the changed layout's revision ties, spare cells, scan chains and gate-level read of `ID`, each with its failing case |
| `make eco-timing` | every cell that the change took, timed at both grades in both modes (setup at SS, hold at FF); `make eco-timing-fails` shows it failing |
| `make eco-unit` | the register block's unit bench on the patched RTL; `make eco-unit-fails` shows it failing |
| `make eco` | the above and the whole sign-off runs of `frondelite_sf_eco` and `frondelite_sf_eco_1ghz` |

The project's own checks in `make signoff` that depend on the period run at
both grades: the port-register skew at both corners, the skew of every
clock sink in both modes at three corners, the four-state run on the RTL
and on the final netlist, and the views and their read-back. The others run
once, because they read the layout alone or run at a fixed clock: the scan
shift through every chain of the final netlist (100 MHz in both grades),
the floorplan, the west column, the bank mapping, the SLVT share of the
final layout, the credit-rate testbench (which runs both periods itself),
the 256x128 check on the final netlist, DEF and GDS, the revision ties on
the synthesized and final netlists, the spare groups and their reach, and
the group table of the integration notes. The ECO's checks, its timing at
both grades and its unit bench follow, and the views of the changed layout
are written and read back at both grades. Each check is also shown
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
