S16, P16, F5 and SO3: tracker at 16 entries, new power grid, chain ends
=======================================================================

The tracker depth moved from 32 to 16 entries (commit 8895b2d), the
accepted depth whose synthesis comes nearest the planned size. The netlist
was synthesized again (S16), placed with a new power grid and a new scan
chain order (P16), taken through the back end to layout F5, and checked by
a partial sign-off run, SO3. Each change below was made at its cause; no
item was waived.

Synthesis and outline
---------------------

S16 gave 75,422 logic cells, 24,576 of them registers, and 25,339.3 um2
with the macros, against 85,541 cells at 32 entries. The floorplan's outline
follows from the netlist at 53% (Frondelite-SF Specification, section 15.2).

.. list-table::
   :header-rows: 1

   * - Figure
     - 32 entries (F4)
     - 16 entries (F5)
   * - Synthesized cells
     - 85,541
     - 75,422
   * - Core (um)
     - 329.40 x 164.70
     - 321.84 x 160.92
   * - Die (um2)
     - 56,405
     - 53,895 (goal 55,000)
   * - West column (um)
     - 56.4
     - 48.8
   * - Routed cells without fill
     - 124,285
     - 110,819

Power grid
----------

SO1 and SO2 left two faults in the grid. The drc check found 114 markers of
M6.W.2 and 10 of V7.M7.EN.1, and the static drop on ``VDD`` was 3.76%
against the specification's 3%:

::

   fail rule/M6.W.2: 114 of 'Max. vertical width of M6 : 640nm'
   fail rule/V7.M7.EN.1: 10 of 'Min. enclosure of V7 by M7 on at least two opposite sides'
   drop/VDD 3.76 % (26.3 mV) at (232.8, 4.59)

The M5-to-M8 via stacks drew their M6 and M7 pads as large as the crossing,
0.12 x 1.6 um, which is 1.6 um tall on M6. The stacks at the west end of the
M8 straps, which stopped at 10.2 um, overhung the strap's end and lost their
V7 enclosure. The worst drop was in a bank tile's channel at the south edge,
whose rows were fed by a single 0.12 um M5 strap (3.9 ohm/um) from the first
M8 ``VDD`` strap 13.5 um above.

The fix is in the design of the grid, not in its widths. The stacks now have
at most four rows of cuts, so every M6 and M7 pad is 0.288 um tall. M8 and M9
run out to the die's edges, so no stack sits at a strap's end. The M5 pitch
is halved to 5.4 um and the M8 and M9 pitches to 10.8 um for each net, so no
point is more than 5.4 um of M5 from an M8 strap. The derivation from the
currents is in section 15.6 of the specification.

.. list-table::
   :header-rows: 1

   * - Item
     - SO1/SO2 (F2, F4)
     - SO3 (F5)
   * - M6.W.2 markers
     - 114
     - 0
   * - V7.M7.EN.1 markers
     - 10
     - 0
   * - Static drop, VDD
     - 3.76% (26.3 mV)
     - 1.23% (8.61 mV) at (218.27, 4.59)
   * - Static drop, VSS
     - 1.71% (11.96 mV, SO1)
     - 0.80% (5.62 mV)
   * - Power at TT, workload
     - 81.1 mW (32 entries)
     - 102.5 mW, of which macros 69.1 mW

The drc check ran on 113 of the die's 561 windows, as it does for a die of
this size, and found 64,666 markers in the rules that stock blocks also
break, which it does not judge.

Scan chain ends
---------------

The four-state run on the routed netlist found ``scan_out[1]`` to
``scan_out[7]`` unknown after reset in the functional mode, because chains 1
to 7 ended on data registers, which have no reset. The stitcher now traces
the reset nets from the reset synchronizers through buffers, inverters and
the gates that merge ``test_mode``, and ends each chain on its last register
whose D pin has the reset within three gate levels. Chain 0's stripe, the
west end of the placement, held only data registers, so it takes the
nearest register with a reset from chain 1, 19.5 um from its end. The
four-state run now passes on the placed and the routed netlists, and the
scan shift passes on all 8 chains of the routed netlist.

Registers against the RTL
-------------------------

SO1 left 238 bank ``entry_code`` registers undecided. On S16 the rtl check
passes: every register is decided. Its note says that 98 of 76,411 compare
points, the L3 syndrome and parity registers of the 16 ways, rest on 20,000
random cycles and not on a proof. Each is an XOR of up to 64 macro output
bits that synthesis restructured, and the check's SAT step stops at its
conflict limit on them. The placed netlist, which holds the same logic, is
proved equivalent to the RTL in full by the equivalence run in CI.

Back end of F5
--------------

The flow's own timing after each stage is given in the table below (setup at
SS, hold at FF; placement with ideal clocks at SS).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Other
   * - Placement, after repair
     - +48.6
     - +24.4 (SS, ideal)
     - overflow 0.098
   * - Clock tree, after repair
     - +28.8
     - +15.0
     -
   * - Global route, after repair
     - +41.1
     - +14.6
     -
   * - Detailed route
     -
     -
     - 0 router violations
   * - ECO
     - +71.1
     - +9.2
     - nothing left to change
   * - Final, extracted
     - +71.1
     - +9.2
     - 110,819 cells, 58% utilization

Not run in SO3: the checks other than rtl, power, ir and drc. Those come from
the whole run that follows.
