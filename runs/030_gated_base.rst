=====================================================
030 Base with clock gates of synthesis
=====================================================

This record gives the second attempt at the energy goal: the base of run
029's flow built from a netlist with clock gates inserted by synthesis
(trial G of record 027), through routing, the closing round and the base's
sign-off. The RTL is unchanged.

1. What ran
===========

A clean clone of commit 191a289 beside the project, with the base variant
switched to the gated synthesis in ``flow/config.mk``, ran ``make place``,
``make gds``, ``make routed-spef``, ``make close`` and ``make
signoff-base``, one after another at ``NUM_CORES=4``. The switch was a local
change in that clone. The same switch is committed as
``GSQ_SYNTH_CLOCK_GATES=1`` (commit b945e36), which selects the same
synthesis script for any variant. The closing round of 191a289 has no clock
trim (record 029). The steps and their times are listed below.

================  =======  =============================================
Step              Time     Result
================  =======  =============================================
place             341 s    23 gates of synthesis on groups of 16 or more
gds               2299 s   tree, global route, detailed route, no violation
routed-spef       115 s    setup +0.147 ns, hold +0.036 ns
close             631 s    5 instances touched of 1,516
signoff-base      2426 s   SIGNOFF FAIL on goals and record
================  =======  =============================================

2. Results
==========

The table below sets the closed base of this run against run 029's and
release 1.1's (run 026). Figures are sign-off's, and the classes come from
``scripts/power_diagnosis.py`` on sign-off's power table.

==================================  ==========  ==========  ==========
Figure                              Run 026     Run 029     Run 030
==================================  ==========  ==========  ==========
energy a ``clk_core`` cycle         426.3 pJ    406.7 pJ    401.8 pJ
power on the workload               56.28 mW    53.70 mW    53.04 mW
registers, clock pins included      16.68 mW    16.60 mW    14.16 mW
clock tree                          10.83 mW    8.11 mW     8.48 mW
logic                               9.11 mW     9.10 mW     9.23 mW
buffers of placement repair         3.80 mW     3.77 mW     4.51 mW
other buffers and inverters         1.16 mW     1.48 mW     1.98 mW
clock gates                         0.06 mW     0.07 mW     0.16 mW
synthesized cells                   37,361      37,361      35,699
setup, 7.575 ns                     +0.374 ns   +0.030 ns   +0.147 ns
hold, every corner                  +0.052 ns   +0.045 ns   +0.074 ns
register spread, slow corner        0.859 ns    0.344 ns    0.711 ns
clock pins over 150 ps, slow        55          2           20
==================================  ==========  ==========  ==========

* The gates took 2.44 mW from the registers, but the gated netlist cost
  0.74 mW more in placement buffers (5,444 against 4,515), 0.5 mW more in
  other buffers and the balance chains of its 46 gated subtrees, and 0.37
  mW more in the tree. The net saving over run 029 is 0.66 mW, and the
  energy misses the goal by 18.8 pJ, 2.48 mW at 132 MHz.
* Sign-off's equivalence proved all 165 outputs and the next state of all
  3,733 registers, with ``scan_en`` and ``test_mode`` at 0. Crossings, gate
  simulation, the bench, scan shift through all eight chains, and every
  other check but the goals and the record passed.
* The clock check failed: 20 clock pins over 150 ps at the slow corner, the
  worst at an SRAM clock chain (0.289 ns) and at two new gates' outputs,
  whose registers beyond the S2 row got leaves of their own; and the
  spread of 0.711 ns, without the closing round's trim of run 029.

3. What the run decided
=======================

Clock gates of synthesis save register power, but their netlist costs most
of it back in buffers, and this attempt misses the goal too. Two attempts
have now missed the energy goal (runs 029 and 030). The goal stays failing
in sign-off and is not on the pending list, which the statement of work
allows only after a third attempt.
