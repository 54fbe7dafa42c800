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
