=================================================
028 Timing models with derates and earliest arcs
=================================================

Release 1.1's timing models carry no on-chip variation derate and no
earliest clock-to-output. A chip timer reads the one table of an output for
the earliest arrival as well, so on ``hrdata`` it sees the read data leave
1.6 to 2.4 ns later than the block drives it at the slow corner, and a hold
check there passes where the block would fail. The views now write two
models a corner, one of the latest and one of the earliest figures, each
with the 5% derates (*Loganberry-GSQ Specification*, section 15.9), and
``scripts/compare_liberty.py`` fails on any figure that is optimistic
against the block's derated timing.

1. What was run
===============

The final databases and GDS of the four revisions of run 026 and the
sign-off extraction of each were copied into an empty build folder, with
the base floorplan. Their checksums equal those that run 026's views
recorded. ``make views`` then ran once for each revision in turn with the
scripts of this change, at three sessions of one thread each. The times
are given below.

==========  ===================  ========
Variant     Views                Time
==========  ===================  ========
r11_132     gsq_132mhz           234 s
closed      gsq_132mhz_base      227 s
eco137      gsq_137p5mhz_base    251 s
r11_137     gsq_137p5mhz         210 s
==========  ===================  ========

The model session of the slow corner of ``r11_132`` alone, at four threads
and with the writing of its two models, took 106 s.

2. Release 1.1's models against the new bar
===========================================

Release 1.1's models were read from run 026's folder ``gsq_132mhz`` and
compared with the release 1.1 revision at 132 MHz. A release with one model
a corner gives it as both models, since a chip timer that reads one library
uses it for both. The command for the slow corner is given below, and the
other corners take ``LIBERTY_CORNER=typ`` and ``fast`` with their own file.
``RELEASE`` stands for the clone of run 026.

.. code-block:: text

   make liberty-check VARIANT=r11_132 LIBERTY_CORNER=slow \
       LIBERTY_MAX=RELEASE/build/handoff/gsq_132mhz/gsq_top_slow.lib

Every figure failed at every corner, 1,678 of 1,678 at each. The lines
below are from the slow corner's report.

.. code-block:: text

   AHB-Lite    clock_output_max  hclk         34    -213.60     -83.66  >= 0  FAIL 68 of 68
   AHB-Lite    clock_output_min  hclk         34    +510.07   +2421.89  <= 0  FAIL 68 of 68
   AHB-Lite    hold              hclk         50     -77.23     -36.51  >= 0  FAIL 200 of 200
   rasterizer  setup             clk_core      1    -258.60    -249.21  >= 0  FAIL 4 of 4
   FAIL  clock_output_min hrdata[0] hclk rise, min model: model 3.72049 ns, block 1.55639 ns, optimistic by 2164.10 ps
   FAIL  1678 model figures optimistic against the block's derated timing or without a counterpart, of 1678 compared at the slow corner

The earliest clock-to-output of ``hrdata`` in the old model was later than
the block's by the amounts below. The most optimistic of the other figures
was the setup of ``rast_ready`` at every corner, and it is given beside
them.

======  ======================  ======================
Corner  ``hrdata`` earliest     ``rast_ready`` setup
        output, later by        smaller by
======  ======================  ======================
slow    1.5588 to 2.4219 ns     258.60 ps
typ     0.9462 to 1.4682 ns     157.88 ps
fast    0.5939 to 0.9225 ns     103.10 ps
======  ======================  ======================

3. The new models
=================

Every model of the four revisions passed at every corner, with 1,678
figures in a release 1.1 revision and 1,670 in a base revision. The model
sessions reported the tables' moves for their bend, which were the same in
every revision. The lines of ``gsq_132mhz`` are given below.

.. code-block:: text

   model  slow latest and earliest models written from 1185 measured figures, the tables moved by up to 3.9 ps (latest) and 4.1 ps (earliest) for their bend
   model  typ latest and earliest models written from 1185 measured figures, the tables moved by up to 2.5 ps (latest) and 6.5 ps (earliest) for their bend
   model  fast latest and earliest models written from 1185 measured figures, the tables moved by up to 2.4 ps (latest) and 6.5 ps (earliest) for their bend
   PASS  1678 model figures at the slow corner, none optimistic against the block's derated timing
   PASS  1678 model figures at the typ corner, none optimistic against the block's derated timing
   PASS  1678 model figures at the fast corner, none optimistic against the block's derated timing

The pessimism of ``gsq_132mhz`` at the slow corner, model minus block, is
given below by interface in ps. The earliest figures are pessimistic when
the difference is negative.

===========  ================  ========  =====  ===============
Interface    Figure            Clock     Ports  Model minus block
===========  ================  ========  =====  ===============
AHB-Lite     setup             hclk      50     +0.00 to +0.01
AHB-Lite     hold              hclk      50     +0.00 to +0.01
AHB-Lite     latest output     hclk      34     +0.01 to +0.86
AHB-Lite     earliest output   hclk      34     -0.09 to -0.00
DMA stream   setup             clk_core  66     +0.00 to +0.01
DMA stream   hold              clk_core  66     +0.00 to +0.01
DMA stream   latest output     clk_core  1      +0.02 to +0.08
DMA stream   earliest output   clk_core  1      -0.02 to -0.01
rasterizer   setup, hold       clk_core  1      +0.01
rasterizer   latest output     clk_core  129    +0.00 to +2.04
rasterizer   earliest output   clk_core  129    -0.09 to -0.00
irq          latest output     hclk      1      +0.03 to +0.05
irq          earliest output   hclk      1      -0.03 to -0.02
scan         setup             both      8      +0.00 to +0.01
scan         latest output     both      8      +0.01 to +0.07
scan         earliest output   both      8      -0.01 to -0.00
``rst_n``    setup             clk_core  1      +0.00
clocks       insertion         both      2      -0.01 to +0.01
===========  ================  ========  =====  ===============

The models are the block's derated figures, rounded outward, and the
clock-to-output tables are moved further only for their bend. The largest
difference over all four revisions and corners is +2.04 ps, on a latest
rasterizer output at the slow corner, and the smallest is -0.27 ps, on an
earliest rasterizer output at the typical corner. The two revisions of a
frequency pair have the same figures, and their models differ only in the
area line. The frames that ``write_timing_model`` wrote are identical byte
for byte to run 026's models.

4. The form of the earliest figures
===================================

An earliest arc inside one library was tried first on a copy of release
1.1's slow model in ``sta`` 3.1.0. A second ``rising_edge`` group on
``hrdata[0]``, marked ``min_delay_arc : true`` with 1.0 ns throughout,
gave 1.000 ns for both the earliest and the latest arrival, and so did the
same group without the mark. The second group replaces the first, so one
library cannot carry both figures for this timer.

The pair of ``gsq_132mhz`` at the slow corner was then read in ``sta``
3.1.0 under a wrapper netlist, with ``read_liberty -max`` for the latest
model, ``read_liberty -min`` for the earliest, 20 fF on each output and
propagated clocks. The arrivals at ``hrdata[0]`` equal the block's within
the outward rounding, as given below.

==========  ============  ============
Arrival     Chip timer    Block
==========  ============  ============
earliest    1.55638 ns    1.5563876 ns
latest      3.90748 ns    3.9071280 ns
==========  ============  ============

With ideal clocks the same timer takes the clock tree path figures of
``hclk`` off the arcs, and gave 1.13105 ns and 3.36334 ns, which are the
figures above less 0.42533 ns and 0.54414 ns.

5. Checks of the comparison
===========================

The fault ``liberty_arc`` of ``signoff/gsq_eco.toml`` now makes the first
setup figure of the latest model 0.1 ns smaller. Its build and command
were run by hand on a copy of ``gsq_132mhz_base``, outside sign-off, and
the comparison failed with the line below.

.. code-block:: text

   FAIL  setup dma_last clk_core rise, max model: model 0.58782 ns, block 0.68781 ns, optimistic by 99.99 ps

It also failed on a missing earliest model, on a Liberty line without its
colon, and on an earliest model without the arcs of ``hrdata[5]``, which
it reported as ``the block has it, the model has no arc``.

6. Not run
==========

The faults check of ``signoff/gsq_eco.toml`` was not run in sign-off. The
models were not read by any chip timer other than ``sta``, nor in a chip
run. The delay between the midpoints of the table loads, and beyond 300 fF,
was not measured. The writer and the comparison take setup and hold by
the same method, so the comparison finds a stale, edited or misrounded
figure there, not a fault of the method. The clock-to-output is taken in
two ways, from the arrivals at the port in the writer and from the path
ends in the comparison.
