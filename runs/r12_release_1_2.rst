Release 1.2: the 1.0 GHz speed grade, layouts A1 to F13 and H1, runs G1, SO8 to SO10, RB1 and RB2
=================================================================================================

Release 1.2 adds a 1.0 GHz speed grade to the 900 MHz grade of release 1.1,
with the same RTL, outline and routed layout (Frondelite-SF Specification,
section 16). The layout is built with the 1.0 GHz constraints and signed off
at both grades. No RTL changed: every path that missed at 1.0 GHz was closed
by the constraints, placement and the clock tree.

G1: release 1.1 at 1.0 GHz
--------------------------

Before any change, layout F6 of release 1.1 was timed by sign-off with the
1.0 GHz constraints (``signoff run signoff/frondelite_sf_1ghz.toml --only
slack,clocks,sdc`` on F6's final DEF). It missed at SS in the functional
mode only:

::

   FAIL  slack        41 of 42 items passed
         fail setup/func/SS: -0.025069 ns (at least 0), w_rwd_valid to
              u_egress.rwd_credit_count[2]$_DFFE_PP_/D; 46 of 47106 endpoints
              miss, by 0.3668 ns in all

The slack of each mode and corner is listed in the table below (ps).

.. list-table::
   :header-rows: 1

   * - Check
     - SS
     - TT
     - FF
   * - Setup, func
     - -25.1
     - +112.3
     - +183.6
   * - Setup, shift
     - +119.7
     - +428.0
     - +602.2
   * - Hold, func and shift
     - +21.9
     - +15.8
     - +9.5
   * - Output setup, func
     - +12.6
     - +163.5
     - +236.7

Sign-off's 46 failing ends fall into four of the path classes of the
specification (section 16.3). ``make timing-classes`` on the same DEF with
sign-off's SS parasitics counted 70 ends below zero, since its session reads
the worst path 4.4 ps more pessimistic than sign-off's. Its worst path of
each class is broken down below (ps), with the clock arrival at the launching
register (for an input, at the register that the port delay counts from)
and at the capturing one.

.. list-table::
   :header-rows: 1

   * - Class
     - Sign-off ends
     - Worst
     - Path (launch, input delay, cell, wire, capture)
   * - Egress credits
     - 14
     - -29.5
     - ``w_rwd_valid`` to ``rwd_credit_count[2]``: 241.6, 500.0, 432.7,
       27.4, 250.9
   * - Serializer
     - 20
     - -20.5
     - ``last_list[4]`` to ``list_head[9][5]``: 303.4, 0, 932.1, 10.1, 256.4
   * - West ports
     - 11
     - -22.1
     - ``w_rwd_data[279]`` to ``head_data[407]``: 241.6, 500.0, 403.0, 53.5,
       254.8
   * - Write-buffer merge
     - 1
     - -13.2
     - ``l3_set[6]`` to ``l4_hit[0]`` of bank 6: 299.9, 0, 910.9, 6.3, 252.8

The classes without a failing end came next, and ``make timing-classes``
with ``CLASS_SLACK=5000`` gave the worst path of every class at SS, listed
in the table below (ps). Launch and capture are the clock arrivals, and a
register-port path is bounded without its clock latency.

.. list-table::
   :header-rows: 1

   * - Class
     - Worst
     - Launch, cell, wire, capture
     - Path
   * - Tracker match
     - +6.8
     - 302.8, 869.5, 24.0, 258.3
     - ``state[8][1]`` to ``tracker_used[3]``
   * - Checker
     - +2.7
     - 165.4, 976.6, 53.4, 255.7
     - ``l4_hdr[8]`` to ``e5_alloc_line[39]``
   * - Lane arbitration
     - +27.8
     - 241.6, 751.2, 43.1, 145.1
     - tracker line to the BIRsp skid's clock-gate enable
   * - East ports
     - +54.9
     - 304.9, 419.3, 66.3, 260.0
     - core reset synchronizer to ``e_rwd_valid``
   * - Bank read
     - +78.5
     - 313.3, 817.0, 2.3, 254.4
     - way 1 of bank 2 to its L3 parity register
   * - Register port
     - +119.7
     - 0, 819.0, 21.9, 257.9
     - ``access_addr[5]`` to ``read_data[2]``

So the tracker match and the checker had less than 7 ps, and needed the
new layout not to lose any of it.

The credit path crossed 150 um of the die: the counters stood in the middle
of the central band, between the west handshake, the east credit pins and
the decision register that releases credits. The serializer and merge paths
are logic inside one tile, 910 to 930 ps of cells against the 919 ps that a
stage has at 1.0 GHz after uncertainty and derate, and the west data path
pays for its input buffering. The flow's own extraction read the same layout
at -39.8 ps (143 ends, TNS -2,318 ps), so the flow's miss started near
-40 ps, 15 ps beyond sign-off's. The flow's final stage had read +71.2 ps at
1.111 ns, which is -39.9 ps at 1.000 ns.

Attempts
--------

Each attempt was judged on the flow's extracted timing and the class counts,
and the ones that decided something were timed by sign-off. All are listed in
the table below (slack in ps, setup at SS and hold at FF).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Flow setup
     - Flow hold
     - Sign-off setup, 1.0 GHz
     - Sign-off hold
     - Result
   * - A1
     - 1.0 GHz constraints alone (commit c3ebfaf)
     - +18.2
     - +9.9
     - +40.0
     - +8.5
     - met; worst path still the credit counter
   * - A2
     - credit counters fenced into the west column (1c28f6d)
     - +18.2
     - +6.4
     - not run
     - not run
     - credit class +20.5 to +42.3; merge and serializer now worst
   * - F7
     - tree skew bound 25 ps (3083fa6)
     - +48.2
     - +5.8
     - +52.4
     - +6.2
     - met; electrical failed, ``e_bireq_valid`` had no port buffer
   * - F8
     - port nets held (def28d2)
     - +33.6
     - +6.1
     - +49.2
     - +8.3
     - met, electrical passed; west column's central band left empty
   * - F9
     - small fence for the counters (d43e5c8)
     - +23.0
     - +5.1
     - +25.8
     - +5.7
     - met; views check failed, one input's port buffer 188 um from its pin
   * - F10
     - port buffers held as well as their nets
     - +37.3
     - +6.1
     - not run
     - not run
     - the far buffer was held where it stood
   * - F11
     - a port buffer at the pin of every far input, buffers held
     - +16.7
     - +5.3
     - +18.5
     - +6.0
     - met; west data inputs worst, their buffers could not grow
   * - F12
     - the same, with only the nets held (eb860cc)
     - +26.9
     - +9.1
     - not run
     - not run
     - views check failed in SO8, two port models 17 and 19 ps off
   * - F13
     - F11's settings again (d321825)
     - +16.7
     - +5.3
     - +18.5
     - +6.0
     - met; release layout (SO9)
   * - H1
     - F13 with a hold margin of 22 ps in the global-route repair (a
       scratch copy of 22d3874, not committed)
     - +9.1
     - +5.1
     - not run
     - not run
     - not kept: 6,181 more cells, hold unchanged (see below)

The 1.0 GHz grade was met at the first attempt, by the constraints alone.
The later attempts took the worst classes at their cause. The fence put the
credit counters beside the Req and RwD valid pins, with the returned credits
still entering them in the cycle in which they arrive, so the credit loop
stays at 9 cycles. The skew bound took the tree from 40.3 to 35.6 ps of skew
at SS, because each port budget counts from the mean arrival at the port
registers. In F7 the placement's setup repair had taken out the input buffer
of ``e_bireq_valid``, and sign-off's electrical check failed:

::

   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 1 ports meet logic with no buffer or pad between: e_bireq_valid

The nets between the pins and their port buffers are now held, so a port
buffer can be sized but not taken out. F8's fence covered the whole west
column's part of the central band, and the placer kept every other cell out
of it, which the layout picture showed as an empty column and the ingress
logic pushed east. F9's fence is 5.40 x 2.16 um, sized for the 16 counter
registers at half their area, and the column is full again.

F9's views check failed at SS, where the model of ``w_rwd_data[458]`` stood
9.3 ps from flat timing in setup and 12.0 ps in hold, over the check's 8 ps.
Timing-driven placement had buffered that input itself and put the buffer
188 um from the pin, so a long wire stood ahead of any buffer. Holding the
port buffers (F10) froze that buffer where it stood. In F11 and F12 every
input whose only load stands more than 5 um from its pin gets a port buffer
at the pin (99 inputs), and no input net is now longer than 41 um, against
48 over 50 um in release 1.1. F11 held the buffers as well as their nets,
which kept the west data inputs' buffers at their smallest size and cost
10 ps of setup at SS, so F12 held the nets alone. In F12 repair moved and
grew the port buffers again, and the first whole run, SO8, stopped at the
views check of both grades:

::

   check_views: SS e_rwd_credit setup: model 232.1, flat 213.1 ps
   check_views: SS w_rwd_valid setup: model 165.8, flat 148.6 ps
   FAIL views at SS: 2 differences over 8.0 ps or missing ports and arcs

Both ports end at the RwD credit counter, and the models read them 17 and
19 ps optimistic. ``w_rwd_valid``'s buffer stood only 18.8 um from its pin,
so the cause was not found in a wire ahead of the buffer, and it stays
open. F12 was later rebuilt from eb860cc on 8 threads with the same flow
figures, and its 1.0 GHz views check at SS gave the same two differences
(17.2 and 19.0 ps). Two causes were ruled out there. Both ports' worst flat
paths end at ``u_egress.rwd_credit_count[5]``; a model that paired the
latest data arrival of one end with the latest required time of another
would be at most 6.9 ps optimistic, since no end of ``w_rwd_valid`` is
required later than ``u_ingress.u_rwd_skid.head_valid`` (1194.0 ps against
1187.1 ps at the counter). And the two paths meet at
a full adder whose carry output takes its worst slew from the
``e_rwd_credit`` input, but with that arc disabled ``w_rwd_valid``'s flat
slack stays at 35.2 ps. With the buffers held again (F13, the settings of F11), every port's
model is within 0.8 ps of flat timing at both grades, and F13 is the release
layout. SO8 was stopped there. The run on F11 had also shown that
the views check compared the arrival of an output's worst-hold path, which
for an output that two registers launch need not be its earliest
(``w_bisnp_valid``: 526.6 ps flat, 516.8 ps model, hold slack 223.1 and
222.9 ps). The check now takes each output's arrivals over its paths, and
its largest difference fell to 0.8 ps.

No RTL change was needed, because no path failed in a layout that was built
for 1.0 GHz. The setup slack of the layouts that met ranged from +18.5 to
+52.4 ps at SS, by placement alone, which is the spread to expect from one
change to the next.

SO9: whole run with the record
------------------------------

SO9 was ``make signoff RECORD=1`` on 8 threads from a clean checkout of
commit d321825. It rebuilt every stage from synthesis to GDS (layout F13),
ran the project's checks, the period-dependent ones at both grades, and
signed off both configurations in 98 minutes:

::

   SIGNOFF PASS frondelite_sf: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record
   figures: synth_cells=67069 die_area_um2=51441 power_mw=99.556
            setup_slack_ns=0.12945 hold_slack_ns=0.006039 bench_write_gbps=57.61
   SIGNOFF PASS frondelite_sf_1ghz: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record
   figures: synth_cells=67069 die_area_um2=51441 power_mw=110.26
            setup_slack_ns=0.018454 hold_slack_ns=0.006039 bench_write_gbps=64

Every project check passed at both grades. The figures of both
configurations were written to ``runs/signoff.csv``.

SO10: the release run
---------------------

SO10 was ``make signoff`` on 8 threads from a clean checkout of the release
commit 5eaad15, which adds to d321825 only documents, the layout picture
and SO9's record. It rebuilt F13 byte for byte (the same final DEF), passed
every project check at both grades, and took 99 minutes:

::

   SIGNOFF PASS frondelite_sf: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults
   SIGNOFF PASS frondelite_sf_1ghz: 29 passed; not applicable: frozen,
   antenna, rebuilt, levels, faults

Its figures matched the record in 20 of 20 items at 900 MHz and 20 of 20 at
1.0 GHz.

Before and after
----------------

The main figures of release 1.1 (run SO7, layout F6) and release 1.2 (run
SO9, layout F13) are listed in the table below. Slack is in ps, and the
release 1.1 figures at 1.0 GHz are those of run G1.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1, 900 MHz
     - Release 1.2, 900 MHz
     - Release 1.1, 1.0 GHz
     - Release 1.2, 1.0 GHz
   * - Setup, func (SS / TT / FF)
     - 85.9 / 223.3 / 294.6
     - 129.5 / 262.3 / 337.8
     - -25.1 / 112.3 / 183.6
     - 18.5 / 151.3 / 226.8
   * - Setup, shift (SS / TT / FF)
     - 230.7 / 539.0 / 713.2
     - 387.4 / 635.3 / 771.5
     - 119.7 / 428.0 / 602.2
     - 276.4 / 524.3 / 660.5
   * - TNS, func SS
     - 0
     - 0
     - -366.8
     - 0
   * - Hold, func and shift (SS / TT / FF)
     - 21.9 / 15.8 / 9.5
     - 32.5 / 17.7 / 6.0
     - 21.9 / 15.8 / 9.5
     - 32.5 / 17.7 / 6.0
   * - core_clk skew over every sink (SS / TT / FF, own check)
     - 33.2 / 24.4 / 22.7
     - 38.0 / 29.4 / 28.0
     - same layout
     - same layout
   * - Port-register skew (SS / FF own check; sign-off at SS)
     - 25.3 / 18.8; 13.0
     - 24.5 / 21.1; 13.3
     - same layout
     - 24.5 / 21.1; 13.3
   * - SLVT share of the final layout
     - not counted (5.3% placed)
     - 2.0% of 94,366 cells
     - same layout
     - same layout
   * - Synthesized cells, registers
     - 66,610, 22,640
     - 67,069, 22,640
     - same
     - same
   * - Routed cells without fill, die
     - 99,862, 51,441 um2
     - 101,344, 51,441 um2
     - same
     - same
   * - Power on the workload at TT (mW)
     - 99.2
     - 99.6
     - not run
     - 110.3
   * - Static drop, VDD / VSS
     - 1.23% / 0.88%
     - 1.25% / 0.89%
     - not run
     - 1.39% / 0.98%

The 900 MHz grade keeps every target. Its setup slack rises by 43.6 ps,
because the layout is closed at the shorter period. Hold at FF fell from
9.5 to 6.0 ps, on a scan path from an RwD skid register to a serializer
slot's scan input, and the skew over every sink rose by 4.8 ps at SS, where the way
macros' clock pins, hung on the register tree after it is built, are the
latest sinks. Neither follows from the faster grade: both come from a new
placement and tree, and both stay inside their limits (0 ps and 80 ps).
The synthesis at 1.000 ns gave 459 cells more (0.7%). Power and drop are
within 0.4% of release 1.1's.

Hold at FF
----------

The hold slack of the 900 MHz grade fell from +9.5 to +6.0 ps at FF, so
the ends under 25 ps at FF on layout F13 were listed from sign-off's FF
parasitics of SO10 (func constraints, one corner loaded). Below 10 ps all 7
are scan inputs, and below 15 ps 265 are scan inputs and 3 data inputs. The
worst runs from a register's QN straight into the next scan input, with the
two registers on different clock gates: the RwD skid's head register is
clocked at 161.2 ps and a serializer slot's header register at 193.2 ps. The
flow's repair had left every end at 14.1 ps or more after global routing,
and the worst end read 5.3 ps after detailed routing, as the gated
subtrees' arrivals moved (release 1.1's layout went from 14.4 to 10.0 ps).

H1 took F13's inputs with a hold margin of 22 ps in place of 15 in the
global-route repair. That repair reached 21.0 ps at FF, but the routed
layout read +5.1 ps at FF in the flow's final stage (F13: +5.3), with 6,181
more cells and setup at SS down from +16.7 to +9.1 ps, so an end that stood
at 21.0 ps or more before detailed routing fell to 5.1 ps after it. A margin ahead of
detailed routing does not reach these ends. A margin after it belongs to the
ECO stage, which repairs only ends that miss, with the constraints' 8 ps
hold uncertainty as the margin (release 1.1, ECO stage), so H1 was not kept
and the release layout stays F13. The reported +6.0 ps is after that 8 ps
of uncertainty.

Power and drop
--------------

Power was computed by sign-off at TT on the activity of the sustained
write-back workload on the final netlist, at each grade's own period. Its
parts are listed in the table below (mW). The SRAM figures rest on their
typical views and on the macro power that the limits add (16 x 1.2 and
2 x 2.0 mW at 900 MHz, 16 x 1.34 and 2 x 2.23 mW at 1.0 GHz), so they and
the drop are estimates.

.. list-table::
   :header-rows: 1

   * - Part
     - 900 MHz
     - 1.0 GHz
   * - SRAMs
     - 69.1
     - 76.7
   * - Clock tree
     - 6.9
     - 7.6
   * - Registers
     - 16.5
     - 18.2
   * - Other logic
     - 7.1
     - 7.8
   * - Total
     - 99.6
     - 110.3
   * - Of it leakage
     - 2.4
     - 2.4

Power rises by 10.8% at 1.0 GHz, close to the 11.1% of the clock, since the
workload does the same work in each cycle and leakage stays. The static drop
is 1.25% on VDD and 0.89% on VSS at 900 MHz, and 1.39% and 0.98% at 1.0 GHz,
against 3% per rail, both worst beside the clock buffer of a way macro of
bank 0 and a repair buffer at the south edge.

The earlier records gave 81.1 mW for the 32-entry layout (SO1 and SO2) and
102.5 mW for the 16-entry one (SO3). They were not measured alike. Neither
SO1 nor SO2 gave a power figure: SO1's power check stopped when the workload
failed on its netlist, and SO2 ran without it. The 81.1 mW is the sum of
the per-instance power file of a whole run of SO2's layout that never
finished, and that file holds the SRAMs' Liberty power alone. Sign-off's
report adds the macro power of the limits (23.2 mW at 900 MHz), so SO3's
report gave 102.5 mW while the same file of SO3 sums to 79.3 mW. Counted
alike, the 32-entry layout drew 81.1 mW against 79.3 mW at 16 entries, or
104.3 against 102.5 mW with the macro power of the limits, and the smaller
design drew 1.8 mW less, all in its standard cells. The unfinished run's
own report was never written, so the figure that it would have printed is
not known.

Rebuilds of releases 1.0 and 1.1
--------------------------------

RB1 and RB2 were ``make gds`` on 8 threads from clean checkouts of release
1.0 (195245e) and release 1.1 (6f2d463), followed by ``signoff run
signoff/frondelite_sf.toml --only slack`` on each.

.. list-table::
   :header-rows: 1

   * - Run
     - Release, commit
     - Flow time
     - Synthesized, routed cells
     - Sign-off setup / hold (ps)
     - Release run's figures
   * - RB1
     - 1.0, 195245e
     - 2 min 33 s
     - 75,422, 110,819
     - +84.1 / +7.5
     - SO5: +84.1 / +7.5
   * - RB2
     - 1.1, 6f2d463
     - 2 min 6 s
     - 66,610, 99,862
     - +85.9 / +9.5
     - SO7: +85.9 / +9.5

RB2's final DEF and netlist are byte for byte those of SO7; its GDS differs
only in the date fields of its library and structure records. SO5's layout
was not kept, so RB1 is compared by its figures. A whole sign-off run of
either commit now stops at the lock check, which reads the locked limits of
release 1.2 (on RB2: "2 of 21 locked files are missing or changed:
signoff/frondelite_sf.limits.toml, signoff/frondelite_sf_1ghz.limits.toml").

What was not run
----------------

Sign-off's antenna, frozen, rebuilt, levels and faults checks have nothing
to judge in this block, as in release 1.1. Setup slack varied by some 35 ps
between the layouts of this release by placement alone, so the margin of
the next layout built from changed inputs may differ by as much. The cause
of the 17 and 19 ps model differences of layout F12 was not found.
