================================
017 Both revisions pass sign-off
================================

``make signoff SIGNOFF_ARGS=--record`` ran from a fresh clone of commit
df36d75 with 8 threads. It built the base from the RTL of commit 18d9bcd to
GDS, timed the routed base for its extraction, ran the closing round at
7.575 ns, signed off the closed base, ran the ECO round at 7.273 ns and
signed off the ECO revision. It took 66 minutes.

1. Verdicts
===========

Both sign-off runs passed:

.. code-block:: text

   SIGNOFF PASS gsq: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF PASS gsq_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

``make signoff`` still failed, on its own scan shift check of the two round
databases:

.. code-block:: text

   flow chain report .../closed/3_scan_chains.rpt not found
   SCAN FAIL

The script looks for the flow's chain report beside the database, and the
rounds' variants have none, since the chains are stitched in the base flow.
The Makefile now gives it the base's report (commit 37a1593). Run by hand
with that report, the scan shift of the closed base passed on all eight
chains. The floorplan check and the four-state check passed on both
databases.

2. Rounds
=========

The routed base read -0.027 ns of hold at the fast corner, the scan-in
path of run 016. The rounds' figures at the sign-off extraction of their
start database are listed below, in ns, at the slow corner for setup and
the fast corner for hold.

=================  =======  ============  ===========  ===========  ======
Round              Period   Setup before  Hold before  Hold after   Cells
=================  =======  ============  ===========  ===========  ======
closing            7.575    +0.431        -0.027       +0.079       1
ECO                7.273    +0.194        +0.079       +0.079       0
=================  =======  ============  ===========  ===========  ======

The closing round added one hold buffer and rerouted two nets. The ECO
round found no setup path under its repair margin of 0.10 ns and no hold
miss, so it touched no instance, and the ECO revision is the closed base
signed off at 7.273 ns. Its frozen check counted 0 cells added, removed,
resized or moved and 0 nets rerouted.

3. Figures
==========

The sign-off figures of both revisions are listed below.

==============================  =====================  =====================
Figure                          Base, 7.575 ns         ECO, 7.273 ns
==============================  =====================  =====================
setup slack, slow corner        +0.431 ns              +0.194 ns
setup slack, typical, fast      +1.845, +2.629 ns      +1.679, +2.462 ns
hold slack, fast corner         +0.079 ns              +0.079 ns
shift mode, setup and hold      +18.926, +0.079 ns     +18.926, +0.079 ns
clock latency and skew          2.085, 0.900 ns        2.085, 0.900 ns
port skew, clock slew           0.135 ns, 87 ps        0.135 ns, 87 ps
placed cells, cell area         36,892, 567,887 um2    36,892, 567,887 um2
wire length                     1,864 mm               1,864 mm
power on the workload           56.1 mW                58.3 mW
static IR drop                  0.15% (1.84 mV)        0.16% (1.92 mV)
DRC, router violations          0, 0                   0, 0
==============================  =====================  =====================

4. Routed slack and the ECO cone
================================

``make routed-report VARIANT=closed`` timed the closed base on its sign-off
extraction at both periods. Its figures are given below, in ns.

======  =======  =========  =========  ========  ========  ==================
Corner  Period   setup WNS  setup TNS  hold WNS  hold TNS  endpoints < 0.30
======  =======  =========  =========  ========  ========  ==================
slow    7.575    0.431      0.000      0.336     0.000     0
slow    7.273    0.194      0.000      0.336     0.000     11
fast    7.575    2.629      0.000      0.079     0.000     0
fast    7.273    2.462      0.000      0.079     0.000     0
======  =======  =========  =========  ========  ========  ==================

The fan-in cones of the 11 endpoints under 0.30 ns at 7.273 ns hold 2,711
standard cells (2,283 combinational cells and 428 registers), 184% of the
ECO's cap of 1,475 (4% of 36,892). The cells on their worst paths number
159, 10.8% of the cap. No endpoint needed a repair at 7.273 ns.

5. Clock trees
==============

``make clock-report VARIANT=closed CLOCK_STAGE=6_final`` timed the trees of
the closed base on its sign-off extraction, one corner a session. The
register arrivals are given below, in ns.

========  ========  =========  =====  =====  =====  =====  ==========
Corner    Clock     registers  min    mean   max    skew   max slew
========  ========  =========  =====  =====  =====  =====  ==========
slow      clk_core  3,585      1.795  2.189  2.740  0.945  0.139
slow      hclk      148        0.533  0.548  0.597  0.064  0.072
typical   clk_core  3,585      1.107  1.353  1.715  0.608  0.087
fast      clk_core  3,585      0.712  0.886  1.142  0.429  0.055
========  ========  =========  =====  =====  =====  =====  ==========

No register clock pin exceeds 150 ps of slew at any corner. The eight SRAM
clock pins lead the slow-corner register mean by 0.646 to 0.809 ns against
the target of 0.70 ns, with slews of 44 to 57 ps. The 23 clock gates see
their clock at 0.730 to 1.974 ns.

The layout picture of the closed base is ``runs/017_layout.png``. The
routing congestion map from the flow's final report of run 016, whose
placement and routes this run repeats before the closing round, is
``runs/016_congestion.png``. It is the flow's ``final_congestion.webp.png``,
scaled to 640 pixels wide by ``magick -resize 640x -colors 64``.
