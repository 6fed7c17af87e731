=========================================
Loganberry-GSQ Chip Integration
=========================================

1. Design
=========

Loganberry-GSQ is the display-list geometry sequencer of an avionics
graphics processor. It is delivered to the chip as one flat hard block,
``gsq_top``, in IHP SG13G2, with eight SRAM macros inside it. The block is
delivered in two revisions that share one floorplan. The base revision is
signed off at 132 MHz, and the ECO revision at 137.5 MHz.

Every figure in this datasheet comes from run 023, which was made from a
clean clone of commit 77421ac, or was read from that run's databases,
extraction, reports and hand-off views. The revisions are listed below with
their sign-off figures from that run.

========  ====================  ========  ========================  ============  ============
Revision  ``clk_core``          Variant   Sign-off configuration    Setup slack,  Hold slack,
                                                                    slow corner   fast corner
========  ====================  ========  ========================  ============  ============
base      132 MHz (7.575 ns)    closed    ``signoff/gsq.toml``      +0.251 ns     +0.071 ns
ECO       137.5 MHz (7.273 ns)  eco137    ``signoff/gsq_eco.toml``  +0.008 ns     +0.071 ns
========  ====================  ========  ========================  ============  ============

The closing round of the base revision touched no instance. The ECO round
starts from the closed base database and repairs it at 7.273 ns. In run 023
it added 12 buffers and rerouted 18 nets, as its log reports below.

.. code-block:: text

   [INFO FLW-1006] ECO round: 12 instances touched of 1482, 18 nets rerouted, 0 route violations, 178 s.

The two revisions therefore share the floorplan, the pins, the supply
straps, the clock trees and every cell and wire except those 12 buffers and
the nets rerouted to them. Sign-off of the ECO revision, which compares its
database with the closed base, counted 12 cells added, none removed, resized
or moved, and 19 nets rerouted. Its check of what a round must not change
found no change to the ports, the logic, the clock trees, the placement, the
pins or the outline.

The layout figures of sections 3.1, 3.2, 4 and 5 were printed by
``scripts/integration_figures.py`` from the final database and GDS of each
revision of run 023, with the flow's floorplan plan of the same run. The two
printouts are identical except for the name of the database, so these
figures apply to both revisions. The command for the base revision is given
below. The ECO revision's takes the same files under ``eco137``.

.. code-block:: text

   openroad -python -exit -no_splash scripts/integration_figures.py \
       build/flow/results/ihp-sg13g2/gsq/closed/6_final.odb \
       --plan build/flow/plan/base/floorplan.json \
       --gds build/flow/results/ihp-sg13g2/gsq/closed/6_final.gds

The clock figures of section 6 come from ``make clock-report`` on the closed
database of run 023 with its sign-off extraction. The budgets of section 7
and the shift figures of section 9 are read from the constraints of commit
77421ac. Section 10 lists what was not checked.

2. Views
========

2.1 Contents
------------

``make views`` writes the hand-off views of one revision from its final
database and its sign-off extraction. ``make views VARIANT=closed`` writes
the base revision's into ``build/handoff/gsq_132mhz``, and ``make views
VARIANT=eco137`` the ECO revision's into ``build/handoff/gsq_137p5mhz``.
``make signoff`` runs both. The views, their corners and modes, and how each
is made are listed below.

=================================  ================  ==========================================
View                               Corners, modes    Made by
=================================  ================  ==========================================
GDS                                one view          the flow's final GDS of the revision,
                                                     with the SRAM layouts merged in
LEF abstract                       one view          ``write_abstract_lef`` on the final
                                                     database. The obstructions on Metal1 to
                                                     TopMetal1 and the outline on the OVERLAP
                                                     layer are the block less the keep-out,
                                                     so the keep-out is left open to the chip
netlist                            one view          ``write_verilog`` of the final database,
                                                     without fill cells
netlist with supply connections    one view          ``write_verilog`` with the VDD and VSS
                                                     connections of every cell and macro,
                                                     fill cells included, for the chip's LVS
Liberty timing model               slow, typ, fast   ``write_timing_model`` on the final
                                                     database and the sign-off extraction of
                                                     the corner, in the functional mode
SPEF                               slow, typ, fast   the sign-off extraction of the revision
SDC                                func, shift       ``write_sdc`` of each mode, flat, at the
                                                     slow corner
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

The files of each folder are listed below with their sizes in bytes, as the
``README.txt`` of each folder of run 023 gives them.

======================  ==========  ==========  ============================================
File                    Base        ECO         Content
======================  ==========  ==========  ============================================
``gsq_top.gds``         40,175,946  40,182,000  layout, the final GDS of the revision's flow
                                                variant
``gsq_top.lef``             50,195      50,195  abstract with the pins, obstructions on
                                                Metal1 to TopMetal1 and an OVERLAP outline,
                                                all clear of the keep-out
``gsq_top.v``            4,430,005   4,430,942  netlist, without fill cells
``gsq_top_pg.v``         8,437,423   8,438,484  netlist with VDD and VSS on every cell and
                                                macro, fill cells included, for the chip's
                                                LVS
``gsq_top_func.sdc``       135,950     135,950  functional constraints, written flat by
                                                write_sdc at the slow corner
``gsq_top_shift.sdc``      140,235     140,235  scan shift constraints, written flat by
                                                write_sdc at the slow corner
``gsq_top_slow.lib``       249,506     249,506  timing model, slow_1p08V_125C, func mode
                                                without input drivers
``gsq_top_typ.lib``        249,504     249,504  timing model, typ_1p20V_25C, func mode
                                                without input drivers
``gsq_top_fast.lib``       249,506     249,506  timing model, fast_1p32V_m40C, func mode
                                                without input drivers
``gsq_top_slow.spef``   34,580,646  34,587,201  sign-off extraction, slow corner
``gsq_top_typ.spef``    34,580,643  34,587,198  sign-off extraction, typical corner
``gsq_top_fast.spef``   34,580,646  34,587,201  sign-off extraction, fast corner
======================  ==========  ==========  ============================================

The reports and checks in the ``reports`` subfolder are listed below in the
same way.

============================  =======  =======  ==========================================
File                          Base     ECO      Content
============================  =======  =======  ==========================================
``func_slow_setup.rpt``       450,579  502,222  setup paths, func mode, slow corner
``func_slow_hold.rpt``        250,353  250,353  hold paths, func mode, slow corner
``func_typ_setup.rpt``        354,764  361,606  setup paths, func mode, typ corner
``func_typ_hold.rpt``         249,295  249,295  hold paths, func mode, typ corner
``func_fast_setup.rpt``       347,434  349,249  setup paths, func mode, fast corner
``func_fast_hold.rpt``        253,868  253,868  hold paths, func mode, fast corner
``shift_slow_setup.rpt``      383,651  387,176  setup paths, shift mode, slow corner
``shift_slow_hold.rpt``       250,616  250,616  hold paths, shift mode, slow corner
``shift_typ_setup.rpt``       386,084  388,448  setup paths, shift mode, typ corner
``shift_typ_hold.rpt``        249,215  249,215  hold paths, shift mode, typ corner
``shift_fast_setup.rpt``      386,776  392,427  setup paths, shift mode, fast corner
``shift_fast_hold.rpt``       253,788  253,788  hold paths, shift mode, fast corner
``timing_summary.rpt``            608      610  worst slack, total negative slack and
                                                failing endpoints of each mode and corner
``keepout_database.rpt``          540      540  shapes of the database in the keep-out
``lef_keepout.rpt``             1,009    1,013  abstract checked against the keep-out box
``sdc_func_check.rpt``          1,016    1,022  func SDC read back with only Liberty and
                                                the netlist
``sdc_shift_check.rpt``           587      593  shift SDC read back with only Liberty and
                                                the netlist
``supply_netlist.rpt``            499      503  supply connections of the LVS netlist
``liberty_slow.rpt``           55,312   55,312  slow timing model against the block's own
                                                port timing
``liberty_typ.rpt``            55,310   55,310  typical timing model against the block's
                                                own port timing
``liberty_fast.rpt``           55,312   55,312  fast timing model against the block's own
                                                port timing
``gsq_top_bloated.lef``        49,834   49,834  abstract as write_abstract_lef bloats it,
                                                before the keep-out is carved out
============================  =======  =======  ==========================================

The Liberty models are written by ``write_timing_model``, which abstracts the
block's own timing graph at one corner. They are not characterized against
the layout. Each model is written in a session of its own from the
functional constraints without their input drivers, since the chip's own
drivers would otherwise be counted twice, and with the clock source latency
set to 0, which the chip supplies. The README of each folder states this,
and each model session reported that it wrote the model from 133 inputs
without drivers. The shift mode is given by its SDC and its timing reports
only.

``make views`` checks the views it writes. The abstract is checked against
the keep-out box, the written SDC of each mode is read back with only the
Liberty and the netlist, and the supply netlist is checked for both rails
on every cell and macro. The timing model of each corner is compared with
the block's own timing of the same ports on the database, the corner's
extraction and the functional SDC, with a tolerance of 1 ps for setup, hold
and insertion and 20 ps for the latest clock-to-output. The last lines of
these checks for the base revision in run 023 are given below, with the
paths given from the clone's root. The timing models' lines are those of the
slow, typical and fast corners in turn. The reports of the ECO revision
end in the same lines for its own folder.

.. code-block:: text

   PASS  lef_keepout              build/handoff/gsq_132mhz/gsq_top.lef leaves the keep-out open
   PASS  sdc_check                build/handoff/gsq_132mhz/gsq_top_func.sdc reads alone
   PASS  sdc_check                build/handoff/gsq_132mhz/gsq_top_shift.sdc reads alone
   PASS  supply_netlist           build/handoff/gsq_132mhz/gsq_top_pg.v connects every cell and macro to VDD and VSS
   PASS  831 model figures within their tolerance of the block's own
   PASS  831 model figures within their tolerance of the block's own
   PASS  831 model figures within their tolerance of the block's own

2.2 Limits of the views
-----------------------

A timing model does not carry the figures below, and the chip's own
constraints must supply them.

* The on-chip variation derates of the constraints, 5% early and late on
  cells and wires. The comparison's derated view puts them at up to 265 ps
  in the base revision and 268 ps in the ECO revision at the slow corner of
  run 023, on the setup figure of ``rast_ready``.
* The clock uncertainty of section 7, which no setup or hold figure of a
  model includes.
* The earliest clock-to-output. A model has one clock-to-output table, from
  the latest path, and a chip timer reads it for the earliest as well. On
  the AHB read data the earliest path of run 023 is 1.5 to 2.3 ns shorter
  than the latest at the slow corner and 0.6 to 0.9 ns shorter at the fast
  corner. The chip must therefore time hold at those outputs with the
  netlist and the SPEF, or allow that much. On the DMA, rasterizer and
  interrupt outputs the model's figure is within 12.4 ps of the block's
  earliest clock-to-output at every corner of run 023.
* Any dependence on the input slew. Setup and hold are single values, taken
  with an ideal input.
* The exceptions inside the block. The bounds on ``rst_n``, ``test_mode``,
  ``scan_in`` and ``scan_out`` and on the clock crossings, and the false
  hold paths, become plain setup and clock-to-output arcs or leave no arc.
  ``rst_n`` and ``scan_in`` have no hold arc, and ``scan_en`` and
  ``test_mode``, which the functional mode holds at 0, have no arc.
* The shift mode, since only the functional constraints are read.
* Power and leakage.

The points below were not checked for the views.

* The LEF abstract was not compared with the GDS by a tool. Its check reads
  it against the keep-out box only.
* The Liberty models were compared with the block's own port timing, but
  they were not characterized, and their sensitivity to input slew and
  output load was taken at one slew and one load.
* No chip-level flow has read the views.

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
VSS    vertical   2.20   75.60  20.00         23     20 over the full height, 3 from 0 to
                                                     814.84 below the keep-out
VDD    vertical   2.20   75.60  57.80         23     19 over the full height, 4 from 0 to
                                                     814.84 below the keep-out
=====  =========  =====  =====  ============  =====  =========================================

The straps alternate between the nets every 37.80 um. A full-height strap
runs from 0 to 1,088.64 um, the outline's height. Every strap is cut at the
outline, so none reaches past it. The straps cover
105,954 um\ :sup:`2`, 5.6% of the outline.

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
of run 023's sign-off at 1.20 V with the activity of the sustained workload
are given below. The drop of each rail is that of its own check in the
report. The worst drop of the report's summary, 0.13% in both revisions, is
that of VSS.

========  ===========  ===================  ===================
Revision  Power        VDD drop             VSS drop
========  ===========  ===================  ===================
base      56.3 mW      1.20 mV (0.10%)      1.53 mV (0.13%)
ECO       58.6 mW      1.25 mV (0.10%)      1.59 mV (0.13%)
========  ===========  ===================  ===================

The specification's limit for the block's own share is 3% per rail.

4. Outline and keep-out
=======================

4.1 Outline
-----------

The outline is 1,741.44 x 1,088.64 um with its origin at the south-west
corner. Nothing is drawn past it. The GDS of each revision has its bounding
box on the outline, from (0, 0) to (1,741.44, 1,088.64) um, and no layer
reaches past any edge. The outer row at the south and north edges and the
outer site at the west and east edges take no cells and carry no rail, and
the supply straps and pins are cut at the outline (*Loganberry-GSQ
Specification*, section 13.3).

``make signoff`` checks this with ``scripts/check_outline.py``, which fails
on any drawn shape outside the outline or inside the keep-out, the kit's
boundary layer aside. On the final GDS of both revisions of run 023 it
printed the line below.

.. code-block:: text

   OUTLINE PASS every shape lies inside the outline and outside the keep-out

A chip may therefore place another block or its own wiring against the
outline, keeping the kit's spacing to the block's shapes inside it.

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
placement blockage                  hard, from (1,468.80, 812.70), one site
                                    west of and one row below the box, to the
                                    north-east corner
instances in the box                0
supply straps in the box            0. The straps below it end at 814.84 um,
                                    1.64 um below the box
pins on its edges                   0
shapes drawn in the box             none
==================================  =============================================

The boundary layer prBoundary covers the whole outline, the box included,
and is not counted above. The placement blockage starts one site, 0.48 um,
west of the box, so that the wells of the cells beside it stay out of the
box. The abstract's check of section 2.1 and the
outline check of section 4.1 passed on the keep-out in run 023.

The chip may place its process monitor and thermal diode in the box and
route there on every layer from Metal1 to TopMetal2. The block brings no
supply and no signal into the box, so the chip wires both. Over the rest of
the block only TopMetal2 is free, because TopMetal1 carries the straps and
Metal1 to Metal5 carry the block's wiring. Wires between the box and the
chip therefore leave across the box's north and east edges, which are the
block's outline, or cross the block on TopMetal2. The chip's shapes in the
box must keep the kit's spacing to the block's shapes beyond the box's west
and south edges.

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
database of run 023 and its sign-off extraction at each corner.

======  ============  =========  =====  =====  =====  =====  =========
Corner  Clock         Registers  Min    Mean   Max    Skew   Max slew
======  ============  =========  =====  =====  =====  =====  =========
slow    ``clk_core``  3,585      1.946  2.298  2.773  0.827  0.240
slow    ``hclk``      148        0.537  0.576  0.641  0.104  0.068
typ     ``clk_core``  3,585      1.198  1.420  1.734  0.536  0.134
typ     ``hclk``      148        0.332  0.355  0.396  0.065  0.043
fast    ``clk_core``  3,585      0.778  0.930  1.143  0.365  0.068
fast    ``hclk``      148        0.217  0.230  0.255  0.038  0.028
======  ============  =========  =====  =====  =====  =====  =========

One register clock pin of ``clk_core`` has a slew over 150 ps at the slow
corner, 0.240 ns at the register ``u_xform.clip_data[27]``. No pin does at
the typical and fast corners, where the same pin has the largest slew.

The 23 clock gates of ``clk_core`` see their clock at 0.765 to 2.041 ns at
the slow corner, 0.472 to 1.260 ns at the typical corner and 0.304 to
0.835 ns at the fast corner. Sign-off recorded its own measures of
``clk_core`` in run 023 at the slow corner, a latency of 2.188 ns and a skew
of 0.788 ns, the same for both revisions.

The port budgets of section 7 count from the register whose clock arrival
is nearest the mean. The chip's registers that drive or take these ports
should therefore see their clock close to the block's mean insertion delay
after the clock reaches the block's pin, and any difference is taken from
the port budgets.

6.2 SRAM clocks
---------------

The eight SRAM clock pins are driven ahead of the registers, so that the
SRAM read path gets time and the SRAM input hold time is cleared. Their lead
over the ``clk_core`` register mean of section 6.1 is listed below in ns,
from the same reports of run 023.

==============================  ======  ======  ======
SRAM                            slow    typ     fast
==============================  ======  ======  ======
``u_dma_in.u_cmdbuf0``          0.597   0.362   0.231
``u_dma_in.u_cmdbuf1``          0.589   0.353   0.222
``u_outq.u_ptq0``               0.668   0.406   0.259
``u_outq.u_ptq1``               0.680   0.408   0.256
``u_state.u_mvstack``           0.787   0.492   0.322
``u_varray.u_vcol``             0.834   0.517   0.337
``u_varray.u_vpos0``            0.787   0.492   0.327
``u_varray.u_vpos1``            0.816   0.505   0.329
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
below from the flow's chain report of run 023. The scan shift simulation
passed through all eight chains on both revisions in run 023.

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
  base revision's sign-off extraction. ``make clock-report`` was not run on
  the ECO revision's database and extraction, which differ by the 12 buffers
  and 18 nets of its ECO round. That round held the 974 clock nets and the
  cells that drive them, as its log reports, so the buffers are off the
  clock trees. Only sign-off's own latency and skew of section 6.1 were read
  for the ECO revision.
