=============================
024 Release 1.0
=============================

``make signoff SIGNOFF_ARGS=--release`` ran from a fresh clone of commit
6850f1e, beside the project so that sign-off compared the lock, with an
empty build folder and 8 threads. It passed end to end in 77 minutes. The
RTL is that of the freeze, commit 18d9bcd. Both configurations passed the
release bars, with nothing pending, and their figures were compared with
``runs/signoff.csv`` of run 023.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  faults       6 of 6 items passed, 621 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS gsq: 32 passed; not applicable: rebuilt, levels
   check_floorplan: 0 failed
   OUTLINE PASS every shape lies inside the outline and outside the keep-out
   XCHECK PASS words 40 vertices 8
   SCAN PASS
   PASS  lef_keepout              .../gsq_132mhz/gsq_top.lef leaves the keep-out open
   PASS  831 model figures within their tolerance of the block's own
   [INFO FLW-1006] ECO round: 12 instances touched of 1482, 18 nets rerouted, 0 route violations, 164 s.
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS gsq_eco: 32 passed; not applicable: rebuilt, levels
   check_floorplan: 0 failed
   OUTLINE PASS every shape lies inside the outline and outside the keep-out
   SCAN PASS
   PASS  lef_keepout              .../gsq_137p5mhz/gsq_top.lef leaves the keep-out open
   INFO  XOR                      885 shapes, 191.764 um2
   make signoff: PASSED

Every one of the 98 figures in each configuration's report equals run
023's, so the tables of record 023 stand for this run. The main figures
are listed below.

==============================  =============  ================
Figure                          Base, 132 MHz  ECO, 137.5 MHz
==============================  =============  ================
setup slack, slow corner (ns)   +0.251         +0.008
hold slack, fast corner (ns)    +0.071         +0.071
placed standard cells           37,059         37,071
power on the workload (mW)      56.3           58.6
static IR drop                  0.13%          0.13%
instances touched by the round  0 (closing)    12 (ECO)
==============================  =============  ================

The views of both revisions were built in ``build/handoff/gsq_132mhz`` and
``build/handoff/gsq_137p5mhz``, and each passed the abstract's keep-out
check, the written constraints' read-back, the supply netlist check and the
comparison of its three timing models with the block's port timing.
