Release 2.0, part 2: power recovery, layouts T1, N2 and N3, runs P7 to P13, GA1, ID1 and SO15
=============================================================================================

Part 2 of release 2.0 lowers the block's power by clock gating, with every
target of both grades held, lays the block out anew and releases it
(Frondelite-SF Specification, section 19). Layout N1 of part 1 is the
before; layout N3 is the after. The power goals are met with a wide
margin: 55.6 and 61.3 mW against 79.7 and 88.2 mW, and 22.9 and 25.2 mW in
the standard cells against 29.0 and 31.9 mW.

P7: where N1's power goes
-------------------------

``signoff run --only power`` ran on N1 at both grades (P7, into
``build/signoff/p7_900mhz`` and ``p7_1ghz``) and gave 99.82 and 110.56 mW,
as SO14 did. ``scripts/power_table.py`` sums its ``power/instances.tsv`` by
unit and cell class, counting the limits' fixed power of each macro so that
its total equals sign-off's ``power_mw``. The tables below give N1 beside
release 1.4's layout E2 (run SO13, ``eco_900mhz`` and the 1.0 GHz power run
beside it) and beside the final layout N3 (P12 and P13), in mW. The lane is
the lookup lane's stage registers and their gates, from ``l1_hdr`` and
``l1_data`` in the ingress to ``e5_hdr`` and ``e5_data`` in the checker; the
top level holds the port buffers, the repair and hold buffers and the cells
that synthesis left outside the units.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Unit (mW)
     - E2, 900 MHz
     - N1, 900 MHz
     - N3, 900 MHz
     - E2, 1.0 GHz
     - N1, 1.0 GHz
     - N3, 1.0 GHz
   * - Each bank (x8)
     - 8.21
     - 8.21
     - 3.63
     - 9.11
     - 9.11
     - 4.01
   * - Ingress
     - 1.31
     - 1.39
     - 1.44
     - 1.43
     - 1.52
     - 1.58
   * - Lane
     - 3.76
     - 3.71
     - 3.75
     - 4.12
     - 4.07
     - 4.11
   * - Tracker
     - 0.55
     - 0.54
     - 0.55
     - 0.61
     - 0.60
     - 0.61
   * - Checker
     - 1.11
     - 1.10
     - 1.10
     - 1.21
     - 1.20
     - 1.21
   * - Serializer
     - 10.82
     - 10.82
     - 5.97
     - 12.00
     - 12.00
     - 6.61
   * - Egress
     - 1.84
     - 1.84
     - 1.84
     - 2.04
     - 2.04
     - 2.04
   * - Register block
     - 0.59
     - 0.59
     - 0.12
     - 0.65
     - 0.66
     - 0.13
   * - Clock tree
     - 6.85
     - 7.06
     - 4.79
     - 7.58
     - 7.81
     - 5.29
   * - Spare groups
     - 0.13
     - 0.13
     - 0.13
     - 0.14
     - 0.14
     - 0.14
   * - Top level
     - 6.94
     - 6.96
     - 6.87
     - 7.60
     - 7.62
     - 7.52
   * - Total
     - 99.59
     - 99.82
     - 55.60
     - 110.30
     - 110.56
     - 61.32

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Cell class (mW)
     - E2, 900 MHz
     - N1, 900 MHz
     - N3, 900 MHz
     - E2, 1.0 GHz
     - N1, 1.0 GHz
     - N3, 1.0 GHz
   * - Macro clock energy
     - 43.57
     - 43.57
     - 7.13
     - 48.45
     - 48.45
     - 7.86
   * - Macro other (leakage, pins, fixed power)
     - 25.54
     - 25.54
     - 25.55
     - 28.24
     - 28.24
     - 28.25
   * - Clock tree buffers
     - 6.85
     - 7.06
     - 4.79
     - 7.58
     - 7.81
     - 5.29
   * - Clock gates
     - 0.15
     - 0.10
     - 0.21
     - 0.17
     - 0.11
     - 0.23
   * - Registers
     - 16.53
     - 16.60
     - 11.06
     - 18.25
     - 18.33
     - 12.17
   * - Other logic
     - 6.94
     - 6.96
     - 6.87
     - 7.60
     - 7.62
     - 7.52

Release 1.4's totals are 99.6 and 110.3 mW, 30.5 and 33.6 mW of it in the
standard cells. Each bank on N1 is 7.50 mW of macros at 900 MHz (two
macros at 2.42 mW of clock energy, 0.13 mW of leakage and the fixed
1.2 mW) and 0.71 mW of standard cells, nearly all of it the holding
registers and their clock.

GA1: the workload's activity, and the break-even
------------------------------------------------

``make gate-activity`` runs the workload (``+test=workload +seed=1``) with a
monitor bound into the RTL that counts, from the end of core reset, the
cycles in which each macro is read or written and each group of holding
registers loads (run GA1, 3,557 cycles at 1.0 GHz). Every bank gave the
same shares within 0.03 points:

::

   ACTIVITY g_bank[0].u_bank way0 accessed 17.15% open 17.15% of 3557 cycles
   ACTIVITY g_bank[0].u_bank way1 accessed 16.92% open 17.15% of 3557 cycles
   ACTIVITY g_bank[0].u_bank l2 flops 41 loads 9.73% of 3557 cycles
   ACTIVITY g_bank[0].u_bank l3 flops 149 loads 9.73% of 3557 cycles
   ACTIVITY g_bank[0].u_bank l4 flops 102 loads 9.73% of 3557 cycles
   ACTIVITY g_bank[0].u_bank drained flops 56 loads 0.22% of 3557 cycles
   ACTIVITY g_bank[0].u_bank entry0 flops 120 loads 0.45% of 3557 cycles
   ACTIVITY g_bank[0].u_bank entry1 flops 120 loads 0.22% of 3557 cycles
   ACTIVITY u_csr snapshot flops 224 loads 0.03% of 3557 cycles
   ACTIVITY u_csr ECC_CORRECTED flops 32 loads 0.00% of 3557 cycles
   ACTIVITY u_serializer replay_low accessed 0.00% open 0.00% of 3557 cycles

256 of each way pair's cycles are the initialization sweep (7.2 points),
and the rest are 346 lookups and 8 drains per bank. No request is parked in
the workload, so the replay macros are idle, and no counter event occurs.
The egress request header (128 flip-flops) and completion queue (496) load
only with a forwarded Req or a completion, which the workload's RwD stream
rarely brings.

At TT a closed ``ICGx1`` costs about 1.4 fJ per cycle and the clock pin of
an ``SDFHx1`` about 1.2 to 1.5 fJ (Frondelite-SF Specification, section
19.4), so a gate pays once it keeps the edges from two or three flip-flops
at the shares above. Every group of the plan passes that bar by a wide
margin, down to the 32-bit counters.

T1 and P8: one way pair and one group first
-------------------------------------------

Before gating everything, a copy of the tree gated only bank 0's way pair
(enable ``way0_ce | way1_ce``) and bank 0's L3 registers (149 flip-flops,
enable ``l2_valid``), through a parameter set for bank 0 alone. Layout T1
was built with the flow of N3 and timed by ``signoff run --only power`` at
both grades (P8). Sign-off's figure fell by 3.77 mW at 900 MHz
(99.82 to 96.05) and 4.21 mW at 1.0 GHz (110.56 to 106.35), and the
per-instance file showed where:

::

   g_bank[0].u_bank.u_way0.u_macro  fakeram_256x64  internal 0.446 mW   (N1: 2.421 mW)
   g_bank[1].u_bank.u_way0.u_macro  fakeram_256x64  internal 2.421 mW

The macro clock energy fell by 3.95 mW, the L3 group by 0.16 mW, and the
clock tree rose by 0.25 mW on a tree of 113,185 um of wire against N1's
92,404 um. Bank 0's macros were clocked in 18.4% of the workload's
cycles, the 17.2% of GA1 plus reset, in which the sweep holds the gate open.
Sign-off's figure moved exactly where the per-instance file said, so the
rest was gated.

The RTL, and what each gate saved
---------------------------------

Commit 7b76598 adds 66 gates (Frondelite-SF Specification, section 19.5):
a pair gate, three stage gates, a drained-copy gate and two slot gates in
each bank, a gate for each replay macro, and a gate for each counter and
one for the snapshots in the register block. The power of each gated group
on N1 (P7) and N3 (P12 and P13) is listed in the table below, in mW, from
``scripts/power_table.py --group``. The macro rows hold the fixed power of
the limits (1.2 or 2.0 mW per macro at 900 MHz).

.. list-table::
   :header-rows: 1
   :widths: 28 10 15 15 15 15

   * - Group
     - Cells
     - N1, 900 MHz
     - N3, 900 MHz
     - N1, 1.0 GHz
     - N3, 1.0 GHz
   * - Way macros (16)
     - 16
     - 60.019
     - 28.419
     - 66.599
     - 31.390
   * - Replay macros (2)
     - 2
     - 9.095
     - 4.258
     - 10.097
     - 4.718
   * - Bank L2 registers
     - 328
     - 0.525
     - 0.106
     - 0.580
     - 0.116
   * - Bank L3 registers
     - 1,192
     - 1.539
     - 0.183
     - 1.707
     - 0.200
   * - Bank L4 registers
     - 816
     - 0.892
     - 0.109
     - 0.991
     - 0.119
   * - Bank drained copies
     - 448
     - 0.490
     - 0.002
     - 0.544
     - 0.002
   * - Bank write buffers
     - 1,920
     - 2.095
     - 0.012
     - 2.330
     - 0.013
   * - Counters
     - 224
     - 0.245
     - 0.003
     - 0.272
     - 0.003
   * - Snapshots
     - 224
     - 0.244
     - 0.003
     - 0.271
     - 0.004
   * - New gates
     - 66
     - 0
     - 0.079
     - 0
     - 0.087
   * - Bank valid bits (``l2_valid``, ``l3_valid``)
     - 16
     - 0
     - 0.022
     - 0
     - 0.024
   * - Spare flip-flops, ungated
     - 114
     - 0.129
     - 0.129
     - 0.143
     - 0.143

The registers' own power fell by 5.4 mW at 900 MHz, and the clock tree by
2.3 mW, because the leaf buffers of each gated branch stop with its gate.
The write buffer also lost its hold multiplexers, since a slot's clock
now comes only with a push or a drain. The new gates and valid bits cost
0.10 mW. The spare flip-flops draw what they drew.

Layouts N2 and N3
-----------------

Layout N2 was the first of the gated RTL, with the gate placement of
commit ba6b6e9. Synthesis gave 65,961 cells (7.2% SLVT), 726 fewer than
N1's, since the write buffer's hold multiplexers are gone. The flow closed
it at +33.1 ps of setup at SS and +9.1 ps of hold at FF at 1.0 GHz, and
sign-off's power check gave 55.40 and 61.09 mW (P9). Its timing and
electrical check at 1.0 GHz (P10) passed slack, 39 of 39 items, and failed
one electrical item:

::

   FAIL  electrical   12 of 13 items passed, 652 s
         fail port_buffers: 1 ports meet logic with no buffer or pad between: core_rst_n

Timing-driven placement had split ``core_rst_n`` among three buffers of
its own, ``buffer_ports`` passed the net over, and the placement repair then
left both stages of the register block's reset synchronizer on the pin.
Every input other than a clock whose net still has several loads after
``buffer_ports`` now gets a port buffer at the pin (commit aeedeec), which
gave ``core_rst_n`` and ``scan_en`` one each. The project's own checks on
N2 also found the clock skew check's failing case empty: it swapped the
buffers that hung each SRAM on a register leaf, which no longer exist. The
case now swaps the buffer that drives each SRAM's clock pin to ``HB1xp67``
and its gate to ``ICGx1`` (commit 243b8d4), and the check fails with
266.1 ps of skew at an SRAM clock pin.

Layout N3 is N2 with the port buffer fix. It meets +29.3 ps of setup at SS
and +10.9 ps of hold at FF at 1.0 GHz in the flow's extraction, with
26.6 ps of skew at SS and 18.4 ps at FF over 22,722 sinks, and its final
DEF has SHA-256
d6003f1e4cec5cf17e90ea0ce64002052e1d603ba995c6924f638e45d009be27. Its
tree has 1,958 clock buffers (1,483 leaves) and 96,323 um of clock wire,
against N1's 2,301 buffers and 92,404 um. A rebuild of N3 in another build
folder gave the same DEF.

Each gate stands beside what it drives. ``6_final_gates.txt`` gives, for
each of the 197 gates of ``core_clk``, its distance to the centre of the
registers and SRAMs that it clocks through the tree's buffers. Every pair
gate is within 1.5 um of the centre of its two SRAM clock pins, and the
farthest sink of any new gate is 78.6 um away (a write-buffer slot of bank
3, whose 120 flip-flops are spread along the tile). Serializer slot 26's
gate, 140 um from its registers on S3, is 1.6 um from their centre.

P12 and P13: timing, electrical, power and goals of N3
------------------------------------------------------

``signoff run --only slack,electrical,clocks,power,goals`` ran on N3 at
both grades (P12 at 1.0 GHz, P13 at 900 MHz). Slack passed 39 of 39 items
and electrical 13 of 13 at each, and power gave 55.60 and 61.32 mW. The
worst slacks of N1 (P4, P5) and N3 are listed in the table below, in ps.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Check
     - N1, 900 MHz
     - N3, 900 MHz
     - N1, 1.0 GHz
     - N3, 1.0 GHz
   * - Setup, ``func``, SS
     - +136.9
     - +137.9
     - +25.9
     - +26.9
   * - Setup, ``func``, TT
     - +254.2
     - +271.1
     - +143.2
     - +160.1
   * - Setup, ``shift``, SS
     - +400.2
     - +263.5
     - +289.2
     - +152.5
   * - Hold, ``func`` and ``shift``, FF
     - +11.8
     - +8.5
     - +11.8
     - +8.5

The worst slack of each path class in ``func`` at SS at 1.0 GHz is listed
in the table below, in ps, from sign-off's ``timing/func/SS/sta.tsv`` of P5
and P12. The west RwD data inputs stay the worst class on both layouts.

============================  ==========  ==========
Class (worst end)             N1 (P5)     N3 (P12)
============================  ==========  ==========
West inputs                   +25.9       +26.9
Serializer                    +47.2       +51.0
Checker                       +73.5       +57.9
Bank merge into L4            +73.0       +65.5
Tracker                       +72.7       +70.1
Clock gate enables, all       +63.1       +73.3
Clock gate enables, new       none        +122.7
Macro pins                    +102.8      +123.9
Bank read into L3             +164.7      +113.8
Egress                        +153.3      +108.1
Register port read            +295.9      +152.5
============================  ==========  ==========

The new gates' enables have at least +122.7 ps (a write-buffer slot gate
and a pair gate, both from ``u_ingress.l1_valid``). The classes that moved
most, the bank read into L3 and the register port's read, moved by
placement: the SRAMs and the L3 registers now share a gated branch, and the
register block sits elsewhere in the north-west column. The register port's
read path keeps +152.5 ps at 1.0 GHz, more than release 1.3's +144.1 ps,
so the room that spare-gate fixes need is kept (design review, PR-4). The
shift mode's worst path is that read path too, bounded there by one
``core_clk`` period.

M5: mutants of the new RTL
--------------------------

``signoff run --only mutants,coverage`` at 1.0 GHz on the RTL of the release
commit (M5) passed: 28 of 30 mutants over all modules and 19 of 20 in
control logic were caught, and the bench covers 100% of the lines and 99.5%
of the branches. Three survived:

::

   survivor 5 (all): rtl/fsf_clock_gate.v:12: ... scan_en stuck at 0 at pin SE of g_bank[6].u_bank.u_l2_gate.u_icg
   survivor 19 (all): rtl/fsf_tracker.v:409: ... rst_n stuck at 1 ... in the logic of u_tracker.inc_birsp_badid
   survivor 94 (control): rtl/fsf_csr.v:361: '!core_reset_n || clear_counters' stuck at 0 in the enable of u_csr.g_counter[2].u_count_gate

The second is row S4 of the survivors' list, answered by the tracker's
bound assertion. The first shows only in scan shift, which no bench run
enters; a copy of the netlist with that gate's test enable tied low now
fails ``make scan-shift-fails``, missing every bit of chains 3 and 4 (row
S9). The third leaves the stale-drop counter without its reset and clear,
which the bench's two-state start and its cases do not show; the counter
gate's bound check fails on it at the first reset edge, and a copy with
those terms removed joined ``make gate-assertions-fails`` (row S10). Both
answers came after the release commit and change no file that the layout
is built from. The prover could not model the design (a loop or a cell that
it cannot model), so sign-off tried no survivor for equivalence. Three
other mutants of the draw fall on gates or their enables and were caught:
the L1 data gate's enable in the ingress and bank 4's gated SRAM clock
stuck at 0 (``test=latency``), and a push-slot term of bank 4's slot gate
(``test=structures``).

ID1: power at idle
------------------

``make idle-power`` runs ``tests/cases/idle_power_tb.sv`` on a layout's
final netlist at the grade's period, with both resets applied and then
released, 12 credits returned per class and no traffic. Once all four
ready outputs are 1 (2,053 cycles after reset, the sweep and quiet time
included), it waits 16 cycles and writes the activity of exactly 2,000
cycles. ``scripts/idle_power.py`` checks that the activity file starts and
ends on the marked window, that no net is unknown in it and that every
clock pin of a register, gate and macro is annotated, and then reads the
TT libraries, the netlist and sign-off's own TT parasitics of that layout
in ``sta`` and adds the limits' fixed macro power, as sign-off does. The
simulation starts the cells' state from a seeded random value, since from
an unknown start 75,881 of 98,257 nets stayed unknown through the window
and the registers were priced 1.4 mW low on E2. The results are listed in
the table below, in mW.

===============  ==========  ==========  ==========  ==========  ==========
Layout, grade    Idle        Macros      Std cells   Clock tree  Registers
===============  ==========  ==========  ==========  ==========  ==========
E2, 900 MHz      82.89       69.10       13.79       4.94        8.74
E2, 1.0 GHz      91.95       76.64       15.31       5.48        9.70
N1, 900 MHz      82.90       69.10       13.80       4.93        8.75
N1, 1.0 GHz      91.96       76.64       15.32       5.48        9.72
N3, 900 MHz      31.60       25.52       6.08        2.79        3.14
N3, 1.0 GHz      34.97       28.22       6.75        3.10        3.49
===============  ==========  ==========  ==========  ==========  ==========

E2 and N1 are release 1.4's layout and part 1's, with the parasitics of
their sign-off power runs (SO13's 900 MHz run of E2 and the 1.0 GHz power
run beside it, and P7); N3's are those of P12 and P13. Before the gates, the
macros draw at idle what they draw busy, since their model charges every
clock edge. With the gates closed, the macros' 25.52 mW is their leakage
(2.32 mW) and the limits' fixed power (23.20 mW), and the standard cells
draw 6.08 mW, most of it the ungated part of the clock tree and the
registers that load in every cycle. The same script on the whole workload of
N1 at 900 MHz, from a gate-level run of the locked bench, gave 99.72 mW
against sign-off's 99.82 mW; the difference is the phase of ``reg_clk``,
two cycles of length and the start state. Neither counts glitches. Each
failing case stops the measurement with its message: a window cut in half,
an activity file without the clock nets (22,424 of 22,904 clock pins not
annotated) and missing parasitics.

SO15: the release run
---------------------

``make signoff RECORD=1`` ran from a clean checkout of commit 89bbeda on 8
threads (SO15). It rebuilt N3 byte for byte (the SHA-256 above), passed
every project check of the layout and of both grades, and gave:

::

   SIGNOFF PASS frondelite_sf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS frondelite_sf_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` wrote each grade's 19 main figures to ``runs/signoff.csv``, which
now holds release 2.0's layout, so ``signoff/pending`` is empty. The goals
passed at both grades:

::

   goals power_mw pass 55.604 (at most 79.7)
   goals std_cell_power_mw pass 22.927 (at most 29)
   goals power_mw pass 61.322 (at most 88.2)
   goals std_cell_power_mw pass 25.215 (at most 31.9)

The figures of both runs against release 1.4's (SO13) and part 1's (SO14)
are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 18 18

   * - Figure
     - Release 1.4, 900 MHz / 1.0 GHz (SO13)
     - N1, 900 MHz / 1.0 GHz (SO14)
     - N3, 900 MHz (SO15)
     - N3, 1.0 GHz (SO15)
   * - Setup, ``func``, SS
     - +150.3 / +39.4 ps
     - +136.9 / +25.9 ps
     - +137.9 ps
     - +26.9 ps
   * - Setup, ``shift``, SS
     - +323.2 / +212.2 ps
     - +400.2 / +289.2 ps
     - +263.5 ps
     - +152.5 ps
   * - Hold, FF
     - +7.9 ps
     - +11.8 ps
     - +8.5 ps
     - +8.5 ps
   * - Clock skew in sign-off
     - 37.6 ps
     - 32.8 ps
     - 22.9 ps
     - 22.9 ps
   * - Port-register skew in sign-off
     - 15.6 ps
     - 17.2 ps
     - 10.0 ps
     - 10.0 ps
   * - Static drop, ``VDD`` / ``VSS``
     - 1.06 / 1.09% and 1.18 / 1.20%
     - 1.19 / 0.87% and 1.32 / 0.95%
     - 1.05 / 1.01%
     - 1.15 / 1.11%
   * - Power, block
     - 99.6 / 110.3 mW
     - 99.8 / 110.6 mW
     - 55.60 mW
     - 61.32 mW
   * - Power, standard cells
     - 30.5 / 33.6 mW
     - 30.7 / 33.9 mW
     - 22.93 mW
     - 25.21 mW
   * - Power, macros
     - 69.1 / 76.7 mW
     - 69.1 / 76.7 mW
     - 32.68 mW
     - 36.11 mW
   * - Routed signal wire
     - 901,890 um
     - 875,580 um
     - 884,759 um
     - 884,759 um
   * - Mutants caught, all / control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - Coverage, lines / branches
     - 100 / 99.5%
     - 100 / 99.5%
     - 100 / 99.5%
     - 100 / 99.5%

After the two sign-off runs, ``make idle-power`` measured the released
layout with each run's own TT parasitics: 31.60 mW at 900 MHz (25.52 mW
macros, 6.08 mW standard cells) and 34.97 mW at 1.0 GHz (28.22 and
6.75 mW), as in ID1, and each of its three failing cases stopped the
measurement with its message. The drop falls with the power: at 900 MHz
the worst ``VDD`` drop is 7.34 mV, against 7.43 mV on E2. ``make signoff`` took 8,456 s (2 hours 21
minutes) on 8 threads, one sign-off run at a time.

C5: CI
------

``.ci/run`` with an empty HOME on a clean clone of commit 8d4a1be, which
holds the release and its record, passed in 10.1 minutes on 8 threads
(C5), the gate checks and their failing copies included.

What was not done
-----------------

The egress request header and completion queue are not gated.
``fsf_egress`` has no scan enable port, and the locked unit bench of the
egress instantiates it without one, so a gate's test enable would be left
unconnected there. By the rule of the lock, the change is not made that
way. The two groups drew about 0.9 mW at 900 MHz on N1, which the goals do
not need.

The replay gates open on a superset of the replay SRAMs' accesses (a park
written or a slot in use), not on their chip enable, because the chip
enable depends on the arbiter's grant in the same cycle. On the workload
the two are the same, since no request is parked.

Moving every clock gate to the centre of its sinks also moved the 131 gates
of release 1.3. No run kept them where global placement put them, so how
much of the clock tree's saving comes from their move is not measured.
