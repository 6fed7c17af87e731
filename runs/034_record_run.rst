========================================================
034 Clock slew repair by direction, and the record run
========================================================

This record gives the change that cleared the last two clock pins over
150 ps, the trials on run 033's routed base that chose it, and the record
run of commit 50644c3, which wrote ``runs/signoff.csv``.

1. The two pins of run 033
==========================

Run 033 left two clock pins over the 150 ps limit at the slow corner, in
every revision. Each was read on the closing round's database with
sign-off's extraction, and on the routed base with the extraction that
the round starts from. The pins are listed below.

=================================  ==============  ==============  ====================================
Pin                                Routed base     Closed          Cause
=================================  ==============  ==============  ====================================
``delaybuf_21_clk_core/A``         0.165 ns        0.154 ns        The round split the net, but its two
                                                                   far loads lie on opposite sides of
                                                                   the driver, so the one split buffer,
                                                                   halfway to their centroid, was
                                                                   legalized 19 um from the driver and
                                                                   shortened neither wire.
``u_xform.engine_clk_south_``      0.133 ns        0.155 ns        The net was under the round's 140 ps
``leaf_15/A``                                                      target and was not repaired. The
                                                                   round's router rerouted it, and its
                                                                   resistance rose from 949 to 1,089
                                                                   ohm. The leaf lies 595 um from its
                                                                   driver, against at most 244 um for
                                                                   the other seven leaves of the net.
=================================  ==============  ==============  ====================================

2. The change
=============

Commit 50644c3 groups a split net's far loads by direction. A far load
lies beyond half the farthest load's distance from the driver, and it
joins a group when it lies nearer the group's first load than half its
own distance from the driver. Each group gets its own ``sg13g2_buf_16``
halfway between the driver and the group's centroid. The target stays
at 140 ps (specification, section 15.7).

3. Trials
=========

Each trial ran the closing round on run 033's routed base and its
extraction, copied into a clone of its own, at the Makefile's eight
threads. Sign-off's timing group alone extracted the result
(``--only timing``), and ``make clock-check`` read it. The 137.5 MHz ECO
round then ran on each result in the same way. The table below gives the
trials against run 033.

=================================  ============  ============  ============
Closing round                      Run 033       Trial 1       Trial 2
=================================  ============  ============  ============
split                              one buffer    one buffer    one buffer
                                                 a direction   a direction
slew target                        140 ps        140 ps        130 ps
size steps                         0             0             2
gate buffers                       3             3             3
nets split, buffers                3, 3          3, 6          5, 8
clock pins over 150 ps, slow       2             0             0
worst clock pin slew, slow         0.155 ns      0.144 ns      0.133 ns
register spread, slow              0.376 ns      0.329 ns      0.338 ns
setup at 7.575 ns                  +0.356 ns     +0.350 ns     +0.265 ns
hold at 132 MHz, every corner      +0.014 ns     +0.017 ns     +0.006 ns
setup at 7.273 ns after the ECO    +0.167 ns     +0.165 ns     +0.167 ns
hold at 137.5 MHz                  +0.063 ns     +0.050 ns     +0.051 ns
clock check at 137.5 MHz           FAIL          PASS          PASS
=================================  ============  ============  ============

Trial 1 is the rule of commit 50644c3. Trial 2 leaves 17 ps under the
limit against 6 ps. Its further changes were two size steps, on a delay
chain cell and on a trunk buffer of ``clk_core_regs``, and two further
splits, and it came out with 85 ps less setup at 7.575 ns and hold at
132 MHz at +0.006 ns. The cause of that setup loss was not traced. In run
033 the metal rounds changed no clock slew, so the margin of trial 1 was
taken as enough.

In trial 1 the round's router left the net of the ``u_xform`` leaf with
its routed wire (949 ohm), and the leaf's pin reads 0.144 ns, the worst
of the trial, against 0.133 ns on the routed base. What raised it by
11 ps was not traced.

4. The record run
=================

A clean clone of commit 50644c3 beside the project ran ``make signoff
SIGNOFF_ARGS=--record`` at the Makefile's eight threads, from 21:57 to
00:24 (147 minutes), beside run 035, the release run of the same commit.
It ran start to end without a restart and wrote ``runs/signoff.csv``. Each
configuration's verdict is given below.

=========================  ============================  ====================================
Revision                   Configuration                 Run 034
=========================  ============================  ====================================
base, 132 MHz              ``signoff/gsq.toml``          SIGNOFF OPEN, 30 passed, energy open
base, 137.5 MHz            ``signoff/gsq_eco.toml``      SIGNOFF OPEN, 30 passed, energy open
release 1.1, 132 MHz       ``signoff/gsq_r11.toml``      SIGNOFF OPEN, 30 passed, energy open
release 1.1, 137.5 MHz     ``signoff/gsq_r11_eco.toml``  SIGNOFF OPEN, 29 passed, energy open
=========================  ============================  ====================================

Every own check of ``make signoff`` passed in every revision: the clock
check, the floorplan and outline checks, the scan shift, the spare cells,
the register slave's X check, the abstract's keep-out, the timing models
and the metal-only XOR. The figures equal those of run 035, which are
listed in record 035, section 2. Against run 033, the recorded figures
moved by less than 2%: setup at 7.575 ns from +0.356 to +0.350 ns, hold
from +0.014 to +0.017 ns, power from 52.61 to 52.65 mW, and energy from
398.5 to 398.8 pJ.

5. What the run decided
=======================

The clock slew limit is met in every revision, and ``make signoff`` fails
on the energy goal alone, through the sign-off verdict, which is SIGNOFF
OPEN and not SIGNOFF PASS. This run's ``runs/signoff.csv`` replaced run
033's as the record (commit a6d4a2a).

Its layouts, like those of run 035, moved 187 of the 306 signal pins from
release 1.1's places (record 035, section 3). Commit a6d4a2a fixes every
pin at release 1.1's place, and runs 036 and 037 are the record and
release runs of that commit.
