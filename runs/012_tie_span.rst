=============================================
012 Tie span, tree rule and pin-edge spacing
=============================================

This run rebuilt the base from placement with the tie grouping of commit
815180f, which keeps each shared tie cell within 100 um of its loads, after
run 011 had failed the slew limit on three SRAM bit-mask pins served by one
tie across a macro row. The logs and reports of this run were not kept.
The figures below are the ones quoted by the flow changes that it led to
(commits 6570199, 323666c and 12af05b), and the table of runs gives only
those.

1. Findings
===========

The run met three faults on its way to a clean sign-off layout. Each is
listed below with the change that followed.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Finding
     - Change
   * - Timing repair at global route crashed (signal 11) right after the
       router dropped the tree's non-default rule on ``clk_core`` to ease
       congestion.
     - The tree is built with ``-apply_ndr none`` (``flow/config.mk``).
   * - One Metal2 spacing miss beside ``hrdata[4]``. A tie cell in the
       south edge row left the router no room between its pin and the
       port.
     - A hard placement blockage 4 um deep along each edge's pin span
       (``flow/pin_blockages.tcl``). The route stage stops on any
       violation that the router leaves (``flow/route_post.tcl``).
   * - Global route read setup at -0.001 ns, and the same base signed off
       at +0.066 ns. The global-route estimate reads short nets
       pessimistically.
     - The gate before detailed routing moves from -0.05 ns to -0.15 ns at
       global route, 2% of the period (``flow/grt_post.tcl``).

2. Not recorded
===============

The sign-off report, the routed slack at 7.273 ns, the clock report and the
layout picture of this run are not kept, and nothing in this repository
rests on them beyond the changes above. Run 013 rebuilds the level with
all three changes from a clean checkout.
