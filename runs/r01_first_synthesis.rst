R1 and T16: first synthesis and the tracker depth
=================================================

The first synthesis of the complete RTL at 1.111 ns gave 85,647 logic cells,
26,290 of them registers, against the plan's 50,000. The tracker depth is the
plan's area lever (16 to 40 entries), so a second synthesis, T16, was run with
16 entries.

.. list-table::
   :header-rows: 1

   * - Run
     - Tracker entries
     - Logic cells
     - Area with macros (um2)
   * - R1
     - 32
     - 85,647
     - 26,551.6
   * - T16
     - 16
     - 75,398
     - 25,338.5

Halving the tracker removes about 10,000 cells, so no depth in the accepted
range comes near 50,000. The registers of the serializer's 64 parked headers,
the seven data stages of 640 bits and the two-entry west skids account for
most of the difference, and the plan places all of them in flip-flops. The
tracker stays at 32 entries, which the back-invalidate rate needs, and the
outline is sized from the synthesized area: 53% of a core of
329.40 x 164.70 um (run R6).
