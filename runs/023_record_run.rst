===============================================
023 Record run of the edged floorplan and views
===============================================

This record covers two runs from clean clones beside the project, so that
sign-off compared the lock, with 8 threads and empty build folders. The
first stopped at global route and decided two flow changes. The second
signed off both revisions with every change of records 019 to 022 and wrote
``runs/signoff.csv``. The RTL is that of the freeze, commit 18d9bcd.

1. First attempt, commit 2ab4a73
================================

The first run had the fitted Metal5 estimate alone, a margin of 35%, the
outline edges of specification section 13.3 and the hand-off views. Its
global route stopped the flow:

.. code-block:: text

   [INFO RSZ-0040] Inserted 620 buffers.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   worst slack max -0.606
   [ERROR FLW-0973] Setup WNS -0.606 ns at global route is below -0.15 ns; detailed routing is not started.

The worst path at global route started at ``rast_ready``. Its input buffer
stood 599 um from the pin, so the pin's 0.42 pF of wire hung on the chip's
driver (0.77 ns), which no repair can size, and the buffer's next gate
drove 0.26 pF with a 1.4 ns slew. Timing-driven placement had pulled the
buffer toward its loads. Two changes followed, each judged at global route
on the same floorplan:

* ``flow/port_buffers.tcl`` puts each input buffer more than 50 um from its
  pin beside the pin after global placement. The worst setup start at
  global route went from -1.664 to -0.943 ns, but the repair still ended
  at -0.599 ns, since Metal2 to Metal4 read 6% to 40% above the extraction.
* ``flow/wire_rc.tcl`` gives every layer its fitted capacitance, and the
  margin became 40% (record 019). Global route then ended at +0.057 ns
  setup and +0.137 ns hold.

2. Record run, commit 77421ac
=============================

The second clone ran ``make signoff SIGNOFF_ARGS='--record --release'``.
The flow through the closing round ran in 33 minutes, and sign-off refused
the pair of options:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The steps of ``make signoff`` that follow the closing round were then run
in the same clone by a script, in the order of the Makefile and with
``--record`` alone: ``signoff run signoff/gsq.toml --record``, the base
revision's views, the ECO round, ``signoff run signoff/gsq_eco.toml
--record``, the floorplan, outline and scan shift checks of the ECO
database, its views, and the layout XOR. The floorplan, outline, four-state
and scan shift checks of the closed base had already passed in the first
pass. The release run that follows uses ``--release`` alone.

.. code-block:: text

   OUTLINE PASS every shape lies inside the outline and outside the keep-out
   XCHECK PASS words 40 vertices 8
   SCAN PASS
   PASS  faults       6 of 6 items passed, 601 s
   SIGNOFF PASS gsq: 31 passed; not applicable: rebuilt, levels, record
   PASS  faults       2 of 2 items passed, 116 s
   SIGNOFF PASS gsq_eco: 31 passed; not applicable: rebuilt, levels, record
   OUTLINE PASS every shape lies inside the outline and outside the keep-out
   SCAN PASS
   continue: status 0

3. Figures
==========

The main figures of both revisions are listed below against run 018's.

====================================  ===========  ===========  ===========  ===========
Figure                                Run 018      Run 023      Run 018      Run 023
                                      base         base         ECO          ECO
====================================  ===========  ===========  ===========  ===========
clk_core period (ns)                  7.575        7.575        7.273        7.273
setup slack, slow corner (ns)         +0.431       +0.251       +0.194       +0.008
hold slack, fast corner (ns)          +0.079       +0.071       +0.079       +0.071
placed standard cells                 36,892       37,059       36,892       37,071
cell area (um2)                       567,887      568,187      567,887      568,274
hold buffers                          859          931          859          931
power on the workload (mW)            56.1         56.3         58.3         58.6
static IR drop                        0.15%        0.13%        0.16%        0.13%
port skew (ns)                        0.135        0.130        0.135        0.130
cells touched by the round            1            0            0            12
nets rerouted by the round            2            0            0            18
====================================  ===========  ===========  ===========  ===========

Setup at 7.575 ns is 0.18 ns lower than run 018's. The worst path at the
slow corner runs from ``rast_ready`` to ``u_parser.track_count[3]``, under
the port budget of 40% of the period, in both revisions. The global-route repair now starts from the
fitted estimate and stops at its margin of 0.30 ns with fewer buffers, and
sign-off reads 0.19 ns above global route's +0.057 ns where run 018 read
0.36 ns above. The hold buffers rose by 72, all at the clock tree stage.

The closing round found nothing under its margins, since global route
repaired hold within its margin, so the closed base is the routed base.
The ECO round at 7.273 ns found one endpoint under its 0.10 ns margin and
added 12 buffers:

.. code-block:: text

   [INFO RSZ-0040] Inserted 12 buffers.
   [INFO FLW-1003] ECO repair: 12 added, 0 resized (0 of them moved), 0 removed, 12 touched of 1482.
   [INFO FLW-1006] ECO round: 12 instances touched of 1482, 18 nets rerouted, 0 route violations, 178 s.

The sign-off frozen check counted 12 cells added and 19 nets rerouted,
one more than the round's own count. The layout XOR of the two revisions
differs on 11 of 34 layers, in 885 shapes and 191.8 um2, all within the box
from (1,492.2, 443.8) to (1,633.6, 483.7) um near the east edge, which holds
the 12 buffers and their wires:

.. code-block:: text

   INFO  layers                   34 compared, 11 differ
   INFO  XOR                      885 shapes, 191.764 um2
   GDS XOR DONE the layouts differ

The ECO revision meets 7.273 ns with +0.008 ns at sign-off. The round's
own timing read +0.083 ns after the repair and could not reach its margin
of 0.10 ns on the ``rast_ready`` path:

.. code-block:: text

   [INFO RSZ-0094] Found 1 endpoints with setup violations.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   worst slack max 0.083

4. Cells and the global-route margin
====================================

``scripts/cell_classes.py`` on this run's databases gives the classes
below for the stages that changed from run 018, in cells and um2.

=================================================  ==========  ==========
Class                                              Run 018     Run 023
=================================================  ==========  ==========
repair_design buffers in timing-driven placement   4,192       4,515
repair_design buffers at 3_4                       178         172
setup buffers, placement to clock tree             77          117
clock tree buffers, loads, delay and tap buffers   1,086       1,094
hold buffers at the clock tree                     688         757
repair_design buffers at global route              192         85
setup buffers at global route                      183         31
hold buffers at global route                       176         174
antenna diodes                                     39          33
final standard cells, base                         36,892      37,059
=================================================  ==========  ==========

``scripts/estimate_gap.py`` on this run's global-route database and the
sign-off extraction of its routed base gives layer ratios of 0.94
(Metal2), 1.03 (Metal3), 0.97 (Metal4) and 0.99 (Metal5). The margins
that the 99.9th percentiles need with the 10% allowance are listed below.

=============================================  ===========  ====
Nets                                           Capacitance  Slew
=============================================  ===========  ====
all signal nets                                35.6%        35.9%
at 25% or more of a limit at the estimate      41.2%        38.6%
at 60% or more of a limit at the estimate      21.8%        21.9%
under 10% on Metal5                            35.6%        36.0%
10% to 50% on Metal5                           37.4%        37.4%
over 50% on Metal5                             30.1%        34.3%
=============================================  ===========  ====

The kept 40% covers every group except the nets at 25% or more of a limit,
which need 41.2% with the allowance and 35.3% without it. No net came over
a limit at the extraction. The largest shares were 0.71 of a capacitance
limit and 0.81 of a slew limit.

5. Views
========

``make views`` built both folders. Every check of the views passed: the
abstract leaves the keep-out open, the written constraints read back
without the sign-off helpers, the supply netlist connects every cell and
macro, and each timing model agrees with the block's own port timing:

.. code-block:: text

   PASS  lef_keepout              .../gsq_132mhz/gsq_top.lef leaves the keep-out open
   PASS  831 model figures within their tolerance of the block's own

The base revision's timing summary, on its sign-off extraction, is given
below in ns.

.. code-block:: text

   mode   corner     setup       TNS  fails      hold       TNS  fails
   func   slow      0.251     0.000      0     0.318     0.000      0
   func   typ       1.876     0.000      0     0.196     0.000      0
   func   fast      2.633     0.000      0     0.071     0.000      0
   shift  slow     18.734     0.000      0     0.318     0.000      0
   shift  typ      20.367     0.000      0     0.196     0.000      0
   shift  fast     21.257     0.000      0     0.071     0.000      0

The ECO revision's timing summary, with ``clk_core`` at 7.273 ns, is
given below in ns.

.. code-block:: text

   mode   corner     setup       TNS  fails      hold       TNS  fails
   func   slow      0.008     0.000      0     0.318     0.000      0
   func   typ       1.670     0.000      0     0.196     0.000      0
   func   fast      2.467     0.000      0     0.071     0.000      0
   shift  slow     18.672     0.000      0     0.318     0.000      0
   shift  typ      20.334     0.000      0     0.196     0.000      0
   shift  fast     21.242     0.000      0     0.071     0.000      0

