===================================
005 Base revision through placement
===================================

The RTL at commit d269341 (``LANES`` = 4) was taken through synthesis, the
scan swap, the floorplan, global placement and detailed placement with
``make place`` on 8 threads in 4 min 37 s, the longest step being global
placement (1 min 36 s, 0.6 GB). This run settles the outline, the placement
density and the repair sequence of the base revision.

1. Floorplan
============

The generator found that the macro rows, not the utilization target, set the
outline. The second south row needs 784.48 + 150 + 784.48 + 20 um, so the
narrowest outline at 1.6:1 is the figure below, and the synthesized cells fill
48.4% of its free area. The placed design, with the buffers that timing-driven
global placement adds, fills 52.6%.

The derived floorplan is listed below.

==============================  =====================================
Figure                          Value
==============================  =====================================
outline                         1,741.44 x 1,088.64 um, 1.600:1
keep-out                        272.16 um square at the north-east corner
free area (rows)                995,554 um2
cells as synthesized with scan  481,524 um2, 48.4% of the free area
cells placed at global place    522,787 um2, 52.6% of the free area
channel N, macro to macro       90 um, rows from 888.30 to 963.90 um
channel S, macro to macro       90 um
channel between u_vpos0, 1      150 um
gap between u_ptq0 and u_ptq1   172.48 um
core band                       347.76 to 669.06 um
==============================  =====================================

2. Density and congestion
=========================

The placement density was left at 0.60. Channel N, found crowded in case R8
of the design review, holds 1,433 cells (24,928 um2) on 59,307 um2 of rows, 42.0%,
with a mean of 43.6% and a largest 20 um bin of 86.3%. Over the whole block
10 bins of 20 um exceed 90%. The map is ``005_density.png``.

A trial global route on the placed design, with the flow's layer adjustments,
gave no overflow on any layer:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          103959         51458           49.50%             0 /  0 /  0
   Metal3          179303         98366           54.86%             0 /  0 /  0
   Metal4          255523         29088           11.38%             0 /  0 /  0
   Metal5          290917         69167           23.78%             0 /  0 /  0
   Total           829702        248079           29.90%             0 /  0 /  0

The map is ``005_congestion.png``. The gcells that read full lie on the pin
edge of ``u_mvstack`` (y = 691 um, x = 713 to 778 um), where the macro's pins
share the gcell with its blockage. No channel was widened.

3. Timing
=========

Setup was repaired with a margin of 0.30 ns after global placement and again
after legalization (run 003 lost 0.12 ns to legalization without the second
repair). Slack at slow_1p08V_125C with 5% derates and placement parasitics,
from ``make place-timing``, is given below in ns. Hold is before the clock
tree, with ideal clocks, and is not repaired at this stage.

===================================  ===========  ===========
Path class                           7.575 ns     7.273 ns
===================================  ===========  ===========
worst setup                          0.328        0.026
setup TNS                            0.000        0.000
endpoints under 0.30 ns              0            228
SRAM read to capture register        1.022        0.720
decode and state-load fanout         1.672        1.370
vertex-array distribution            0.944        0.642
matrix broadcast                     1.702        1.400
queue to the east port               1.515        1.213
input ports                          0.556        0.375
output ports                         1.370        1.370
worst hold (ideal clocks)            -0.576       -0.576
===================================  ===========  ===========

The worst path at both periods is a transform lane's multiply-accumulate,
``u_xform.phase_q[1]`` to ``u_xform.g_lane[3].u_lane.product_sum_q[26]``.

4. Checks
=========

The flow checks after global placement passed (no unmatched constraint, no
unconstrained endpoint, macros legal and fixed, every supply pin connected)
and ``scripts/check_floorplan.py`` passed on the global placement and on the
final placement: outline, utilization 52.6% against 52 +/- 1.5, keep-out
blockages on Metal1 to TopMetal1 with no cell, row or wire inside, pins on
their edges (west 67, east 130, south 109, none north), the eight macros at
their places in R0 or MX, eight chains of 508 to 509 flops on clk_core and
148 on hclk, every SCE on ``scan_en``, routing on Metal2 to Metal5 and
nothing on TopMetal2. ``signoff run --early`` on the global placement gave
SIGNOFF PARTIAL with lock, constrained, exceptions and sdc passed.

Both checks written here were seen to fail once. With ``dma_data[5]`` moved to
the north edge of a copy of the database, the floorplan check exited 1:

.. code-block:: text

   FAIL  pin sides                east 130, south 109, west 66; ["dma_data[5] on ['north'], wants west"]
   FAIL  pin north                1 pins on the north edge
   check_floorplan: 2 failed

With one synchronizer name misspelled in a copy of the SDC, the flow checks
stopped the run:

.. code-block:: text

   FLOW CHECK FAILED: constraint: [WARNING STA-0363] pin '*u_config_request_sinc.stage1*/D' not found.
   [ERROR FLW-0951] 1 flow checks failed after global placement.

5. Power grid
=============

After detailed placement ``check_power_grid`` found every rail, strap and
SRAM supply pin of VDD and VSS connected. A vectorless estimate on the placed
design (``analyze_power_grid`` at slow_1p08V_125C, 20% input activity, ideal
clocks, fed over every TopMetal1 strap) gave 117 mW, of which 20 mW in the
SRAMs, and a worst static drop of 1.07% on VDD and 1.22% on VSS against the
limit of 3%. This is an estimate before the clock tree and without the
workload's activity.

6. Not run
==========

Clock tree, routing, DRC and the routed timing are not part of this run, so
the table of runs gives no DRC count and no routed slack. The SRAM figures
rest on the kit's Liberty views.
