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

======================================  ==========================================
Finding                                 Change
======================================  ==========================================
Timing repair at global route crashed   The tree is built with ``-apply_ndr none``
(signal 11) right after the router      (``flow/config.mk``), as ``signoff help
dropped the tree's non-default rule     closing`` advises for ODB-0445 after the
on ``clk_core`` to ease congestion      tree
One Metal2 spacing miss beside          A hard placement blockage 4 um deep along
``hrdata[4]``: a tie cell in the        each edge's pin span
south edge row left the router no       (``flow/pin_blockages.tcl``), and the
room between its pin and the port       route stage stops on any violation that
                                        the router leaves (``flow/route_post.tcl``)
Global route read setup at -0.001 ns,   The gate before detailed routing moves
and the same base signed off at         from -0.05 ns to -0.15 ns at global
+0.066 ns: the global-route estimate    route, 2% of the period
reads short nets pessimistically        (``flow/grt_post.tcl``)
======================================  ==========================================

2. Not recorded
===============

The sign-off report, the routed slack at 7.273 ns, the clock report and the
layout picture of this run are not kept, and nothing in this repository
rests on them beyond the changes above. Run 013 rebuilds the level with
all three changes from a clean checkout.
