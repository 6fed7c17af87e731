=================
018 Run of record
=================

``make signoff SIGNOFF_ARGS=--record`` ran from a fresh clone of commit
37a1593 with an empty build folder and 8 threads, and passed end to end in
64 minutes. The RTL is that of the freeze, commit 18d9bcd.

.. code-block:: text

   SIGNOFF PASS gsq: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   check_floorplan: 0 failed
   XCHECK PASS words 40 vertices 8
   SCAN PASS
   PASS  cap                      0 instances touched, at most 1475 (0.000%)
   SIGNOFF PASS gsq_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   check_floorplan: 0 failed
   SCAN PASS
   make signoff: PASSED

The steps were those of run 017, with the scan shift of both round
databases now given the base's chain report. Every figure that sign-off
recorded in ``runs/signoff.csv`` equals run 017's, so the tables of the run
017 record stand for this run too. The closing round added one hold buffer,
and the ECO round touched no instance. Utilization read 52.1% of the free
area at global placement and 57.1% on the final layout, where it is
reported and not judged.

The clone lies outside the project's folder, where sign-off finds no lock
to compare, so lock reads not applicable in both verdicts. In the project's
checkout ``signoff run --only lock`` passed for both configurations.
