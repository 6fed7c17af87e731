=====================================================
033 Record run of release 1.2's flow
=====================================================

This record gives the record run of release 1.2's flow: the base with the
clock gates of synthesis, the detour buffers and the closing round's clock
slew repair, the 137.5 MHz base by its ECO round, and release 1.1 in metal
on both. It wrote ``runs/signoff.csv``. Release 1.2 is not released: the
energy goal is on the pending list, and two clock pins fail the clock
check.

1. What ran
===========

A clean clone of commit 541d441 beside the project ran ``make signoff
SIGNOFF_ARGS=--record`` at the Makefile's eight threads. Its base part and
the 137.5 MHz base ran through. Release 1.1's metal round on the 132 MHz
base then failed sign-off's equivalence on one register, and the run was
stopped in the second metal round. Commit 9197bc0 repaired the metal
round, and both metal chains ran again in the same clone with
``--record``: ``make signoff-132`` and the metal half of ``make
signoff-137``, the second from the Makefile's own recipe lines given to
``make --eval``. No step before the metal rounds was run again. The scan
shift of the 137.5 MHz change failed there to build its simulation,
because Verilator's own ``make`` inherited that ``--eval`` rule. It was run
again by hand with ``scripts/run_scan_shift.sh`` on the same database and
passed on all eight chains.

=============================  =====================================================
Step                           Result
=============================  =====================================================
synthesis                      23 gates of synthesis, 35,699 cells
tree                           90 delay chain cells set to ``sg13g2_buf_2``, 232
                               balance chain cells toward 3.384 ns
global route                   8 detour buffers kept of 16, setup WNS +0.277 ns at
                               the estimate, no overflow
closing round                  3 gate buffers and 3 nets split by the clock slew
                               repair, 57 trim cells ahead of 180 early registers,
                               82 instances touched of 1,516
base sign-off                  SIGNOFF OPEN, 30 passed, the energy goal open
base clock check               FAIL, 2 pins over 150 ps at the slow corner
ECO round to 137.5 MHz         14 instances touched of 1,519
137.5 MHz sign-off             SIGNOFF OPEN, 30 passed, the energy goal open
release 1.1 at 132 MHz         46 nets touched, 16 spares, SIGNOFF OPEN, 30 passed,
                               the energy goal open, scan shift passed
release 1.1 at 137.5 MHz       46 nets touched, 16 spares, SIGNOFF OPEN, 29 passed,
                               the energy goal open, scan shift passed by hand
=============================  =====================================================

The first metal round on the 132 MHz base took ``hreadyout`` over from its
tie cell, which in this base also held the reset of
``u_ahb.config_hold_budget[13]``. That pin went with the port onto the new
logic, sign-off's equivalence failed on the register, and the scan shift
failed on chain 7. Commit 9197bc0 gives the tie's other loads a net of
their own.

2. Results
==========

The table below sets this run against release 1.1 (run 026) and the
attempts of release 1.2. Figures are sign-off's and ``make
clock-check``'s, and the classes come from ``scripts/power_diagnosis.py``
on sign-off's power table.

==================================  ==========  ==========  ==========  ==========
Figure                              Run 026     Run 029     Run 032     Run 033
==================================  ==========  ==========  ==========  ==========
energy a ``clk_core`` cycle         426.3 pJ    406.7 pJ    398.1 pJ    398.5 pJ
power on the workload, 132 MHz      56.28 mW    53.70 mW    52.55 mW    52.61 mW
registers, clock pins included      16.68 mW    16.60 mW    14.14 mW    14.15 mW
clock tree                          10.83 mW    8.11 mW     7.82 mW     7.80 mW
clock tree cells                    1,084       977         1,145       1,132
logic                               9.11 mW     9.10 mW     9.23 mW     9.23 mW
buffers of placement repair         3.80 mW     3.77 mW     4.48 mW     4.48 mW
other buffers and inverters         1.16 mW     1.48 mW     2.13 mW     2.20 mW
register spread, slow corner        0.859 ns    0.344 ns    0.303 ns    0.376 ns
clock pins over 150 ps, slow        55          2           42          2
worst clock pin slew, slow          --          0.171 ns    0.223 ns    0.155 ns
setup, 7.575 ns                     +0.374 ns   +0.030 ns   +0.320 ns   +0.356 ns
hold, every corner                  +0.052 ns   +0.045 ns   +0.059 ns   +0.014 ns
setup, 7.273 ns after the ECO       +0.075 ns   -0.146 ns   +0.139 ns   +0.167 ns
hold at 137.5 MHz                   +0.052 ns   +0.064 ns   +0.059 ns   +0.063 ns
energy at 137.5 MHz                 --          406.2 pJ    397.7 pJ    398.2 pJ
==================================  ==========  ==========  ==========  ==========

* Energy: 398.5 pJ against the goal of 383 pJ. The goal stands in
  ``signoff/pending`` after three attempts (record 032), and sign-off's
  verdict is SIGNOFF OPEN on the goal alone in both bases.
* Clock slew: two pins read over 150 ps at the slow corner, 0.155 ns at
  ``u_xform.engine_clk_south_leaf_15/A`` and 0.154 ns at
  ``delaybuf_21_clk_core/A``, as in the trial of record 032, section 3. The
  typical and fast corners pass. Every revision inherits them.
* Spread: 0.376 ns, within 0.40 ns.
* Hold at 132 MHz fell to +0.014 ns: the slew repair's buffers delay the
  subtrees that they drive, and the round's hold repair works on the
  changed nets' estimates. The ECO round's hold repair at 137.5 MHz took
  its base to +0.063 ns with 14 buffers.
* Timing models: the comparison passed at the slow, typical and fast
  corners for all four revisions (``make views``), with 1,670 figures a
  corner for the bases and 1,678 for the changed revisions.
* The 137.5 MHz base meets 7.273 ns by +0.167 ns.
* Release 1.1 in metal: 16 spares and 46 nets in each revision, the fifteen
  of release 1.1 and a spare buffer for the error flop's scan enable. The
  frozen check passed on base layers, ports, pins, pin order and outline,
  and the metal-only XOR differs only on Metal1 to Metal5 and Via1 to Via4
  (9 layers) in both. The scan shift passed on all eight chains, with
  chain 7 at 149 flops.
* Each part of ``make signoff`` failed: the bases and the changed
  revisions on the clock check's two pins, and every revision on its
  verdict, which is SIGNOFF OPEN and not SIGNOFF PASS.

3. What the run decided
=======================

The record of release 1.2's flow is this run. Release 1.2 stays open on
two items: the energy goal, which is pending, and the two clock pins over
150 ps, which fail ``make signoff``. A release run waits for the second.
