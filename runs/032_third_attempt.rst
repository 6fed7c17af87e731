=====================================================
032 Third attempt at the energy goal
=====================================================

This record gives the third attempt at the energy goal of release 1.2: the
base from the netlist with clock gates of synthesis of run 030, with the
tree builder's delay chains made of ``sg13g2_buf_2``, the detour buffers at
global route (record 031) and the closing round's clock trim. It was run as
a record run and failed in two places that later commits repair, so its
figures are not the record.

1. What ran
===========

A clean clone of commit 9ac9084 beside the project ran ``make signoff
SIGNOFF_ARGS=--record`` at the Makefile's eight threads. Two earlier clean
clones of the same flow, at commits a6e1dd3 and 7e1bd99, stopped at global
route with EST-0104 (inconsistent parasitics state) in the detour buffers'
step, which commits f5422c5 and 9ac9084 repaired. The steps of the run and
their results are listed below.

============================  ==================================================
Step                          Result
============================  ==================================================
synthesis                     23 gates of synthesis, 35,699 cells
tree                          90 delay chain cells set to ``sg13g2_buf_2``,
                              232 balance chain cells toward 3.384 ns
global route                  16 detouring nets under 0.60 ns, 8 buffers kept,
                              setup WNS +0.277 ns at the estimate, no overflow
closing round                 83 instances touched of 1,516, 71 trim cells
base sign-off                 SIGNOFF FAIL on the energy goal alone
base clock check              FAIL, 42 clock pins over 150 ps at the slow
                              corner, spread 0.303 ns
ECO round to 137.5 MHz        0 instances touched, the base meets 7.273 ns
137.5 MHz sign-off            SIGNOFF FAIL on the energy goal alone
metal rounds of release 1.1   stopped, no ``scan_en`` net under the fanout
                              limit (FLW-1207)
============================  ==================================================

2. Results
==========

The table below sets the base of this run against release 1.1 (run 026)
and the two earlier attempts. Figures are sign-off's, and the classes come
from ``scripts/power_diagnosis.py`` on sign-off's power table. The balance
chains ahead of clock gates fall under other buffers by their names.

==================================  ==========  ==========  ==========  ==========
Figure                              Run 026     Run 029     Run 030     Run 032
==================================  ==========  ==========  ==========  ==========
energy a ``clk_core`` cycle         426.3 pJ    406.7 pJ    401.8 pJ    398.1 pJ
power on the workload, 132 MHz      56.28 mW    53.70 mW    53.04 mW    52.55 mW
registers, clock pins included      16.68 mW    16.60 mW    14.16 mW    14.14 mW
clock tree                          10.83 mW    8.11 mW     8.48 mW     7.82 mW
clock tree cells                    1,084       977         1,065       1,145
logic                               9.11 mW     9.10 mW     9.23 mW     9.23 mW
buffers of placement repair         3.80 mW     3.77 mW     4.51 mW     4.48 mW
other buffers and inverters         1.16 mW     1.48 mW     1.98 mW     2.13 mW
register spread, slow corner        0.859 ns    0.344 ns    0.711 ns    0.303 ns
clock pins over 150 ps, slow        55          2           20          42
setup, 7.575 ns                     +0.374 ns   +0.030 ns   +0.147 ns   +0.320 ns
hold, every corner                  +0.052 ns   +0.045 ns   +0.074 ns   +0.059 ns
setup, 7.273 ns after the ECO       +0.075 ns   -0.146 ns   not run     +0.139 ns
energy at 137.5 MHz                 --          406.2 pJ    not run     397.7 pJ
==================================  ==========  ==========  ==========  ==========

* The energy is 398.1 pJ against the goal of 383 pJ, 15.1 pJ or 2.0 mW at
  132 MHz over it. The SRAM accesses (13.89 mW) and the register clock
  pins (14.14 mW) take 28.0 mW of the 50.6 mW that the goal allows. The
  gated netlist needs 5,444 placement buffers against 4,515, 0.7 mW, as in
  run 030: the same netlist gave the same count in both runs.
* The detour buffers restored the 137.5 MHz grade: the base meets 7.273 ns
  by +0.139 ns with no ECO change, against -0.146 ns in run 029.
* The clock check failed on 42 pins. Three clock gates, which have one
  size, drove the balance chains and S2-row roots of their subtrees at up
  to 0.223 ns, and the buffers below them followed. Registers behind the
  trim's ``sg13g2_buf_2`` cells read up to 0.159 ns. Commit 816f560 gives
  the closing round a clock slew repair on the extraction and ends each
  trim chain with an ``sg13g2_buf_4``. The trials in section 3 ran it on
  this run's routed base.
* The metal rounds found every ``scan_en`` net at the fanout limit, since
  the gates of synthesis take ``scan_en`` too. Commit 541d441 lets a spare
  buffer take the next chain flop's place on its enable net. On this run's
  closed base the round then used 16 spares and touched 45 nets.

3. Clock slew repair on this run's routed base
==============================================

The closing round was run again from this run's routed base and its
extraction, with the clock slew repair, in a separate build. Each result
was extracted by sign-off's timing group alone and read by ``make
clock-check``. The table below gives the trials.

===================================  ==========  ==========  ==========  ===========
Closing round                        Pins over   Worst       Spread      Hold
                                     150 ps      slew
===================================  ==========  ==========  ==========  ===========
as run (no slew repair)              42          0.223 ns    0.303 ns    +0.059 ns
far loads beyond the median          3           0.180 ns    0.322 ns    +0.017 ns
far loads beyond half the farthest   2           0.155 ns    0.376 ns    +0.014 ns
the same, then a second round on     0           0.136 ns    0.454 ns    -0.00004 ns
the first round's extraction
the same, the second round with      0           0.136 ns    0.410 ns    -0.001 ns
the arrival trim as well
===================================  ==========  ==========  ==========  ===========

The third row is the rule of commit 816f560. Its two pins over the limit
are a leaf of the transform engine's south subtree, whose net's driver
was under 140 ps before the round changed the slew at its input, and a
delay chain cell whose net the round had split once. A second round
cleared every pin, but its splits delayed their subtrees and widened the
spread past 0.40 ns, and it missed hold. With the arrival trim in the
second round as well, the trim found no balance chain to shorten on the
late subtrees, and the spread stayed at 0.410 ns. Neither second round is
in the flow.

4. What the run decided
=======================

Three attempts have now missed the energy goal, by 23.7, 18.8 and 15.1 pJ.
The goal is listed in ``signoff/pending`` with this run's figure, the best,
and its cause. The rest of release 1.2 goes on from this flow with the
repairs of commits 816f560 and 541d441.
