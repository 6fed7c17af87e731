================================================
019 Cells added by the flow and the route margin
================================================

This record reads the stage databases and logs of run 018, the run of
record, without running the flow again. ``scripts/cell_classes.py`` sorts every
standard cell that the flow added, removed or resized into a class, and
``scripts/estimate_gap.py`` compares the flow's estimate at global route with
the sign-off extraction of the routed base, net by net. No flow file was
changed.

1. Cells from synthesis to the final layout
===========================================

The script compares each stage database with the one before it. A new
instance name is a cell added at that stage, and it is classed by the name
that the tool or the project's hook gave it. A name kept with a new master is
a resize, or the scan swap where a flip-flop became its scan twin. The first
stage is the synthesized netlist ``1_2_yosys.v``, since the scan swap rewrites
``1_synth.odb`` in place. Fill cells are counted apart, and the platform has
no tap or end cells (0 at every stage).

The standard cells and their area at each stage of run 018 are listed below.

=========================  =========  ============  ======  ==========
Stage                      Cells      Area (um2)    Diodes  Fill cells
=========================  =========  ============  ======  ==========
1_2 synthesized netlist    37,361     493,515       0       0
1_3 scan swap              37,361     547,700       0       0
2_1 floorplan              29,436     479,829       0       0
2_2 macro placement        29,799     482,463       0       0
3_3 global placement       34,272     518,145       0       0
3_4 resize                 34,470     521,736       0       0
3_5 detailed placement     34,472     521,785       0       0
4_1 clock tree             36,301     557,649       0       0
5_1 global route           36,888     567,855       36      0
5_2 detailed route         36,891     567,871       39      0
6 final, base              36,891     567,871       39      49,250
closed, 6 final            36,892     567,887       39      49,248
=========================  =========  ============  ======  ==========

The stages 2_3 to 3_2 change no cell. The eco137 database equals the closed
one. The 23 clock gates are the RTL's own ``gsq_icg`` cells and stay 23 at
every stage, so the flow adds no clock gate.

The changes by class are listed below, in flow order. Resizes and the scan
swap change the area and not the count, so their count is given in
parentheses.

==================  =====================================================  ========  ==========
Stage               Class                                                  Cells     Area (um2)
==================  =====================================================  ========  ==========
1_2                 synthesized netlist                                    37,361    493,515.0
1_3                 scan swap, flip-flop to scan flip-flop                 \(3,733)   +54,185.2
2_1                 ABC buffers removed (``remove_buffers``)               -7,925    -67,871.3
2_2                 Yosys tie cells removed                                -2        -14.5
\                   **logic cells after scan swap**                        29,434    479,814.4
2_2, 3_3            shared tie cells, net (365 made, then regrouped)       +355      +2,576.4
3_3                 port buffers, input (``input*``)                       +120      +870.9
3_3                 port buffers, output (``output*``)                     +163      +1,183.0
3_3                 scan output buffers (``scan_output_buffer_*``)         +8        +116.1
3_3                 repair_design in timing-driven placement (``place*``)  +4,192    +33,428.5
3_3                 resizes by the same repair                             \(33)      +156.0
3_4                 repair_design buffers (``wire*``, ``load_slew*``,      +178      +2,950.2
                    ``fanout*``, ``max_cap*``)
3_4                 setup repair buffers (``rebuffer*``)                   +20       +355.6
3_4                 resizes, repair_design and setup                       \(71)      +284.9
3_5                 setup repair buffers                                   +2        +30.8
3_5                 resizes, setup                                         \(6)       +18.1
4_1                 clock tree buffers (``clkbuf_*``)                      +844      +19,907.6
4_1                 clock tree dummy loads (``clkload*``)                  +155      +1,449.7
4_1                 clock latency delay buffers (``delaybuf_*``)           +49       +1,155.8
4_1                 SRAM clock taps (``*_clock_tap*``, cts_post.tcl)       +28       +660.4
4_1                 clock fanout splits (``*_branch*_buffer``)             +8        +188.7
4_1                 channel clock roots (cts_pre.tcl)                      +2        +47.2
4_1                 setup repair buffers                                   +55       +711.2
4_1                 resizes, setup                                         \(129)     +508.1
4_1                 hold buffers (``hold*``)                               +688      +11,234.8
5_1                 repair_design buffers                                  +192      +3,113.5
5_1                 setup repair buffers                                   +183      +2,063.0
5_1                 resizes, repair_design, setup and hold                 \(526)     +1,959.5
5_1                 hold buffers                                           +176      +2,874.0
5_1                 antenna diodes (``ANTENNA_*``)                         +36       +196.0
5_2                 antenna diodes                                         +3        +16.3
closed              hold buffer of the closing round                       +1        +16.3
\                   **final standard cells, closed base**                  36,892    567,887.2
==================  =====================================================  ========  ==========

The changes add up exactly to the final database, which holds the 36,892
cells and 567,887 um2 that the flow's final report of the closed base and
sign-off's record give. No cell was cloned and no load was split by the
setup repair. Of the 88,073 um2 that the flow adds to the logic cells, the
repair_design buffers take 37,492 um2 (4,562 cells, 89% of them from the
timing-driven global placement), the clock tree 23,409 um2 (1,086 cells),
the hold buffers 14,125 um2 (865 cells), the setup buffers 3,161 um2 (260
cells), resizes 2,927 um2, ties 2,576 um2, port buffers 2,170 um2 and
antenna diodes 212 um2.

The starting figures differ in two ways from the earlier records. The
29,434 logic cells are those of run 018, the 29,436 cells of the floorplan
database less the two Yosys tie cells. The 477,267 um2 of the trial
synthesis record came from the RTL of that run (3,706 flip-flops). The
frozen RTL of run 018 gives 479,814 um2 for the same step, with 3,733
flip-flops, so 2,547 um2 of the difference comes from the RTL and not from
the flow.

The logs agree with the databases except in two places. The hold repair's
own count covers only the last part of each run, because its iteration
table restarts the buffer column (411 buffers at iteration 450, then 4),
so the logs give 275 and 1 where the databases hold 688 and 176:

.. code-block:: text

   4_1  [INFO RSZ-0032] Inserted 275 hold buffers.
   5_1  [INFO RSZ-0032] Inserted 1 hold buffers.

Resize counts in the logs are per command, and an instance resized by both
repairs of a stage is counted once here (71 where the log gives 5 and 71 at
3_4, 526 where it gives 89, 479 and 2 at 5_1). The placer's own figure for
its repair, 33,463 um2, is 121 um2 below the databases' 33,585 um2 for the
same buffers and resizes, and this was not traced:

.. code-block:: text

   [INFO GPL-1013] Total timing-driven delta area: 33463.20 (+6.38%)

2. The repair margin at global route
====================================

``flow/grt_pre.tcl`` sets ``CAP_MARGIN`` and ``SLEW_MARGIN`` to 50 for the
global-route stage, and the stage log shows the repair that used them:

.. code-block:: text

   repair_design -verbose -cap_margin 50 -slew_margin 50

``scripts/estimate_gap.py`` timed ``5_1_grt.odb`` with the flow's estimate
(platform ``setRC.tcl``, then ``flow/wire_rc.tcl``, then
``estimate_parasitics -global_routing``) and ``6_final.odb`` of the base with
the slow SPEF of the routed base's sign-off extraction. Both sessions read the
flow's slow Liberty and the stage's SDC. The estimate session reproduces the
flow's figure at global route (``worst slack max 0.071``). For each of the
36,211 signal nets with a driver and a load, it compares the total
capacitance at the driver and the largest slew at the net's sinks. A net's
share of a limit is the larger of its capacitance over the driver's limit and
the largest slew over the pin's own limit.

The ratio of extracted to estimated is listed below by group of nets.

==========================================  ======  ======  =====  =====  ======  =====
Nets, ratio                                 Nets    Median  90th   99th   99.9th  Max
==========================================  ======  ======  =====  =====  ======  =====
all, capacitance                            36,211  0.771   0.921  1.622  2.315   2.571
all, sink slew                              36,211  0.827   0.938  1.553  2.231   2.542
at 50% or more of a limit, capacitance      40      0.804   0.985  1.126  1.145   1.147
at 50% or more of a limit, sink slew        40      0.802   1.009  1.100  1.129   1.132
under 10% on Metal5, capacitance            34,775  0.765   0.901  1.011  1.139   1.264
under 10% on Metal5, sink slew              34,775  0.823   0.922  1.018  1.269   2.164
over 50% on Metal5, capacitance             1,076   1.433   2.010  2.432  2.536   2.571
over 50% on Metal5, sink slew               1,076   1.370   1.903  2.398  2.538   2.542
==========================================  ======  ======  =====  =====  ======  =====

The spread has two parts, and the layer divides them. A least-squares fit of
wire capacitance on routed length per layer, over 14,328 nets without ports
and over 20 um, gives the figures below in fF/um.

=======  ========  =========  =====
Layer    Estimate  Extracted  Ratio
=======  ========  =========  =====
Metal2   0.2796    0.1593     0.57
Metal3   0.2384    0.1907     0.80
Metal4   0.2095    0.1581     0.75
Metal5   0.1082    0.2239     2.07
=======  ========  =========  =====

The estimate reads Metal2 to Metal4 above the extraction and Metal5 at half
of it. ``wire_rc.tcl`` scales every layer's capacitance by 1.25, where
Metal5 needs about 2.6 (0.2239 fF/um over the platform's 0.0857 fF/um). The worst nets by capacitance ratio
are all long Metal5 runs, as the script prints them:

.. code-block:: text

   value  cap est  cap ext  slew est  slew ext  use est  use ext  len um  net       driver master  layers
   2.571     82.7    212.5       530      1347     0.28     0.71     728  _00087_   sg13g2_mux2_1  Metal5:727 Metal4:1
   2.537    112.5    285.6       370       931     0.19     0.48     989  net14011  sg13g2_buf_2   Metal5:976 Metal4:12 Metal2:1
   2.519     58.7    147.9       155       346     0.26     0.58     501  net13573  sg13g2_buf_4   Metal5:488 Metal3:6 Metal4:5 Metal2:2

No net is over a limit at the extraction. The highest share is 0.870, on
``net14250`` (a ``sg13g2_buf_1`` driving 211 um, 189 um of it on Metal5),
whose estimate was 0.46. The 40 nets at 50% or more at the estimate lie
mostly on Metal3, and their ratios stay under 1.15.

The margin that a ratio r needs is 1 - 1/r of the limit. With an allowance
of 10% on the ratio, for other placements of the same nets and for the ECO
rounds' reroutes, the 99.9th percentiles need the margins below.

=============================================  ===========  ====
Nets                                           Capacitance  Slew
=============================================  ===========  ====
all signal nets, flow estimate                 60.7%        59.2%
under 10% on Metal5, flow estimate             20.2%        28.3%
over 50% on Metal5, flow estimate              64.2%        64.2%
all signal nets, Metal5 at 2.6 times platform  25.3%        27.8%
worst group, Metal5 at 2.6 times platform      29.1%        32.3%
=============================================  ===========  ====

The last two rows come from the same comparison run with a copy of
``wire_rc.tcl`` in a scratch folder that scales Metal5 by 2.6 and the other
layers by 1.25 (option ``--wire-rc``). On run 018's database that estimate
gives a global-route setup WNS of -0.188 ns, below the hook's floor of
-0.15 ns, so a build with it would repair more paths before detailed
routing. It was not built.

3. Conclusion on the margin
===========================

The margin of 50% did not cover the estimate that the flow had. It is more
than the nets off Metal5 need (20% for capacitance and 28% for slew with
the allowance), and less than the 64% that nets routed mostly on Metal5
need. Run 018 met its limits on those nets only because none of them was
near its margined limit at global route (the highest extracted share was
0.870). The cause is the estimate's capacitance per layer, which reads
Metal2 to Metal4 above the extraction and Metal5 at half of it.

The flow now gives each layer its fitted capacitance at global route
(section 5). With that estimate, the same comparison on run 018's
databases needs the margins below, and the margin at global route is set
to 40%, which covers the worst group's 40.2% within rounding.

=============================================  ===========  ====
Nets, every layer at its fitted capacitance    Capacitance  Slew
=============================================  ===========  ====
all signal nets                                35.4%        33.7%
at 25% or more of a limit at the estimate      40.2%        37.0%
at 50% or more of a limit at the estimate      30.7%        30.8%
under 10% on Metal5                            35.4%        33.6%
10% to 50% on Metal5                           32.9%        31.1%
over 50% on Metal5                             31.8%        34.8%
=============================================  ===========  ====

With the fitted layers the least-squares ratios of extracted to estimated
are 0.99 (Metal2), 1.01 (Metal3), 1.00 (Metal4) and 1.00 (Metal5), and the
estimate gives run 018's global-route database a setup WNS of 0.225 ns,
where the extraction of the routed base gives 0.496 ns without derates.

4. What was not checked
=======================

Only the slow corner was compared. The extraction session applied no OCV
derate (its setup WNS reads 0.496 ns, where sign-off reads 0.431 ns), which
changes no capacitance and little slew. The slew ratio of a net includes the
change in its driver's input slew. Nets driven by ports and clock nets were
left out. The 121 um2 between the placer's figure and the databases was not
traced.

5. Trials at global route
=========================

Two estimates were tried through the clock tree and global route at 8
threads, each with a repair margin from the comparison above. The first
scaled Metal5 alone by 2.6 and kept 35%, on run 018's placed database. The
second fitted every layer (Metal2 0.71, Metal3 1.00, Metal4 0.94 and Metal5
2.60 times the platform's capacitance) and kept 40%, on the placed database
of the next flow, whose outline edges take no cells and whose input
buffers stand beside their pins. The clock trees use the clock wire
figures, which did not change. The global-route stages are compared below.

======================================  =======  ===========  ===========
Global route of the base                Run 018  Metal5 only  All layers
======================================  =======  ===========  ===========
margin on capacitance and slew          50%      35%          40%
slew misses found by repair_design      184      156          111
repair_design buffers                   192      149          85
setup WNS before repair (ns)            -1.148   -1.551       -0.493
setup endpoints under the margin        821      874          232
setup repair buffers                    183      240          31
hold buffers                            1        187          174
setup WNS after repair (ns)             0.071    0.047        0.057
hold WNS after repair (ns)              -0.036   0.140        0.137
overflow                                none     none         none
======================================  =======  ===========  ===========

With Metal5 alone scaled, the estimate read Metal2 to Metal4 high and Metal5
at its extraction, so global route was more pessimistic than sign-off. On
the next flow's placement it stopped the flow before detailed routing:

.. code-block:: text

   [ERROR FLW-0973] Setup WNS -0.599 ns at global route is below -0.15 ns; detailed routing is not started.

With every layer fitted, the repair started from far fewer misses and
finished within its margins:

.. code-block:: text

   [INFO RSZ-0038] Inserted 85 buffers in 82 nets.
   [INFO RSZ-0040] Inserted 31 buffers.
   [INFO RSZ-0032] Inserted 174 hold buffers.
   [INFO FLW-0972] Global route: no overflow, setup WNS 0.057 ns.

The comparison of sections 2 and 3 is repeated on the next routed base and
its sign-off extraction in the record of that run.

6. How to rerun
===============

Both scripts read a build folder and write only to the folder given. The
cell classes take a few seconds and the margin comparison under a minute.

.. code-block:: text

   openroad -python -exit -threads 2 scripts/cell_classes.py BUILD --out OUT/classes
   python3 scripts/estimate_gap.py BUILD --out OUT/gap --threads 2
   python3 scripts/estimate_gap.py BUILD --out OUT/gap_metal5 --wire-rc WIRE_RC_COPY

``cell_classes.py`` stops with an error if the synthesized netlist and
``1_synth.odb`` differ in cell count or names, or if the changes do not add
up to the last database. With a synthesized netlist cut short it stopped
with ``ERROR: 1_2_yosys.v has 23963 cells and 1_synth.odb 37369`` and exit 1.
``estimate_gap.py`` stops if a file is missing or any Tcl command of its
sessions fails. Given a wire estimate file that did not exist, it stopped
with exit 1 on the failed ``source`` command.
