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

![Layout of frondelite_sf, layout N4](doc/figures/frondelite_sf_routed.png)

The picture shows layout N4 (`make picture`, from the final DEF of run
SO16, which run SO17 rebuilt byte for byte) as placement density, without
its wiring: four bank tiles of two way macros and a replay macro in each
of the north and south bands, the lane in the central band, the link
layer's pins on the west edge, the memory controller's on the east edge,
and the register port and scan pins on the north edge.

## Status

The head of the tree is signed off at both grades. It holds release 2.0's
function with three RTL defects mended, and builds layout N4 (records
[runs/r22_defect_repairs.rst](runs/r22_defect_repairs.rst) and
[runs/r23_n4_signoff.rst](runs/r23_n4_signoff.rst)):

* A parked request whose class had one east credit was never replayed once
  the host went quiet, and with two or three credits a busy west channel
  took every returned credit. A replay that fails its credit test in the pick
  register now closes the west ready of its class at the edge
  (Frondelite-SF Specification, section 7, and Interface, section 2.3).
* A reset that reached two handshake flip-flops of the register port on
  either side of one clock edge could leave a taken access without an
  acknowledge, or perform the last register write again under `reg_rst_n`
  alone. The arm flag now follows the acknowledge shown to the host, and the
  `core_clk` end takes its reset through one register (Specification,
  sections 2.2 and 2.3).

`make signoff RECORD=1` from a clean checkout of commit a42f9bf (run SO17)
rebuilt N4 byte for byte and gave SIGNOFF PASS for `frondelite_sf` and
`frondelite_sf_1ghz`, 28 checks passed each, with the power goals met, no
pending rows and the record of N4 in `runs/signoff.csv` renewed unchanged.
Coverage reached 100% of lines and 99.5% of branches, and 28 of 30 and 19
of 20 mutants were caught; the survivors are those of release 2.0's draw
([tb/survivors.rst](tb/survivors.rst)). The project's own checks of the
layout and of both grades passed in the same invocation, which took 1 hour
59 minutes on 8 threads. The later commits change no RTL or flow file: they
bring back the retired change scripts below, which no target reads, and add
the slot-threshold testbench, which answers a fault that had passed CI
(row F1 of the survivors' list, runs T1 and C9, record
[runs/r24_slot_threshold.rst](runs/r24_slot_threshold.rst)). SO17 did not
run that bench.

Release 2.0 stands at commit 89bbeda (local tag `release-2.0`, run SO15,
layout N3), also signed off at both grades. It took release 1.4's
uncorrectable-error flag into the RTL (`ID` 0x46534610) and lowered the
power with 66 clock gates on new base layers (Specification, section 19,
record [runs/r21_release_2_0_part_2.rst](runs/r21_release_2_0_part_2.rst)).
N4 keeps its outline, floorplan, macro and pin placement, grid, clock gates
and spare groups, and `ID` still reads 0x46534610. The metal-only change
stage (`make metal`, revision 0x10 to 0x11) runs on N4 as on N3.

The scripts and patches of earlier changes that N4 does not use stay in the
tree, outside the build and CI, and run at the commits named here. Release
1.4's uncorrectable-flag ECO, which built layout E2 from spare cells on
layout S3 (`eco/uncorrectable_flag/`, `flow/eco.mk`, `flow/eco_change.mk`,
`scripts/eco_nets.py`, `scripts/eco_timing.tcl`, `design_eco.json`,
`design_eco_1ghz.json`, `signoff/frondelite_sf_eco.toml`,
`signoff/frondelite_sf_eco_1ghz.toml`, `tests/faults/eco_*.patch` and
`tests/faults/move_one_cell.py`), runs at commit 127861e. Release 1.3's
metal-only change M1, revision 0x01 to 0x02 (`metal/revision_02.tcl`,
`design_metal.json`, `signoff/frondelite_sf_metal.toml` and
`tests/faults/metal_described_as_revision_01.patch`), runs at commit
474ec8d; at 127861e the change stage runs `metal/revision_02.tcl` together
with the ECO.

Release 1.4 remains commit 127861e (local tag `release-1.4`, run SO13,
layout S3 with the metal-only change E2), release 1.3 commit 9a97a43 (runs
SO11 and SO12, layout S3), release 1.2 commit 5eaad15 (runs SO9 and SO10,
layout F13), release 1.1 commit 6f2d463 (run SO7, layout F6) and release 1.0
commit 195245e (run SO5, layout F5). A whole sign-off run of an older commit
stops at its lock check, since the locked files are those of the current
tree.

Figures that rest on the SRAMs' typical-only views (the SRAM paths, the macro
power and the drop that follows from it) are estimates. The SRAM model
charges its clock on every edge whatever the chip enable, so a real SRAM
whose idle clock costs less would save less from its gate.

The table below gives each target of the specification against the figures
of release 2.0 (layout N3, run SO15) and of the head (layout N4, run SO17).
Each grade has its own sign-off run, and the project's own checks of both
grades ran on the same layout; where one figure is given, it holds at both
grades.

| Target | Specification | Release 2.0 (N3), 900 MHz / 1.0 GHz | Head (N4), 900 MHz / 1.0 GHz | Runs |
|---|---|---|---|---|
| core_clk setup, func, SS/TT/FF | WNS >= 0 at 1.111 / 1.000 ns | +137.9 / +26.9 ps | +160.0 / +49.0 ps | SO15; SO17 |
| core_clk setup, shift, SS/TT/FF | WNS >= 0 | +263.5 / +152.5 ps | +325.7 / +214.7 ps | SO15; SO17 |
| Worst setup path | | func, SS, `w_rwd_data[264]` to `head_data[392]` | func, SS, `w_rwd_valid` to `w_req_ready` | SO15; SO17 |
| Hold, func and shift, SS/TT/FF | >= 0 | +8.5 ps (FF) | +11.0 ps (FF) | SO15; SO17 |
| Slew, capacitance, port buffers | clean | pass | pass | SO15; SO17 |
| Port budgets (west 500 ps, east 390 ps, register port 4 ns) | met | met in every mode and corner | met in every mode and corner | SO15; SO17 |
| Clock skew over every sink, spare flip-flops and SRAMs included | <= 80 ps | 22.9 ps in sign-off; 26.6 ps at SS, 18.4 ps at FF (own check) | 26.3 ps in sign-off; 27.9 ps at SS, 22.7 ps at FF (own check, 22,723 sinks) | SO15; SO17 |
| West-east port-register skew | <= 80 ps | 10.0 ps in sign-off; 21.8 ps at SS, 17.5 ps at FF (own check) | 14.4 ps in sign-off; 24.7 ps at SS, 23.9 ps at FF (own check) | SO15; SO17 |
| West-to-east latency, hits and misses | exactly 7 cycles | 7 and 7 on every sample | 7 and 7 on every sample | SO15; SO17 |
| BI request to BISnp | <= 6 cycles | 4 | 4 | SO15; SO17 |
| Sustained write throughput | >= 57.6 / 64.0 GB/s | 57.61 / 64.00 GB/s | 57.61 / 64.00 GB/s | SO15; SO17 |
| Full rate on 12 credits per class | full rate | 2,000 messages in 2,000 cycles at both periods | 2,000 messages in 2,000 cycles at both periods | SO15; SO17 |
| A waiting replay gets its east credit | every credit count from 1 | not met (no replay with 1 credit) | replays 11 to 17 cycles after the BIRsp with 1, 2 and 3 credits (limits run) | B3; SO17 |
| Static IR drop per rail | <= 3% | 1.05% / 1.15% on VDD, 1.01% / 1.11% on VSS (estimate) | 0.93% / 1.02% on VDD, 0.99% / 1.08% on VSS (estimate) | SO15; SO17 |
| Power at TT, workload (goal: 20% below release 1.4) | <= 79.7 / 88.2 mW | 55.6 / 61.3 mW (estimate) | 55.7 / 61.4 mW (estimate) | SO15; SO17 |
| Power in the standard cells, workload (goal: 5% below release 1.4) | <= 29.0 / 31.9 mW | 22.9 / 25.2 mW | 23.0 / 25.3 mW | SO15; SO17 |
| Power in the macros, workload | computed | 32.7 / 36.1 mW (estimate) | 32.7 / 36.1 mW (estimate) | SO15; SO17 |
| Power at TT, idle after the sweep | computed | 31.6 / 35.0 mW, 6.1 / 6.8 mW in the standard cells (own run) | 31.7 / 35.1 mW, 6.2 / 6.9 mW in the standard cells (own run) | SO15; SO17 |
| DRC, LVS, crossings | clean | pass | pass | SO15; SO17 |
| Gate simulation | every run passes | pass | pass | SO15; SO17 |
| Equivalence and RTL proofs | equivalent | pass | pass | SO15; SO17 |
| Die area | <= 55,000 um2 | 51,441 um2 | 51,441 um2 | SO15; SO17 |
| Utilization | 53% at the floorplan | 52.93% | 52.89% | SO15; SO17 |
| SLVT share | <= 35% of cells | 2.7% of 94,777 cells | 4.9% of 93,010 cells | SO15; SO17 |
| Cells | synthesized cells <= 150,000 | 65,961 synthesized | 65,627 synthesized | SO15; SO17 |
| Spare groups | every cell within 30 um of a whole group | 57 groups, worst 27.1 um | 57 groups, worst 27.0 um | SO15; SO17 |
| Metal-only change | no cell added, removed, resized or moved | 0x10 to 0x11: every instance kept, `ID` 0x46534611 at gate level | the same on N4 (707,702 instances kept) | SO15; SO17 (make metal) |
| Mutants | 85% of 30, 70% of 20 | 28 of 30, 19 of 20 (survivors answered in the survivors' list) | 28 of 30, 19 of 20 (the same survivors) | SO15; SO17 |
| Coverage | 90% lines and branches | 100% lines, 99.5% branches | 100% lines, 99.5% branches | SO15; SO17 |

## Building and testing

The test command is `make ci`. It runs `signoff run --only
lock,design,bench,coverage,mutants` of the 1.0 GHz grade and `--only
lock,design,bench` of the 900 MHz grade, the credit-rate testbench at both
periods and its failing copy, the slot-threshold testbench at both periods
and its failing copy, the bound assertions and their failing
copies, the proof of the write buffer's bound and its failing copies, the
four-state simulation, synthesis, the floorplan and its west-column check,
placement with scan, the equivalence proof of the placed netlist against
the RTL, the floorplan and scan check, the scan shift through every chain
with the flag register's place on its chain, the check that no
`fakeram_256x128` reaches a netlist or layout, the count of the revision
ties in the synthesized netlist, `signoff run --early` of both grades on the
placed DEF, spare groups included, the register block's unit bench, and
the bound checks of every clock gate of release 2.0 in both directions with
their 19 failing copies (each check also shown failing on a bad input).
The sign-off runs end in SIGNOFF PARTIAL, because `--only` leaves the
layout's checks out, and every check that binds assertions into a bench run
needs BENCH PASS. It took 11.4 minutes on 8 threads from a clean clone of
commit e03c653 with an empty HOME (run C9).

`GRADE=900mhz` or `GRADE=1ghz` (the default) selects the grade of a check
or a sign-off run. The flow always builds the layout with the 1.0 GHz
constraints.

| Target | What it does |
|---|---|
| `make ci` | the checks above |
| `make place` | synthesis through placement with scan, into `build/flow` |
| `make gds` | clock tree, routing, the closing ECO stage, final files and GDS |
| `make views` | the hand-off views of the grade into `build/views/GRADE`; `make views-check` reads them back |
| `make bench` | the testbench at both periods |
| `make credit-rate` | full east rate on 12 credits at both periods; `make credit-rate-fails` shows it failing |
| `make slot-threshold` | `w_req_ready` on both sides of the serializer slot threshold, with a Req alone, a Req and an RwD, or nothing handed over, at both periods; `make slot-threshold-fails` shows it failing |
| `make timing-classes` | the ends below `CLASS_SLACK` ps by path class, in each mode and corner of the grade |
| `make check-slvt` | the SLVT share of the final layout; `make check-slvt-fails` shows it failing |
| `make bank-mapping` | the macro placement table of [doc/bank_mapping.rst](doc/bank_mapping.rst), compared with the final DEF |
| `make signoff` | everything to GDS, the project's own checks, the metal-only change with its checks, and the whole sign-off runs of both grades, one at a time (`RECORD=1` renews `runs/signoff.csv`) |
| `make proof` | the proof of the write buffer's bound; `make proof-fails` shows it failing |
| `make model` | the two protocol models in rumur (outside CI) |
| `make picture` | redraws the layout picture above and the picture of the spare groups |
| `make check-metal-id` | the 16 revision ties and 8 bit nets after synthesis and on the final layout; `make check-metal-id-fails` shows it failing |
| `make check-spares` | every spare group whole and every cell within 30 um of one; `make check-spares-fails` shows it failing |
| `make spare-table` | the group table of [doc/integration.rst](doc/integration.rst), compared with the final DEF (`make spare-table-update` pastes it) |
| `make unit` | the register block's unit bench on the tree's RTL; `make unit-fails` shows it failing |
| `make gate-assertions` | the bench runs with every clock gate checked open when it must be and closed when it may be; `make gate-assertions-fails` shows each gate kind failing both ways, and `make gate-activity` counts the workload's accesses and loads |
| `make idle-power` | power at idle of the final layout at the grade, after its sign-off run (`IDLE_LAYOUT`, `IDLE_NETLIST` and `IDLE_SPEF` name another layout); `make idle-power-fails` shows it failing |
| `scripts/power_table.py` | sign-off's per-instance power summed by unit, cell class and named group |
| `make metal` | the revision change from 0x10 to 0x11 on a copy of the final layout into `build/metal`, with its checks: every instance kept, the revision ties, the gate-level read of `ID`, and a failing case for each |

The project's own checks in `make signoff` that depend on the period run at
both grades: the port-register skew at both corners, the skew of every
clock sink in both modes at three corners, the four-state run on the RTL
and on the final netlist, and the views and their read-back. The others run
once, because they read the layout alone or run at a fixed clock: the scan
shift through every chain of the final netlist (100 MHz in both grades),
the floorplan, the west column, the bank mapping, the SLVT share of the
final layout, the credit-rate and slot-threshold testbenches (which run
both periods themselves), the 256x128 check on the final netlist, DEF and
GDS, the revision ties on the synthesized and final netlists, the spare
groups and their reach, the group table of the integration notes, the
register block's unit bench, the clock gates' bound checks with their
failing copies and the workload's gate activity, and the metal-only change
with its checks. After the sign-off runs, power at idle is measured at both
grades with each run's parasitics. Each check is also shown failing on a
bad input. Every stage is redone when the content of its inputs changes.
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
| [tb/survivors.rst](tb/survivors.rst) | surviving mutants, faults that passed CI, and the tests or assertions that answer them |
| [runs/runs.rst](runs/runs.rst) | the run table and the records of runs that decided something |
