==================================
015 Port registers behind a detour
==================================

``make signoff SIGNOFF_ARGS=--record`` ran again from a fresh clone, of
commit 50f6208, which keeps the reset synchronizer's first stage off the
scan chain ends. The flow took 35 minutes to GDS and the sign-off 12
minutes. The crossings check passed, and so did the floorplan check with
utilization judged at global placement (52.1%), the four-state check and
the scan shift through all eight chains.

1. Failure
==========

The verdict was a failure on one item of the clocks check:

.. code-block:: text

   fail port_skew/func/slow_1p08V_125C/clk_core: 0.68662 ns (at most 0.5),
   u_outq.write_pointer_q[6]$_DFF_PN0_/CLK at 2.835, mean 2.148;
   95 of 453 port registers over
   SIGNOFF FAIL gsq (not signed off): 27 passed; failed: clocks

The late registers sit in channel S, between the south macro row and the
S2 row, east of the vertical channel (x = 1,050 to 1,240 um). Four leaf
nets served them, all below one branch whose buffer stood above the
``u_vpos1`` row at y = 400 um, while its child stood in channel S at
y = 181 um. Metal2 and Metal4, the vertical routing layers, cannot cross a
macro, so the branch net ran round through the vertical channel. The table
below gives those leaves' arrival against the register mean at the slow
corner, in ns, at each stage's own parasitics.

=====================================  ==========  ============  ========
Leaf net                               tree stage  global route  sign-off
=====================================  ==========  ============  ========
``clknet_leaf_65_clk_core_regs``       +0.113      +0.488        +0.690
``clknet_leaf_69_clk_core_regs``       +0.137      +0.514        +0.722
``clknet_leaf_70_clk_core_regs``       +0.131      +0.512        +0.712
``clknet_leaf_71_clk_core_regs``       +0.110      +0.486        +0.690
=====================================  ==========  ============  ========

The tree builder balanced on straight wires, so the detour never showed
until routing. Run 013 had the same kind of tree with its port registers
on other branches, and read 0.236 ns of port skew.

2. Fix
======

Channel N already had its own clock root at its mouth for the same reason.
Channel S now gets one too (``flow/cts_pre.tcl``, commit 26d23d4): its
ungated registers move to a net of their own, driven by a buffer placed
where the vertical channel opens into channel S, so that the tree reaches
them straight down the vertical channel and builds their subtree inside
the channel. The tree and global route were run again with it on this
run's placement, in a variant of their own. At the global-route estimate
the leaves of the port registers then lay from -0.137 to +0.069 ns of the
register mean, against up to +0.514 ns before, and setup read +0.071 ns.

3. Figures
==========

The sign-off figures of this run are listed below.

==============================  ============================================
Figure                          Value
==============================  ============================================
setup slack, slow corner        +0.596 ns (typical +1.994, fast +2.691)
hold slack, fast corner         +0.067 ns (slow +0.219, typical +0.136)
shift mode                      setup +18.854 ns slow, hold +0.067 ns fast
clock latency and skew          2.148 ns and 1.180 ns at the slow corner
port skew, clock slew           0.687 ns, 107 ps
placed cells, cell area         37,185 cells, 574,092 um2
wire length                     1,862 mm
power on the workload           56.7 mW (clock 11.0 mW, macros 13.9 mW)
static IR drop                  0.13% (1.57 mV)
DRC, router violations          0, 0
==============================  ============================================
