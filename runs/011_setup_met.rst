=================================
011 Setup met on the routed base
=================================

Run 010 missed setup by 0.255 ns on one endpoint and exceeded the
capacitance limit on four pins, all on nets whose detailed routes detour
round a macro row. This run took the same placement (RTL 18d9bcd) through
``make gds`` again from the clock tree, with the repair at global route
keeping half of the capacitance and slew limits spare, and through a whole
``signoff run signoff/gsq.toml --record`` (14 min 11 s).

1. Cause
========

The nets over the limit in run 010 read far more capacitance at sign-off
than the global route had estimated, with the slow-corner wire scale of run
009 already applied:

=======================================  ===============  ==========
Driver                                   global route fF  sign-off fF
=======================================  ===============  ==========
``_46897_/Y`` (load 205 um south,        193.6            340.7
across ``u_vpos0``)
``_46894_/Y``                            173.9            337.7
``u_outq.assembly_valid_q`` Q            242.3            291.8
=======================================  ===============  ==========

Over all nets the global-route estimate read higher than sign-off on short
nets (0.41 of the estimate under 5 fF) and about right on long ones (median
1.07 over 100 fF), but its 95th percentile over 100 fF was 2.2: a net that
detours in detailed routing. The repair at global route therefore keeps 50%
of the capacitance and slew limits spare (``flow/grt_pre.tcl``); placement
keeps 30%.

2. Result
=========

Global routing left no overflow, and setup read 0.202 ns and hold 0.148 ns
at its estimates. Detailed routing and antenna repair ended clean. The
sign-off figures of this run at 7.575 ns, in ns:

=========  ==========  ==========  ==========
Mode       slow        typical     fast
=========  ==========  ==========  ==========
setup      0.138       1.836       2.714
hold       0.329       0.197       0.096
=========  ==========  ==========  ==========

The shift mode gave 18.62 ns of setup at the slow corner and 0.096 ns of hold
at the fast corner. Other figures: clock latency 2.075 ns, skew 0.650 ns,
port skew 0.342 ns, clock slew 110 ps, 57.9 mW (11.2 mW in the clock), static
drop 0.11%, cell area 589,188 um2, 39,407 placed cells, wire length 1,938 mm,
no DRC or router violation.

The verdict was SIGNOFF FAIL on two checks. Two pending rows of run 010
had nothing under them any more, which the command counts as failures, and
three SRAM bit-mask pins broke their slew limit at the typical and fast
corners, where the macro's limit is tighter (0.476 and 0.38 ns against
0.595 ns at the slow corner):

.. code-block:: text

   fail slew/func/typ_1p20V_25C: 3 pins over; worst u_varray.u_vpos0.u_macro/A_BM[11] 0.5163 ns (at most 0.476)
   fail slew/func/fast_1p32V_m40C: 3 pins over; worst u_varray.u_vpos0.u_macro/A_BM[11] 0.4592 ns (at most 0.38)

All three hang on one shared tie cell, ``tie_high_135``, placed in channel S
at y = 181 um, which also drove two bit-mask pins of ``u_ptq0``. The tie
grouping halved groups by count only, so one group took pins on both sides
of the ``u_vpos0`` row, and the tie's net ran round the row to the pins on its
north face. A tie group now spans 100 um at most (``flow/ties.tcl``), and
global placement went back to the platform's wire figures, since the cells
that its timing weights added counted against the utilization target.

3. Routed slack and the ECO cone
================================

``make routed-report`` times the final database with sign-off's extraction
of each corner, under the sign-off's functional constraints, at both
periods. The clock uncertainty stays at 0.228 ns at 7.273 ns. The table
below gives its figures, in ns.

======  =======  =========  =========  ========  ========  ==================
Corner  Period   setup WNS  setup TNS  hold WNS  hold TNS  endpoints < 0.30
======  =======  =========  =========  ========  ========  ==================
slow    7.575    0.138      0.000      0.329     0.000     53
slow    7.273    -0.043     -0.175     0.329     0.000     163
fast    7.575    2.714      0.000      0.096     0.000     0
fast    7.273    2.548      0.000      0.096     0.000     0
======  =======  =========  =========  ========  ========  ==================

The fan-in cones of the 163 endpoints under 0.30 ns at 7.273 ns hold the
standard cells counted below, against the ECO's cap of 4% of the 39,407
standard-cell instances (design review case R11).

=====================================  =======  ============
Count                                  cells    of the cap
=====================================  =======  ============
combinational cells in the cones       2,001
registers launching or capturing       395
cone total                             2,396    152%
cells on each endpoint's worst path    592      38%
ECO cap (4% of 39,407)                 1,576
=====================================  =======  ============

The whole cones exceed the cap, and the worst paths alone take 38% of it.
An ECO that works on the worst paths is within the cap; one that has to
reach the whole cone is not. The base met its setup margin of 0.30 ns at
the flow's estimates in no stage after the tree (0.236 ns after the tree,
0.202 ns at global route), so the ECO starts from 0.138 ns at 7.575 ns
rather than 0.30 ns.

The clock report on the extracted database (``make clock-report
CLOCK_STAGE=6_final``) gave the registers of clk_core 1.857 to 2.539 ns at
the slow corner (skew 0.682 ns), the SRAM clock pins 0.55 to 0.77 ns ahead
of the register mean there, and no register clock pin over 150 ps at the
typical corner (worst 110 ps).
