Release 1.1: two-entry write buffer, layout F6, runs SO6 and SO7
================================================================

Release 1.1 is the block's first ECO after release 1.0. It takes the open
findings of the review of release 1.0 to their cause: the write buffer is
sized to the two writes that its admission rule allows (Frondelite-SF Design
Review, T1 and section 6), the order of superseded replays has a test (F2),
the skew of every clock sink is measured, the ECO stage repairs only what
fails, and the hand-off constraints time each corner as sign-off does. The
block was then synthesized (S16B), laid out again (F6) and signed off.

Write buffer and synthesis
--------------------------

``make proof`` proves on one bank that no write arrives at a full buffer
(abc pdr, 0.3 s), and that the reservation count equals the bank's lookups
in L1 to E5 plus its buffered writes. ``make proof-fails`` sees the proof
fail at step 264 on a copy with one entry and at step 265 on a copy that
admits a fifth reservation. The buffer was cut to two entries, and the
synthesis of the same RTL otherwise gave the figures below.

.. list-table::
   :header-rows: 1

   * - Item
     - S16 (release 1.0)
     - S16B (release 1.1)
   * - Logic cells
     - 75,422
     - 66,610
   * - Registers
     - 24,576
     - 22,640
   * - Cell and macro area (um2)
     - 25,339.3
     - 24,234.7
   * - Cell area with scan cells at the floorplan (um2)
     - 13,087.9
     - 11,842.2
   * - SLVT share of synthesized cells
     - 4.5%
     - 4.0%
   * - Core at 53% (um)
     - 321.84 x 160.92 (52.97%)
     - 314.28 x 157.14 (53.03%)
   * - Die (um2)
     - 53,895
     - 51,441
   * - West column (um)
     - 48.8
     - 41.28

The 1,936 registers saved are 8 banks of 2 entries of 120 bits and their 2
valid bits.

ECO stage
---------

Before this release the ECO stage padded every end under a 15 ps margin once
any end missed hold. On a copy of the routed layout damaged to miss setup by
55.8 ps and hold by 2.1 ps at FF, it added 3,414 hold buffers. The stage now
gives each end that misses one delay cell, repairs setup and the electrical
limits with no margin and only when they miss, and stops with an error before
it would add more than 100 cells. The same damaged copy and the clean
release layout gave the figures below (slack in ps).

.. list-table::
   :header-rows: 1

   * - Measure
     - Damaged input
     - Old stage
     - New stage
     - Release layout through the new stage
   * - Setup at SS / FF
     - -55.8 / 286.9
     - 17.6 / 271.1
     - 18.2 / 286.9
     - 71.1 / 283.9 (unchanged)
   * - Hold at SS / FF
     - 24.7 / -2.1
     - 41.6 / 15.8
     - 24.7 / 8.5
     - 28.7 / 9.2 (unchanged)
   * - Cells added
     -
     - 3,414
     - 3
     - 0
   * - Cells resized
     -
     - 21
     - 4
     - 0
   * - Nets rerouted
     -
     - 14,934
     - 25
     - 0
   * - Router markers
     - 0
     - 0
     - 0
     - 0

The report lists the ends that missed (three setup ends of the tracker's
occupancy count and three hold ends on scan inputs of one serializer slot),
the three delay cells and the four threshold-voltage swaps. The clean layout
was passed on byte for byte. The path through the electrical-limit repair was
not exercised by either run.

Clock skew
----------

``make check-clock-skew`` reads the final layout with one mode and one
corner loaded and no derates, and takes every register and SRAM clock pin
of a clock as its sinks. On layout F5 of release 1.0 it measured 39.3 ps of
``core_clk`` skew at SS, 29.2 ps at TT and 24.4 ps at FF, from a register
of the egress to a way macro of bank 0. The final stage of release 1.0 had
printed 188.2 ps, which paired the early arrival at FF with the late arrival
at SS, derates included.

Hand-off constraints
--------------------

The hand-off constraints are now written once for each mode and corner. On
layout F5 their output delays read 3.6 to 26.0 ps pessimistic before the
credit of the clock path that an output's register shares with the
reference register was folded in. With it, all six files read back on the
flat layout within 0.01 ps of the project's constraints, and the Liberty
models stay within 7.0, 7.2 and 6.8 ps of flat timing at SS, TT and FF.

Layout F6
---------

F6 was built by the flow unchanged from P16B. The ECO stage found nothing to
repair and passed the routed layout on. The flow's final timing read +71.2 ps
of setup at SS and +10.0 ps of hold at FF, with 0 router markers and 99,862
cells without fill.

SO6: whole run with the record
------------------------------

SO6 was ``make signoff RECORD=1`` on 8 threads from a clean checkout of
commit 357e17a. It rebuilt every stage from synthesis to GDS and took 59
minutes. The sign-off run gave:

::

   SIGNOFF PASS frondelite_sf: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record
   figures: synth_cells=66610 die_area_um2=51441 power_mw=99.205
            setup_slack_ns=0.085931 hold_slack_ns=0.009465
            bench_write_gbps=57.61

Its 18 figures were written to ``runs/signoff.csv``. Two of the project's
own checks failed:

::

   four-state: scan_out[7] unknown at 5 edges, 1 at the end
   signoff: failed: [four-state-netlist SCAN_NETLIST=build/flow/final/frondelite_sf.v] [bank-mapping]

Chain 7 shifts on ``reg_clk``, and in F6 it ends on the second stage of the
register port's acknowledge synchronizer, which its synchronous reset
clears at the first ``reg_clk`` edge. The four-state run sampled every scan
output at ``core_clk`` edges from the first ``core_clk`` edge in reset, so it
read ``scan_out[7]`` unknown at the 5 ``core_clk`` edges before that
``reg_clk`` edge. The run now samples each scan output with the outputs of
its own clock (commit 4f93615), and the final netlist of F6 passes. The bank
mapping failed because its table still gave F5, and it was written again
from F6 (commit e260e53). Neither change alters the layout.

The main figures of release 1.0 (SO4 and SO5) and release 1.1 (SO6) are
listed in the table below.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0
     - Release 1.1
   * - Synthesized cells, registers
     - 75,422, 24,576
     - 66,610, 22,640
   * - Die (um2)
     - 53,895
     - 51,441
   * - Routed cells without fill
     - 110,819
     - 99,862
   * - Setup WNS, func (SS / TT / FF, ps)
     - 84.1 / 227.6 / 297.6
     - 85.9 / 223.3 / 294.6
   * - Hold, func (SS / TT / FF, ps)
     - 31.6 / 20.0 / 7.5
     - 21.9 / 15.8 / 9.5
   * - core_clk skew over every sink (SS / TT / FF, ps)
     - 39.3 / 29.2 / 24.4
     - 33.2 / 24.4 / 22.7
   * - Port-register skew in sign-off (SS, ps)
     - 13.5
     - 13.0
   * - Clock-pin slew at TT (ps)
     - 32.5
     - 32.9
   * - Static drop, VDD / VSS
     - 1.23% / 0.80%
     - 1.23% / 0.88%
   * - Power at TT (mW), of it in the macros
     - 102.5, 69.1
     - 99.2, 69.1
   * - drc markers beyond a stock block's
     - 0 (64,666 in stock classes)
     - 0 (59,899 in stock classes)
   * - Mutants
     - 28 of 30, 20 of 20
     - 29 of 30, 20 of 20

The worst setup and hold path of each mode and corner in SO6 are listed
below (slack in ps, with the path group).

::

   func  SS setup   85.9  core_clk    w_rwd_valid (input) -> u_egress.rwd_credit_count[2]
   func  SS hold    21.9  core_clk    u_checker.e5_hdr[71] -> u_checker.l2_hdr[65]
   func  TT setup  223.3  core_clk    w_rwd_data[296] (input) -> u_ingress.u_rwd_skid.head_data[424]
   func  TT hold    15.8  core_clk    u_checker.e5_hdr[71] -> u_checker.l2_hdr[65]
   func  FF setup  294.6  core_clk    w_rwd_data[296] (input) -> u_ingress.u_rwd_skid.head_data[424]
   func  FF hold     9.5  core_clk    u_ingress.u_rwd_skid.tail_data[515] -> u_checker.l2_hdr[17]
   shift SS setup  230.7  path delay  u_csr.access_addr[5] -> u_csr.read_data[2]
   shift SS hold    21.9  core_clk    u_checker.e5_hdr[71] -> u_checker.l2_hdr[65]
   shift TT setup  539.0  path delay  u_csr.access_addr[5] -> u_csr.read_data[2]
   shift TT hold    15.8  core_clk    u_checker.e5_hdr[71] -> u_checker.l2_hdr[65]
   shift FF setup  713.2  path delay  u_csr.access_addr[5] -> u_csr.read_data[2]
   shift FF hold     9.5  core_clk    u_ingress.u_rwd_skid.tail_data[515] -> u_checker.l2_hdr[17]

The slowest functional path now starts at the RwD valid input and ends on
the egress credit count. The tightest hold is between two lane registers at
FF, where no SRAM view is involved, so it is no longer an estimate.

SO6 ran the testbench of commit 357e17a, with 99.5% of lines and 96.3% of
branches. The final testbench (commit 3acae64) reaches 100% of lines (916)
and 99.5% of branches (405 of 407) in its own run of the coverage check,
FN2, and catches 29 of 30 and 20 of 20 mutants. The two branches left are
the saturation of the 32-bit event counters.

Not checked in SO6: antenna (ASAP7 has no antenna rules), faults (none
listed), and the drc deck on the windows that it does not draw (109 of 544
were checked).

SO7: release run
----------------

SO7 was ``make signoff`` on 8 threads from a clean checkout of commit
6f2d463, which holds the final testbench, the mended project checks and the
record of SO6. It rebuilt the same layout (the same final netlist as SO6),
passed every project check, and gave:

::

   SIGNOFF PASS frondelite_sf: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults
   PASS  record       20 of 20 items passed
   PASS  mutants      2 of 2 items passed   (29 of 30, 20 of 20)
   PASS  coverage     3 of 3 items passed   (100% lines, 99.509% branches)

Every recorded figure and every worst path above came out the same as in
SO6. The run took 54 minutes, while the CI run of the same commit took the
first 9 of them beside it. Commit 6f2d463 is release 1.1.
