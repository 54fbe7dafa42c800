Frondelite-SF Integration
=========================

1 Design
--------

Frondelite-SF is delivered as one hard block, ``frondelite_sf``, laid out
flat on ASAP7 with its 16 ownership-table SRAMs and 2 replay-buffer SRAMs
inside. Signals are routed on M1 to M7, and M8 and M9 carry only the supply
mesh. Signal pins stand on the west, east and north edges, supply pins on M8
and M9, and the south edge has no signal pins.

The block comes in two speed grades, 900 MHz and 1.0 GHz, which share the
RTL, the outline and the routed layout N4. Its function is that of release
2.0 with the mended replay credit and register port rules (Frondelite-SF
Specification, sections 2.2 and 7), and ``ID`` reads 0x46534610. Clock
gating lowers its power: 66 more clock gates stop the clock of each
way-macro pair, each replay macro, each bank's pipeline stages, write-buffer
slots and drained copy, and the register block's counters and snapshots
whenever they hold (Frondelite-SF Specification, section 19). The layout is
closed against the 1.0 GHz constraints (Frondelite-SF Specification,
section 16) and holds 57 spare cell groups and a metal-programmable revision
byte for metal-only changes (section 10). The figures of sections 4 and 7
to 11 are those of N4 in run SO17, except where another layout or run is
named.

N4 is signed off at both grades. In run SO17 sign-off passed all 28 checks
at each grade, with no pending item.

Release 2.0 stands at commit 89bbeda, with the local tag ``release-2.0``,
where ``make`` builds its layout N3. Release 1.4 stays at commit 127861e,
where ``make gds`` rebuilds its layout S3 and the metal-only change E2.

The main figures of the block are listed in the table below.

=====================  ====================================================
Item                   Value
=====================  ====================================================
Cell                   ``frondelite_sf``
Outline                318.60 x 161.46 um
Signal pins            1,921: 968 west, 856 east, 97 north
Signal layers          M1 to M7
Supply mesh            M8 horizontal, M9 vertical
Clocks                 ``core_clk`` 900 MHz or 1.0 GHz, ``reg_clk`` 125 MHz
Modes                  ``func`` and ``shift``
SRAMs inside           16 ``fakeram_256x64``, 2 ``fakeram7_64x256``
Layout                 N4
=====================  ====================================================

The figures that depend on the grade are listed in the table below. The
measured figures are from run SO17, and the latency and the sustained
throughput follow from the cycle counts of the Frondelite-SF Specification,
sections 15.7 and 16.1. The workload is that of sign-off's power check
(``+test=workload +seed=1``). Idle is a window of 2,000 ``core_clk`` cycles
after reset and the initialization sweep, with both clocks running, the
ports open and no traffic. Sign-off measures power on the workload only, so
idle power is measured by the project's own run (``make idle-power``) on the
final netlist with sign-off's extraction at TT. The SRAM figures include the
fixed power that the limits add for the SRAMs, 23.20 mW at 900 MHz and
25.90 mW at 1.0 GHz. Power and static drop rest on the SRAMs' typical
views, so they are estimates.

=====================================  =================  =================
Item                                   900 MHz            1.0 GHz
=====================================  =================  =================
West-to-east latency, 7 cycles         7.78 ns            7.00 ns
BI request to BISnp, at most 6 cycles  6.67 ns            6.00 ns
Sustained write throughput             57.6 GB/s          64.0 GB/s
Measured write throughput              57.61 GB/s         64.00 GB/s
Power at TT, workload                  55.72 mW           61.44 mW
Workload power in the SRAMs            32.68 mW           36.11 mW
Workload power in the standard cells   23.04 mW           25.34 mW
Power at TT, idle                      31.70 mW           35.07 mW
Idle power in the SRAMs                25.52 mW           28.22 mW
Idle power in the standard cells       6.18 mW            6.85 mW
Static drop on ``VDD``                 0.93% (6.50 mV)    1.02% (7.12 mV)
Static drop on ``VSS``                 0.99% (6.92 mV)    1.08% (7.58 mV)
=====================================  =================  =================

The SRAM model's Liberty view charges every clock edge whatever the chip
enable, so a real SRAM whose idle clock costs less would save less from its
gate. Runs P12 and P13 and the idle run ID1 measured N3 and were not
repeated on N4. Release 1.4 drew 99.6 and 110.3 mW on the workload (run
SO13) and 82.89 and 91.95 mW at idle (run ID1).

In run SO17 the testbench of each grade measured 7 cycles from west to east
on every hit and miss and 4 cycles from BI request to BISnp.

2 Pins
------

Every port of the Frondelite-SF Interface, section 1, is a pin of the block.
The pins are placed by edge and layer as listed in the table below, and their
exact shapes are those of the abstract (section 9). The pin placer keeps
every pin at least 2.16 um from a corner.

===========================================  ======  ======  =====
Ports                                        Edge    Layers  Count
===========================================  ======  ======  =====
``w_*``                                      West    M4, M6    968
``e_*``                                      East    M4, M6    856
``csr_*``, ``reg_clk``, ``reg_rst_n``        North   M5, M7     77
``core_clk``                                 North   M5          1
``core_rst_n``, ``scan_*``, ``test_mode``    North   M5, M7     19
===========================================  ======  ======  =====

The register port and its clock and reset stand at the west end of the north
edge, next to the register logic. ``core_clk`` enters at the middle of the
north edge, above the root of its tree. The other north pins are spread over
the whole edge.

3 Supplies
----------

The block has one supply pair, ``VDD`` and ``VSS``, at 0.70 V typical. Its
mesh on the two top layers is listed in the table below, with offsets from
the lower-left corner of the core, which lies 2.16 um inside the outline.

=====  ==========  ===========  ===========  ===========  =====================
Layer  Direction   Width (um)   Pitch (um)   Offset (um)  In the abstract
=====  ==========  ===========  ===========  ===========  =====================
M9     Vertical    1.6          10.8         1.0          Pins ``VDD``, ``VSS``
M8     Horizontal  1.6          10.8         1.0          Pins ``VDD``, ``VSS``
=====  ==========  ===========  ===========  ===========  =====================

The pitch is that of each net's straps, and the ``VDD`` and ``VSS`` straps
alternate, 29 of ``VDD`` and 30 of ``VSS`` on M9 and 14 of ``VDD`` and 15 of
``VSS`` on M8. Both layers run out to the outline, and the abstract gives
``VDD`` 115 pin shapes on them and ``VSS`` 120.
The top joins the block on these pins, and any M9 strap of the top that
crosses the block must lie on the block's grid. The top may route on M8 and
M9 only between the block's straps. Cell rails on M1 and M2
and the M5 straps over them are inside the block's obstructions.

4 Clocks
--------

The clocks are listed in the table below. ``reg_clk`` is asynchronous to
``core_clk`` in ``func``. In ``shift`` both clocks come from the tester.

==============  =========  ================  ================  ===========  ======================
Clock           Pin edge   ``func``          ``func``          ``shift``    Uncertainty
                           900 MHz grade     1.0 GHz grade
==============  =========  ================  ================  ===========  ======================
``core_clk``    North      1,111 ps          1,000 ps          10,000 ps    35 ps setup, 8 ps hold
``reg_clk``     North      8,000 ps          8,000 ps          10,000 ps    35 ps setup, 8 ps hold
==============  =========  ================  ================  ===========  ======================

The clock trees are inside the block. The top delivers each clock to its pin
and balances its own registers against the block's insertion delay, which runs
from the pin to the clock pins of the block's registers and SRAMs, its sinks.
The SRAMs are clocked behind clock gates, one for the two way SRAMs of each
bank and one for each replay SRAM, and the tree balances their clock pins
with the registers. ``make check-clock-skew`` measures the insertion delay
on the final layout with one mode and one corner loaded, without derates and
with an ideal edge at the pin, and fails where the skew over the sinks of a
clock exceeds 80 ps. The figures of layout N4 in run SO17 are listed in the
table below. They are the same in ``func`` and ``shift`` and at both
grades. The insertion range spans every sink of the clock, 22,705 registers
(the 114 spare flip-flops among them) and 18 SRAM clock pins of
``core_clk`` and 67 registers of ``reg_clk``, and gives their late
arrivals.

======  ========  ===============  ===============  =====  ============================================
Corner  Clock     Registers (ps)   SRAMs (ps)       Skew   Ends of the skew
======  ========  ===============  ===============  =====  ============================================
SS      core_clk  271.7 to 299.6   281.8 to 291.9   27.9   ``u_ingress.u_rwd_skid.tail_data[376]`` to
                                                           ``u_serializer.g_slot[13].hdr_q[4]``
TT      core_clk  198.6 to 222.2   210.1 to 217.3   23.7   ``u_ingress.u_rwd_skid.tail_data[158]`` to
                                                           ``u_serializer.g_slot[36].hdr_q[82]``
FF      core_clk  158.7 to 181.4   168.4 to 176.7   22.7   ``u_ingress.u_rwd_skid.tail_data[158]`` to
                                                           ``u_ingress.u_req_skid.head_data[117]``
SS      reg_clk   80.0 to 84.1     none             4.1    ``u_csr.u_core_rst_reg_sync.stage2`` to
                                                           ``u_csr.access_addr[3]``
TT      reg_clk   58.1 to 61.3     none             3.1    ``u_csr.u_core_rst_reg_sync.stage2`` to
                                                           ``u_csr.access_addr[3]``
FF      reg_clk   45.8 to 48.5     none             2.8    ``u_csr.u_core_rst_reg_sync.stage2`` to
                                                           ``u_csr.access_addr[3]``
======  ========  ===============  ===============  =====  ============================================

Over the early arrivals the ``core_clk`` skew is 24.6, 21.7 and 21.1 ps at
SS, TT and FF. The 197 clock gates of ``core_clk`` are not sinks. Their clock
pins are reached at 135.9 to 261.4 ps at SS, 101.9 to 192.5 ps at TT and 83.7
to 157.1 ps at FF. Each gate is placed at the centre of the clock pins that
it drives (Frondelite-SF Specification, section 19.5).

The port budgets of section 8 count from the mean clock arrival at the port
registers, so those registers must stay close to each other. The spread of
``core_clk`` arrivals over the west and east port registers, as measured by
``make check-port-skew`` on the final layout N4 in run SO17, is given in the
table below. The west and east columns give the mean arrival of each side. The
limit is 80 ps at every corner, and the figures are the same at both grades.

======  ===========  ===========  ===========  ===========  ======
Corner  West (ps)    East (ps)    Spread (ps)  Registers    Result
======  ===========  ===========  ===========  ===========  ======
SS      296.8        296.0        24.7         3,143        pass
FF      178.2        178.4        23.9         3,143        pass
======  ===========  ===========  ===========  ===========  ======

5 Resets
--------

Each clock has its own active-low reset, asserted asynchronously and released
through a two-stage synchronizer in its clock. The requirements are listed in
the table below.

==============  ============  ==========================================
Reset           Clock         Minimum length
==============  ============  ==========================================
``core_rst_n``  ``core_clk``  4 ``reg_clk`` cycles (32 ns), both clocks
                              running
``reg_rst_n``   ``reg_clk``   4 ``reg_clk`` cycles (32 ns), both clocks
                              running
==============  ============  ==========================================

``reg_rst_n`` alone resets only the register port's handshake. After
``core_rst_n`` the block sweeps its tables and waits out a quiet time before
it opens its ports. Counted from the first ``core_clk`` edge at which
``core_rst_n`` is sampled high (edge 1), the ports open as listed in the table below.

==============================================  =========================
Event                                           ``core_clk`` edge
==============================================  =========================
Last set of the table sweep written             258
``w_birsp_ready`` may rise                      after 260
Req, RwD and BI request ports may open          after ``QUIET`` + 4
First transfer on those ports                   ``QUIET`` + 5
==============================================  =========================

``QUIET`` is 2,048 after reset, and the last two rows hold for ``QUIET`` of
256 or more. During the quiet time every BIRsp is taken and dropped.
``CTRL`` and ``BI_ID`` return to their reset values and must be written again
before the ports open wherever the expander uses other values. The rules behind these
figures are given in the Frondelite-SF Specification, sections 2.3 and 11.

6 East credits
--------------

The east Req and RwD channels are credited. Both counters start at 0 after
core reset, and credits returned at the first four ``core_clk`` edges after
``core_rst_n`` rises can be lost, so the receiver must return its initial
credits after that and before the ports open. Full rate needs 12 credits per
class: the shortest credit loop is 9 cycles, and the other 3 are the time the
receiver may take between taking a message and returning its credit. With N
credits a class runs at N / 9 of full rate at most. No more than 255 credits
per class may be outstanding. The loop and the 12 credits are the same at
both grades, because the grades share the RTL.

7 Scan
------

Scan shift is entered with ``scan_en`` and ``test_mode`` at 1. Both clocks
then run at 100 MHz, the SRAM chip enables are held at 0, and the
synchronized resets are held inactive. Every clock gate passes the clock in
shift: the test enable of each gate is ``scan_en``, except in the register
block, which has no scan enable and uses ``test_mode``. The chains are
listed in the table below. Each scan cell has only an inverted output, so a
chain inverts its data when it holds an odd number of inversions.

=====  ============  ==============  ===============  ======  ========
Chain  Clock         Scan input      Scan output      Length  Inverts
=====  ============  ==============  ===============  ======  ========
0      ``core_clk``  ``scan_in[0]``  ``scan_out[0]``  3,226   no
1      ``core_clk``  ``scan_in[1]``  ``scan_out[1]``  3,227   yes
2      ``core_clk``  ``scan_in[2]``  ``scan_out[2]``  3,227   yes
3      ``core_clk``  ``scan_in[3]``  ``scan_out[3]``  3,226   no
4      ``core_clk``  ``scan_in[4]``  ``scan_out[4]``  3,227   yes
5      ``core_clk``  ``scan_in[5]``  ``scan_out[5]``  3,226   no
6      ``core_clk``  ``scan_in[6]``  ``scan_out[6]``  3,228   no
7      ``reg_clk``   ``scan_in[7]``  ``scan_out[7]``  63      yes
=====  ============  ==============  ===============  ======  ========

The lengths and inversions are those that ``make scan-shift`` found on the
final netlist of N4 in run SO17, which shifted every chain without a miss.
The flag register ``u_csr.uncorrected_seen`` is cell 95 of chain 1,
counted from ``scan_in[1]``. The 114 spare flip-flops of the spare groups
are on no chain, and the check lists them by name. The reset synchronizers
are on no chain, no chain ends on a synchronizer's first stage, and every
chain ends on a register with a reset, so every scan output is known after
reset.

8 Port budgets
--------------

Each port delay counts from the mean clock arrival at the block's registers
of its clock, and the time outside the block is listed in the table below.
It is the same at both grades. Every early delay is 0. Every input is driven
by a ``BUFx2_ASAP7_75t_R``.

============================  ============  ==========  ===========  ==========================
Ports                         Clock         ``func``    ``shift``    Output load (fF)
============================  ============  ==========  ===========  ==========================
West inputs and outputs       ``core_clk``  500 ps      500 ps       10
East inputs and outputs       ``core_clk``  390 ps      390 ps       5, and 10 in ``shift``
Register port                 ``reg_clk``   4,000 ps    4,000 ps     10
Scan ports of chains 0 to 6   ``core_clk``  500 ps      2,500 ps     10
Scan ports of chain 7         ``reg_clk``   500 ps      2,500 ps     10
============================  ============  ==========  ===========  ==========================

Because the outside time does not change, the time left inside the block
for a ``core_clk`` port path is 111 ps shorter at 1.0 GHz. Before uncertainty
and derate it is 611 ps at the west edge and 721 ps at the east edge at
900 MHz, and 500 ps and 610 ps at 1.0 GHz (Frondelite-SF Specification,
section 15.4).

The register port's crossing into ``core_clk`` and back is bounded to one
``core_clk`` period without clock latency, 1,111 ps at 900 MHz and 1,000 ps at
1.0 GHz in both modes, and has no hold check. Both raw resets have the same
bound. ``scan_en`` and ``test_mode`` are held by case analysis in each mode.

The hand-off constraints (section 9) carry every port delay as a number, in
one file for each grade, mode and corner. Each file is written in a session
with only its own corner loaded, from the project's constraints read on the
extracted layout, so it holds the reference registers and arrivals of that
corner. A late input delay is the budget plus the late arrival of the
reference register, and an early input delay is the early arrival. A late
output delay is the budget less the early arrival, and an early output delay
is the late arrival negated. Between SS and FF the reference arrivals
differ by up to 121.6 ps, so a file is valid only at its own corner.

Sign-off credits each output path with the clock path that its launching
register shares with the reference register (common-path pessimism removal),
and a number cannot carry that path. Each output's numbers therefore hold
its own credit. The late delay is lowered and the early delay raised by the
difference between the output's worst slack with the project's constraints
and with the plain numbers, both taken in the session that writes the file.
Sign-off's timer gives inputs no such credit, so their numbers need none.

The reference arrivals on layout N4 in run SO17 and the range of the output
credit in ``func`` are listed in the table below. They are the same at both
grades, and both modes have the same reference registers and the same
credits. The reference register of a corner is the sink that lies nearest
the mean arrival: ``g_bank[2].u_bank.entry_set[1][0]`` at SS,
``u_serializer.g_slot[35].hdr_q[124]`` at TT and ``u_checker.l4_hdr[47]``
at FF. It only fixes the numbers written.

======  ============  ============  ============  ============  =============
Corner  ``core_clk``  ``core_clk``  ``reg_clk``   ``reg_clk``   Output
        early (ps)    late (ps)     early (ps)    late (ps)     credit (ps)
======  ============  ============  ============  ============  =============
SS      256.19        301.02        72.47         87.04         6.7 to 18.3
TT      191.40        223.08        53.45         63.31         4.3 to 19.8
FF      155.95        179.40        42.55         49.93         3.0 to 10.0
======  ============  ============  ============  ============  =============

With the credit folded in, every port has the same worst setup and hold
slack with the hand-off file as with the project's constraints, to within
the 0.01 ps rounding of the written delays, in both modes and at every
corner.

Eight ready and valid outputs are launched by more than one register in
``func``. Seven of them are launched by their own register and by the core
reset synchronizer, and ``e_bireq_ready`` by four registers in ``func`` and
three in ``shift``. One number cannot give each register its own credit, so
each of these outputs takes the credit that keeps its worst slack. A
register that does not bind can read more slack than its own, by up to
6.5 ps at SS, 11.7 ps at TT and 3.9 ps at FF in ``func`` on layout N4, but
never less than the output's worst. On N4, 16 output checks in ``func`` and
2 in ``shift`` have more than one launching register, and every one keeps
its worst slack. In the hold check of ``w_birsp_ready`` at FF, its own
register and the core reset synchronizer reach the same worst slack, which
the written delay keeps.

Sign-off extracts the layout again and may choose other registers near the
mean. In release 1.0 its registers' arrivals differed from those of the
views by up to 3.4 ps. The credits were not compared with those against
sign-off's registers.

``make views-check`` (section 9) times the flat layout with the project's
constraints and the model of each corner with the ``func`` file of that
corner, so it covers the numbers too. The flat side keeps the common-path
credit, as sign-off does. Besides the figures of section 9, outputs are
compared by their worst setup and hold slack, and on layout N4 they
differed by at most 0.85 ps in setup and 0.39 ps in hold at SS, 0.87 and
0.36 ps at TT, and 0.63 and 0.34 ps at FF, at both grades.
``make views-check-fails`` times the SS model with the FF file, which fails
on 3,602 port checks (the ``w_req_hdr`` inputs read 121.6 ps more setup
slack than flat timing, for example).

The ``shift`` files are read back on the flat layout like the ``func`` files
(section 9). They are not timed with the Liberty views, which model ``func``
only.

9 Views
-------

The views are written from a final layout for one grade at a time.
``make views GRADE=900mhz`` writes those of layout N4 into
``build/views/900mhz`` and ``make views GRADE=1ghz`` into
``build/views/1ghz`` (``VIEWS_DIR``), and ``GRADE`` is ``1ghz`` when it is
not given. At release 1.4's commit the views of its changed layout E2 are
written with ``FINAL_DIR=build/eco/layout`` into ``build/views/eco_900mhz``
and ``build/views/eco_1ghz``, which its ``make signoff`` does and reads
back. ``manifest.sha256`` beside the views holds their hashes. Each
grade's folder holds the files listed in the table below, with a Liberty
view for each corner and a constraints file for each mode and corner.

==============================  ======================================================
File                            Content
==============================  ======================================================
``frondelite_sf.gds``           Routed block, SRAMs as empty cells of their names
``frondelite_sf.lef``           Abstract: outline, pins, obstructions, supply pins
``frondelite_sf_ss.lib``        Timing model at SS (``func``)
``frondelite_sf_tt.lib``        Timing model at TT (``func``)
``frondelite_sf_ff.lib``        Timing model at FF (``func``)
``frondelite_sf.v``             Netlist without supplies
``frondelite_sf_supply.v``      Netlist with ``VDD`` and ``VSS`` on every cell
``frondelite_sf_ss.spef``       Parasitics, the same extraction at every corner
``frondelite_sf_tt.spef``
``frondelite_sf_ff.spef``
``frondelite_sf_func_ss.sdc``   Constraints of ``func`` at SS, port delays as numbers
``frondelite_sf_func_tt.sdc``   Constraints of ``func`` at TT, port delays as numbers
``frondelite_sf_func_ff.sdc``   Constraints of ``func`` at FF, port delays as numbers
``frondelite_sf_shift_ss.sdc``  Constraints of ``shift`` at SS, port delays as numbers
``frondelite_sf_shift_tt.sdc``  Constraints of ``shift`` at TT, port delays as numbers
``frondelite_sf_shift_ff.sdc``  Constraints of ``shift`` at FF, port delays as numbers
==============================  ======================================================

The constraints files of the two grades differ only in the ``core_clk``
period and in the bound of the register-port crossing and the raw resets.
In run SO17 every other file was the same in both folders, byte for byte,
except the Liberty view at SS, in which one entry of the ``core_clk``
minimum pulse width reads 135.94 ps at 900 MHz and 135.93 ps at 1.0 GHz.

The abstract obstructs M1 to M7 and the threshold-voltage implant layers
over the whole outline, and gives M8 and M9 as supply pins only. Both netlists leave out
the tap and filler cells.

Each Liberty view is written in a session with only its own corner loaded,
from the ``func`` constraints without their port drivers, so no arc holds a
driver's delay. Each output has two clock-to-output arcs, and the one with an
``sdf_cond`` holds the early times. The clock-to-output arcs carry no derate,
so the top's derates apply to them as to any cell. The setup and hold arcs
already hold the block's own derates. The kit has one set of extraction
rules, so the SPEF of every corner is the one extraction of the final
layout.

The SRAMs have a typical view only, which serves every corner under a 10%
derate, so every figure that rests on an SRAM is an estimate. When the views
are written, each corner is searched for port paths through an SRAM, and the
comment of each Liberty view names the ports that have one and says whether
its minimum period rests on an SRAM path. On the final layout N4 no port
has such a path at any corner.

``make views-check``, with the same ``GRADE``, reads the abstract and each
Liberty view into a wrapper that holds one instance of the block, times it
with the hand-off ``func`` constraints of the grade, and compares every port
with the flat timing of the routed layout at the same corner. Inputs are
compared by their worst setup and hold slack and outputs by their latest and
earliest clock-to-output. A port or arc that either side lacks, or a
difference over 8 ps, fails the check. The 8 ps allow for the model's lumped
pin capacitance, on which a driver sees a long port net at once, and stay
below the 15 ps or more by which a driver in the arcs, a derate taken twice or
a wrong corner would move them. The results on the final layout N4 in run SO17
are listed in the table below. They are the same at both grades.

======  ===========  ==========================  ===========
Corner  Ports        Largest difference (ps)     Result
======  ===========  ==========================  ===========
SS      1,919        1.1                         pass
TT      1,919        1.4                         pass
FF      1,919        1.2                         pass
======  ===========  ==========================  ===========

``make views-check`` also reads every hand-off file back on the routed layout,
with the final netlist and the extraction of its corner and only that corner
loaded. Each port's worst setup and hold slack is compared with that of the
project's constraints of the same mode and corner, with the common-path credit
on. A difference over 1 ps, a port or path that either side lacks, or a line
that the timer refuses or warns about fails the check. The written delays are
rounded to 0.01 ps and the smallest output credit is 3.0 ps, so 1 ps passes
the rounding and fails a port that lost its credit. The results on layout N4
in run SO17 are listed in the table below, and they are the same at both
grades. The two raw resets are compared by the slack of their bound.

=========  ======  =====  ========================  ======
Mode       Corner  Ports  Largest difference (ps)   Result
=========  ======  =====  ========================  ======
``func``   SS      1,919  0.01                      pass
``func``   TT      1,919  0.01                      pass
``func``   FF      1,919  0.00                      pass
``shift``  SS      1,919  0.01                      pass
``shift``  TT      1,919  0.01                      pass
``shift``  FF      1,919  0.00                      pass
=========  ======  =====  ========================  ======

``make views-check-fails`` reads back two copies of the ``shift`` file at
SS, and both must fail. In the first the late delay of ``csr_ack`` is 10 ps
later, and only that port fails. In the second the first output load names
a port that the block lacks, and the timer's warning fails the reading.

10 Spare cells and metal-only changes
-------------------------------------

The block can take a late fix as a metal-only change: every instance keeps
its master, place and orientation, fill and taps included, and only wires,
vias on M1 to M7 and pin connections change (Frondelite-SF Specification,
section 17). A threshold-voltage swap is a change of master and is not
metal-only.

10.1 Spare groups
~~~~~~~~~~~~~~~~~

The layout holds 57 spare groups of 13 LVT cells each: two ``NAND2xp33``,
two ``NOR2xp33``, two ``INVx1``, one ``AOI22xp33``, one ``XOR2xp5``, one
``BUFx4``, two ``SDFHx1`` (output QN only), one ``TIEHIx1`` and one
``TIELOx1``, 741 cells and 83.1 um2 in all. Group NN's cells are named
``spare_gNN_nand2_0`` to ``spare_gNN_tie_low`` and its tie net
``spare_gNN_tie_net``, which joins every spare input but the flip-flops'
clock pins to the tie-low cell. Outputs have no load. The combinational
spares, the ties and the tie net are dont_touch. The flip-flops' clock pins
are ungated sinks of the ``core_clk`` tree, and the flip-flops are on no
scan chain.

Each standard-cell region has a regular grid with the fewest points that
leave no point of the region more than 26 um from one: 2 by 5 groups in
each of the west and east columns, 9 by 3 in the central band, and one in
each of the eight tile channels and the two gaps beside the replay macros.
On the final layout N4 (run SO17) all 57 groups are whole, and every one of
the 93,010 standard cells stands within 27.0 um (Manhattan, to the farthest
cell of a group) of a whole group, against the 30 um of the specification
(``make check-spares``). The mean distance is 14.0 um. The table below,
written from the final DEF by ``make spare-table-update`` and compared with
it by ``make spare-table``, gives each group's centre and extent on N4. The
groups stand at the same grid points as on release 1.4's layout S3, whose
table stands at release 1.4's commit, and their centres differ from S3's by
at most 1.2 um. ``doc/figures/frondelite_sf_spares.png`` marks the groups
on N4 (``make picture``, run SO16).

.. spare group table begin

=====  =========================  ======  ======  ===========
Group  Region                     x (um)  y (um)  Extent (um)
=====  =========================  ======  ======  ===========
g00    west column                12.0    17.8    2.70 x 0.54
g01    west column                31.6    17.8    2.70 x 0.54
g02    west column                12.0    49.4    2.97 x 1.08
g03    west column                31.6    49.7    3.08 x 1.08
g04    west column                11.9    81.0    2.92 x 0.54
g05    west column                31.6    80.7    3.29 x 1.08
g06    west column                11.8    112.6   3.13 x 1.62
g07    west column                31.2    111.8   3.35 x 1.08
g08    west column                12.0    143.6   2.70 x 0.54
g09    west column                31.6    143.6   2.70 x 0.54
g10    east column                287.8   17.8    2.97 x 0.54
g11    east column                306.9   17.8    2.92 x 1.08
g12    east column                287.9   49.4    2.70 x 0.54
g13    east column                306.9   49.4    2.70 x 0.54
g14    east column                287.9   80.7    2.70 x 0.54
g15    east column                306.9   80.7    2.70 x 0.54
g16    east column                287.9   112.0   2.86 x 1.08
g17    east column                306.9   112.0   2.70 x 0.54
g18    east column                288.1   143.9   3.40 x 1.08
g19    east column                306.9   143.8   3.08 x 0.81
g20    central band               54.5    57.0    3.02 x 1.08
g21    central band               81.2    57.4    3.29 x 1.35
g22    central band               107.3   57.0    2.97 x 1.08
g23    central band               133.5   57.0    3.02 x 0.54
g24    central band               159.9   57.2    2.92 x 1.08
g25    central band               186.1   57.4    3.29 x 1.35
g26    central band               212.7   57.2    3.51 x 1.62
g27    central band               238.9   57.0    3.24 x 1.08
g28    central band               265.2   57.0    2.70 x 0.54
g29    central band               54.4    81.0    3.19 x 1.08
g30    central band               80.9    80.9    2.92 x 0.81
g31    central band               107.2   80.9    3.24 x 0.81
g32    central band               133.5   80.7    2.86 x 0.54
g33    central band               160.2   81.0    3.02 x 1.08
g34    central band               185.6   80.7    3.51 x 1.08
g35    central band               211.8   81.0    2.43 x 1.62
g36    central band               239.1   80.9    3.46 x 1.35
g37    central band               265.2   81.0    2.81 x 1.08
g38    central band               54.5    104.2   3.13 x 1.08
g39    central band               81.2    104.2   3.46 x 1.08
g40    central band               107.3   104.2   2.86 x 0.54
g41    central band               133.6   104.5   3.40 x 1.08
g42    central band               160.1   104.1   3.02 x 1.35
g43    central band               186.3   104.2   2.97 x 1.08
g44    central band               212.5   104.4   2.70 x 1.35
g45    central band               239.5   104.4   2.97 x 0.81
g46    central band               265.2   104.2   2.70 x 0.54
g47    south channel 60.1-72.2    66.2    23.8    2.70 x 0.54
g48    south channel 109.6-121.6  115.7   23.8    3.08 x 0.54
g49    south channel 159.0-171.0  165.0   23.9    3.19 x 0.81
g50    south channel 208.5-220.5  214.4   23.9    3.19 x 0.81
g51    south channel 237.2-243.2  240.2   23.9    1.73 x 1.89
g52    north channel 60.1-72.2    66.2    137.7   2.70 x 0.54
g53    north channel 109.6-121.6  115.6   137.8   2.70 x 0.81
g54    north channel 159.0-171.0  165.0   137.7   2.70 x 0.54
g55    north channel 208.5-220.5  214.5   137.7   2.70 x 0.54
g56    north channel 237.2-243.2  240.2   137.7   1.73 x 1.08
=====  =========================  ======  ======  ===========

.. spare group table end

10.2 Revision byte
~~~~~~~~~~~~~~~~~~

The low byte of ``ID`` is the revision: 0x01 on layout S3, 0x02 on the
changed layout of release 1.4, and 0x10 in release 2.0 (Frondelite-SF
Interface, section 4.5, gives the value of every release). Bit N is the
net on one of the cells ``u_csr.u_metal_id.g_bit[N].u_tie_high`` (pin
``H``) and ``u_csr.u_metal_id.g_bit[N].u_tie_low`` (pin ``L``), which
stand side by side. On N4 the cells of bits 4, 6 and 7 stand in the west
column near (36, 121) um, and those of bits 0 to 3 and 5 in the central
band between (84, 89) and (93, 95) um. Bit 4 is on its tie-high cell and
the other bits on their tie-low cells. A change sets a bit by moving the
bit's loads to the other cell. On S3 bit 0 was on its tie-high cell and
bits 1 to 7 on their tie-low cells, and release 1.4 moved bit 0 to its
tie-low cell and bit 1 to its tie-high cell.

10.3 Making and signing off a change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A change is a Tcl script that calls ``metal_move_loads`` (every load of one
pin's net onto another pin's net) or ``metal_connect`` (one pin onto a net),
naming instances and pins, and finding the rest by query. Release 1.4's
revision change and ``eco/uncorrectable_flag/change.tcl`` at its commit are
the examples, and at release 2.0's commit ``metal/revision_11.tcl`` (0x10
to 0x11, ``make metal``). The change stage, ``flow/metal.tcl``, runs its
scripts in order on a copy of the final database, destroys the old wiring
of every touched net before it routes them again, stops if any instance
changed or the router left a violation, and writes the changed database,
DEF, netlist, SPEF and GDS. A change of function keeps the repository's
RTL and testbench as they are: its RTL and test changes are patches that
``make`` applies to a copy, and it has sign-off configurations of its own
with ``[frozen]`` at the base layout. ``eco/uncorrectable_flag`` and ``flow/eco.mk`` at release 1.4's
commit are the pattern, and section 10.4 gives the change that they make.

On N4 in run SO17, ``make metal`` moved the two loads of bit 0 onto its
tie-high cell, rerouted the 2 nets of the bit without a router violation,
and kept all 707,702 instances with their masters, places and orientations.
The flow's timing of the changed layout at 1.0 GHz is that of N4, +38.7 ps
of setup at SS and +11.4 ps of hold at FF. The changed netlist reads ``ID``
as 0x46534611 at gate level and the base netlist as 0x46534610. Each
failing case failed, as it must. The stage stopped on a script that also
turns a revision tie (1 instance changed) and on one that lays an M2 shape
across the rails (4 router violations), and the checks refused the changed
netlist against revision 0x10 and a read of the base that expects
0x46534611.

A spare gate that drives a neighbour in its group takes 15 to 50 ps at SS,
and one that drives a wire of about 30 um takes 65 to 100 ps, so a long new
wire is driven by a group's ``BUFx4``. On the changed layout of release 1.4
(run E2) the change's eight gates took 15 to 50 ps each at SS, the
``BUFx4`` into a 32 um wire included (Frondelite-SF Specification, section
18.3). A path with less slack than a spare gate adds needs a stage of its
own. The table below gives the worst setup slack of each path class of N4
at 1.0 GHz, ``func``, SS, from the flow's own extraction.

==================  ======  ==============  ===========================================================
Path class          Ends    Worst (ps)      Worst path
==================  ======  ==============  ===========================================================
West ports           1,750  +37.5           ``w_rwd_valid`` to ``u_ingress.w_req_ready``
Egress credits          32  +38.7           ``w_req_valid`` to ``u_egress.req_credit_count[6]``
Serializer          18,789  +46.9           ``u_serializer.list_busy[6]`` to ``list_head[16][3]``
Checker              5,532  +56.0           ``u_checker.l4_hdr[8]`` to ``e5_record_state[0]``
Other                2,658  +62.1           ``u_tracker.s4_index[0]`` to ``u_egress.queue_count[3]``
Tracker match        3,350  +62.3           ``g_entry[4].line_q[28]`` to the tag clock gate of entry 13
Write-buffer merge   1,632  +67.9           ``l3_set[5]`` to ``l4_hit[1]`` in bank 0
Bank                 8,424  +69.9           BIRsp skid head to ``count[2]`` in bank 7
Register port        1,189  +97.3           ``g_counter[2].count[0]`` to ``count[27]``
Lane arbitration     2,991  +108.7          ``u_serializer.head_rwd`` to ``u_ingress.l1_data[497]``
East ports             858  +114.7          ``e_bicmp_ready`` to ``u_egress.head_tag[3]``
Bank read              864  +115.8          way 1 macro of bank 6 to its ``l3_syndrome[0]``
==================  ======  ==============  ===========================================================

The figures are from ``make timing-classes GRADE=1ghz`` with
``CLASS_SLACK=1000``, which counts every end, on the final layout of the
working build, whose DEF is that of N4 (run TC2). The worst end reads 1.2 ps
less than in the flow's final timing (+38.7 ps), because the two sessions
count the port budgets of section 8 from reference arrivals 1.2 ps apart.
Sign-off's own extraction of N4 gives +49.0 ps as the worst setup slack at
SS (run SO17), so these figures are 11.5 ps on the safe side. The west port,
egress credit and serializer classes have less than the 50 ps that a spare
gate driving a neighbour may take.

10.4 Release 1.4: the uncorrectable-error flag
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 was layout S3 with one metal-only change, layout E2:
``STATUS[2]`` is set by every lookup that counts an event in
``ECC_UNCORRECTED`` and held until the counters are cleared, and ``ID``
reads 0x46534602 (Frondelite-SF Interface, sections 4.2 and 4.3). The RTL
of N4 holds the flag, and all 57 spare groups of N4 are whole. At
release 1.4's commit, ``make eco-layout`` rebuilds S3 where needed, checks
its final DEF against the SHA-256 in ``eco/uncorrectable_flag/base.sha256``,
and writes the changed layout to ``build/eco/layout``. ``make eco`` adds
its checks, its timing at both grades and the sign-off runs of
``frondelite_sf_eco`` and ``frondelite_sf_eco_1ghz``, and ``make signoff``
runs all of it after the base. The views of release 1.4 are written from
the changed layout into ``build/views/eco_900mhz`` and
``build/views/eco_1ghz``.

The change took 9 spare cells: ``dff_0``, ``nor2_0``, ``nor2_1``,
``inv_0``, ``nand2_0``, ``aoi22_0`` and ``buf4_0`` of group g07, and
``aoi22_0`` and ``inv_0`` of group g09. The flag register was
``spare_g07_dff_0``, a functional flip-flop on no scan chain. Group g07
kept ``nand2_1``, ``inv_1``, ``xor2_0``, ``dff_1`` and the ties, and group
g09 kept ``nand2_0``, ``nand2_1``, ``nor2_0``, ``nor2_1``, ``inv_1``,
``xor2_0``, ``buf4_0``, ``dff_0``, ``dff_1`` and the ties. The other 55
groups stood whole at the places of S3. On E2 the worst distance from a
standard cell to a whole group was 45.8 um, in the north-west corner, and
to the nearest unused cell of each type 25.4 to 44.6 um, so a later change
near the register port was to take the free cells of g09 or the whole
groups g06, g08 and g38 first.

11 Not checked
--------------

The following are not checked by the views or their check:

* Timing in ``shift`` with the Liberty views, which model ``func`` only.
  The ``shift`` files are read back on the flat layout alone (section 9).
* The output credits against the registers that sign-off chooses on its
  own extraction (section 8).
* The raw resets ``core_rst_n`` and ``reg_rst_n``. The model holds their
  bound of one ``core_clk`` period as a setup arc against the clock with the
  block's latency in it, so they are listed by the check but not compared.
  On the final layout N4 in run SO17 the model reads 127.65 ps more slack
  than flat timing at SS on ``core_rst_n`` and 60.97 ps on ``reg_rst_n``, at
  both grades.
* The register port's crossing bounds. The model leaves out exceptions
  between clocks, which makes it tighter than the block on those paths.
* The SRAMs' own timing at SS and FF, beyond their 10% derate.
* Antenna rules across the block's edge. The abstract has no antenna values.
* The abstract against a top's router and rule deck, and the netlist with
  supplies against the GDS.
* The SRAMs' layout, which the kit does not have, so the GDS holds them as
  empty cells.
* Static and dynamic voltage drop of the block at the top.
