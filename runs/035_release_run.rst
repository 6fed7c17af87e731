=====================================
035 Release run of commit 50644c3
=====================================

This record gives a release run of release 1.2's flow. It is not release
1.2: its layouts moved 187 of the 306 signal pins from release 1.1's
places, which release 1.2 has to keep. Commit a6d4a2a
fixes every pin at release 1.1's place, and runs 036 and 037 are the
record and release runs of that commit. ``make signoff
SIGNOFF_ARGS=--release`` ran from a fresh clone of commit 50644c3, beside
the project so that sign-off compared the lock, with an empty build folder
and the Makefile's eight threads. It ran start to end without a restart,
from 21:57 to 23:59 (122 minutes), beside run 034, the record run of the
same commit. The record that it compared is ``runs/signoff.csv`` of that
commit, written by run 033.

1. Verdict
==========

Under the release bars nothing may be open, so the energy goal, which
stands in ``signoff/pending``, fails each configuration. It is the only
item that failed. Each configuration's verdict is given below, with the
energy that sign-off measured.

=========================  ============================  =====================================  ==========
Revision                   Configuration                 Verdict under the release bars         Energy
=========================  ============================  =====================================  ==========
base, 132 MHz              ``signoff/gsq.toml``          SIGNOFF FAIL, 31 passed, goals failed  398.83 pJ
base, 137.5 MHz            ``signoff/gsq_eco.toml``      SIGNOFF FAIL, 31 passed, goals failed  398.47 pJ
release 1.1, 132 MHz       ``signoff/gsq_r11.toml``      SIGNOFF FAIL, 31 passed, goals failed  398.54 pJ
release 1.1, 137.5 MHz     ``signoff/gsq_r11_eco.toml``  SIGNOFF FAIL, 30 passed, goals failed  398.16 pJ
=========================  ============================  =====================================  ==========

Sign-off's lock, record, frozen and fault checks passed in every
configuration. Rebuilt and levels are not applicable to this block, and
the fault check is not applicable to the 137.5 MHz change, whose
configuration lists no fault. ``make signoff`` gives each part as FAIL,
because it requires SIGNOFF PASS, and ends with ``make signoff: FAILED``.

The project's own checks passed in every revision. The lines below are
from the run's log, in the order of the base part.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       5 of 5 items passed, 171 s
   FAIL  goals        4 of 5 items passed, 0 s
         fail energy_per_cycle_pj: 398.83 (at most 383) [open: three attempts missed 383 pJ ...
   PASS  faults       7 of 7 items passed, 610 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL gsq (not signed off): 31 passed; failed: goals; not applicable: rebuilt, levels
   PASS  slew func slow      6525 pins, worst 0.144 ns
   PASS  spread func slow    0.329 ns over 3585 registers
   CLOCK CHECK PASS closed
   check_floorplan: 0 failed
   OUTLINE PASS every shape lies inside the outline and outside the keep-out
   SCAN PASS
   PASS  lef_keepout              .../gsq_132mhz_base/gsq_top.lef leaves the keep-out open
   PASS  1670 model figures at the slow corner, none optimistic against the block's derated timing
   PASS  1670 model figures at the typ corner, none optimistic against the block's derated timing
   PASS  1670 model figures at the fast corner, none optimistic against the block's derated timing
   spares 6_final.odb  listed 726 found 726 missing 0 resized 0 moved 0 not_fixed 0 not_held 0 ...
   XCHECK PASS words 40 vertices 8

The two chains then ran side by side. Their lines are listed below.

.. code-block:: text

   [INFO FLW-1006] ECO round: 16 instances touched of 1519, 32 nets rerouted, 0 route violations, 198 s.
   [INFO FLW-1226] Metal ECO: 16 spares used, 46 nets rerouted, 0 route violations, 0 antenna violations, 217 s.
   SIGNOFF FAIL gsq_eco (not signed off): 31 passed; failed: goals; not applicable: rebuilt, levels
   CLOCK CHECK PASS eco137
   SIGNOFF FAIL gsq_r11 (not signed off): 31 passed; failed: goals; not applicable: rebuilt, levels
   CLOCK CHECK PASS r11_132
   GDS XOR PASS only metal and via layers differ (9 layers)
   [INFO FLW-1226] Metal ECO: 16 spares used, 46 nets rerouted, 0 route violations, 0 antenna violations, 185 s.
   SIGNOFF FAIL gsq_r11_eco (not signed off): 30 passed; failed: goals; not applicable: rebuilt, levels, faults
   CLOCK CHECK PASS r11_137
   GDS XOR PASS only metal and via layers differ (9 layers)
   make signoff: FAILED

The timing models passed at all three corners in all four revisions, with
1,670 figures a corner for the bases and 1,678 for the changed revisions.
Each revision's scan shift passed on all eight chains, each layout passed
the outline check, and each abstract leaves the keep-out open.

2. Figures
==========

The main figures of each revision are listed below, from sign-off's
reports and ``make clock-check``. Run 034, the record run of the same
commit, gave the same figures.

================================  ==========  ==========  ===========  ===========
Figure                            Base,       Base,       Release      Release
                                  132 MHz     137.5 MHz   1.1, 132     1.1, 137.5
================================  ==========  ==========  ===========  ===========
energy a ``clk_core`` cycle       398.83 pJ   398.47 pJ   398.54 pJ    398.16 pJ
power on the workload             52.65 mW    54.79 mW    52.61 mW     54.75 mW
setup, slow corner                +0.350 ns   +0.165 ns   +0.350 ns    +0.165 ns
hold, every corner                +0.017 ns   +0.050 ns   +0.021 ns    +0.052 ns
clock pins over 150 ps            0           0           0            0
worst clock pin slew, slow        0.144 ns    0.144 ns    0.144 ns     0.144 ns
register spread, slow             0.329 ns    0.329 ns    0.329 ns     0.329 ns
port skew                         0.157 ns    0.157 ns    0.157 ns     0.157 ns
placed cells                      37,988      38,004      37,988       38,004
================================  ==========  ==========  ===========  ===========

The power of the 132 MHz base by cell class is listed below, from
``scripts/power_diagnosis.py`` on sign-off's power table of this run.

=================================  =======  ========  =======
Class                              Cells    mW        Share
=================================  =======  ========  =======
registers, clock pins included     3,733    14.16     26.9%
SRAMs                              8        13.89     26.4%
logic                              21,666   9.23      17.5%
clock tree                         1,133    7.83      14.9%
buffers of placement repair        5,444    4.48      8.5%
other buffers and inverters        3,185    2.21      4.2%
setup, wire and port buffers       555      0.43      0.8%
hold buffers                       1,147    0.27      0.5%
clock gates                        46       0.16      0.3%
=================================  =======  ========  =======

The closing round's split buffers carry the names of the nets that they
split, so the script counts them under other buffers and not under the
clock tree.

3. Pins
=======

The abstract of each revision was compared pin by pin with release 1.1's
abstract. The size, the obstructions, the supply straps and the names,
layers, sizes and edges of the 306 signal pins are unchanged, and the 109
pins of the south edge keep their places. The IO placer chooses places
inside each edge region from the placement, and the gated netlist places
differently, so the DMA and rasterizer pins moved. The groups are listed
below.

=====  ===============  =====  =====  ==================  ==================
Edge   Group            Pins   Moved  Release 1.1, um     Run 035, um
=====  ===============  =====  =====  ==================  ==================
west   DMA stream       67     64     909.30 to 964.74    892.50 to 964.74
east   rasterizer port  130    123    128.94 to 237.30    128.94 to 237.30
=====  ===============  =====  =====  ==================  ==================

The rasterizer pins take the same 130 places in another order. ``python3
scripts/pin_places.py check`` against release 1.1's places fails on this
run's IO placement with 187 pins.

4. What the run decided
=======================

Apart from the pins, this run met every target of release 1.2 but the
energy goal: the clock slew and spread checks pass inside ``make signoff``
in all four revisions, the timing models pass their bar, 132 MHz closes on
the base and 137.5 MHz by an ECO round of 16 hold buffers, and release 1.1
is made again in metal on both bases. The energy goal, 398.83 pJ against
383 pJ, stands in ``signoff/pending`` after three attempts. The moved pins
make the run unfit as release 1.2, so the pins were fixed (commit a6d4a2a)
and the record and release runs were made again.
