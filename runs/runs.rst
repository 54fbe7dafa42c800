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

Hold is read at the slow corner with ideal clocks, so it is not the sign-off
hold figure. Overflow is the placer's final overflow; "n/a" marks runs whose
log was not kept. DRC is not run before routing. The cell count is the
logic cells of synthesis, macros aside.

One synthesis-only run, T16, set the tracker to 16 entries (75,398 cells,
25,338.5 um2 with macros). Two runs of ``signoff run --early``, E1 and E2,
decided the port budgets of the scan ports and the shift mode, which the
specification gives for the functional mode only.

The back end ran from the placed database of R7's RTL (commit 13de2ec) as
listed below. Slack is from the flow's own timing: setup at SS and hold at
FF, extracted parasitics from F2 on.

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

The remaining overflow is one track over the reduced global-route capacity at
a few edges, each with free real tracks.

2 Records
---------

.. toctree::

   r01_first_synthesis
   r06_first_placement
   r07_first_mutants
   r08_first_signoff
