=========================================
Loganberry-GSQ Chip Integration
=========================================

1. Design
=========

Loganberry-GSQ is the display-list geometry sequencer of an avionics
graphics processor. It is delivered to the chip as one flat hard block,
``gsq_top``, in IHP SG13G2, with eight SRAM macros inside it. The block is
delivered in two revisions that share one layout. The base revision is
signed off at 132 MHz, and the ECO revision at 137.5 MHz. The ECO round
touched no instance, so both final databases hold the same cells, wires,
straps and pins. The figures read from the layout in this datasheet
therefore apply to both revisions.

Every figure in this datasheet comes from run 018, the run of record, which
was made from a clean checkout of commit 37a1593, or was read from that
run's databases, extraction and reports. The revisions are listed below with
their sign-off figures from that run.

========  ====================  ========  ========================  ============  ============
Revision  ``clk_core``          Variant   Sign-off configuration    Setup slack,  Hold slack,
                                                                    slow corner   fast corner
========  ====================  ========  ========================  ============  ============
base      132 MHz (7.575 ns)    closed    ``signoff/gsq.toml``      +0.431 ns     +0.079 ns
ECO       137.5 MHz (7.273 ns)  eco137    ``signoff/gsq_eco.toml``  +0.194 ns     +0.079 ns
========  ====================  ========  ========================  ============  ============

The layout figures of sections 3.1, 3.2, 4 and 5 were printed by
``scripts/integration_figures.py`` from the final database and GDS of each
revision of run 018, with the flow's floorplan plan of the same run. The two
printouts are identical except for the name of the database. The command is
given below.

.. code-block:: text

   openroad -python -exit -no_splash scripts/integration_figures.py \
       build/flow/results/ihp-sg13g2/gsq/closed/6_final.odb \
       --plan build/flow/plan/base/floorplan.json \
       --gds build/flow/results/ihp-sg13g2/gsq/closed/6_final.gds

The clock figures of section 6 come from ``make clock-report`` on the closed
database of run 018 with its sign-off extraction. The budgets of section 7
and the shift figures of section 9 are read from the constraints of commit
37a1593. Section 10 lists what was not checked.

2. Views
========

2.1 Contents
------------

``make views`` writes the hand-off views of one revision. It is run for
both, into ``build/handoff/gsq_132mhz`` for the base revision and
``build/handoff/gsq_137p5mhz`` for the ECO revision. The views, their corners
and modes, and how each is made are listed below.

=================================  ================  ==========================================
View                               Corners, modes    Made by
=================================  ================  ==========================================
GDS                                one view          the flow's final GDS of the revision,
                                                     with the SRAM layouts merged in
LEF abstract                       one view          ``write_abstract_lef`` on the final
                                                     database. The outline on the OVERLAP
                                                     layer is the block less the keep-out, so
                                                     the keep-out is left open to the chip
netlist                            one view          ``write_verilog`` of the final database
netlist with supply connections    one view          ``write_verilog`` with the VDD and VSS
                                                     connections of every cell and macro
Liberty timing model               slow, typ, fast   ``write_timing_model`` on the final
                                                     database and the sign-off extraction of
                                                     the corner
SPEF                               slow, typ, fast   the sign-off extraction of the revision
SDC                                func, shift       ``write_sdc`` of each mode, flat
setup and hold reports             func and shift    sign-off timing of each mode at each
                                   at each corner    corner, on the sign-off extraction
=================================  ================  ==========================================

The corners are those of the sign-off timing. Their libraries are given
below.

======  ======================  ============================
Corner  Standard cells          SRAM macros
======  ======================  ============================
slow    slow_1p08V_125C         slow_1p08V_125C
typ     typ_1p20V_25C           typ_1p20V_25C
fast    fast_1p32V_m40C         fast_1p32V_m55C
======  ======================  ============================

The Liberty models are written by ``write_timing_model``, which abstracts the
block's own timing graph at one corner. They are not characterized against
the layout. In this checkout the hand-off script writes each model with the
functional constraints, so the shift mode is given by its SDC and its timing
reports only.

The views are not part of run 018. File names, sizes and every figure read
from a view are to be taken from the release run that builds them, and none
is quoted here.

2.2 Limits of the views
-----------------------

The points below were not checked for the views.

* The LEF abstract was not compared with the GDS by a tool.
* The Liberty models were not compared with flat timing of the netlist and
  the SPEF, and they were not characterized.
* No chip-level flow has read the views.
* The shapes that the layout draws past its outline (section 4.1) were not
  compared with the LEF.

3. Power connection
===================

3.1 Supply pins
---------------

The block's VDD and VSS pins are its vertical TopMetal1 straps. They feed
the block's own grid of Metal5 straps and Metal1 rails below them.
TopMetal2 belongs to the chip, and the block draws nothing on it or on
TopVia2. The straps of each net are listed below, in um, with the first
strap's centre measured from the outline's origin at its south-west corner.

=====  =========  =====  =====  ============  =====  =========================================
Net    Direction  Width  Pitch  First centre  Count  Extent along the strap
=====  =========  =====  =====  ============  =====  =========================================
VSS    vertical   2.20   75.60  20.00         23     20 over the full height, 3 from -0.22 to
                                                     814.84 below the keep-out
VDD    vertical   2.20   75.60  57.80         23     19 over the full height, 4 from -0.22 to
                                                     814.84 below the keep-out
=====  =========  =====  =====  ============  =====  =========================================

The straps alternate between the nets every 37.80 um. A full-height strap
runs from -0.22 to 1,088.86 um. Six VSS straps carry a TopVia1 landing at an
edge of the outline and reach further. Those centred at 851.60 and
927.20 um start at -0.63 um, and the four centred from 1,229.60 to
1,456.40 um end at 1,089.27 um. The straps cover 105,954 um\ :sup:`2`, 5.6%
of the outline.

3.2 Via landing
---------------

The chip's TopMetal2 straps, which run horizontally in the kit's preferred
direction, connect to the block by TopVia2 on the TopMetal1 straps. No other
shape lies on TopMetal1, TopVia2 or TopMetal2 in the block, apart from the
keep-out's routing obstruction on TopMetal1. The GDS holds no TopMetal1
shape off the straps and nothing on TopVia2 or TopMetal2. The spans where a
TopVia2 may land are listed below. They are the straps inside the outline,
less the 0.5 um of TopMetal1 that must enclose a TopVia2 at each end (rule
TV2.c).

=====  ======  ==========================  ==========================
Net    Straps  Strap centres, x (um)       Landing span, y (um)
=====  ======  ==========================  ==========================
VSS    20      20.00 to 1,456.40           0.50 to 1,088.14
VSS    3       1,532.00 to 1,683.20        0.50 to 814.34
VDD    19      57.80 to 1,418.60           0.50 to 1,088.14
VDD    4       1,494.20 to 1,721.00        0.50 to 814.34
=====  ======  ==========================  ==========================

A TopVia2 is 0.9 um square (TV2.a) and needs 0.5 um of TopMetal1 on each
side, so one column of vias fits across a 2.2 um strap.

3.3 The chip's TopMetal2
------------------------

The chip's wide TopMetal2 lines must keep the kit's rule TM2.bR, among them
the straps and rings of its power grid over and around the block. TM2.bR
requires 5.0 um between two TopMetal2 lines where one of them is wider than
5.0 um and they run side by side for more than 50.0 um. The rule and its
three values were read from the kit's KLayout DRC deck, rule TM2.bR of its
TopMetal2 section (5.25), whose values stand in the deck's default rule
table. The deck runs TM2.bR among its recommended rules, so a chip-level DRC
must be run with those rules to check it. The ordinary TopMetal2 minimums
are 2.0 um of width (TM2.a) and 2.0 um of space (TM2.b). Because the block
draws no TopMetal2, the rule applies only to the chip's own lines.

3.4 Static drop
---------------

The block's static IR drop is measured from its own TopMetal1 straps, which
are the sources of the analysis (*Loganberry-GSQ Specification*, section
14.3). The chip's grid adds its own drop above the straps, so the chip's
budget for the supply at the block must hold the sum of both. The figures
of run 018's sign-off at 1.20 V with the activity of the sustained workload
are given below.

========  ===========  ===================  ===================
Revision  Power        VDD drop             VSS drop
========  ===========  ===================  ===================
base      56.1 mW      1.30 mV (0.11%)      1.84 mV (0.15%)
ECO       58.3 mW      1.35 mV (0.11%)      1.92 mV (0.16%)
========  ===========  ===================  ===================

The specification's limit for the block's own share is 3% per rail.

4. Outline and keep-out
=======================

4.1 Outline
-----------

The outline is 1,741.44 x 1,088.64 um with its origin at the south-west
corner. The GDS draws a little past it, with a bounding box from
(-0.24, -0.63) to (1,741.68, 1,089.27) um. The layers that reach past the
outline are listed below, in um. The shapes are the grid's straps and
rails on the south and north edges, the via stacks that join them, and the
wells, implants, active areas and contacts of the standard cells along the
edges.

=================  ==========  ==========  ==========  ==========
Layer              Past south  Past north  Past west   Past east
=================  ==========  ==========  ==========  ==========
TopMetal1          0.63        0.63        0           0
TopVia1            0.21        0.21        0           0
Metal5             0.31        0.31        0           0
Metal1             0.22        0.22        0           0
Metal2, Metal4     0.14        0.14        0           0
Metal3             0.10        0.10        0           0
Via1 to Via4       0.10        0.10        0           0
NWell              0           0           0.24        0.24
pSD                0           0.18        0.07        0.07
Activ              0           0.15        0           0
Cont               0           0.08        0           0
=================  ==========  ==========  ==========  ==========

A chip that places another block or its own wiring against the outline
must keep the kit's spacing to these shapes.

4.2 Keep-out
------------

The keep-out is a square of 272.16 um, a quarter of the outline's height, at
the north-east corner. It is left for the chip's process monitor and
thermal diode. Its exact box is (1,469.28, 816.48) to (1,741.44, 1,088.64) um.
What the block has in and around it is listed below.

==================================  =============================================
Item                                In the final layout
==================================  =============================================
routing obstructions                Metal1 to TopMetal1, on the exact box
placement blockage                  hard, from (1,469.28, 812.70), one row
                                    below the box, to the north-east corner
instances in the box                0
supply straps in the box            0. The straps below it end at 814.84 um,
                                    1.64 um below the box
pins on its edges                   0
shapes drawn in the box             NWell (35.08 um\ :sup:`2`) and pSD
                                    (10.41 um\ :sup:`2`), within 0.24 um of
                                    its west edge, from the cells that abut it
==================================  =============================================

The boundary layer prBoundary covers the whole outline, the box included,
and is not counted above.

The chip may place its process monitor and thermal diode in the box and
route there on every layer from Metal1 to TopMetal2. The block brings no
supply and no signal into the box, so the chip wires both. Over the rest of
the block only TopMetal2 is free, because TopMetal1 carries the straps and
Metal1 to Metal5 carry the block's wiring. Wires between the box and the
chip therefore leave across the box's north and east edges, which are the
block's outline, or cross the block on TopMetal2. The chip's shapes in the
box must keep the kit's spacing to the block's shapes at the box's west and
south edges, the wells above among them.

5. Pins
=======

The 306 signal pins are placed on the west, south and east edges, and none
on the north edge or on the edges of the keep-out. Every pin is 0.20 um wide
and reaches 0.72 um into the outline. The pins are listed below by edge and
interface group, with the first and last pin centre measured along the edge
from the outline's origin, in um.

=====  =======================  ======  =====  ========  ========  ==========
Edge   Group                    Layer   Count  First     Last      Least step
=====  =======================  ======  =====  ========  ========  ==========
west   DMA stream               Metal3  67     909.30    964.74    0.84
south  clocks and core reset    Metal2  3      795.36    937.44    50.88
south  AHB-Lite slave           Metal2  87     796.32    946.08    0.96
south  scan and test            Metal2  18     799.20    845.28    0.96
south  interrupt                Metal2  1      847.20    847.20
east   rasterizer port          Metal3  130    128.94    237.30    0.84
=====  =======================  ======  =====  ========  ========  ==========

The groups on the south edge share the gap between ``u_ptq0`` and ``u_ptq1``.
The clock and reset pins are placed as given below.

=============  =====  ======  ==============
Pin            Edge   Layer   Centre (um)
=============  =====  ======  ==============
``clk_core``   south  Metal2  795.36
``rst_n``      south  Metal2  846.24
``hclk``       south  Metal2  937.44
=============  =====  ======  ==============

Every pin lies within the span that the floorplan gave its group. The pins
are placed two tracks apart and fill only part of that span, so the spans
that they fill are shorter than the planned spans of
*Loganberry-GSQ Specification*, section 13.6. The comparison is given below,
in um.

===============  ==========================  ==============  ==============
Group            Planned span                Floorplan span  Pins fill
===============  ==========================  ==============  ==============
DMA stream       along channel N, at least   884.86 to       909.30 to
                 90                          964.86 (80)     964.74 (55)
rasterizer port  about 700, below the        128.78 to       128.94 to
                 keep-out                    806.48 (678)    237.30 (108)
south groups     the S1 gap, about 210       794.48 to       795.36 to
                                             946.96 (152)    946.08 (151)
===============  ==========================  ==============  ==============

6. Clocks
=========

6.1 Insertion delay
-------------------

The block's clock trees start at the ``clk_core`` and ``hclk`` pins. Their
arrivals at the register clock pins, with the SRAM macros left out, are
listed below in ns. They are late rising arrivals with the constraints' late
derate of 5%, measured from the pin with no source latency, on the closed
database of run 018 and its sign-off extraction at each corner.

======  ============  =========  =====  =====  =====  =====  =========
Corner  Clock         Registers  Min    Mean   Max    Skew   Max slew
======  ============  =========  =====  =====  =====  =====  =========
slow    ``clk_core``  3,585      1.795  2.189  2.740  0.945  0.139
slow    ``hclk``      148        0.533  0.548  0.597  0.064  0.072
typ     ``clk_core``  3,585      1.107  1.353  1.715  0.608  0.087
typ     ``hclk``      148        0.329  0.340  0.371  0.042  0.045
fast    ``clk_core``  3,585      0.712  0.886  1.142  0.429  0.055
fast    ``hclk``      148        0.214  0.223  0.243  0.029  0.029
======  ============  =========  =====  =====  =====  =====  =========

The 23 clock gates of ``clk_core`` see their clock at 0.730 to 1.974 ns at
the slow corner, 0.449 to 1.215 ns at the typical corner and 0.289 to
0.800 ns at the fast corner. Sign-off recorded its own measures of
``clk_core`` in run 018, a latency of 2.085 ns and a skew of 0.900 ns at the
slow corner.

The port budgets of section 7 count from the register whose clock arrival
is nearest the mean. The chip's registers that drive or take these ports
should therefore see their clock close to the block's mean insertion delay
after the clock reaches the block's pin, and any difference is taken from
the port budgets.

6.2 SRAM clocks
---------------

The eight SRAM clock pins are driven ahead of the registers, so that the
SRAM read path gets time and the SRAM input hold time is cleared. Their lead
over the ``clk_core`` register mean of section 6.1 is listed below in ns.

==============================  ======  ======  ======
SRAM                            slow    typ     fast
==============================  ======  ======  ======
``u_dma_in.u_cmdbuf0``          0.684   0.417   0.267
``u_dma_in.u_cmdbuf1``          0.646   0.397   0.255
``u_outq.u_ptq0``               0.784   0.488   0.321
``u_outq.u_ptq1``               0.676   0.408   0.265
``u_state.u_mvstack``           0.796   0.492   0.317
``u_varray.u_vcol``             0.779   0.481   0.311
``u_varray.u_vpos0``            0.784   0.488   0.321
``u_varray.u_vpos1``            0.809   0.499   0.322
==============================  ======  ======  ======

The lead is inside the block and needs nothing from the chip. It is given
because the register figures of section 6.1 leave the SRAM clock pins out.

7. Port budgets
===============

The block was closed against the budgets below, which are those of the
functional constraints. Each input and output delay is referenced to the
clock of its row at one of the block's registers. That register's arrival,
taken midway between its early and late arrival, is the nearest to the mean
of all the registers, so the budgets count from the mean insertion delay.
The late arrivals of section 6.1 include the 5% late derate and run
slightly later than that reference. Minimum delays are 0. Every input is
driven by an ``sg13g2_buf_4``, and every output drives a load of 20 fF.

===============  ============  ===========  ========  ========  ===================================
Interface        Clock         Maximum      Base      ECO       Ports
                               delay
===============  ============  ===========  ========  ========  ===================================
DMA stream       ``clk_core``  45% of the   3.409 ns  3.273 ns  ``dma_valid``, ``dma_data``,
                               period                           ``dma_last`` in, ``dma_ready`` out
rasterizer port  ``clk_core``  40% of the   3.030 ns  2.909 ns  ``rast_ready`` in, ``rast_valid``,
                               period                           ``rast_data`` out
AHB-Lite, irq    ``hclk``      5 ns         5 ns      5 ns      every AHB-Lite input with
                                                                ``hresetn``, every output and
                                                                ``irq``
===============  ============  ===========  ========  ========  ===================================

The clocks carry a setup uncertainty of 0.228 ns on ``clk_core`` in both
revisions and 0.30 ns on ``hclk``, a hold uncertainty of 0.05 ns, and an
on-chip variation derate of 5% on cells and wires. The other ports are not
budgeted against a clock edge in the functional mode, as listed below.

===========================  ========================================================
Ports                        Functional constraint at sign-off
===========================  ========================================================
``rst_n``                    asynchronous. Its path to the core reset synchronizer
                             is bounded to one ``clk_core`` period, with no hold
                             check
``scan_in``                  bounded to one ``clk_core`` period, with no hold check,
                             since it carries no data outside shift
``scan_out``                 bounded to one ``clk_core`` period, with no hold check,
                             since it is read only in shift
``scan_en``, ``test_mode``   held at 0
===========================  ========================================================

8. Resets and start-up
======================

The resets, their minimum length, the order of release and the start-up
sequence are specified in *Loganberry-GSQ Interface*, section 2.3 (Resets)
and section 10 (Integration). The chip must follow the rules of section 10.2
of that document. In timing terms, ``rst_n`` may be released at any time,
because the block synchronizes its release, and ``hresetn`` is timed as an
AHB-Lite input against ``hclk`` with the budget of section 7, including
recovery and removal.

9. Scan
=======

The block has full scan with eight chains, stitched by location in the base
flow and kept unchanged by the closing and ECO rounds. The chains are listed
below from the flow's chain report of run 018. The scan shift simulation
passed through all eight chains on both revisions in run 018.

=====  ==============  ===============  ============  =====
Chain  Input           Output           Clock         Flops
=====  ==============  ===============  ============  =====
0      ``scan_in[0]``  ``scan_out[0]``  ``clk_core``  512
1      ``scan_in[1]``  ``scan_out[1]``  ``clk_core``  512
2      ``scan_in[2]``  ``scan_out[2]``  ``clk_core``  512
3      ``scan_in[3]``  ``scan_out[3]``  ``clk_core``  512
4      ``scan_in[4]``  ``scan_out[4]``  ``clk_core``  512
5      ``scan_in[5]``  ``scan_out[5]``  ``clk_core``  512
6      ``scan_in[6]``  ``scan_out[6]``  ``clk_core``  513
7      ``scan_in[7]``  ``scan_out[7]``  ``hclk``      148
=====  ==============  ===============  ============  =====

No chain mixes clocks, so no chain holds a lockup latch. The SRAMs are not in
the chains, and their BIST ports are tied inactive inside the block.

In the shift mode both clocks run at 25 MHz (40 ns) from the tester, with a
setup uncertainty of 1.2 ns and a hold uncertainty of 0.05 ns. Every port
that the shift constraints time has an input or output delay of 40% of the
period, 16 ns, against the mean arrival of its clock. ``scan_in[0]`` to
``scan_in[6]``, ``scan_out[0]`` to ``scan_out[6]`` and the DMA and
rasterizer ports belong to ``clk_core``, and chain 7, the AHB-Lite ports
and ``irq`` belong to ``hclk``. The tester changes ``rst_n`` only with the clocks
stopped, so its path is bounded to one shift period without a removal check.

``scan_en`` and ``test_mode`` are held high in shift. ``scan_en`` selects the
scan input of every scan flop and opens every clock gate through its test
enable. ``test_mode`` bypasses the core reset synchronizer, so ``rst_n``
resets the core directly from the pin. Both are held low in functional
operation.

10. Not checked
===============

The points below were not checked for this datasheet, in addition to the
limits of the views in section 2.2.

* The chip's TopMetal2 grid against TM2.bR and the other TopMetal2 rules,
  and the chip's DRC across the block's outline and the keep-out's edges.
* The chip's drop to the block's straps, and electromigration in the
  chip's grid.
* TopMetal1 density. The straps cover 5.6% of the outline, and the kit's
  rule TM1.c asks for at least 25% over the whole chip. The block's sign-off
  DRC passed, and no figure for the chip's density is known here.
* Timing of the block in a chip, with the chip's clock tree and wires at the
  ports.
* The constraints cover the func and shift modes only, so no capture mode
  is timed. This project produces no test patterns and no fault coverage.
* The clock figures of section 6 were taken on the closed database with the
  base revision's sign-off extraction. The ECO revision's own extraction was
  not used, since the layout is the same.
