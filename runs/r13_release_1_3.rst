Release 1.3: spare cells and metal-only changes, layouts B0 to S3, runs P1 to P3, M0, SO11, SO12, M1 and RB3
============================================================================================================

Release 1.3 builds the base layers for metal-only changes with no change of
function (Frondelite-SF Specification, section 17): 57 spare cell groups
created after global placement, a metal-programmable revision byte in
``ID``, and a scripted metal-only change stage that sign-off's ``frozen``
check judges. Both grades are closed again on the new layout.

Layouts
-------

Each layout was built by ``make gds`` on 8 threads and judged on the flow's
own extraction (setup at SS, hold at FF, 1.0 GHz) before any sign-off run.

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Setup SS (ps)
     - Hold FF (ps)
     - core_clk skew SS (ps)
     - Result
   * - F13
     - release 1.2 (for comparison)
     - +16.7
     - +5.3
     - 38.0
     - released
   * - B0
     - revision wrapper only
     - +26.7
     - +11.8
     - 34.7
     - not kept: the floorplan sized the core from the new synthesis
       (24,294 um2 of cells against 24,259), and the die grew to
       319.14 x 161.73 um (51,615 um2)
   * - S1
     - groups, outline fixed at release 1.2's
     - +37.5
     - +6.0
     - 42.8
     - not kept: the clock-tree stage's repair swapped the 114 spare
       flip-flops to RVT (among 27,219 threshold swaps), and each group's
       tie net had the name of its tie-low cell, which sign-off's netlist
       reader refused
   * - S2
     - tie nets renamed ``spare_gNN_tie_net``
     - +37.5
     - +6.0
     - 42.8
     - not kept: the same figures as S1, spare flip-flops still RVT
   * - S3
     - spare flip-flops held after the tree is built
     - +29.7
     - +8.0
     - 41.4
     - released

The groups did not cost setup. S3's worst setup end is a serializer list
path (``list_busy[0]`` to ``list_head[6][3]``), as in layouts of release
1.2, and sign-off reads +39.4 ps at SS against release 1.2's +18.5 ps (run
P1). S3 was rebuilt once in a second build folder, with the same final DEF
byte for byte.

The skew over every ``core_clk`` sink rose from 38.0 to 41.4 ps at SS. The
latest sinks on S3 are header registers of serializer slots 26, 27, 46 and
57 at x 210 to 243 um, y 45 to 66 um, at the south-east end of the central
band beside the low replay macro; the earliest are RwD skid and checker
registers. The 114 spare flip-flops arrive within the spread (295.6 to
320.5 ps, against 294.5 to 338.0 ps for all sinks in the same session), so
none of them is an end of the skew: the rise comes from the tree built over
the changed placement. It stays far inside the 80 ps limit, and setup and
hold both improved.

Partial runs on S3
------------------

P1 was ``signoff run signoff/frondelite_sf_1ghz.toml --only
slack,clocks,electrical`` (clocks stopped unfinished, to free the machine
for SO11): slack and electrical passed. The slack of each mode and corner at
1.0 GHz (ps):

.. list-table::
   :header-rows: 1

   * - Check
     - SS
     - TT
     - FF
   * - Setup, func
     - +39.4
     - +166.6
     - +228.2
   * - Setup, shift
     - +212.2
     - +464.5
     - +607.8
   * - Hold, func and shift
     - +26.5
     - +20.2
     - +7.9

P2 was ``--only structure,crossings,constrained`` of the same configuration
(constrained stopped unfinished with P1): structure (7 of 7) and crossings
(8 of 8) passed with the spare groups and no entry for them. P3 was ``make
early``, ``signoff run --early`` of both grades on the placed DEF with the
groups: lock, placement, exceptions, constrained (19 of 19) and sdc (23 of
23) passed at both grades. Sign-off thus takes the spares without an entry,
as its guide says.

``make function`` on the new RTL (1.0 GHz grade) passed lock, design, bench
(16 of 16), coverage (100% lines, 99.5% branches, no exclusion needed) and
mutants (29 of 30, 20 of 20; the survivor is the one answered in the
testbench survivors' list). The equivalence proof of the placed S3 netlist,
with the groups, against the RTL passed.

M0: the revision change on S3
-----------------------------

``make metal-checks`` in the working checkout ran ``metal/revision_02.tcl``
on a copy of S3's final database. The stage moved the load of bit 0
(``_083018_/A``) to its tie-low cell and the two loads of bit 1
(``_083024_/A2``, ``A3``) to its tie-high cell, rerouted the 4 tie nets of
the two bits in 6 s with 0 router violations, kept all 704,238 instances
with their masters, places and orientations, and took 15 s with its
extraction. Setup and hold in the flow's extraction were unchanged (+29.7
ps at SS, +8.0 ps at FF). The changed netlist gave revision 0x02 in the
revision-tie check, every spare group stayed whole, and the gate-level
read of ``ID`` gave 0x46534602 on it and 0x46534601 on the base netlist;
the base read told to expect 0x46534602 failed, as it must.

``make metal-signoff`` then ran the configuration ``frondelite_sf_metal``
with its 15 checks (35 minutes on 4 threads): frozen, equiv, rtl,
structure, crossings, placement, routing, lvs, drc, parasitics, corners,
slack and electrical passed, antenna was not applicable (the kit has no
antenna rules), and faults stopped with an error, since a fault with only a
build needs a name. With the name added, a faults-only run (27 minutes)
caught both faults for the reasons they were planted for:

::

   pass moved_cell caught by frozen:base_layers: 2 changes:
        u_csr.u_metal_id.g_bit[2].u_tie_low (TIELOx1_ASAP7_75t_R gone from
        40.392 111.78 MY), ... (new at 40.446 111.78 MY)
   pass metal_described_as_revision_01 caught by rtl:registers: 2 of 22640
        registers' next states differ from the RTL: u_csr.read_data[0],
        u_csr.read_data[1]

M0 was split over two runs; the release's metal-only run M1 below runs all
15 checks at once.

RB3: release 1.2 from its commit
--------------------------------

``make gds`` on 8 threads from a clean checkout of 5eaad15 (release 1.2)
rebuilt layout F13 from synthesis in 2.5 minutes, with a final DEF equal
byte for byte to SO9's (SHA-256 fe0b800b...).

SO11: whole run with the record
-------------------------------

SO11 was ``make signoff RECORD=1`` on 8 threads from a clean checkout of
commit 0eab546. It rebuilt every stage from synthesis to GDS (layout S3,
the same final DEF as the working build), ran the project's checks, the
period-dependent ones at both grades, and signed off both configurations in
127 minutes, on a machine that ran the metal-only fault run M0 beside it
for the first half hour:

::

   SIGNOFF PASS frondelite_sf: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record
   figures: synth_cells=67697 die_area_um2=51441 power_mw=99.585
            setup_slack_ns=0.15038 hold_slack_ns=0.007924 bench_write_gbps=57.61
   SIGNOFF PASS frondelite_sf_1ghz: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record
   figures: synth_cells=67697 die_area_um2=51441 power_mw=110.3
            setup_slack_ns=0.039377 hold_slack_ns=0.007924 bench_write_gbps=64

Every project check passed at both grades, the new ones included
(revision ties after synthesis and on the final layout, spare groups and
the 30 um reach, the group table against the integration notes, each with
its failing case). The figures of both configurations were written to
``runs/signoff.csv``.

Before and after
----------------

The main figures of release 1.2 (run SO9, layout F13) and release 1.3 (run
SO11, layout S3) are listed in the table below. Slack is in ps; the own
checks are ``make check-clock-skew`` and ``make check-port-skew``.

.. list-table::
   :header-rows: 1

   * - Item
     - 1.2, 900 MHz
     - 1.3, 900 MHz
     - 1.2, 1.0 GHz
     - 1.3, 1.0 GHz
   * - Setup, func (SS / TT / FF)
     - 129.5 / 262.3 / 337.8
     - 150.4 / 277.6 / 339.2
     - 18.5 / 151.3 / 226.8
     - 39.4 / 166.6 / 228.2
   * - Setup, shift (SS / TT / FF)
     - 387.4 / 635.3 / 771.5
     - 323.2 / 575.5 / 718.8
     - 276.4 / 524.3 / 660.5
     - 212.2 / 464.5 / 607.8
   * - TNS, every mode and corner
     - 0
     - 0
     - 0
     - 0
   * - Hold, func and shift (SS / TT / FF)
     - 32.5 / 17.7 / 6.0
     - 26.5 / 20.2 / 7.9
     - the same as 900 MHz
     - the same as 900 MHz
   * - core_clk skew over every sink (SS / TT / FF, own check; sign-off)
     - 38.0 / 29.4 / 28.0; 30.2
     - 41.4 / 35.1 / 35.4; 37.6 (22,705 sinks, 114 spare)
     - same layout
     - same layout
   * - Port-register skew (SS / FF own check; sign-off at SS)
     - 24.5 / 21.1; 13.3
     - 32.3 / 28.6; 15.5
     - same layout
     - same layout
   * - Clock-pin slew at TT
     - 30.5
     - 32.0
     - same layout
     - same layout
   * - SLVT share of the final layout
     - 2.0% of 94,366 cells
     - 2.3% of 96,103 cells
     - same layout
     - same layout
   * - Synthesized cells, registers
     - 67,069, 22,640
     - 67,697, 22,640
     - same
     - same
   * - Spare cells
     - none
     - 741 in 57 groups (83.1 um2), 114 flip-flops
     - same
     - same
   * - Cells without fill (flow), die
     - 101,344, 51,441 um2
     - 103,081, 51,441 um2
     - same
     - same
   * - Utilization at the floorplan
     - 53.08%
     - 53.15% (53.32% with the groups)
     - same
     - same
   * - Power on the workload at TT (mW)
     - 99.6
     - 99.6
     - 110.3
     - 110.3
   * - of it: clock tree, registers, other logic, leakage, SRAMs
     - 6.89, 16.46, 7.09, 2.36, 69.11
     - 7.00, 16.53, 6.94, 2.37, 69.11
     - 7.62, 18.17, 7.77, 2.36, 76.70
     - 7.75, 18.25, 7.60, 2.37, 76.70
   * - Static drop, VDD / VSS
     - 1.25% / 0.89%
     - 1.06% / 1.09%
     - 1.39% / 0.98%
     - 1.18% / 1.20%

Setup in ``func`` and hold at FF improved at both grades. The figures that
got worse, with their cause where it was found:

* core_clk skew, +3.4 ps at SS (own check): the latest sinks are header
  registers of serializer slots 26 and 56 at the south-east end of the
  central band. Slot 26's clock gate stands at (87.8, 69.7) um, some 140 um
  west of its registers at x 210 to 243 um, so its gated subtree runs three
  buffer levels across the band (gate at 195.8 ps, leaf at 319.7 ps at SS
  with derates). The spare flip-flops are not ends of the skew (295.6 to
  320.5 ps, inside the range). The rise comes from the tree built over the
  changed placement, not from the groups' sinks themselves.
* Port-register skew, +7.8 ps at SS (own check), +2.2 ps in sign-off: the
  west side now spans 294.5 to 326.9 ps; its latest port registers are RwD
  skid registers in the same late region of the central band. The limit is
  80 ps (sign-off's 50 ps at 1.0 GHz); the port paths keep their slack
  (west ports +31.2 ps at 1.0 GHz in the flow's extraction).
* Setup in ``shift``, 64 ps less at SS at both grades: the worst ``shift``
  path on S3 is the register port's read path from ``u_csr.access_addr[4]``
  to ``u_csr.read_data[9]``, whose multiplexer synthesis built anew with the
  eight revision nets as signals. Release 1.2's worst ``shift`` path was not
  kept, so the comparison of the two paths was not made. ``shift`` keeps
  more than 200 ps.
* Static drop on VSS, +0.20 points at 900 MHz: the worst point is the same
  as in release 1.2, a buffer at (218.2, 9.2) um in the bank 7 tile channel,
  now at 7.66 mV against 6.24 mV. The cause was not analysed; the drop
  stays under half of the 3% limit. VDD fell by 0.19 points.
* Hold at SS, 6.0 ps less (still +26.5 ps); hold at FF, which binds, rose.
* Clock power rose by 0.11 mW at 900 MHz and 0.13 mW at 1.0 GHz, about what
  the 114 spare flip-flops' clock pins and their leaf wires add.
* Synthesis gave 628 cells more (67,697 against 67,069) and 34 um2 more for
  the 16 tie cells: the whole netlist is mapped anew when the RTL changes,
  and the cell mix moved (SLVT 7.5% at synthesis against 6.2%).

TC1: path classes at 1.0 GHz
----------------------------

``make timing-classes-func-ss GRADE=1ghz`` with ``CLASS_SLACK=1000`` on S3
in the working build counted every end by path class; the worst setup slack
of each class, with the flow's own extraction, is the table of the
integration notes (section 10.3). The serializer (+29.7 ps) and the west
ports (+31.2 ps) are the only classes under 40 ps.

SO12: the release run
---------------------

SO12 was ``make signoff`` on 8 threads from a clean checkout of the release
commit 9a97a43, which adds to 0eab546 only documents, the name of one fault
of the metal-only configuration and SO11's record. It rebuilt S3 byte for
byte (the same final DEF as SO11), passed every project check at both
grades, and took 144 minutes, beside M1 and a CI run for most of
its first hour:

::

   SIGNOFF PASS frondelite_sf: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults
   SIGNOFF PASS frondelite_sf_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures matched the record in 20 of 20 items at 900 MHz and
20 of 20 items at 1.0 GHz.

M1: the metal-only change on the release layout
-----------------------------------------------

M1 was ``make metal`` in SO12's checkout, started once SO12 had built the
final layout (with that layout's files marked as made, so that the two
runs did not both rebuild the flow's input stamps), on 4 threads. The
change stage moved bit 0's load and bit 1's two loads, rerouted the 4 tie
nets in 5 s with 0 router violations, kept all 704,238 instances, and took
16 s with its extraction; setup and hold in the flow's extraction were
unchanged (+29.7 ps at SS, +8.0 ps at FF). The changed netlist gave
revision 0x02 in the revision-tie check, the spare groups stayed whole,
and the gate-level read of ``ID`` gave 0x46534602 on the changed netlist
and 0x46534601 on the base netlist, while the base read told to expect
0x46534602 failed. The sign-off run of ``frondelite_sf_metal`` took 70
minutes:

::

   SIGNOFF PARTIAL frondelite_sf_metal (not signed off): 14 passed; not
   applicable: antenna; not run: lock, design, bench, coverage, mutants,
   gatesim, size, macros, grid, power, ir, clocks, sdc, constrained,
   exceptions, rebuilt, levels, goals, record
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0
            nets_rerouted=4 setup_slack_ns=0.039377 hold_slack_ns=0.007924
   pass moved_cell caught by frozen:base_layers
   pass metal_described_as_revision_01 caught by rtl:registers: 2 of 22640
        registers' next states differ from the RTL: u_csr.read_data[0],
        u_csr.read_data[1]

Every check of the run passed: frozen (base layers, pins, outline), equiv
against the changed RTL's synthesis, rtl against the RTL at revision 0x02,
structure, crossings, placement, routing, lvs, drc, parasitics, corners,
slack (+39.4 ps setup at SS, +7.9 ps hold at FF, as the base layout) and
electrical, and both faults were caught for the reason they were planted
for. The verdict is PARTIAL because the run leaves out the bench, gate
simulation, coverage, mutants, power and drop by design (the locked
testbench reads revision 0x01, and SO12 covers those figures on the same
cells); antenna is not applicable, since the kit has no antenna rules.
The release keeps revision 0x01; the changed copy stays in SO12's build
folder.

What was not run
----------------

* A metal-only change that uses the spare cells (only the revision ties
  were reconnected); the flow supports it through ``metal_connect``.
* A sign-off run of the changed copy at the 900 MHz grade: the 1.0 GHz grade
  is at least as strict in every check that depends on the period.
* The credit-rate bench in sign-off's own bench check (it runs in
  ``make signoff``, CI and as sign-off's second mutant bench), as in
  release 1.2.
