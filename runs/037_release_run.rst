=====================================
037 Release run of commit a6d4a2a
=====================================

``make signoff SIGNOFF_ARGS=--release`` ran from a fresh clone of commit
a6d4a2a, beside the project, with an empty build folder and the
Makefile's eight threads, from 00:30, beside run 036, the record run of
the same commit. The record that it compared is ``runs/signoff.csv`` of
that commit, written by run 034, whose pins had moved.

The base part failed on three items, listed below from the run's log.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       5 of 5 items passed, 159 s
   PASS  faults       7 of 7 items passed, 560 s
   FAIL  record       18 of 19 items passed, 0 s
         fail setup_slack_ns: 0.12524, recorded as 0.35049 (within 0.151)
   SIGNOFF FAIL gsq (not signed off): 30 passed; failed: goals, record; not applicable: rebuilt, levels
   FAIL  slew func slow      1 pins over the limit, worst 0.168 ns at u_outq.u_ptq0.u_macro_clock1_split_buffer/A
   CLOCK CHECK FAIL closed

* Record. With the pins at release 1.1's places, setup at 7.575 ns is
  +0.125 ns against run 034's +0.350 ns, more than 2% of the period.
* Clock check. One pin at 0.168 ns, the split buffer of record 036,
  section 3.
* Energy. 400.05 pJ against 383 pJ, open in ``signoff/pending``.

The floorplan, outline, scan shift, spare cell, X check and timing model
checks of the base passed. Run 036 runs the same flow on the same inputs
at the same thread count, so the run was stopped by hand in its two chains
at 01:41, after the 137.5 MHz ECO round, to give its cores to run 036 and
to the trials of record 036. It is not release 1.2.
