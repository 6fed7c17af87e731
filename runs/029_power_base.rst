=====================================================
029 First base of release 1.2
=====================================================

This record gives the first implementation of release 1.2's base: the
clock tree and buffering changes of record 027, built from synthesis to the
signed-off revisions, and what the run decided. It is the first of the
attempts at the energy goal of the specification.

1. What ran
===========

A clean clone of commit 191a289 beside the project ran ``make signoff
NUM_CORES=8``, with ``build/`` linked to a fresh folder. The flow ran
through routing and the sign-off extraction of the routed base. The closing
round then stopped twice, and each stop was fixed before it ran again in
the same clone, with the routed base unchanged. The steps are listed below.

===========  ==================================================================
Commit       Step
===========  ==================================================================
191a289      synthesis to routing, GDS and the routed base's sign-off timing
191a289      closing round: stopped in the final report on a cell off the
             supply rails (PSM-0039), an undone resize that came back without
             its orientation
770b254      closing round with the clock trim and the orientation restored:
             stopped on overlapping cells after the undo (DPL-0033)
abf599f      closing round, which now keeps a resize that legalization moved:
             passed, 35 instances touched
abf599f      the rest of ``make signoff`` by hand in the same order: the base's
             sign-off and own checks, release 1.1's synthesis, then the two
             chains with ``make -j2``, whose 137.5 MHz chain stopped in the
             ECO round (DPL-0033)
ff9f131      ECO round to 137.5 MHz, then that base's sign-off and clock
             check beside release 1.1's metal change on it and its sign-off
===========  ==================================================================

The ECO round to 137.5 MHz stopped as the closing round had (DPL-0033 after
38 undone resizes), and the two 137.5 MHz sign-off runs of ``make -j2``
failed on the missing database. The cause was the order in which the undo
set a cell's orientation and place (commit ff9f131). The ECO round then
ran again from ff9f131 in the same clone: 32 instances touched of 1,516,
148 nets rerouted, no route violation. The 137.5 MHz base's sign-off and
release 1.1's metal change on it followed, by hand, side by side.

Release 1.1 was made on the new 132 MHz base by the metal round, as in
release 1.1: 15 spares used, 43 nets rerouted, no route or antenna
violation. Its sign-off failed only on the energy goal (53.66 mW) and on
its record, and its frozen check passed on the base layers, ports, pins,
pin order and outline. Its clock check read the same spread as the base,
0.344 ns, and failed on the same two clock pins.

2. Before and after
===================

The table below sets the 132 MHz base of run 026 (release 1.1's base, the
same figures as run 025) against run 029's closed base. Energy, power,
slack, latency and skew are sign-off's figures. The tree's power and cells
come from ``scripts/power_diagnosis.py`` on sign-off's power table, with
the balance and trim chains counted apart. Spread and clock slew come from
``make clock-check`` on the sign-off extraction at the slow corner.

=====================================  ===============  ===============
Figure                                 Run 026          Run 029
=====================================  ===============  ===============
energy a ``clk_core`` cycle            426.3 pJ         406.7 pJ
power on the workload                  56.28 mW         53.70 mW
clock tree, cells                      1,084            977
clock tree, power                      10.83 mW         8.11 mW
balance and trim chains, power         none             about 0.3 mW
register spread, slow corner           0.859 ns         0.344 ns
worst clock pin slew, slow corner      0.332 ns         0.171 ns
clock pins over 150 ps, slow corner    55               2
``clk_core`` latency (sign-off)        2.198 ns         2.935 ns
clock skew (sign-off)                  0.818 ns         0.327 ns
port skew (sign-off)                   0.170 ns         0.191 ns
setup, 7.575 ns                        +0.374 ns        +0.030 ns
hold, every corner                     +0.052 ns        +0.045 ns
setup, 7.273 ns                        +0.075 ns        -0.146 ns
energy at 7.273 ns                     425.7 pJ         406.2 pJ
=====================================  ===============  ===============

The power by cell class is given below for run 029, from the same table as
record 027's section 1.

==================================  ======  =======
Class                               Cells   mW
==================================  ======  =======
registers, clock pins included      3,733   16.60
SRAMs                               8       13.89
logic                               22,669  9.10
clock tree                          977     8.11
buffers of placement repair         4,515   3.77
other buffers and inverters         3,172   1.48
setup, wire and port buffers        624     0.43
hold buffers                        1,114   0.25
clock gates                         23      0.07
==================================  ======  =======

3. What the run decided
=======================

* The tree saved 2.72 mW and the balance chains cost about 0.3 mW. The
  energy is 406.7 pJ against the goal of 383 pJ, so this attempt misses the
  goal by 23.7 pJ, 3.1 mW at 132 MHz. The base's sign-off failed on it.
* The clock trim of the closing round took the spread at sign-off from
  0.574 ns on the routed base to 0.344 ns, with 11 chain cells ahead of 12
  early registers on 5 nets and 2 chain cells taken from one late subtree.
  The spread passes ``make clock-check``.
* Two clock pins, the ``clk_core`` port and its buffer's input, stayed over
  150 ps at the slow corner (0.171 ns). The tree step's S2-row relocation
  had moved the port buffer 420 um from its pin. Commit 0badbd9 keeps it
  beside the pin, after this run's tree was built.
* Setup at 7.575 ns fell from +0.374 to +0.030 ns. The worst path runs from
  ``rast_ready`` through an ``sg13g2_nand2_2`` that drives 257 fF with
  1.36 ns of slew into ``u_parser.track_count[3]``, whose clock arrives
  0.26 ns before the register mean that the port budget counts from. The
  gate stands in channel S, below the S2 row, and its load about 250 um
  north of it, beyond the ``u_varray.u_vpos1`` macro, so the net runs round
  the macro, which the placement estimate does not see. This is the path
  that record 021 and the design review (P11) named. At 7.273 ns the ECO
  round could not close it: the 137.5 MHz base misses setup by 0.146 ns on
  73 endpoints, all behind ``rast_ready``, and its sign-off failed on slack,
  on the energy goal (55.85 mW, 406.2 pJ) and on its record. Its hold is
  +0.064 ns and its frozen check passed. Release 1.1 made in metal on it
  failed sign-off on the same three (setup -0.147 ns on 74 endpoints,
  405.9 pJ), with its frozen check passing.
* The base's sign-off also failed on its frozen check, whose keeps still
  held the closing round to the routed base's clock tree and placement. The
  keeps were narrowed in commit 6aba8f6, and the frozen check then passed
  on run 029's closed base (``signoff run --only frozen``). It failed on
  its record check too, as setup is no longer release 1.1's.

4. Open after this run
======================

* The energy goal, 3.1 mW short. Trial G of record 027 (synthesis clock
  gates) is the next attempt.
* The ``rast_ready`` path into ``u_parser``, to be fixed in placement or
  buffering, and with it the 137.5 MHz grade, which misses by 0.146 ns.
* The rounds' undo of a moved resize set the place before the orientation,
  which left cells one row off. Commit ff9f131 sets the orientation first,
  and the ECO round then passed. The closing round ran before that fix with
  the undo turned off (abf599f).
* A whole ``make signoff`` of one commit has not run for release 1.2.
