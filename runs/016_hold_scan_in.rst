==============================
016 One scan-in hold miss left
==============================

``make signoff SIGNOFF_ARGS=--record`` ran from a fresh clone of commit
26d23d4, which gives channel S its own clock root. The flow took 35 minutes
to GDS and the sign-off 12 minutes. It was the first ``make signoff`` with
the ECO round in it.

1. Result
=========

The port skew fell from 0.687 ns in run 015 to 0.135 ns, and the clocks
check passed. One hold path missed at the fast corner:

.. code-block:: text

   fail hold/func/fast_1p32V_m40C: -0.026893 ns (at least 0),
   u_varray.vertex_position[61]$_DFF_PN0_/Q to
   u_xform.g_lane[1].u_lane.accumulator_q[45]$_DFF_PN0_/SCD;
   1 of 8038 endpoints miss, by 0.02689 ns in all
   SIGNOFF FAIL gsq (not signed off): 27 passed; failed: slack

The path is a scan-in link between two neighbouring registers on
different gated subtrees. Its capture clock arrives 0.29 ns after its
launch clock, through two ``u_xform.engine_clk`` branch nets of 175 and
183 fF. The repair at global route saw the same miss (-0.036 ns) and
stopped with RSZ-0064, having placed one hold buffer in 170 passes, and
the stage gate looks only at setup. A hold-only repair of that database
with no setup margin also failed within its margin.

The ECO round that followed in the same run stopped on that path:

.. code-block:: text

   [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
   [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'u_varray.vertex_position\[61\]$_DFF_PN0_/Q'.

The round held every register as dont-touch, so the resizer could not
buffer in front of the scan input of ``accumulator_q[45]``. The ECO
sign-off then found no database.

2. Fix
======

The round now holds only the clock nets and the cells that drive them, and
keeps registers at their size by their masters (commit df36d75). Run on
this run's routed base and its sign-off extraction at 7.273 ns, it found
the one hold miss, inserted one hold buffer and ended with hold at
+0.079 ns and setup at +0.194 ns at the repair's own timing. The same
round at 7.575 ns now closes the routed base before its sign-off (the
closing round), and the ECO round starts from the closed base.

3. Figures
==========

The sign-off figures of this run are listed below.

==============================  ============================================
Figure                          Value
==============================  ============================================
setup slack, slow corner        +0.431 ns (typical +1.845, fast +2.629)
hold slack, fast corner         -0.027 ns (slow +0.199, typical +0.052)
shift mode                      setup +18.926 ns slow, hold -0.027 ns fast
clock latency and skew          2.085 ns and 0.900 ns at the slow corner
port skew, clock slew           0.135 ns, 87 ps
placed cells, cell area         36,891 cells, 567,871 um2
wire length                     1,864 mm
power on the workload           56.1 mW (clock 10.8 mW, macros 13.9 mW)
static IR drop                  0.15% (1.84 mV)
DRC, router violations          0, 0
==============================  ============================================

The flow's estimates read setup at +0.125 ns after the tree and +0.071 ns
at global route.
