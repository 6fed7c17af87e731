=============================
026 Release 1.1
=============================

``make signoff SIGNOFF_ARGS=--release`` ran from a fresh clone of commit
18aeeb5, beside the project so that sign-off compared the lock, with an
empty build folder and 8 threads. The record that it compared is run 025's.
The run built the base with spares, closed it and signed it off, then
stopped in both chains that follow. The rounds of the two chains were fixed
(commit 0f8eae0), and the chains were run again in the same clone with
``make -j2 signoff-132 signoff-137 SIGNOFF_ARGS=--release``, followed by
the summary of ``make signoff``.

1. The first run
================

The base part passed: SIGNOFF PASS for ``signoff/gsq.toml`` under the
release bars, with the lock and the record compared, and every own check.
The lines below are from its log.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  faults       7 of 7 items passed, 570 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS gsq: 32 passed; not applicable: rebuilt, levels
   check_floorplan: 0 failed
   OUTLINE PASS every shape lies inside the outline and outside the keep-out
   SCAN PASS
   spares 6_final.odb  listed 726 found 726 missing 0 resized 0 moved 0 not_fixed 0 not_held 0 ...
   XCHECK PASS words 40 vertices 8

The two chains then ran side by side under ``make -j2``. The flow's last
steps of a round, ``do-6_report do-gds``, inherited the parallel jobs and
have no order between them, so the GDS step ran before the report step had
written the DEF. Neither the ECO round nor the metal change on the 132 MHz
base wrote its final database, and every later check of both chains failed
on the missing files.

.. code-block:: text

   ERROR: RuntimeError: Unable to open file: .../gsq/eco137//6_final.def (errno=2) in Layout.read
   make[2]: *** [flow/eco.mk:59: eco] Error 2

The fix calls the flow with ``-j1`` in every round. It changes no input of
a stage, so the base part stands.

2. The chains again
===================

The chains ran again from commit 0f8eae0 in the same clone, started at
06:46 and finished at 07:28, after 42 minutes. Every configuration passed under the release
bars, with the lock and the record compared and nothing pending, and every
own check passed on every revision. The lines below are from the chains'
log.

.. code-block:: text

   [INFO FLW-1006] ECO round: 0 instances touched of 1510, 3 nets rerouted, 0 route violations, 168 s.
   [INFO FLW-1226] Metal ECO: 15 spares used, 43 nets rerouted, 0 route violations, 0 antenna violations, 180 s.
   SIGNOFF PASS gsq_eco: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS gsq_r11: 32 passed; not applicable: rebuilt, levels
   GDS XOR DONE the layouts differ                                (closed against eco137)
   GDS XOR PASS only metal and via layers differ (9 layers)       (closed against r11_132)
   SIGNOFF PASS gsq_r11_eco: 31 passed; not applicable: rebuilt, levels, faults
   GDS XOR PASS only metal and via layers differ (9 layers)       (eco137 against r11_137)
   make signoff: parts
     base       PASS
     synth_r11  MISSING
     r11_132    PASS
     eco137     PASS
     r11_137    PASS
   make signoff: PASSED

The summary prints MISSING for ``synth_r11`` because the recipe wrote that
part's status only on a failure. The release 1.1 synthesis ran in the first
run and did not fail. The summary now writes PASS for it too.

3. Figures
==========

Every figure of the four configurations' reports that the record holds
equals run 025's, so the tables of record 025 stand for this run. The main
figures are listed below.

==========================  ===============  ===============  ===============  ===============
Figure                      Base, 132 MHz    Base, 137.5 MHz  Release 1.1,     Release 1.1,
                                                              132 MHz          137.5 MHz
==========================  ===============  ===============  ===============  ===============
setup, slow corner          +0.374 ns        +0.075 ns        +0.372 ns        +0.075 ns
hold, fast corner           +0.052 ns        +0.052 ns        +0.052 ns        +0.052 ns
power on the workload       56.3 mW          58.5 mW          56.2 mW          58.5 mW
static IR drop              0.11%            0.12%            0.11%            0.12%
port skew                   0.170 ns         0.170 ns         0.169 ns         0.169 ns
placed cells                37,760           37,760           37,760           37,760
cells added from the start  3 (closing)      0                0                0
nets rerouted from start    7                3                44               44
==========================  ===============  ===============  ===============  ===============

4. What was not done
====================

No single ``make signoff SIGNOFF_ARGS=--release`` of commit 0f8eae0 or
later ran from end to end. The base part of this run is from 18aeeb5 and
its chains from 0f8eae0, in one clone whose flow stages were not redone.
