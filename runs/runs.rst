Frondelite-SF Runs
==================

1 Run table
-----------

Each run of the flow that reached a stage is listed in the table below. Slack
and TNS are at the slow corner (SS, 0.63 V, 100 C) in the functional mode,
with ideal clocks and wires estimated from placement, after the last repair
of the stage. Area is the standard-cell area at the floorplan with scan cells
counted (macros take 14,348 um2 more). The RTL of runs R1 to R6 was still
being written, so those runs name no commit; they are kept for the decisions
that they led to.

.. list-table::
   :header-rows: 1
   :widths: 6 14 14 9 9 8 9 8 10 13

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Cells
   * - R1
     - (none)
     - placement, no repair
     - -236
     - -1,477
     - 13.5
     - 0.098
     - not run
     - 14,441
     - 85,647
   * - R2
     - (none)
     - placement and repair
     - +30.4
     - 0
     - 23.9
     - n/a
     - not run
     - n/a
     - 85,834
   * - R3
     - (none)
     - placement and repair
     - +31.7
     - 0
     - 21.7
     - n/a
     - not run
     - n/a
     - 85,656
   * - R6
     - (none)
     - placement and repair
     - +38.3
     - 0
     - 23.1
     - 0.100
     - not run
     - 14,425
     - 85,675
   * - R7
     - fdd03aa
     - placement and repair (CI)
     - +38.6
     - 0
     - 21.6
     - n/a
     - not run
     - 14,427
     - 85,541
   * - P16
     - 60fb471
     - placement and repair, 16 entries
     - +48.6
     - 0
     - 24.4
     - 0.098
     - not run
     - 13,088
     - 75,422
   * - P16B
     - 357e17a
     - placement and repair, two-entry write buffer
     - +59.3
     - 0
     - 21.8
     - 0.098
     - not run
     - 11,842
     - 66,610

Hold is read at the slow corner with ideal clocks, so it is not the sign-off
hold figure. Overflow is the placer's final overflow; "n/a" marks runs whose
log was not kept. DRC is not run before routing. The cell count is the
logic cells of synthesis, macros aside.

One synthesis-only run, T16, set the tracker to 16 entries (75,398 cells,
25,338.5 um2 with macros). The depth was then set to 16 (commit 8895b2d), and
its synthesis S16 gave 75,422 cells and 25,339.3 um2 with macros; P16 and
the layout F5 are built from it. The write buffer of every bank was then cut
to two entries (commit 357e17a), and its synthesis S16B gave 66,610 cells and
24,234.7 um2 with macros; P16B and the layout F6 of release 1.1 are built
from it (record 11). Two runs of ``signoff run --early``, E1 and E2,
decided the port budgets of the scan ports and the shift mode, which the
specification gives for the functional mode only.

The back end ran from the placed database of R7's RTL (commit 13de2ec) up
to F4, from that of P16 for F5, and from that of P16B for F6, as listed
below. Slack is from the
flow's own timing: setup at SS and hold at FF, extracted parasitics from F2
on. Area is that of the cells and macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - C2
     - clock tree
     - +38.5
     - 0
     - +14.9
     - n/a
     - not run
     - 31,043
   * - G2
     - global route
     - +15.2
     - 0
     - +15.0
     - 27 edges
     - not run
     - 31,393
   * - D1, F2
     - detailed route, final
     - +18.6
     - 0
     - +6.8
     - 27 edges
     - 0 router, 125 deck (SO1)
     - 31,393
   * - F4
     - final after the fixes of record 4
     - +62.0
     - 0
     - +8.5
     - 24 edges
     - 0 router, 124 deck (SO2)
     - 31,423
   * - F5
     - final, 16 entries, new grid (commit 22a0140)
     - +71.1
     - 0
     - +9.2
     - n/a
     - 0 router, 0 deck (SO3)
     - 29,848
   * - F6
     - final, two-entry write buffer (commit 357e17a)
     - +71.2
     - 0
     - +10.0
     - 2 edges
     - 0 router, 0 deck (SO6)
     - 28,407
   * - A1
     - final, 1.0 GHz constraints (commit c3ebfaf)
     - +18.2
     - 0
     - +9.9
     - n/a
     - not run
     - 28,373
   * - A2
     - final, credit counters fenced (1c28f6d)
     - +18.2
     - 0
     - +6.4
     - n/a
     - not run
     - 28,471
   * - F7
     - final, tree skew bound 25 ps (3083fa6)
     - +48.2
     - 0
     - +5.8
     - n/a
     - not run
     - 28,568
   * - F8
     - final, port nets held (def28d2)
     - +33.6
     - 0
     - +6.1
     - n/a
     - not run
     - 28,454
   * - F9
     - final, small credit fence (d43e5c8)
     - +23.0
     - 0
     - +5.1
     - n/a
     - not run
     - 28,444
   * - F10
     - final, port buffers held
     - +37.3
     - 0
     - +6.1
     - n/a
     - not run
     - 28,486
   * - F11
     - final, port buffers at the pins, held
     - +16.7
     - 0
     - +5.3
     - n/a
     - not run
     - 28,516
   * - F12
     - final, only the port nets held (eb860cc)
     - +26.9
     - 0
     - +9.1
     - n/a
     - not run
     - 28,413
   * - F13
     - final, release 1.2 (d321825)
     - +16.7
     - 0
     - +5.3
     - 6 edges
     - 0 router (SO9)
     - 28,516
   * - H1
     - final, F13 with a 22 ps hold margin at global route (not kept)
     - +9.1
     - 0
     - +5.1
     - n/a
     - not run
     - 28,883
   * - B0
     - final, revision wrapper only, core sized from the netlist (not kept)
     - +26.7
     - 0
     - +11.8
     - 7 edges
     - not run
     - 28,488
   * - S1
     - final, 57 spare groups, outline fixed (not kept)
     - +37.5
     - 0
     - +6.0
     - n/a
     - not run
     - n/a
   * - S2
     - final, S1 with the tie nets renamed (not kept)
     - +37.5
     - 0
     - +6.0
     - n/a
     - not run
     - n/a
   * - S3
     - final, release 1.3 (0eab546)
     - +29.7
     - 0
     - +8.0
     - 13 edges
     - 0 router (SO11)
     - 28,647
   * - E1
     - S3 with the first version of the change, two tie-high cells taken
       (0561203, not kept)
     - +29.7
     - 0
     - +8.0
     - n/a
     - 0 router (change stage)
     - 28,647
   * - E2
     - S3 with the metal-only change of release 1.4
     - +29.7
     - 0
     - +8.0
     - n/a
     - 0 router (change stage)
     - 28,647
   * - N0
     - final, release 2.0 part 1 RTL (aaec89a), spare flip-flops swapped to
       RVT by placement repair (not kept)
     - +18.0
     - 0
     - +7.8
     - 15 edges
     - 0 router
     - 28,623
   * - N1
     - final, release 2.0 part 1 (3fcdbe1)
     - +19.8
     - 0
     - +11.4
     - 15 edges
     - 0 router
     - 28,568
   * - T1
     - final, N1's RTL with bank 0's way pair and L3 registers gated (trial,
       not kept)
     - +6.0
     - 0
     - +7.9
     - 15 edges
     - not run
     - 28,755
   * - N2
     - final, release 2.0 gated RTL (e0a1b62), ``core_rst_n`` without a port
       buffer (not kept)
     - +33.1
     - 0
     - +9.1
     - not recorded
     - not run
     - not recorded
   * - N3
     - final, release 2.0 (aeedeec, rebuilt by 89bbeda)
     - +29.3
     - 0
     - +10.9
     - 13 edges
     - 0 router
     - 28,561
   * - N4
     - final, release 2.0 with three RTL defects mended (0275ddc, rebuilt by
       26f5f59)
     - +38.7
     - 0
     - +11.4
     - 15 edges
     - 0 router
     - 28,450

A1 to F13 and H1 are the layouts of release 1.2, built with the 1.0 GHz
constraints, so their slack is at 1.000 ns (record 12); B0 to S3 are those
of release 1.3, built the same way (record 13), and E1 and E2 are S3 with
the metal-only change of release 1.4, timed the same way (record 14). N0 and
N1 are the layouts of release 2.0's first part, built the same way (record
20), and T1, N2 and N3 those of its second part (record 21). N4 is the
layout of the mended RTL, built the same way (record 22). F13 has
the settings of F11 and the same flow figures.

The remaining overflow is one track over the reduced global-route capacity at
a few edges, each with free real tracks.

The sign-off runs are listed in the table below. SO1 to SO3 are partial or
failing runs that decided fixes; SO4 is the first whole run that passed, and
its figures were the record of release 1.0. SO5 is the release run of
release 1.0. SO6 rebuilt the block with the two-entry write buffer and wrote
the record of release 1.1 in ``runs/signoff.csv``, and SO7 is the release
run of release 1.1. G1 timed release 1.1's layout at 1.0 GHz, and SO8 to
SO10 are the whole runs of release 1.2, each signing off both grades. RB1
and RB2 rebuilt releases 1.0 and 1.1 from their commits. P1 and M0 are
partial runs on layout S3 of release 1.3, RB3 rebuilt release 1.2, and
SO11 is the whole run that wrote the record of release 1.3, SO12 its
release run and M1 the metal-only change on the release layout. V1, B1
and G1 are partial runs of release 1.4's change, C1 and C2 its CI runs, and
SO13 the whole run of release 1.4 (base and change at both grades) that
wrote its record. P4 and P5 are the timing and electrical checks of layout
N1 of release 2.0's first part, P6 sign-off's proofs on it, B2 its
testbench runs, C3 and C4 its CI runs and SO14 its whole runs. P7 to P13,
GA1 and ID1 are the runs of release 2.0's power work: sign-off's power
check on N1, T1 and N2, the timing, electrical, power and goals checks of
N2 and N3, the gate assertions with the workload's activity, the project's
own idle power runs and the mutant draw of the new RTL (M5). SO15 is the
release run of release 2.0, which wrote its record, and C5 the CI run on
the commit that recorded it. B3, G2, TC2, C6, C7 and SO16 are the runs of
the RTL with three defects mended: the testbench and the gate simulation of
the mended RTL, the path classes of layout N4, its CI runs and the whole
runs of N4, which renewed the record. B4, B5, GA2, M6, SO17 and C8 are the
runs with the reworked locked replay cases: the testbench on the mended RTL
and on release 2.0's, the bound and gate checks, coverage and mutants, the
whole runs that signed N4 off, and CI.

.. list-table::
   :header-rows: 1

   * - Run
     - Layout, commit
     - Checks
     - Verdict
     - Record
   * - SO1
     - F2, 13de2ec
     - whole
     - FAIL, 17 checks passed
     - r08
   * - SO2
     - F4, 68d51ab
     - slack, equiv, lvs, electrical, drc
     - drc failed (grid)
     - r08
   * - SO3
     - F5, 22a0140
     - rtl, power, ir, drc
     - only the stale pending rows failed
     - r09
   * - SO4
     - F5, fee76b3 (clean checkout)
     - whole, with ``--record``
     - PASS
     - r10
   * - SO5
     - F5, 195245e (clean checkout, release 1.0)
     - whole, compared with the record
     - PASS
     - r10
   * - SO6
     - F6, 357e17a (clean checkout)
     - whole, with ``--record``
     - PASS; two project checks failed (four-state netlist, bank mapping)
     - r11
   * - SO7
     - F6, 6f2d463 (clean checkout, release 1.1)
     - whole, compared with the record
     - PASS
     - r11
   * - G1
     - F6 (release 1.1), at 1.0 GHz
     - slack, clocks, sdc
     - FAIL, setup -25.1 ps at SS
     - r12
   * - SO8
     - F12, 990373a (clean checkout)
     - whole, both grades, with ``--record``
     - stopped after the views check of both grades failed
     - r12
   * - SO9
     - F13, d321825 (clean checkout)
     - whole, both grades, with ``--record``
     - PASS at both grades
     - r12
   * - SO10
     - F13, 5eaad15 (clean checkout, release 1.2)
     - whole, both grades, compared with the record
     - PASS at both grades
     - r12
   * - RB1
     - F5, 195245e (clean checkout, release 1.0, rebuilt)
     - slack
     - PASS, +84.1 / +7.5 ps as in SO5
     - r12
   * - RB2
     - F6, 6f2d463 (clean checkout, release 1.1, rebuilt)
     - slack
     - PASS, +85.9 / +9.5 ps as in SO7, same DEF
     - r12
   * - P1
     - S3, working build of b99356d
     - slack, electrical (clocks stopped)
     - PASS, +39.4 / +7.9 ps at 1.0 GHz
     - r13
   * - TC1
     - S3, working build of b99356d
     - make timing-classes at 1.0 GHz, func, SS
     - every end by class, serializer worst at +29.7 ps
     - r13
   * - M0
     - S3's revision change, working build
     - ``frondelite_sf_metal``: 15 checks, then faults alone
     - all 15 passed over the two runs
     - r13
   * - RB3
     - F13, 5eaad15 (clean checkout, release 1.2, rebuilt)
     - make gds
     - same final DEF as SO9
     - r13
   * - SO11
     - S3, 0eab546 (clean checkout)
     - whole, both grades, with ``--record``
     - PASS at both grades
     - r13
   * - SO12
     - S3, 9a97a43 (clean checkout, release 1.3)
     - whole, both grades, compared with the record
     - PASS at both grades
     - r13
   * - M1
     - S3's revision change, SO12's checkout
     - ``frondelite_sf_metal``: 15 checks with the faults
     - PARTIAL by design, 14 passed, antenna not applicable
     - r13
   * - V1
     - E1, working build of 0561203
     - ``frondelite_sf_eco`` and ``_1ghz``: 23 layout, logic and timing
       checks, side by side
     - 900 MHz: 22 passed, antenna not applicable; 1.0 GHz: killed by the
       out-of-memory handler after 8 checks had passed
     - r14
   * - B1
     - patched copy, working build
     - ``frondelite_sf_eco_1ghz``: lock, design, bench, coverage, mutants
     - PASS, 16 of 16; 100% / 99.5%; 29 of 30, 20 of 20
     - r14
   * - C1
     - 23b18ff (clean clone, empty HOME)
     - ``.ci/run``
     - passed in 18.8 minutes
     - r14
   * - G1
     - E2, working build of 6063012
     - ``frondelite_sf_eco_1ghz``: gatesim
     - PASS, 24 of 24
     - r14
   * - C2
     - 127861e (clean clone, empty HOME)
     - ``.ci/run``
     - passed in 18.8 minutes
     - r14
   * - SO13
     - S3 and E2, 127861e (clean checkout, release 1.4)
     - whole, base and ECO at both grades, with ``--record``
     - PASS for frondelite_sf, frondelite_sf_1ghz and frondelite_sf_eco; frondelite_sf_eco_1ghz (by hand, same checkout) PASS, 30 passed
     - r14
   * - P4
     - N1, working build of 3fcdbe1
     - ``frondelite_sf``: slack, electrical
     - PARTIAL, 2 passed; setup +136.9 ps, hold +11.8 ps
     - r20
   * - P5
     - N1, working build of 3fcdbe1
     - ``frondelite_sf_1ghz``: slack, electrical
     - PARTIAL, 2 passed; setup +25.9 ps, hold +11.8 ps
     - r20
   * - P6
     - N1, working build of 3fcdbe1
     - ``frondelite_sf_1ghz``: equiv, rtl
     - PARTIAL, 2 passed
     - r20
   * - B2
     - bd45771, working build
     - both grades: lock, design, bench; 1.0 GHz: coverage, mutants
     - PASS, 16 of 16 at each grade; 100% / 99.5%; 29 of 30, 20 of 20
     - r20
   * - C3
     - bd45771 (clean clone, empty HOME)
     - ``.ci/run``
     - passed in 18.2 minutes
     - r20
   * - SO14
     - N1, fce13a3 (clean checkout)
     - whole, both grades, without ``--record``
     - FAIL for frondelite_sf and frondelite_sf_1ghz, 28 passed each; only ``record`` failed (wire length 2.9% under release 1.4's), now pending
     - r20
   * - C4
     - 569187f (clean clone, empty HOME)
     - ``.ci/run``
     - passed in 18.2 minutes
     - r20
   * - P7
     - N1, working build of a882d27
     - power, both grades
     - 99.82 / 110.56 mW, the before of the power work
     - r21
   * - P8
     - T1, trial copy (bank 0 gated)
     - power, both grades
     - 96.05 / 106.35 mW; bank 0's macro clock energy 2.42 to 0.45 mW per macro
     - r21
   * - P9
     - N2, working build of e0a1b62
     - power and goals, both grades
     - 55.40 / 61.09 mW; goals of bench and area not measured by the run
     - r21
   * - P10
     - N2, working build of e0a1b62
     - slack, electrical, clocks at 1.0 GHz
     - FAIL electrical: ``core_rst_n`` has no port buffer; slack 39 of 39; clocks stopped
     - r21
   * - P11
     - N2, working build of e0a1b62
     - slack, electrical, clocks at 900 MHz
     - stopped when N3 replaced N2
     - r21
   * - P12
     - N3, working build of aeedeec
     - slack, electrical, clocks, power, goals at 1.0 GHz
     - slack 39 of 39, electrical 13 of 13, clocks 16 of 16, 61.32 mW; setup +26.9 ps, hold +8.5 ps
     - r21
   * - P13
     - N3, working build of aeedeec
     - slack, electrical, clocks, power, goals at 900 MHz
     - slack 39 of 39, electrical 13 of 13, clocks 16 of 16, 55.60 mW; setup +137.9 ps, hold +8.5 ps
     - r21
   * - GA1
     - RTL of 7b76598
     - gate assertions, failing copies, workload activity (own)
     - 179 cases met, 18 failing copies caught (19 with S10's)
     - r21
   * - M5
     - RTL of 89bbeda
     - mutants and coverage at 1.0 GHz
     - PASS, 28 of 30 and 19 of 20; survivors S4, S9 and S10; 100% lines, 99.5% branches
     - r21
   * - SO15
     - N3, 89bbeda (clean checkout, release 2.0)
     - whole, both grades, with ``--record``, and the project's checks
     - PASS at both grades, 28 passed each; 55.60 / 61.32 mW, goals met; 2 h 21 min
     - r21
   * - C5
     - 8d4a1be (clean clone, empty HOME)
     - ``.ci/run``
     - passed in 10.1 minutes
     - r21
   * - ID1
     - E2, N1 and N3
     - idle power at both grades (own)
     - 82.89 / 91.95, 82.90 / 91.96 and 31.60 / 34.97 mW
     - r21
   * - B3
     - RTL of 0275ddc and f0497f2
     - lock, design and bench at 1.0 GHz; the new limits and unit bench cases
       on release 2.0's RTL and on the mended RTL
     - OPEN, 14 of 16 runs pass; review and models fail 4 locked cases; the
       11 new cases fail on release 2.0's RTL and pass
     - r22
   * - G2
     - N4 as built in the working tree (same DEF as SO16)
     - gatesim at 1.0 GHz
     - FAIL before the pending rows, 20 of 24 items; the review and models
       runs fail their listed cases on both netlists
     - r22
   * - TC2
     - N4, working build (same DEF as SO16)
     - make timing-classes at 1.0 GHz, func, SS
     - every end by class, west ports worst at +37.5 ps
     - r22
   * - C6
     - 3dbba41 (clean clone, empty HOME)
     - ``.ci/run``
     - passed in 11.7 minutes
     - r22
   * - C7
     - bcdc9f2 (clean clone, empty HOME)
     - ``.ci/run``
     - passed in 12.0 minutes
     - r22
   * - SO16
     - N4, 26f5f59 (clean checkout)
     - whole, both grades, with ``--record``, and the project's checks
     - OPEN at both grades, 24 passed each, bench, gatesim, coverage and
       mutants open; 55.72 / 61.44 mW; spare table of the notes failed,
       pasted after; 1 h 49 min
     - r22
   * - B4
     - RTL of a42f9bf (working tree)
     - lock, design and bench at both periods
     - PASS, 16 of 16 runs at each period
     - r23
   * - B5
     - release 2.0's RTL with a42f9bf's testbench
     - lock, design and bench at 1.0 GHz
     - FAIL, 13 of 16; the four reworked cases and the four replay cases of
       the limits run fail
     - r23
   * - GA2
     - RTL of a42f9bf (working tree)
     - bound assertions and gate checks (own)
     - 3 assertion runs and 5 gate runs with BENCH PASS, 179 gate checks met
     - r23
   * - M6
     - RTL of a42f9bf (working tree)
     - lock, design, bench, coverage and mutants at 1.0 GHz
     - PASS, 100% lines, 99.5% branches, 28 of 30 and 19 of 20; survivors
       S4, S9 and S10
     - r23
   * - SO17
     - N4, a42f9bf (clean checkout)
     - whole, both grades, with ``--record``, and the project's checks
     - PASS at both grades, 28 passed each; N4 rebuilt byte for byte;
       55.72 / 61.44 mW, goals met; 1 h 59 min
     - r23
   * - C8
     - 926082d (clean clone, empty HOME)
     - ``.ci/run``
     - passed in 15.2 minutes
     - r23
   * - T1
     - RTL of e03c653 (working tree)
     - make slot-threshold and slot-threshold-fails
     - BENCH PASS at 1.111 and 1.000 ns; the copy with fault F1 fails with
       53 parked
     - r24
   * - C9
     - e03c653 (clean clone, empty HOME)
     - ``.ci/run``
     - passed in 11.4 minutes
     - r24

2 Records
---------

.. toctree::

   r01_first_synthesis
   r06_first_placement
   r07_first_mutants
   r08_first_signoff
   r09_depth16_layout
   r10_whole_signoff
   r11_release_1_1
   r12_release_1_2
   r13_release_1_3
   r14_release_1_4
   r20_release_2_0_part_1
   r21_release_2_0_part_2
   r22_defect_repairs
   r23_n4_signoff
   r24_slot_threshold
