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

![Layout of frondelite_sf, release 1.3](doc/figures/frondelite_sf_routed.png)

The picture shows the final layout S3 of release 1.3 (`make picture`, run
SO11) as placement density, without its wiring: four bank tiles of two way
macros and a replay macro in each of the north and south bands, the lane in
the central band, the link layer's pins on the west edge, the memory
controller's on the east edge, and the register port and scan pins on the
north edge. [doc/figures/frondelite_sf_spares.png](doc/figures/frondelite_sf_spares.png)
marks the 57 spare groups on the same layout.

## Status

The block is signed off at both grades. Release 1.3 is commit 9a97a43
(local tag `release-1.3`). `make signoff RECORD=1` from a clean checkout of
commit 0eab546 (run SO11, 127 minutes on 8 threads) rebuilt layout S3 from
synthesis to GDS, passed every project check at both grades, and gave
SIGNOFF PASS for `frondelite_sf` and for `frondelite_sf_1ghz`, each with 28
checks passed and 6 not applicable (frozen, antenna, rebuilt, levels,
faults, record); it wrote the record in [runs/signoff.csv](runs/signoff.csv).
The release commit adds to 0eab546 only documents, one sign-off setting of
the metal-only configuration (a fault's name) and that record. `make
signoff` from a clean checkout of the release commit (run SO12, 144
minutes on 8 threads) rebuilt the same layout, byte for byte, passed every
project check at both grades, and gave SIGNOFF PASS for both
configurations, with 29 checks passed and 5 not applicable (frozen,
antenna, rebuilt, levels, faults), its figures matching the record in 20
of 20 items at 900 MHz and 20 of 20 items at 1.0 GHz. `make metal` in the same
checkout (run M1) changed the revision to 0x02 on a copy of that layout:
4 nets rerouted, no cell added, moved or changed, 0 router violations, and
`frondelite_sf_metal` gave SIGNOFF PARTIAL with all 14 of its run checks
passed (antenna not applicable) and both faults caught; the run leaves
out the bench, gate simulation, coverage, mutants, power and drop by
design, because the locked testbench reads revision 0x01 and SO12 covers
them on the same cells. The gate-level read of `ID` gave 0x46534602 on the
changed netlist and 0x46534601 on the base one. Nothing is open:
[signoff/pending](signoff/pending) is empty. Later commits change only
documents.

Release 1.3 builds the base layers for metal-only changes, with no change
of function (Frondelite-SF Specification, section 17). It differs from
release 1.2 in the following:

* The low byte of `ID` (the revision, 0x01) is driven by 16 tie cells in
  the wrapper `fsf_metal_id` inside `fsf_csr`, a tie-high and a tie-low for
  each bit, with the bit's net on one of them. Synthesis keeps all 16 and
  the 8 bit nets into the read multiplexer; `make check-metal-id` counts
  them after synthesis and on the final layout. This is the one RTL change
  since the freeze; `ID` still reads 0x46534601 and the locked testbench
  passes as it stands at both grades.
* 57 spare groups of 13 LVT cells (two NAND2, two NOR2, two inverters,
  AOI22, XOR2, BUFx4, two SDFHx1, tie-high, tie-low) are created after
  global placement on a regular grid over the standard-cell regions: 741
  cells, 83.1 um2. Every standard cell stands within 27.1 um of a whole
  group (`make check-spares`, limit 30 um). The outline is fixed at release
  1.2's; the utilization is 53.15% at the floorplan and 53.32% with the
  groups.
* `make metal` runs a change script of `metal/` on a copy of the final
  database and signs off the changed copy with
  `signoff/frondelite_sf_metal.toml` at the 1.0 GHz grade (SIGNOFF PARTIAL
  by design: the bench, gate simulation, coverage, mutants, power and drop
  are left to the base run, since the locked testbench reads revision 0x01).
  The first change, `metal/revision_02.tcl`, sets the revision to 0x02.
* Review findings MO-1 to MO-5 are in
  [doc/design_review.rst](doc/design_review.rst), and the integration notes
  have a section on metal-only changes with the group table and the worst
  setup slack of each path class at 1.0 GHz.

Release 1.2 remains commit 5eaad15 (runs SO9 and SO10, layout F13), release
1.1 commit 6f2d463 (run SO7, layout F6) and release 1.0 commit 195245e (run
SO5, layout F5). `make gds` on 8 threads from a clean checkout of 5eaad15
(run RB3) rebuilt F13 in 2.5 minutes with a final DEF equal to SO9's; RB1
and RB2 did the same for releases 1.0 and 1.1. A whole sign-off run of an
older commit stops at its lock check, since the locked files are those of
release 1.3. The runs of release 1.3 are recorded in
[runs/r13_release_1_3.rst](runs/r13_release_1_3.rst).

Figures that rest on the SRAMs' typical-only views (the SRAM paths, the macro
power and the drop that follows from it) are estimates.

The table below gives each target of the specification at both grades
against the figure measured on release 1.3 (layout S3), with the run that
made it. Where one figure is given, it holds at both grades.

| Target | Specification | 900 MHz | 1.0 GHz | Run |
|---|---|---|---|---|
| core_clk setup, func and shift, SS/TT/FF | WNS >= 0 at 1.111 / 1.000 ns | +150.4 ps | +39.4 ps | SO11 |
| Worst setup path | | func, SS, serializer list (`list_busy[0]` to `list_head[6][3]`) | the same | SO11, make timing-classes |
| Hold, func and shift, SS/TT/FF | >= 0 | +7.9 ps (FF) | the same | SO11 |
| Port budgets (west 500 ps, east 390 ps, register port 4 ns) | met | met in every mode and corner | met in every mode and corner | SO11 |
| Register-port crossing and raw resets | <= one core_clk period | 1.111 ns bound | 1.000 ns bound | SO11 |
| Clock skew over every sink, spare flip-flops included | <= 80 ps | core_clk 41.4 ps at SS, 35.1 at TT, 35.4 at FF (own check, 22,705 sinks); 37.6 ps in sign-off; reg_clk 1.3 ps | the same | SO11 |
| West-east port-register skew | <= 80 ps | 32.3 ps at SS, 28.6 ps at FF (own check); 15.5 ps in sign-off | the same | SO11 |
| Clock-pin slew | <= 60 ps | 32.0 ps at TT, 0 of 22,754 pins over | the same | SO11 |
| West-to-east latency, hits and misses | exactly 7 cycles | 7 and 7 on every sample (7.78 ns) | 7 and 7 (7.00 ns) | SO11, test=latency |
| BI request to BISnp | <= 6 cycles | 4 | 4 | SO11, test=latency |
| Sustained write throughput | >= 57.6 / 64.0 GB/s | 57.61 GB/s | 64.00 GB/s | SO11, test=workload |
| Full rate on 12 credits per class | full rate | 2,000 messages in 2,000 cycles | 2,000 in 2,000 | SO11, credit-rate |
| Static IR drop per rail | <= 3% | 1.06% on VDD, 1.09% on VSS (estimate) | 1.18%, 1.20% (estimate) | SO11 |
| Power at TT, workload | computed | 99.6 mW, 69.1 mW of it in the macros (estimate) | 110.3 mW, 76.7 mW in the macros (estimate) | SO11 |
| DRC, LVS, equivalence, crossings, electrical | clean | pass | pass | SO11 |
| Die area | <= 55,000 um2 | 51,441 um2 | the same | SO11 |
| Utilization | 53% at the floorplan | 53.15%, 53.32% with the spare groups | the same | floorplan check, SO11 |
| SLVT share | <= 35% of cells | 2.3% of the final layout's 96,103 cells | the same | check-slvt, SO11 |
| Cells | synthesized cells <= 150,000 | 67,697 synthesized; 96,103 placed cells, 741 of them spares | the same | SO11 |
| Spare groups | every cell within 30 um of a group | 57 groups, worst 27.1 um | the same | check-spares, SO11 |
| Mutants | 85% of 30, 70% of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | SO11 |
| Coverage | 90% lines and branches | 100% lines, 99.5% branches | the same | SO11 |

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
failing on a bad input), and `signoff run --early` of both grades on the
placed DEF, spare groups included. It took 16 minutes on 8 threads from a clean clone of commit 02e0150,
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
| `make picture` | redraws the layout picture above and the picture of the spare groups |
| `make check-metal-id` | the 16 revision ties and 8 bit nets after synthesis and on the final layout; `make check-metal-id-fails` shows it failing |
| `make check-spares` | every spare group whole and every cell within 30 um of one; `make check-spares-fails` shows it failing |
| `make spare-table` | the group table of [doc/integration.rst](doc/integration.rst), compared with the final DEF (`make spare-table-update` pastes it) |
| `make metal` | after `make signoff`, in the same checkout: the metal-only change `METAL_CHANGE` (default `metal/revision_02.tcl`) on a copy of the final database, its own checks, the gate-level read of `ID`, and the partial sign-off run of `signoff/frondelite_sf_metal.toml` (70 minutes on 4 threads in run M1; too long for CI) |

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
the group table of the integration notes. Each is also shown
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
