===================
003 First placement
===================

The first placement of the RTL at d269341 ran through detailed placement with
setup repair (margin 0.30 ns) after global placement only. The outline is set
by the macro rows, not by utilization (run 005 gives the figures).

Slack at the slow corner with 5% derates, from ``make place-timing``, is given
below.

==========================  ===========  ===========
Figure                      7.575 ns     7.273 ns
==========================  ===========  ===========
setup WNS                   0.241        -0.061
setup TNS                   0.000        -0.061
==========================  ===========  ===========

The worst path ran from the parser's ``held`` flag to ``read_address[0]``
through three ``place*`` buffers of the timing-driven global placement. The
repair before legalization had left 0.364 ns (``worst slack max 0.364`` in the
resize log), so legalization cost about 0.12 ns and broke the 0.30 ns margin
that the 137.5 MHz revision needs.

The fix was a second setup repair on the legal placement, followed by another
legalization, in the detailed placement hook (``flow/detail_place_post.tcl``).
Run 005 shows the result.
