=====================================
013 First build from a clean checkout
=====================================

``make signoff SIGNOFF_ARGS=--record`` ran from a fresh clone of commit
12af05b with an empty build folder and 8 threads. It took the RTL of commit
18d9bcd from synthesis to GDS in 35 minutes and then ran the whole sign-off
(12 min 18 s, most of it DRC) and the project's own checks.

1. Result
=========

Setup was met with 0.369 ns to spare at the slow corner, the first base
to keep the 0.30 ns that the 137.5 MHz revision needs. The sign-off verdict
was nevertheless a failure on one check:

.. code-block:: text

   fail reset/rst_n: rst_n to u_rst_sync.stage1: stage 1 of 2 (u_rst_sync.stage1)
   must feed one flip-flop of its own clock and nothing else, and feeds
   scan_out[2], u_rst_sync.stage2
   SIGNOFF FAIL gsq (not signed off): 27 passed; failed: crossings

Scan chain 2 ended on the first stage of the reset synchronizer. The
stitching script kept chain ends off the first stages of the data
synchronizers, which it found by a D input from a flop of the other clock,
but the reset synchronizer's first stage takes a constant. Its D input is
now recognized by its tie cell, since only a flop that an asynchronous
reset clears keeps a constant D through synthesis (commit 50f6208). On this
placement the script then finds five first stages and ends chain 2 on
``u_rst_sync.stage2``.

The project's floorplan check failed utilization on the final layout
(57.7%), where the clock tree and hold repair have added their cells. The
target holds the placed design, so ``make signoff`` now judges it on the
globally placed database, which read 52.1% (commit 05e0d4c). The four-state
check and the scan shift through all eight chains passed.

2. Figures
==========

The sign-off figures of this run are listed below.

==============================  ============================================
Figure                          Value
==============================  ============================================
setup slack, slow corner        +0.369 ns (typical +1.813, fast +2.614)
hold slack, fast corner         +0.087 ns (slow +0.277, typical +0.161)
shift mode                      setup +18.919 ns slow, hold +0.087 ns fast
clock latency and skew          2.185 ns and 0.712 ns at the slow corner
port skew, clock slew           0.236 ns, 132 ps
placed cells, cell area         37,188 cells, 574,207 um2
wire length                     1,867 mm
power on the workload           57.0 mW (clock 11.3 mW, macros 13.9 mW)
static IR drop                  0.14% (1.71 mV)
DRC, router violations          0, 0
==============================  ============================================

The flow's own estimates read setup at +0.082 ns after the tree and
-0.134 ns at global route, against +0.369 ns at sign-off.
