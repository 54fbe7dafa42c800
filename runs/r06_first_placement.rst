R1 to R7: placed timing and the 5% gate
=======================================

The gate for the trial netlist is placed WNS at SS no worse than -55 ps (5%
of the period), with scan flip-flops, clock gates, derates and uncertainty in.

R1 placed without timing repair and missed by 236 ps. The worst path ran
from the tracker's entry states through a 32-entry population count
(a chain of full adders) into the register-port read data:

::

   u_tracker.state[7][0]/QN  ->  FAx1 x 6  ->  u_csr.read_data[12]/D
   arrival 1261.2 ps, required 1025.5 ps, slack -235.8 ps

That count only feeds the STATUS register, so it was registered in the
tracker. The same run showed the west write data arriving late at the RwD
skid (-148 ps), through six buffers from the pin, after the 500 ps input
budget.

From R2 on, placement is followed by design and timing repair. In R7, the CI
run of commit fdd03aa, the worst paths were:

.. list-table::
   :header-rows: 1

   * - Stage
     - Path
     - Slack (ps)
   * - global placement
     - ``w_rwd_data`` to ``u_ingress.u_rwd_skid.head_data``
     - -283.9
   * - after design repair
     - (same group)
     - -160.8
   * - after timing repair
     - ``u_tracker.state`` to ``u_serializer.list_head``
     - +38.6

The gate is met after repair, with TNS 0. The skid path is the one to watch
after the clock tree, since its margin comes from repair buffers on a long
wire. Not checked in these runs: hold at the fast corner, the shift mode, and
any timing with a built clock tree.
