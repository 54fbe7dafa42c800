SO1: first whole sign-off run
=============================

The first routed block (runs C2, G2, D1 and F2 of the back end, from the
placed database of 20:29, RTL of commit 13de2ec) went through the whole
sign-off command in 78 minutes on 8 threads. The verdict was SIGNOFF FAIL,
with 17 checks passing. The report's lines for the failing checks were:

::

   FAIL  structure    4 of 6 items passed
           fail constant_output: 58 constant outputs not listed ...
           fail unread_input: 56 unread inputs not listed ...
   FAIL  crossings    1 of 2 items passed
           fail unlisted/func: 602 crossings with no [[crossing]] entry ...
   ERROR power        0 of 1 items passed
           error run: the workload test=workload,seed=1 fails on the final netlist
   FAIL  gatesim      13 of 24 items passed
   FAIL  equiv        5 of 6 items passed
           fail macros: 4 of 1730 macro inputs differ from the synthesised netlist:
                u_serializer.u_replay_low.u_macro/clk, ... g_bank[4].u_bank.u_way0.u_macro/clk
   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 116 pins over; worst rebuffer1105/A 0.5719 ns (at most 0.32)
   FAIL  drc          3 of 5 items passed
           fail rule/M6.W.2: 115 of 'Max. vertical width of M6 : 640nm'
           fail rule/V7.M7.EN.1: 10 of 'Min. enclosure of V7 by M7 ...'
   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 103.28 ps (at most 60); 182 of 26290 pins over
   FAIL  rtl          4 of 6 items passed
   PASS  slack        42 of 42 items passed
   figures: setup_slack_ns=0.030907 hold_slack_ns=0.00652 die_area_um2=56405
            core_area_um2=54252 cell_area_um2=16827 synth_cells=85541

Diagnosis and fixes:

* Structure and crossings were configuration. The constant outputs are the
  BISnp header bits that the message format fixes at zero, and the unread
  inputs are fields that the interface ignores. The crossings are the
  register port's toggles, its held access and read data, and the raw
  resets. All are now listed with their reasons, and both checks pass on
  the same routed netlist (run ``--only structure,crossings``).
* Four macro clock pins lost their connection when the macro clock pins
  were moved from the macro tree to the register tree. Every failing
  gate-level run and the power and drop checks follow from it, since the
  workload cannot finish without those macros. The clock-tree script is
  being mended.
* The slew, clock-slew and DRC misses come from the back end (repair
  buffers on long nets, leaf clock nets with many sinks, and the M6 and M7
  straps of the power grid).

Every timing slack item passed at both corners in both modes: setup
+30.9 ps and hold +6.5 ps, with extracted parasitics.

SO2: partial run on the mended layout
-------------------------------------

After the fixes, the flow was rerun from the same placed database to layout
F4 (router violations 0, WNS +62.0 ps at SS and hold +8.5 ps at FF by the
flow's own extracted timing). A partial sign-off run on it
(``--only equiv,electrical,slack,drc,routing,lvs,placement,grid,macros``,
25 minutes) gave:

.. list-table::
   :header-rows: 1

   * - Check
     - SO1 (layout F2)
     - SO2 (layout F4)
   * - slack
     - 42 of 42, setup +30.9 ps, hold +6.5 ps
     - 42 of 42, setup +78.1 ps, hold +9.3 ps
   * - equiv
     - 5 of 6 (four SRAM clock pins)
     - 6 of 6
   * - electrical
     - 7 of 13 (116 pins over the slew limit)
     - 13 of 13
   * - lvs
     - 7 of 7
     - 7 of 7
   * - drc
     - M6.W.2 115, V7.M7.EN.1 10
     - M6.W.2 114, V7.M7.EN.1 10

An earlier partial run on layout F3 (gate-level runs, power and drop) gave
gatesim 24 of 24 and power 4 of 4, and a static drop on VDD of 3.76%
(26.3 mV) against the specification's 3%, at (232.8, 4.59) near the south
edge. The DRC markers sit at the M5-to-M8 via stacks of the power grid, whose
M6 pads take the 1.6 um height of the M8 straps. Both need a change of the
grid in the floorplan stage, and are open. The clocks check (clock-pin slew
at TT) was not rerun in SO2; the layout's own measurement after the fix finds
no register clock pin over 60 ps even at SS.
