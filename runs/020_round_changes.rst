==========================================
020 What the closing and ECO rounds change
==========================================

This record reads the databases, layouts and logs of run 018, the run of
record, to settle what its two rounds changed. Nothing was built again. The
databases were written out as DEF by OpenROAD and compared net by net, and
the layouts were compared by ``scripts/gds_xor.py``.

1. The rounds' own lines
========================

The closing round at 7.575 ns repaired one hold miss with one buffer, and
rerouted the buffer's two nets. Its router reported no violation in its first
pass and none at the end. The round's log gives:

.. code-block:: text

   [INFO FLW-1003] ECO repair: 1 added, 0 resized (0 of them moved), 0 removed, 1 touched of 1475.
   [INFO FLW-1005] ECO routing: 2 nets to reroute, 1 of them without wires already.
   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 0 violations.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-1006] ECO round: 1 instances touched of 1475, 2 nets rerouted, 0 route violations, 157 s.

The ECO round at 7.273 ns found nothing under its margins and rerouted
nothing:

.. code-block:: text

   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0033] No hold violations found.
   [INFO FLW-1005] ECO routing: 0 nets to reroute, 0 of them without wires already.
   [INFO FLW-1006] ECO round: 0 instances touched of 1475, 0 nets rerouted, 0 route violations, 104 s.

Sign-off's frozen check counted the same. Its figures for each
configuration are listed below.

==============  =============  =============
Figure          Closing round  ECO round
==============  =============  =============
cells added     1              0
cells removed   0              0
cells resized   0              0
cells moved     0              0
nets rerouted   2              0
==============  =============  =============

2. Net by net
=============

The DEF of the routed base and the DEF of the closed base differ in one
changed net, one added net and the fill cells of one row, where the hold
buffer took the place of fill. The changed net is
``u_varray.vertex_position[61]``, which now drives the buffer, and the added
net ``net17416`` joins the buffer to the scan input of
``u_xform.g_lane[1].u_lane.accumulator_q[45]``. The other 37,310 nets,
special nets included, have the same wires. The DEF of the ECO revision is
byte for byte the DEF of the closed base.

3. Layout XOR
=============

``scripts/gds_xor.py`` compares two layouts layer by layer, with a
hierarchical XOR of all shapes of each layer. The two comparisons are
listed below.

=======================  ======  ===============  ======  ========  =====
Comparison               Layers  Layers that      Shapes  Area      Time
                                 differ                   (um2)     (s)
=======================  ======  ===============  ======  ========  =====
closed base, ECO         34      0                0       0         40
routed base, closed      34      13               154     93.103    107
=======================  ======  ===============  ======  ========  =====

The ECO revision's GDS equals the closed base's on every layer. The
differences between the routed and the closed base all lie within the box
from (531.7, 379.1) to (701.1, 396.7) um, which holds the hold buffer, the
fill that it replaced and the wires of the two rerouted nets. The largest
is 57 um2 on Metal5 (layer 67), the old and new route of
``u_varray.vertex_position[61]``. With ``--expect-equal`` the second
comparison fails, as it should:

.. code-block:: text

   INFO  layers                   34 compared, 13 differ
   INFO  XOR                      154 shapes, 93.103 um2
   GDS XOR FAIL the layouts differ

4. The rerouting reported before
================================

The README listed that each round reroutes about 117 nets, 73 of them clock
nets, because the router's first pass reports spacing markers at
clock-buffer pins on an unchanged database. That was seen in run 014, the
first ECO trial, on the routed base of run 011 with an earlier version of
the round's script. It is not true of runs 017 and 018, whose rounds
rerouted exactly the nets whose pins changed, and whose router reported no
marker in its first pass. The cause of the markers of run 014 was not found,
since that base is no longer built. The README now says what run 018 shows.

5. The ECO revision
===================

The closed base met 7.273 ns with +0.194 ns at the slow corner, so the ECO
round had nothing to repair, and the 137.5 MHz revision of run 018 is the
closed base signed off again at 7.273 ns. Run 014 remains the record of an
ECO round that repairs, on run 011's base, where it added one buffer.
