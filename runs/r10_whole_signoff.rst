SO4 and SO5: whole sign-off runs of layout F5
=============================================

SO4 was ``make signoff RECORD=1`` on 8 threads from a clean checkout of
commit fee76b3, with the testbench as it stood during its later rework
(commit c385964 holds the final testbench). It rebuilt every stage from
synthesis to GDS, and the layout came out identical to F5 (the same final
DEF). The project's own checks all passed, and the whole sign-off run gave:

::

   SIGNOFF PASS frondelite_sf: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record
   figures: setup_slack_ns=0.084138 hold_slack_ns=0.007525
            die_area_um2=53895 synth_cells=75422 power_mw=102.46
            bench_write_gbps=57.61

The run took 51 minutes, of which the sign-off command took about 47. Its
18 main figures were written to ``runs/signoff.csv``, with which every later
whole run is compared. The record check was not applicable in this run,
because it only wrote the file.

Worst paths
-----------

The worst setup and hold path of each mode and corner, from the timing
reports of SO4, are listed below (slack in ps, with the path group).

::

   func  SS setup   84.1  core_clk    u_ingress.u_birsp_skid.head_data[79] -> u_serializer.slots_used[3]
   func  SS hold    31.6  core_clk    u_ingress.u_rwd_skid.head_data[8] -> g_bank[4].u_bank.entry_data[3][42]
   func  TT setup  227.6  core_clk    w_rwd_valid (input) -> u_egress.rwd_credit_count[5]
   func  TT hold    20.0  reg_clk     scan_in[7] (input) -> u_csr.rdata_out[24]
   func  FF setup  297.6  core_clk    w_rwd_data[283] (input) -> u_ingress.u_rwd_skid.head_data[411]
   func  FF hold     7.5  core_clk    g_bank[0].u_bank.entry_code[0][36] -> g_bank[0].u_bank.u_way0.u_macro
   shift SS setup  243.4  path delay  u_csr.access_addr[3] -> u_csr.read_data[0]
   shift SS hold    31.6  core_clk    u_ingress.u_rwd_skid.head_data[8] -> g_bank[4].u_bank.entry_data[3][42]
   shift TT setup  535.3  path delay  u_csr.access_addr[5] -> u_csr.read_data[9]
   shift TT hold    20.0  reg_clk     scan_in[7] (input) -> u_csr.rdata_out[24]
   shift FF setup  694.9  path delay  u_csr.access_addr[5] -> u_csr.read_data[9]
   shift FF hold     7.5  core_clk    g_bank[0].u_bank.entry_code[0][36] -> g_bank[0].u_bank.u_way0.u_macro

The slowest functional path runs from a BIRsp skid register to the
serializer's slot count, through the lane's arbitration. The tightest hold
is into a way macro's data pin at FF, where the macro's typical view and its
10% derate apply, so that figure is an estimate. In ``shift`` the worst
setup is the register port's bounded crossing (1,111 ps), since the clocks
run at 10 ns.

Items decided by the run
------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - SO4
   * - Clock-pin slew at TT
     - 103.28 ps at 182 pins (SO1)
     - 32.5 ps, 0 of 24,576 pins over 60 ps
   * - Port-register skew (limit 55.6 ps)
     - 32.8 ps (own check, F4)
     - 13.5 ps at SS, 11.1 at TT, 11.7 at FF
   * - Static drop
     - 3.76% on VDD (SO2)
     - 1.23% on VDD, 0.80% on VSS
   * - drc
     - M6.W.2 114, V7.M7.EN.1 10
     - 0 markers beyond a stock block's (64,666 stock markers)
   * - rtl registers
     - 238 undecided
     - pass; 98 compare points rest on 20,000 random cycles
   * - Mutants
     - 26 of 30, 18 of 20
     - 27 of 30, 18 of 20 (testbench of the run)
   * - Coverage
     - 99.0% lines, 95.6% branches
     - 99.0% lines, 95.6% branches (testbench of the run)

The final testbench of commit c385964 catches 28 of 30 and 20 of 20 mutants,
with 99.5% of lines (912 of 917) and 96.3% of branches (392 of 407), in its
own run of the coverage and mutant checks (FN1). A run of the bench and power
checks with it on F5 gave the same bench figures and power as recorded here.

Not checked in SO4: antenna (ASAP7 has no antenna rules), faults (none
listed), and the drc deck on the windows that it does not draw (113 of 561
were checked).

SO5: release run
----------------

SO5 was ``make signoff`` on 8 threads from a clean checkout of commit
195245e, which holds the final testbench and the record of SO4. It rebuilt
the same layout, passed every project check, and gave:

::

   SIGNOFF PASS frondelite_sf: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults
   PASS  record       20 of 20 items passed
   PASS  mutants      2 of 2 items passed   (28 of 30, 20 of 20)
   PASS  coverage     3 of 3 items passed   (99.455% lines, 96.314% branches)

Every recorded figure and every worst path above came out the same as in
SO4. The run took 48 minutes. Commit 195245e is release 1.0.
