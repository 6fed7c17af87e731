=====================================================
031 Gates behind gates, and buffers on detouring nets
=====================================================

This record gives a base build that was stopped at global route, and a
trial of the detour buffers on run 029's global route. Neither is a signed
off result.

1. Detour buffers on run 029's global route
===========================================

The ``rast_ready`` path into ``u_parser`` held run 029's setup at
7.575 ns to +0.030 ns. On run 029's global-route database
(``5_1_grt.odb``), read again with the flow's libraries, wire settings and
constraints, the path's ``sg13g2_nand2_2`` (``_43607_``) sits at
(1,338 um, 181 um), in the channel south of the ``u_varray.u_vpos1`` SRAM,
and drives one ``sg13g2_buf_8`` at (1,342 um, 435 um), north of it. The
net's bounding box is 259 um, and its route runs 1,541 um round the SRAM's
east end. It carries 254 fF at the global-route estimate, under the
nand2's 0.6 pF limit, so no design-rule repair takes it, and the output
slew is 1.31 ns.

``flow/detour_buffers.tcl`` was then run on that database alone. It found
14 nets that run more than 300 um and twice their bounding box beyond the
box, with under 0.60 ns of driver slack, and put an ``sg13g2_buf_8`` beside
each driver. The table below gives the result at the global-route estimate.

==============================  ===========  ===========
Figure                          Before       After
==============================  ===========  ===========
buffers kept                    --           8
buffers taken out again         --           6
``rast_ready`` path slack       +0.133 ns    +0.892 ns
setup WNS, slow corner          +0.133 ns    +0.225 ns
==============================  ===========  ===========

The six buffers taken out lowered their driver's slack by up to 0.11 ns,
on nets whose loads were already near the driver's far side. The step is
in the flow's global-route stage from commit 4fed395 on.

2. Gates behind the RTL's gates
===============================

A clean clone of commit 4fed395 beside the project started ``make signoff
SIGNOFF_ARGS=--record``. Its synthesis gave a clock gate to every enable
shared by 8 registers or more, behind the RTL's gates as well
(``GSQ_CLOCK_GATE_MIN=8``, ``GSQ_CLOCK_GATE_NESTED=1``). Synthesis alone
was also run for the other settings, with the counts below.

==========================  =====  =========
Setting                     Gates  Registers
==========================  =====  =========
16 or more, ports only      23     734
8 or more, ports only       37     863
16 or more, nested          28     1,240
8 or more, nested           42     1,369
4 or more, nested           45     1,381
==========================  =====  =========

The tree step of the nested build balanced 78 subtree entries toward a
mean of 3.745 ns with 233 chain cells, against 3.184 ns and 95 cells in
run 029, and its tree held 1,164 buffers, 863 of them ``sg13g2_buf_8``,
against 919 and 407. The flow's power estimate after the tree put that
tree at 10.0 mW, against 8.55 mW for run 029's and 8.68 mW for run 030's.
The estimate used run 030's workload activity, whose names the nested
netlist shares only at its registers, so its logic and buffer figures are
not comparable across netlists and are not given.

Global route's timing repair then stopped on GRT-0232 (routing congestion
too high) in one of its incremental routes, on a gcell at the east end of
the ``u_varray.u_vpos1`` row, and the run was ended there.

3. What the builds decided
==========================

* The detour buffers stay in the flow.
* Gates behind the RTL's gates stay behind their switch and are not used.
  Their registers sit in the engines, whose RTL gates already stop them
  when idle, so the gates save only in cycles where an engine runs and a
  hop holds. The deeper tree read 1.3 to 1.45 mW more in the flow's
  estimate, and the gates' saving could not be measured without a routed
  build, which congestion stopped. The base keeps run 030's gates on the
  clock ports.
* The tree builder's delay chains were ``sg13g2_buf_8`` (71 cells, 0.91
  mW, in run 029) and are set to ``sg13g2_buf_2`` from commit a6e1dd3 on.
