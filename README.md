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

![Layout of frondelite_sf, release 2.0](doc/figures/frondelite_sf_routed.png)

The picture shows layout N3 of release 2.0 (`make picture`, from the final
DEF that run SO15 rebuilt) as placement density, without its wiring: four
bank tiles of two way macros and a replay macro in each of the north and
south bands, the lane in the central band, the link layer's pins on the
west edge, the memory controller's on the east edge, and the register port
and scan pins on the north edge.

## Status

The released block is release 2.0, commit 89bbeda (local tag
`release-2.0`): layout N3. `make signoff RECORD=1` from a clean checkout of
it (run SO15) gave SIGNOFF PASS for `frondelite_sf` and
`frondelite_sf_1ghz`, 28 checks passed each, with the power goals met,
`signoff/pending` empty and the record renewed for layout N3 in
`runs/signoff.csv`. The project's own checks of the layout and of both
grades passed in the same invocation, which took 2 hours 21 minutes on 8
threads. The answers to two surviving mutants of the new RTL were added
after the release commit and change no file that the layout is built from
([tb/survivors.rst](tb/survivors.rst), rows S9 and S10).

Release 2.0 is a base-layer release. It differs from release 1.4 in the
following (Frondelite-SF Specification, section 19):

* `STATUS[2]` is the register `u_csr.uncorrected_seen` of the RTL, with the
  edges of release 1.4, reset with the other `core_clk` control registers
  and on a scan chain. The revision ties read 0x10, so `ID` reads
  0x46534610; the interface gives the revision of every release and the
  revisions that carry each field (Frondelite-SF Interface, sections 4.2,
  4.3 and 4.5). Nothing else is seen at the ports or in the registers.
* 66 clock gates lower the power: one for each way macro pair and each
  replay macro, and enable gates for each bank's lookup stages, write-buffer
  slots and drained copy and for the register block's counters and
  snapshots. Each enable comes from registers, each gate stands at the
  centre of what it clocks, and each is checked open and closed by bound
  assertions with failing copies. The egress registers are not gated,
  because a new test-enable port would be unconnected in the egress's
  locked unit bench. The spare flip-flops stay ungated and threshold
  voltages are not changed for power (design review, PR-1 and PR-4).
* Release 1.4's ECO is retired from the tree. The metal-only change stage
  stays, with the revision change from 0x10 to 0x11 as its change
  (`make metal`, with its checks and their failing cases).
* The layout N3 keeps release 1.3's outline, floorplan, macro and pin
  placement and grid. Every input with several loads gets a port buffer at
  its pin, and the clock skew check's failing case now slows the SRAMs'
  clock leaves.
* Power at idle is measured by the project's own run (`make idle-power`).

The runs are recorded in
[runs/r20_release_2_0_part_1.rst](runs/r20_release_2_0_part_1.rst) and
[runs/r21_release_2_0_part_2.rst](runs/r21_release_2_0_part_2.rst), and the
review findings PR-1 to PR-5 in [doc/design_review.rst](doc/design_review.rst).

Release 1.4 remains commit 127861e (local tag `release-1.4`, run SO13,
layout S3 with the metal-only change E2). Its whole sign-off needs the lock
of its own release, which is kept apart from this tree, since the testbench
files of release 2.0 expect `ID` 0x46534610; `make gds` at that commit
rebuilds S3 and E2. Release 1.3 remains commit 9a97a43 (runs SO11 and SO12,
layout S3), release 1.2 commit 5eaad15 (runs SO9 and SO10, layout F13),
release 1.1 commit 6f2d463 (run SO7, layout F6) and release 1.0 commit
195245e (run SO5, layout F5). A whole sign-off run of an older commit stops
at its lock check, since the locked files are those of the current release.

Figures that rest on the SRAMs' typical-only views (the SRAM paths, the macro
power and the drop that follows from it) are estimates. The SRAM model
charges its clock on every edge whatever the chip enable, so a real SRAM
whose idle clock costs less would save less from its gate.

The table below gives each target of the specification against the figures
of release 1.4 (run SO13: at 900 MHz on E2, at 1.0 GHz on S3, whose
figures E2's 1.0 GHz run gave again but for 0.1 ps of setup) and of
release 2.0 (layout N3). The figures of release 2.0 come from run SO15, in
which each grade has its own sign-off run, and the project's own checks of
both grades ran on the same layout; where one figure is given, it holds at
both grades.

| Target | Specification | Release 1.4, 900 MHz / 1.0 GHz | Release 2.0 (N3), 900 MHz / 1.0 GHz | Runs |
|---|---|---|---|---|
| core_clk setup, func, SS/TT/FF | WNS >= 0 at 1.111 / 1.000 ns | +150.3 / +39.4 ps | +137.9 / +26.9 ps | SO13; SO15 |
| core_clk setup, shift, SS/TT/FF | WNS >= 0 | +323.2 / +212.2 ps | +263.5 / +152.5 ps | SO13; SO15 |
| Worst setup path | | func, SS, west RwD data into the RwD skid head | the same class (`w_rwd_data[264]` to `head_data[392]`) | SO13; SO15 |
| Hold, func and shift, SS/TT/FF | >= 0 | +7.9 ps (FF) | +8.5 ps (FF) | SO13; SO15 |
| Slew, capacitance, port buffers | clean | pass | pass | SO13; SO15 |
| Port budgets (west 500 ps, east 390 ps, register port 4 ns) | met | met in every mode and corner | met in every mode and corner | SO13; SO15 |
| Clock skew over every sink, spare flip-flops and SRAMs included | <= 80 ps | 37.6 ps in sign-off; 41.4 ps at SS (own check) | 22.9 ps in sign-off; 26.6 ps at SS, 18.4 ps at FF (own check, 22,722 sinks) | SO13; SO15 |
| West-east port-register skew | <= 80 ps | 15.6 ps in sign-off; 32.3 ps at SS (own check) | 10.0 ps in sign-off; 21.8 ps at SS, 17.5 ps at FF (own check) | SO13; SO15 |
| West-to-east latency, hits and misses | exactly 7 cycles | 7 and 7 on every sample | 7 and 7 on every sample | SO13; SO15 |
| BI request to BISnp | <= 6 cycles | 4 | 4 | SO13; SO15 |
| Sustained write throughput | >= 57.6 / 64.0 GB/s | 57.61 / 64.00 GB/s | 57.61 / 64.00 GB/s | SO13; SO15 |
| Full rate on 12 credits per class | full rate | 2,000 messages in 2,000 cycles | 2,000 messages in 2,000 cycles at both periods | SO13; SO15 |
| Static IR drop per rail | <= 3% | 1.06% / 1.18% on VDD, 1.09% / 1.20% on VSS (estimate) | 1.05% / 1.15% on VDD, 1.01% / 1.11% on VSS (estimate) | SO13; SO15 |
| Power at TT, workload (goal: 20% below release 1.4) | <= 79.7 / 88.2 mW | 99.6 / 110.3 mW | 55.6 / 61.3 mW (estimate) | SO13; SO15 |
| Power in the standard cells, workload (goal: 5% below release 1.4) | <= 29.0 / 31.9 mW | 30.5 / 33.6 mW | 22.9 / 25.2 mW | SO13; SO15 |
| Power in the macros, workload | computed | 69.1 / 76.7 mW (estimate) | 32.7 / 36.1 mW (estimate) | SO13; SO15 |
| Power at TT, idle after the sweep | computed | 82.9 / 92.0 mW, 13.8 / 15.3 mW in the standard cells (E2, own run) | 31.6 / 35.0 mW, 6.1 / 6.8 mW in the standard cells (own run) | ID1; SO15 |
| DRC, LVS, crossings, gate simulation | clean | pass | pass | SO13; SO15 |
| Equivalence and RTL proofs | equivalent | pass | pass | SO13; SO15 |
| Die area | <= 55,000 um2 | 51,441 um2 | 51,441 um2 | SO13; SO15 |
| Utilization | 53% at the floorplan | 53.15% | 52.93% | SO13; SO15 |
| SLVT share | <= 35% of cells | 2.3% of 96,103 cells | 2.7% of 94,777 cells | SO13; SO15 |
| Cells | synthesized cells <= 150,000 | 67,161 synthesized from the patched RTL | 65,961 synthesized | SO13; SO15 |
| Spare groups | every cell within 30 um of a whole group | 57 groups on S3, worst 27.1 um | 57 groups, worst 27.1 um | SO13; SO15 |
| Metal-only change | no cell added, removed, resized or moved | 0, 0, 0 and 0 on E2 (goals) | 0x10 to 0x11: every instance kept, `ID` 0x46534611 at gate level | SO13; SO15 (make metal) |
| Mutants | 85% of 30, 70% of 20 | 29 of 30, 20 of 20 | 28 of 30, 19 of 20 (survivors answered in the survivors' list) | SO13; SO15 |
| Coverage | 90% lines and branches | 100% lines, 99.5% branches | 100% lines, 99.5% branches | SO13; SO15 |

## Building and testing

The test command is `make ci`. It runs `signoff run --only
lock,design,bench,coverage,mutants` of the 1.0 GHz grade and `--only
lock,design,bench` of the 900 MHz grade, the credit-rate testbench at both
periods and its failing copy, the bound assertions and their failing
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
It took 10.1 minutes on 8 threads from a clean clone of commit 8d4a1be with
an empty HOME (run C5).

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
final layout, the credit-rate testbench (which runs both periods itself),
the 256x128 check on the final netlist, DEF and GDS, the revision ties on
the synthesized and final netlists, the spare groups and their reach, the
group table of the integration notes, the register block's unit bench, the
clock gates' bound checks with their failing copies and the workload's gate
activity, and the metal-only change with its checks. After the sign-off
runs, power at idle is measured at both grades with each run's
parasitics. Each check is also shown failing on a bad input. Every stage is
redone when the content of its inputs changes. `build/` holds everything
that is built and is never committed.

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
