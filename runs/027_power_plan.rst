=====================================================
027 Power of the base and the plan of release 1.2
=====================================================

This record takes apart the workload power of the 132 MHz base with spare
cells, as sign-off measured it in run 026 (56.28 mW, the same figure as run
025), and gives the plan by which release 1.2 re-implements the base. The
tables of sections 1 to 3 were written by ``scripts/power_diagnosis.py`` from
sign-off's per-instance power table (``build/signoff/gsq/power/instances.tsv``)
and the closed base's database of run 026. The estimates of section 4 were
written by ``flow/report_power_estimate.tcl`` on trial builds, with the
workload activity of run 026's sign-off.

1. Power by cell class
======================

The class of a cell follows its instance name and its master, as the table
below gives. The power is that of the workload at the typical corner.

==================================  ======  =======  ======
Class                               Cells   mW       Share
==================================  ======  =======  ======
registers, clock pins included      3,733   16.68    29.6%
SRAMs                               8       13.89    24.7%
clock tree                          1,084   10.83    19.2%
logic                               22,674  9.11     16.2%
buffers of placement repair         4,515   3.80     6.8%
other buffers and inverters         3,102   1.16     2.1%
setup, wire and port buffers        658     0.48     0.9%
hold buffers                        889     0.25     0.4%
clock gates                         23      0.06     0.1%
==================================  ======  =======  ======

The energy goal of the specification, 383 pJ a ``clk_core`` cycle, is 50.56
mW at 7.575 ns and 52.66 mW at 7.273 ns. The base must give up 5.72 mW, and
the 137.5 MHz revision 5.87 mW.

The registers and the SRAMs are 54% of the power and follow the RTL and the
workload. The SRAMs' power is a scalar energy a read or a write in their
Liberty views. The registers' clock pins toggle whether or not their data
changes. The 2,715 registers behind the RTL's 23 clock gates took 4.1 uW each
and the 870 ungated ones 5.6 uW each, so the gates are open most of the
workload. Neither class changes without a change of RTL.

2. The clock tree
=================

2.1 By role
-----------

Every cell of the tree is ``sg13g2_buf_8`` apart from the builder's dummy
loads. A leaf drives registers, clock gates or SRAM clock pins, a trunk cell
drives other tree cells, and a dummy load drives nothing. The table below
gives the roles.

=================  =====  =====  ==============  ==============================
Role               Cells  mW     Loads a cell    Masters
=================  =====  =====  ==============  ==============================
leaf               649    6.53   6.05            buf_8 x 649
trunk              257    3.40                   buf_8 x 257
SRAM clock chain   33     0.63                   buf_8 x 33
dummy load         143    0.24                   buf_8 x 23, inv_1 to inv_4 x 120
channel root       2      0.04                   buf_8 x 2
=================  =====  =====  ==============  ==============================

Of the tree's 10.83 mW, 5.74 mW is the internal power of its ``buf_8``
cells and 5.03 mW the switching of the nets that they drive. A leaf's net
carries six register clock pins of 2.9 fF each and its wire, which an
``sg13g2_buf_4`` drives within 90 ps at the slow corner and an
``sg13g2_buf_2`` within 150 ps up to 45 fF (the kit's slow Liberty). The
input pin of ``buf_8`` is 8.6 fF, of ``buf_4`` 3.7 fF and of ``buf_2``
2.6 fF.

2.2 By level
------------

The ``clk_core`` tree is up to 17 stages deep. Trunk buffers stand every 200
um, so a branch across the block passes eight to ten of them before it
divides. The table below counts the cells at each stage from the clock port,
with the leaf nets and register clock pins that each stage drives, for all
of ``clk_core``'s branches together.

=====  =====  =====  =========  =====
Stage  Cells  mW     Leaf nets  Sinks
=====  =====  =====  =========  =====
1      2      0.03   0          0
2      3      0.05   0          0
3      5      0.07   1          1
4      5      0.09   0          0
5      9      0.16   1          1
6      12     0.25   1          1
7      24     0.47   3          3
8      30     0.48   2          2
9      56     1.16   8          9
10     271    3.36   237        1,577
11     113    0.38   32         128
12     68     0.31   34         131
13     83     0.55   57         309
14     88     0.89   50         329
15     89     0.74   63         338
16     151    1.29   136        787
17     26     0.08   0          0
=====  =====  =====  =========  =====

Stage 10 holds the leaves of the largest gated branches. The 2,022 sinks of
stages 11 to 16 are the ungated branches, the channel roots and at least
1,121 gated registers whose branches are deeper. The table leaves out the
``hclk`` tree (32 leaves, 148 registers, 0.47 mW). The register arrivals spread over
0.859 ns at the slow corner with the sign-off extraction (run 025). Record
021 traced this to gated branches that cross the south macro row and to
balancing before the wires are known.

3. Buffers of placement repair
==============================

Each buffer named ``place*`` was traced up to the first driver that is not
one, and the net of that driver was judged by its loads and its span. The
table below gives the reasons.

===================  =====  =======  =====
Reason               Nets   Buffers  mW
===================  =====  =======  =====
fanout over 8        589    3,146    2.84
span over 300 um     275    371      0.34
span 100 to 300 um   179    185      0.24
short, few loads     808    813      0.39
===================  =====  =======  =====

The kit's fanout limit of 8, which sign-off holds, needs the first group
whatever the margins. The buffers' own internal power is 1.02 mW, and most of
the rest is the switching of the nets that they drive, which those nets
would cost unbuffered too. Removing a buffer saves its internal power and its
input pin. The slew and capacitance margins of 30% at placement came before
the wire estimate was scaled to the sign-off extraction (record 019), and
global route repairs with the 40% that the extraction gap needs.

4. Plan of savings
==================

4.1 First trials
----------------

Three trial builds took run 026's placed base through the tree at 4
threads. The table below gives the flow's own power estimate after the tree
(typical corner, placement estimate, run 026's activity), which reads 2% to
3% above sign-off's figure on the same layout, and the register spread of
``make clock-report`` at that estimate, without the wire scaling.

=========  ===========================================  ========  ======  ======  ===========
Build      Change against run 026                       Tree mW   Total   Spread  Worst clock
                                                                  mW      ns      slew ns
=========  ===========================================  ========  ======  ======  ===========
run 026    none                                         11.21     57.58   0.568   0.166
A1         leaves ``buf_4``, no dummy loads              9.07      55.44   0.770   0.155
A2         A1, trunk every 300 um, leaves within 80 um   8.64      55.00   0.894   0.141
B1         A2, leaves within 100 um, every tree buffer   7.19      53.65   1.103   0.245
           sized down to its load after the tree
=========  ===========================================  ========  ======  ======  ===========

A2 reached global route with +0.033 ns of setup, against +0.006 ns for run
026's own build, and with 1.018 ns of spread at the global-route estimate.
B1's sizing chose ``buf_2`` for 379 tree cells and ``buf_4`` for 392, and
raised the mean insertion delay from 2.22 to 3.07 ns.

4.2 Plan as first written
-------------------------

The plan took every change of the trials, ``buf_4`` SRAM clock chains,
placement margins of 10%, power recovery after global route at the 137.5
MHz period, and balance chains of ``sg13g2_buf_2``, and expected 4.8 mW of
the 5.72 mW. It was reviewed before any implementation, and the review's
twelve findings, with what each changed, are in the design review
(*Loganberry-GSQ Design Review*, section 4).

5. Trials after the review
==========================

Each trial below started from trial C1's placement (placement margins of
10%) and ran the tree and global route at 5 or 6 threads. Power is the
flow's estimate after the tree as in section 4.1. From trial C4 on, the
slow corner's clock reports carry the wire scaling of the repairing stages
(``flow/wire_rc.tcl``), which reads the spread about 0.07 ns wider than
without it. Setup is the tree stage's own figure after its repair.

=====  ==============================================  ========  ======  ======  =====  ======
Build  Tree                                            Tree mW   Total   Spread  Slew   Setup
                                                                 mW      ns      ns     ns
=====  ==============================================  ========  ======  ======  =====  ======
C1     as B1 at 80 um, with the south-row leaves and   6.96      53.81   0.718   0.362  -0.102
       two-pass balance chains of ``buf_2``
C3     built of ``buf_4`` every 200 um, sized up only  9.10      55.90   0.862   0.122  +0.024
       to a 105 ps target, one balance pass up to 8
C4     C3 with a port buffer at each clock pin and     9.09      55.73   0.548   --     +0.208
       two balance passes up to 12 stages
C5     C4 with the sizing target at 130 ps             8.55      55.07   0.553   0.148  +0.162
=====  ==============================================  ========  ======  ======  =====  ======

* C1's sizing read its slews after a resize had dropped the wire estimate of
  the nets on the resized cell's pins, so it chose ``buf_2`` where a trunk
  drove 300 um. A register clock pin read 0.362 ns. Sizing now estimates the
  wires again after each depth of the tree.
* Sizing every stage down unbalanced the tree: after trial C2's sizing
  (not in the table, stopped after the tree) the subtree means spread over
  1.16 ns before the balance. The tree is now built of ``buf_4`` and only
  sized up.
* C1 also ran power recovery at global route, judged at 7.273 ns. It
  downsized 995 cells, and the logic's estimate moved by 0.02 mW. The step
  is left out.
* The tree builder's ``-balance_levels`` gave the same tree as C3.
* The clk_core port net ran 640 um to the tree's root, and the port read
  0.22 ns of slew at sign-off on run 026 (``make clock-check``). Each clock
  port now drives one buffer placed beside its pin, clear of the macros.

5.1 Clock gates inserted by synthesis (trial G)
-----------------------------------------------

Trial G gave each enable shared by 16 registers or more on an ungated
register a clock gate of synthesis (``sg13g2_slgcp_1``, its test enable on
``scan_en``), with no change of RTL: 21 gates on ``clk_core`` over 651
registers and 2 on ``hclk`` over 83. It was built through the tree on run
026's flow (``make cts VARIANT=gated``). Its registers keep their names, so
the workload activity of run 026 gives their clock pins the ungated clock.
The estimate of the registers, gates, tree and SRAMs fell from 41.82 mW to
40.05 mW with each gated branch given the activity that the timer computes
at its gate (``flow/activity_basis.tcl``), and to 36.56 mW with every
gated branch stopped. The saving therefore lies between 1.8 and 5.3 mW and
needs a workload simulation of the gated netlist to be known. Setup after
the tree was +0.053 ns at 7.575 ns and -0.249 ns at 7.273 ns, against
+0.153 and -0.149 ns for the same flow without the gates. The gated
netlist passed the project's scan shift check on all eight chains, and
failed it on seven with the gates' test enable tied low. Sign-off's
equivalence, crossings and gate-level simulation were not run on it.

6. The clock slew gap
=====================

The slew at every clock pin of run 026's base was read at the slow corner
on the tree stage's placement estimate, on the global-route estimate and on
the sign-off extraction of the closed base, all with the wire scaling. The
table below gives the ratio of the sign-off slew to each estimate over the
4,848 clock input pins.

==============  ======  ======  ======  ======
Estimate        Median  90%     99%     Largest
==============  ======  ======  ======  ======
placement       0.967   1.025   1.136   3.607
global route    0.990   1.042   1.124   1.241
==============  ======  ======  ======  ======

The largest ratios at placement are the transform engine's leaves beyond
the south row, whose branches detour round the macros (0.18 ns estimated,
0.33 ns at sign-off). The sizing after the tree therefore holds 130 ps,
the limit over the 99th percentile, and the sizing at global route holds
120 ps, the limit over the largest ratio.
