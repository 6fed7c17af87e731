=========================================================
036 Pins at release 1.1's places: record run and trials
=========================================================

This record gives the record run of commit a6d4a2a, which places every pin
at its place in release 1.1's abstract, and the trials on its routed base
that followed. Release 1.2 is not released: with the pins fixed, the
137.5 MHz base misses 7.273 ns after its ECO round.

1. What ran
===========

A clean clone of commit a6d4a2a beside the project ran ``make signoff
SIGNOFF_ARGS=--record`` at the Makefile's eight threads, from 00:30,
beside run 037, the release run of the same commit. The global placement's
pin check passed in both (``PINS PASS 306 pins at the places of
flow/pin_places.tcl``). The run ended at 02:52 without a restart and
wrote ``runs/signoff.csv``. Each configuration's verdict is given below.

=========================  ============================  =============================================
Revision                   Configuration                 Run 036
=========================  ============================  =============================================
base, 132 MHz              ``signoff/gsq.toml``          SIGNOFF OPEN, 30 passed, energy open
base, 137.5 MHz            ``signoff/gsq_eco.toml``      SIGNOFF FAIL, 29 passed, slack failed
release 1.1, 132 MHz       ``signoff/gsq_r11.toml``      SIGNOFF OPEN, 30 passed, energy open
release 1.1, 137.5 MHz     ``signoff/gsq_r11_eco.toml``  SIGNOFF FAIL, 28 passed, slack failed
=========================  ============================  =============================================

The clock check failed in all four revisions, on the pin of section 3.
The scan shift, the X check, the timing models and the metal-only XOR
passed in every revision where they ran, and ``make signoff`` ended with
``make signoff: FAILED``.

The steps of the base are listed below from the run's log.

=============================  =====================================================
Step                           Result
=============================  =====================================================
pins                           306 placed from ``flow/pin_places.tcl``, none left
                               to the IO placer
spare cells                    32 clusters, 704 cells with ties (33 and 726 in run
                               034), 1.47% of the placed cells
global route                   no overflow, setup WNS +0.248 ns at the estimate
closing round                  1 size step, 2 gate buffers and 4 nets split by the
                               clock slew repair, 51 instances touched of 1,506
base sign-off                  SIGNOFF OPEN, 30 passed, the energy goal open
base clock check               FAIL, 1 pin at 0.168 ns at the slow corner
ECO round to 137.5 MHz         10 instances touched of 1,507
137.5 MHz sign-off             SIGNOFF FAIL, 29 passed, setup -0.063 ns, the energy
                               goal open
release 1.1 at 132 MHz         16 spares, 46 nets, SIGNOFF OPEN, 30 passed, the
                               energy goal open, scan shift and XOR passed
=============================  =====================================================

The spare rule sizes the clusters from the placed cells, of which there
are fewer with the pins fixed, so the base has one cluster less. It stays
inside the plan's 1% to 2%.

2. Results of the base
======================

The table below sets the 132 MHz base of this run against run 034, whose
pins moved. The figures are sign-off's, ``make clock-check``'s, and
``scripts/power_diagnosis.py``'s on sign-off's power table.

==================================  ==========  ==========
Figure                              Run 034     Run 036
==================================  ==========  ==========
energy a ``clk_core`` cycle         398.83 pJ   400.05 pJ
power on the workload, 132 MHz      52.65 mW    52.81 mW
clock tree                          7.83 mW     8.14 mW
buffers of placement repair         4.48 mW     4.20 mW
placement repair buffers            5,444       5,024
setup, 7.575 ns                     +0.350 ns   +0.125 ns
hold, every corner                  +0.017 ns   +0.049 ns
register spread, slow corner        0.329 ns    0.334 ns
clock pins over 150 ps, slow        0           1
worst clock pin slew, slow          0.144 ns    0.168 ns
port skew                           0.157 ns    0.151 ns
placed cells                        37,988      37,679
==================================  ==========  ==========

The worst setup path at 7.575 ns runs from ``u_parser.word_valid`` to the
enable of the ``u_dma_in.u_cmdbuf0`` SRAM, as in section 4.

3. The clock pin over 150 ps
============================

The pin is the input of ``u_outq.u_ptq0.u_macro_clock1_split_buffer``.
The closing round split the net from the SRAM clock chain's first tap
(``u_outq.u_ptq0.u_macro_clock_tap1``, an ``sg13g2_buf_16`` at y = 888 um)
to its second (y = 616 um). A straight line between them crosses the west
macro column, ``u_dma_in.u_cmdbuf1`` and ``u_state.u_mvstack``, and the
vertical routing layers do not cross a macro, so the net's wire runs round
the column's east end at x = 784 um. The split buffer's midpoint lay inside
``u_state.u_mvstack``, the legalizer put it below the row, 49 um from the
load, and the long detour stayed on the first net.

Commit d34157b moves a split buffer whose midpoint falls inside a macro
row to the row's open end. The closing round of that commit ran on this
run's routed base and extraction, copied into a clone of its own, and
was extracted and read as in record 034, section 3. Its results are
listed below.

==================================  ==============  ==============
Figure                              Run 036         Trial of
                                                    d34157b
==================================  ==============  ==============
clock pins over 150 ps, slow        1               0
worst clock pin slew, slow          0.168 ns        0.137 ns
register spread, slow               0.334 ns        0.346 ns
setup at 7.575 ns                   +0.125 ns       +0.127 ns
hold at 132 MHz, every corner       +0.049 ns       +0.048 ns
setup at 7.273 ns after the ECO     -0.063 ns       -0.061 ns
hold at 137.5 MHz                   +0.056 ns       +0.056 ns
clock check at 137.5 MHz            FAIL            PASS
==================================  ==============  ==============

4. The 137.5 MHz base
=====================

With the pins fixed, the closed base starts the ECO round at -0.175 ns at
7.273 ns. The worst path runs from ``u_parser.word_valid`` through a
``sg13g2_nor2_2`` that drives 97 fF at 0.63 ns of slew, and through 24
cells, to ``A_MEN`` of the ``u_dma_in.u_cmdbuf0`` SRAM, whose clock pin
leads the registers by about 0.7 ns (specification, section 15.7). The
round's repair reached +0.105 ns on its own timing, then undid eight
resizes that legalization had moved, two of them on this path, since the
revision keeps every start cell in place. Sign-off then read -0.061 ns on
the same path.

A second trial repeated the repair up to three times, holding the undone
cells, so that the repair looked for other moves. It undid 8, 2 and 1
resizes in turn and reported +0.100 ns on its own timing, but sign-off
read -0.072 ns on the same path, whose cells had not changed. The round's
timing after an undo is optimistic by about 0.17 ns on this path. A likely
cause is that the nets of an undone cell are timed on the placement
estimate rather than the extraction, which follows the straight line and
not the detours of the routed wire, but this was not confirmed. The
change was not kept.

5. What the run decided
=======================

The pins stay at release 1.1's places. The clock slew repair's fix
(commit d34157b) clears the last clock pin on this base. The 137.5 MHz
base misses 7.273 ns on one path into an SRAM enable, and the ECO round's
timing after an undone resize has to be made to match sign-off before
the round can repair it. The miss is listed in ``signoff/pending`` for
both 137.5 MHz configurations. No release run of release 1.2 has passed.
