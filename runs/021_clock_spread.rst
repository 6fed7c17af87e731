=======================================
021 The clk_core spread and four trees
=======================================

This record measures what the clk_core arrival spread of run 018 is made
of, and judges four changes of the tree's build at global route on run
018's placed base. None of them is kept. ``make clock-spread``
(``flow/report_clock_spread.tcl``) gave the figures of section 1, on the
closed base with its sign-off extraction, one session a corner, in the
functional mode. Arrivals are late rising arrivals with the 5% derate, in
ns.

1. What the spread is made of
=============================

The registers are grouped below by the root that their branch leaves from,
by clock gate, and by tree level. Each cell gives the minimum, mean and
maximum arrival and, in brackets, the spread.

=================================  =========  ===========================  ===========================  ===========================
Group                              Registers  Slow                         Typical                      Fast
=================================  =========  ===========================  ===========================  ===========================
all clk_core registers             3,585      1.795 2.189 2.740 (0.945)    1.107 1.353 1.715 (0.608)    0.712 0.886 1.142 (0.429)
channel N root                     242        2.140 2.169 2.199 (0.059)    1.325 1.340 1.357 (0.032)    0.873 0.881 0.890 (0.017)
channel S root                     103        2.242 2.256 2.270 (0.028)    1.387 1.397 1.405 (0.018)    0.918 0.926 0.930 (0.012)
core band, main root               3,240      1.795 2.189 2.740 (0.945)    as all registers             as all registers
ungated                            870        2.046 2.219 2.330 (0.284)    1.259 1.369 1.435 (0.176)    0.830 0.903 0.940 (0.110)
gated                              2,715      1.795 2.180 2.740 (0.945)    1.107 1.347 1.715 (0.608)    0.712 0.881 1.142 (0.429)
trunk, at the leaf driver's input  3,585      1.606 2.030 2.471 (0.865)    0.990 1.254 1.546 (0.556)    0.642 0.822 1.028 (0.386)
leaf stage                         3,585      0.121 0.160 0.288 (0.167)    0.075 0.098 0.187 (0.112)    0.050 0.064 0.125 (0.076)
hclk registers                     148        0.533 0.548 0.597 (0.064)    0.329 0.340 0.371 (0.042)    0.214 0.223 0.243 (0.029)
=================================  =========  ===========================  ===========================  ===========================

Both channel roots are tight. The spread lies in the gated trees under the
main root, and in their trunks rather than their leaves. The report's
table of clock gates and the traced clock paths show two causes.

* Branches cross the south macro row. The transform engine's 828
  registers span 1.894 to 2.740 ns. Its tree serves 51 registers in
  channel S, and a branch whose buffers stand in channel S, near y = 181
  um, feeds leaves back in the core band near y = 360 um. The latest
  register's leaf buffer sees its clock at 2.471 ns. The 25 core-band
  registers of the output queue's assembly gate hang from channel-S
  buffers in the same way and arrive at 2.38 to 2.54 ns. At the placement
  estimate none of this shows: the transform engine's latest register
  there is 6 ps after its mean.
* The tree builder balances its branches before their wires have
  parasitics. The lighting engine's 623 registers arrive early (mean 1.960
  ns), and the state-load gates' registers late (means 2.29 to 2.51 ns).

2. The clock term of the worst paths
====================================

The clock term of a path is the capture clock's arrival less the launch
clock's, with the common-path credit. It is listed below for the 20 worst
paths of each check, in ns.

==================  ===========  ================  =================  ==================
Check, corner       Worst slack  Its clock term    Slack without the  Mean term of the
                                                   clock term         20 worst paths
==================  ===========  ================  =================  ==================
setup, slow         0.461        -0.130            0.592              -0.385
hold, fast          0.079        -0.317            0.396              -0.328
hold, slow          0.336        -0.180            0.516              -0.236
setup, fast         2.635        -0.048            2.683              -0.047
==================  ===========  ================  =================  ==================

The worst register-to-register setup path at the slow corner runs from
``u_xform.phase_q[0]`` to the transform product registers, with 0.496 ns of
slack and a clock term of -0.397 ns: it launches at 2.237 ns from an
ungated leaf and captures at 1.839 ns on the engine's early leaves. The
worst hold paths at the fast corner run from the lane 1 products to their
accumulators (launch 0.765 ns, capture 1.135 ns on the leaves that cross
the row) and from ``u_light.color_data`` to ``u_outq.assembly_q``. The
script's slow setup figure, 0.461 ns, times the functional mode alone and
differs from sign-off's 0.431 ns, which covers both modes. The 30 ps were
not traced.

3. Hold buffers
===============

The closed base holds 859 hold buffers (cells named ``hold*`` on
``sg13g2_dlygate*`` masters), 858 of them from the flow. They are listed
below by the pins that they feed, with each endpoint's worst fast-corner
hold path. A buffer that feeds several pins counts once for each.

==================================================  =======
Pins fed                                            Buffers
==================================================  =======
SRAM inputs, skew in their favour                   223
inputs of logic, not endpoints                      217
register D pins, skew in favour                     31
register D pins, up to 0.1 ns of skew against       53
register D pins, over 0.1 ns of skew against        95
scan data pins, skew in favour                      15
scan data pins, up to 0.1 ns of skew against        136
scan data pins, over 0.1 ns of skew against         203
==================================================  =======

About 300 buffers lie on paths with over 0.1 ns of skew against them. The
others come from the SRAMs' hold time and from the flow's hold margin of
0.15 ns on short scan paths.

4. Trees tried at global route
==============================

Each change was built from run 018's placed base through the tree and
global route at 8 threads. Setup and hold are the global-route stage's own
figures. The spread is that of ``make clock-spread`` on the global-route
estimate, at the slow, typical and fast corners. The builds are listed
below.

=========  ==========================  ======  ======  ======  =======  =======  ========  ==============
Build      Spread at global route      Setup   Setup   Hold    Hold     Clock    Overflow  SRAM lead,
           (slow, typ, fast)           WNS     TNS     WNS     buffers  buffers            slow
=========  ==========================  ======  ======  ======  =======  =======  ========  ==============
run 018    0.813 0.659 0.566           +0.071  0       -0.036  858      1,086    none      0.533 to 0.800
1          0.824 0.504 0.362           -0.091  -0.239  +0.140  843      1,116    none      0.676 to 0.854
2          stopped after the tree      n/a     n/a     n/a     899      1,111    n/a       0.769 to 0.826
3          0.729 0.592 0.505           +0.036  0       +0.150  845      1,119    none      0.724 to 0.837
4          0.469 0.343 0.266           -0.110  -0.796  -0.038  932      1,130    none      0.534 to 0.835
=========  ==========================  ======  ======  ======  =======  =======  ========  ==============

* Build 1 moved the gated registers beyond the south macro row behind a
  buffer at the row's opening before the tree was built. The builder's
  balancing then added about 0.7 ns of insertion delay to every other
  branch, and setup fell to -0.091 ns.
* Build 2 also turned the builder's balancing off and balanced the
  branches after the tree. The tree behind the gates grew much deeper, and
  the own balancing put twelve stages at the root. It was stopped after
  the tree step.
* Build 3 kept the builder's tree and raised each branch toward the
  latest branch's mean at the placement estimate, with up to six
  ``sg13g2_buf_8`` at the highest cell that serves that branch alone. The
  spread fell by about 10% and hold by global route improved, for 35 ps of
  setup and about 0.19 ns more mean insertion delay.
* Build 4 gave the registers on the far side of the south row their own
  leaves under a root at the opening, after the tree, and then balanced as
  build 3 did. It halved the spread, but setup fell to -0.110 ns, mainly
  on the ``rast_ready`` paths into ``u_parser``, whose capture registers
  now stand about 0.18 ns before the mean arrival that the port budgets
  count from. It added 74 hold buffers, most of them on SRAM inputs. Its
  clock nets kept eight loads at most.

5. Result
=========

No tree change is kept. Halving the spread cost setup and did not reduce
the hold buffers, which the SRAMs' hold time and the 0.15 ns hold margin
on short scan paths account for more than the spread does. The spread
stays at 0.945 ns at the slow corner, about 12% of the period, and stands
as an open item in the README with its causes. The two channel roots keep
their branches within 0.06 ns.
